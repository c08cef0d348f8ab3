# Clock skew and insertion delay at one corner
source scripts/read_design.tcl

set skew_limit_ps 80.0
set insertion_limit_ps 350.0
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the corner's Liberty alone, so that no other corner's delays mix in
foreach lib [corner_liberty $corner] {
    read_liberty $lib
}
set block [read_design $::env(DESIGN) $::env(TOP)]

# Take the parasitics from a given SPEF, else extract a routed design, else estimate from placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routing"
} else {
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock: corner $corner, parasitics $parasitics"

# Read the constraints as after the tree, with every clock propagated
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Collect the sinks: the clock pins of every register, and every clock pin of a macro
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] flop
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] macro
        }
    }
}
if {![dict size $sinks]} {
    error "no register or macro clock pins found"
}

# Refuse a design without a built tree: a clock port that reaches sinks with no buffer between, or a clock net
# that drives more sinks than any leaf of a built tree does
set leaf_limit 64
set sinks_on_net [dict create]
dict for {name kind} $sinks {
    dict incr sinks_on_net [get_full_name [get_nets -of_objects [get_pins $name]]]
}
set port_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            lappend port_nets [[$port getNet] getName]
        }
    }
}
set widest [lrange [lsort -stride 2 -index 1 -integer -decreasing $sinks_on_net] 0 1]
puts "clock: [dict size $sinks] sinks on [dict size $sinks_on_net] nets, at most [lindex $widest 1] on [lindex $widest 0]"
foreach net $port_nets {
    if {[dict exists $sinks_on_net $net]} {
        error "no built tree: the clock port net $net drives [dict get $sinks_on_net $net] sinks directly"
    }
}
if {[lindex $widest 1] > $leaf_limit} {
    error "no built tree: net [lindex $widest 0] drives [lindex $widest 1] sinks, more than $leaf_limit"
}

# Read the late arrival of the active edge at each sink, by clock. A sink that no clock reaches fails.
set arrivals [dict create]
set unclocked {}
dict for {name kind} $sinks {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set edge [expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {[llength $clocks] != 1 || $late eq "" || abs($late) > 1e6} {
        lappend unclocked "$name ([llength $clocks] clocks)"
        continue
    }
    dict lappend arrivals [get_name [lindex $clocks 0]] [list $name $kind $master $late $early]
}

# Measure skew and insertion for each clock, over flops and macro pins together
set failures 0
dict for {clock entries} $arrivals {
    set late_values [lmap entry $entries { lindex $entry 3 }]
    set latest [tcl::mathfunc::max {*}$late_values]
    set earliest [tcl::mathfunc::min {*}$late_values]
    set skew [expr {$latest - $earliest}]
    set flops [llength [lsearch -all -index 1 $entries flop]]
    set macros [llength [lsearch -all -index 1 $entries macro]]
    set first [lindex [lsort -real -index 3 $entries] 0]
    set last [lindex [lsort -real -index 3 $entries] end]
    set ranges {}
    foreach kind {flop macro} {
        set values [lmap entry [lsearch -all -inline -index 1 $entries $kind] { lindex $entry 3 }]
        if {[llength $values]} {
            lappend ranges "${kind}s [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]]"
        }
    }
    puts "clock $clock: $flops flops, $macros macro pins, arrival [format %.1f $earliest] to [format %.1f $latest] ps ([join $ranges {, }])"
    puts "clock $clock: earliest [lindex $first 0], latest [lindex $last 0]"
    puts "FIGURE clock_skew_${clock}_${corner}_ps [format %.1f $skew]"
    puts "FIGURE clock_insertion_${clock}_${corner}_ps [format %.1f $latest]"
    if {$skew > $skew_limit_ps} {
        puts "clock $clock: skew [format %.1f $skew] ps over the limit of $skew_limit_ps ps"
        incr failures
    }
    if {$latest > $insertion_limit_ps} {
        puts "clock $clock: insertion delay [format %.1f $latest] ps over the limit of $insertion_limit_ps ps"
        incr failures
    }
}

# Write the clock arrival at every macro clock pin, with its offset from the mean flop arrival of its clock
set report_file [file join $out_dir macro_clock_arrival_$corner.txt]
set report [open $report_file w]
puts $report "# Clock arrival at the macro clock pins, corner $corner, parasitics $parasitics, arrivals in ps"
puts $report [format "%-48s %-20s %-6s %10s %10s %12s" pin master clock late early from_flops]
set macro_pins 0
dict for {clock entries} $arrivals {
    set flop_values [lmap entry [lsearch -all -inline -index 1 $entries flop] { lindex $entry 3 }]
    set mean [expr {[llength $flop_values] ? [tcl::mathop::+ {*}$flop_values] / [llength $flop_values] : 0.0}]
    foreach entry [lsort -index 0 [lsearch -all -inline -index 1 $entries macro]] {
        lassign $entry name kind master late early
        puts $report [format "%-48s %-20s %-6s %10.1f %10.1f %12.1f" $name $master $clock $late $early [expr {$late - $mean}]]
        incr macro_pins
    }
}
close $report
puts "clock: arrival at $macro_pins macro clock pins written to $report_file"

# Verdict
if {[llength $unclocked]} {
    puts "FAIL: [llength $unclocked] sinks with no single clock, such as [lrange $unclocked 0 4]"
    exit 1
}
if {$failures} {
    puts "FAIL: $failures limits missed at $corner"
    exit 1
}
puts "PASS: skew within $skew_limit_ps ps and insertion within $insertion_limit_ps ps for every clock at $corner"
