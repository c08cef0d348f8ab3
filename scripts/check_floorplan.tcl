# Floorplan and scan check of the placed design
source flow/config.tcl

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# Print one item and count it if it failed
proc item {name passed text} {
    puts "check [expr {$passed ? "pass" : "FAIL"}] $name: $text"
    if {!$passed} {
        incr ::failures
    }
}

# Convert database units
proc microns {value} {
    ord::dbu_to_microns $value
}

# Sort the instances
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match TAPCELL* [$master getName]]} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}

# Utilization: the synthesized cells and the macros over the core, at the start and as placed
set record [dict create {*}[read [set channel [open $::env(FLOORPLAN_RECORD)]]]]
close $channel
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set placed_area 0.0
foreach inst [concat $cells $taps] {
    set placed_area [expr {$placed_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set start [expr {100.0 * ($macro_area + [dict get $record cell_area_um2]) / $core_area}]
set placed [expr {100.0 * ($macro_area + $placed_area) / $core_area}]
item utilization [expr {abs($start - 100.0 * $core_utilization) <= 1.0}] \
    "starting [format %.2f $start]% (aim [expr {100.0 * $core_utilization}]% +- 1), placed with taps and buffers [format %.2f $placed]%"
set aspect [expr {double([$core dx]) / [$core dy]}]
item aspect [expr {abs($aspect - $core_aspect) <= 0.01}] "core [format %.2f [microns [$core dx]]] x [format %.2f [microns [$core dy]]] um, [format %.3f $aspect]:1"

# Macros: inside the core, apart, R0 or MY, and free on the pin edge for the strip that their pair shares
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set faults {}
foreach macro $boxes {
    lassign $macro name master orient x0 y0 x1 y1
    if {$orient ni {R0 MY}} {
        lappend faults "$name is $orient"
    }
    if {$x0 < [microns [$core xMin]] || $y0 < [microns [$core yMin]] || $x1 > [microns [$core xMax]] || $y1 > [microns [$core yMax]]} {
        lappend faults "$name lies outside the core"
    }
    set strip [dict get $strip_widths $master]
    set pin_x [expr {$orient eq "R0" ? $x0 : $x1}]
    foreach other $boxes {
        lassign $other other_name other_master - ox0 oy0 ox1 oy1
        if {$other_name eq $name} continue
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            lappend faults "$name overlaps $other_name"
        }
        set reach [expr {min($strip, [dict get $strip_widths $other_master]) - 0.5}]
        set facing [expr {$orient eq "R0" ? $ox1 > $pin_x - $reach && $ox1 <= $pin_x : $ox0 < $pin_x + $reach && $ox0 >= $pin_x}]
        if {$facing && $y0 < $oy1 && $oy0 < $y1} {
            lappend faults "$name has $other_name within its pin strip"
        }
    }
}
item macros [expr {![llength $faults] && [llength $macros] == 20}] \
    "[llength $macros] placed, R0 or MY, apart, pin strips free[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"

# Keep-outs: no cell within the halo of a macro
set intruders {}
foreach inst [concat $cells $taps] {
    set box [$inst getBBox]
    foreach macro $boxes {
        lassign $macro name - - x0 y0 x1 y1
        if {[microns [$box xMin]] < $x1 + $macro_halo && [microns [$box xMax]] > $x0 - $macro_halo &&
            [microns [$box yMin]] < $y1 + $macro_halo && [microns [$box yMax]] > $y0 - $macro_halo} {
            lappend intruders "[$inst getName] at $name"
        }
    }
}
item keep-outs [expr {![llength $intruders]}] "no cell within $macro_halo um of a macro[expr {[llength $intruders] ? ": [llength $intruders] do, such as [lrange $intruders 0 2]" : ""}]"

# Taps: every cell within 30 um of a tap in its own row, or in both rows that share its wells
set tap_rows {}
foreach inst $taps {
    lassign [$inst getLocation] x y
    dict lappend tap_rows $y [microns $x]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far {}
foreach inst $cells {
    lassign [$inst getLocation] x y
    set x [microns $x]
    set nearest {}
    foreach row [list $y [expr {$y - $row_height}] [expr {$y + $row_height}]] {
        set best 1e9
        if {[dict exists $tap_rows $row]} {
            foreach tap [dict get $tap_rows $row] {
                set best [expr {min($best, abs($tap - $x))}]
            }
        }
        lappend nearest $best
    }
    lassign $nearest own below above
    if {$own > 30.0 && ($below > 30.0 || $above > 30.0)} {
        lappend far [$inst getName]
    }
}
item taps [expr {![llength $far]}] "[llength $taps] taps, [llength $cells] cells, [llength $far] beyond 30 um[expr {[llength $far] ? ", such as [lrange $far 0 2]" : ""}]"

# Pin sides: samples and coding data west, filtered samples east, the rest south
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side south
    if {[regexp {^(rec|cdat)_} $name]} {
        set side west
    } elseif {[regexp {^flt_} $name]} {
        set side east
    }
    set box [$bterm getBBox]
    set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] south [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $at $side]} {
        lappend wrong "$name off the $side edge"
    }
}
item pins [expr {![llength $wrong]}] "[llength [$block getBTerms]] ports on their sides[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : ""}]"

# Routing layers: signals and clocks within M1 to M7, supply pins and the top straps on M8 and M9
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
lassign [split $signal_layers -] low high
lassign [split $clock_layers -] clock_low clock_high
set layer_faults {}
foreach layer [list $high $clock_high] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} {
        lappend layer_faults "routing set up to $layer"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {$supply && [[$box getTechLayer] getName] ni $supply_layers} {
                lappend layer_faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
            if {!$supply && $level > $top_signal} {
                lappend layer_faults "signal pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set strap_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set strap_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach layer $supply_layers {
    if {![dict exists $strap_layers $layer]} {
        lappend layer_faults "no supply straps on $layer"
    }
}
item layers [expr {![llength $layer_faults]}] "signals $signal_layers, clocks $clock_layers, supply straps on [lsort [dict keys $strap_layers]][expr {[llength $layer_faults] ? ": [join [lrange $layer_faults 0 4] {; }]" : ""}]"

# Scan chains: trace each from scan_out back to scan_in, through buffers and inverters
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc in_synchronizer {inst} {
    set module [$inst getModule]
    while {[$module getModInst] ne "NULL"} {
        if {[regexp {^ilf_(reset_)?sync} [$module getName]]} {
            return 1
        }
        set module [[$module getModInst] getParent]
    }
    return 0
}

set on_chain {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set expected [expr {$chain < 15 ? "clk" : "pclk"}]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length < 100000} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_in\[$chain\]"} {
                set reached 1
            }
        }
        if {$reached} break
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
            if {[dict exists $on_chain [$inst getName]]} {
                lappend chain_faults "[$inst getName] on chains [dict get $on_chain [$inst getName]] and $chain"
            }
            dict set on_chain [$inst getName] $chain
            set port [clock_port [$inst findITerm CLK]]
            if {$port ne $expected} {
                lappend chain_faults "chain $chain holds [$inst getName] on '$port'"
            }
            incr length
            set net [[$inst findITerm SI] getNet]
        } else {
            break
        }
    }
    if {!$reached} {
        lappend chain_faults "chain $chain does not lead from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    lappend lengths $length
}
set flops 0
set synchronizer_stages 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DH|DL)} $master]} continue
    incr flops
    if {[in_synchronizer $inst]} {
        incr synchronizer_stages
        if {[dict exists $on_chain [$inst getName]]} {
            lappend chain_faults "synchronizer stage [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
        }
    } elseif {![dict exists $on_chain [$inst getName]]} {
        lappend chain_faults "[$inst getName] is on no chain"
    }
}
item chains [expr {![llength $chain_faults]}] \
    "$scan_chains chains of [join $lengths { }] flops, $flops flops, $synchronizer_stages synchronizer stages left off[expr {[llength $chain_faults] ? ": [llength $chain_faults] faults, such as [join [lrange $chain_faults 0 2] {; }]" : ""}]"

# Verdict
if {$failures} {
    puts "FAIL: $failures items"
    exit 1
}
puts "PASS: every item"
