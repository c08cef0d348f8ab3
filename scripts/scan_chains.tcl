# Scan chain lengths and polarity from the netlist
source scripts/read_design.tcl

set block [read_design $::env(DESIGN) $::env(TOP)]
set chain_count $scan_chains

# Find the cell pin that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Trace each chain from scan_out back to scan_in. A scan flop passes SI to QN inverted, and so does an
# inverter, so the chain inverts when their count is odd. Buffers and delay cells pass the bit unchanged.
set arguments [list +chains=$chain_count]
set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend faults "scan_out\[$chain\] is missing or unconnected"
        continue
    }
    set net [$output getNet]
    set flops 0
    set inversions 0
    set reached 0
    while {$net ne "NULL" && $flops < 1000000} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$chain\]"] >= 0} {
            set reached 1
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^SDF} $master] && [[$driver getMTerm] getName] eq "QN"} {
            incr flops
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } else {
            lappend faults "chain $chain passes [$inst getName] ($master), which is no scan flop, buffer or inverter"
            break
        }
    }
    if {!$reached} {
        lappend faults "chain $chain does not lead back to scan_in\[$chain\] (stopped after $flops flops)"
        continue
    }
    set invert [expr {$inversions % 2}]
    puts "scan: chain $chain, $flops flops, [expr {$invert ? "inverting" : "not inverting"}]"
    lappend arguments +length_$chain=$flops +invert_$chain=$invert
}

# Write the chain figures as the bench's plusargs
if {[llength $faults]} {
    puts "FAIL: [join $faults {; }]"
    exit 1
}
set channel [open $::env(CHAIN_ARGS) w]
puts $channel [join $arguments "\n"]
close $channel
puts "scan: $chain_count chains traced, written to $::env(CHAIN_ARGS)"
