# SRAM clock taps

# Each SRAM gets a buffer chain from the free part of the clk tree, ahead of any clock gate, so that its
# clock pin sees the edge a little before the registers that drive its inputs. The lead takes part of the
# SRAM's hold requirement, and hold buffers on its inputs take the rest. Times are slow corner ps. Routing
# moves each SRAM by up to 15 ps against its drivers, so the lead stays under 30 ps to keep the SRAMs within
# the skew limit of the registers.
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_clock_lead 25.0
set sram_clock_tolerance 10.0
set sram_clock_reach 150.0
set sram_input_pins {addr_in* ce_in we_in wd_in* w_mask_in*}
set sram_clock_serial 0

# Parasitics after each round of chains: placement estimates up to the tree's repair, global routes after them
set sram_clock_estimate {estimate_parasitics -placement}

proc rise_arrival {pin} {
    get_property $pin arrival_max_rise
}

# Find the free tree, the nets from the clk port through tree buffers and inverters before any clock gate,
# and return each net with its driver's arrival and place. The port's own net is left out: the port's weak
# driver slows the whole tree with every load added there.
proc free_clock_taps {} {
    set block [ord::get_db_block]
    set nets [list [$block findNet clk]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && ![string match sram_clock_* [$inst getName]]} {
                set output [output_iterm $inst]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set taps {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set arrival [rise_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
        lassign [$inst getLocation] x y
        if {[string is double -strict $arrival]} {
            lappend taps [list $net $arrival [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    return $taps
}

# Mean clock arrival at the registers that drive an SRAM's inputs; tie cells have none
proc driver_arrival {inst_name} {
    global sram_input_pins
    set pins {}
    foreach pattern $sram_input_pins {
        lappend pins {*}[get_pins -quiet $inst_name/$pattern]
    }
    set arrivals {}
    foreach pin [get_fanin -to $pins -startpoints_only] {
        if {[string first / [get_full_name $pin]] < 0} continue
        set arrival [rise_arrival $pin]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "sram clock: no register drives $inst_name"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Lay out a chain from an SRAM's clock pin back to a tap: an L up the strip beside the pin edge and across to
# the tap's driver, cut into even steps of at most the reach, with the last buffer beside the driver
proc chain_points {iterm tap} {
    global sram_clock_reach
    lassign $tap net arrival tap_x tap_y
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set macro [$inst getBBox]
    set side [expr {abs($pin_x - [ord::dbu_to_microns [$macro xMin]]) < abs($pin_x - [ord::dbu_to_microns [$macro xMax]]) ? -1 : 1}]
    set x0 [expr {$pin_x + 1.5 * $side}]
    set along [expr {abs($tap_y - $pin_y)}]
    set across [expr {abs($tap_x - $x0)}]
    set length [expr {$along + $across}]
    set steps [expr {max(1, int(ceil($length / $sram_clock_reach)))}]
    set points {}
    for {set step 0} {$step <= $steps} {incr step} {
        set travel [expr {$length * $step / $steps}]
        if {$travel <= $along} {
            set x $x0
            set y [expr {$pin_y + ($tap_y > $pin_y ? $travel : -$travel)}]
        } else {
            set x [expr {$x0 + ($tap_x > $x0 ? 1 : -1) * ($travel - $along)}]
            set y $tap_y
        }
        lappend points [list $x $y]
    }
    return $points
}

# Build a chain: the SRAM pin on the tap net, then the buffers from the SRAM back towards the tap
proc build_chain {iterm tap name} {
    global sram_clock_buffer
    $iterm connect [lindex $tap 0]
    set load [get_pins [[$iterm getInst] getName]/clk]
    set buffers {}
    foreach point [chain_points $iterm $tap] {
        set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load -location $point \
            -buffer_name ${name}_[llength $buffers] -net_name ${name}_[llength $buffers]]
        lappend buffers $buffer
        set load [get_pins [get_name $buffer]/A]
    }
    return $buffers
}

# Pick the tap whose estimated arrival at the SRAM is nearest to its target, at the SRAM's own stage delay
proc pick_tap {taps iterm target stage_delay} {
    set best {}
    set best_error 1e9
    foreach tap $taps {
        set stages [llength [chain_points $iterm $tap]]
        set estimate [expr {[lindex $tap 1] + $stage_delay * $stages}]
        set error [expr {abs($estimate - $target)}]
        if {$error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    return $best
}

# Bring each SRAM's clock to its target, the drivers' mean arrival less the lead, as the tree now stands.
# An SRAM without a chain gets one; a chain that misses by more than the tolerance is taken out and built
# again from a tap chosen with its measured delay per stage. The last round puts back the best chain of an
# SRAM whose later tries came out worse. Returns the chains, by SRAM.
proc tune_sram_clocks {chains label} {
    global sram_clock_lead sram_clock_tolerance sram_clock_serial
    set taps [free_clock_taps]
    dict for {name chain} $chains {
        dict set chain target [expr {[driver_arrival $name] - $sram_clock_lead}]
        dict set chain best_miss 1e9
        if {[dict exists $chain buffers]} {
            set arrival [rise_arrival [get_pins $name/clk]]
            dict set chain arrival $arrival
            dict set chain best_miss [expr {abs($arrival - [dict get $chain target])}]
            dict set chain best_tap [dict get $chain tap]
        }
        dict set chains $name $chain
    }
    set rounds 4
    for {set round 0} {$round < $rounds} {incr round} {
        set rebuilt 0
        dict for {name chain} $chains {
            set iterm [dict get $chain iterm]
            if {[dict exists $chain buffers]} {
                set miss [expr {abs([dict get $chain arrival] - [dict get $chain target])}]
                if {$miss <= $sram_clock_tolerance} continue
                if {$round == $rounds - 1 && $miss <= [dict get $chain best_miss]} continue
                remove_buffers [dict get $chain buffers]
                $iterm disconnect
            }
            if {$round == $rounds - 1} {
                set tap [dict get $chain best_tap]
            } else {
                set tap [pick_tap $taps $iterm [dict get $chain target] [dict get $chain stage_delay]]
            }
            dict set chain tap $tap
            dict set chain buffers [build_chain $iterm $tap sram_clock_[incr sram_clock_serial]]
            dict set chains $name $chain
            incr rebuilt
        }
        if {!$rebuilt} break
        eval $::sram_clock_estimate
        set worst 0.0
        dict for {name chain} $chains {
            set arrival [rise_arrival [get_pins $name/clk]]
            set miss [expr {abs($arrival - [dict get $chain target])}]
            dict set chain arrival $arrival
            dict set chain stage_delay [expr {($arrival - [lindex [dict get $chain tap] 1]) / [llength [dict get $chain buffers]]}]
            if {$miss < [dict get $chain best_miss]} {
                dict set chain best_miss $miss
                dict set chain best_tap [dict get $chain tap]
            }
            dict set chains $name $chain
            set worst [expr {max($worst, $miss)}]
        }
        puts "sram clock: $label round $round built $rebuilt chains, [format %.1f $worst] ps from target at worst"
    }
    dict for {name chain} $chains {
        puts "sram clock: $label $name target [format %.1f [dict get $chain target]] ps, arrival [format %.1f [dict get $chain arrival]] ps, [llength [dict get $chain buffers]] buffers from a tap at [format %.1f [lindex [dict get $chain tap] 1]] ps"
    }
    return $chains
}

# Start a chain record for each SRAM clock pin
proc sram_chains {iterms} {
    set chains {}
    foreach iterm $iterms {
        dict set chains [[$iterm getInst] getName] [dict create iterm $iterm stage_delay 45.0]
    }
    return $chains
}

# Take up the chains that an earlier stage built: each SRAM's buffers from its clock pin back to the tap net,
# and the tap as the free tree now stands. The serial number goes on past the highest one in use.
proc standing_sram_chains {} {
    global sram_clock_serial
    set block [ord::get_db_block]
    set taps [free_clock_taps]
    set chains {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        set buffers {}
        while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" && [string match sram_clock_* [[$driver getInst] getName]]} {
            set buffer [$driver getInst]
            lappend buffers [get_cells [$buffer getName]]
            regexp {^sram_clock_([0-9]+)_} [$buffer getName] -> serial
            set sram_clock_serial [expr {max($sram_clock_serial, $serial)}]
            set net [[$buffer findITerm A] getNet]
        }
        set tap [lsearch -inline -index 0 $taps $net]
        if {![llength $buffers] || $tap eq ""} {
            error "sram clock: [$inst getName] has no chain from the free tree"
        }
        set name [$inst getName]
        set arrival [rise_arrival [get_pins $name/clk]]
        dict set chains $name [dict create iterm $iterm buffers $buffers tap $tap \
            stage_delay [expr {($arrival - [lindex $tap 1]) / [llength $buffers]}]]
    }
    return $chains
}
