# Flow checks that stop a stage

# Read constraints and stop on any name that matches nothing, each pattern of a query on its own
proc read_constraints {file} {
    set ::scan_inputs_free 1
    set ::constraint_misses {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::checked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::checked_QUERY {*}$args]]
            if {"-quiet" ni $args && "-of_objects" ni $args} {
                set options {}
                set patterns {}
                for {set index 0} {$index < [llength $args]} {incr index} {
                    set word [lindex $args $index]
                    if {$word eq "-filter"} {
                        lappend options $word [lindex $args [incr index]]
                    } elseif {[string match -* $word]} {
                        lappend options $word
                    } else {
                        lappend patterns {*}$word
                    }
                }
                foreach pattern $patterns {
                    if {![llength [::checked_QUERY -quiet {*}$options $pattern]]} {
                        lappend ::constraint_misses "QUERY $pattern"
                    }
                }
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::checked_$query ::$query
    }
    if {$failed} {
        error "constraints: $message"
    }
    if {[llength $::constraint_misses]} {
        error "constraints: [llength $::constraint_misses] names match nothing: [join $::constraint_misses {; }]"
    }
    puts "constraints: $file read, every name matched"
}

# Stop on unconstrained endpoints, unclocked registers, loops and missing port delays
proc check_constraints {report} {
    check_setup -verbose > $report
    set text [read [set channel [open $report]]]
    close $channel
    if {[regexp {Warning|[0-9]+ (unconstrained|unclocked|input|output|register|loop)} $text]} {
        puts $text
        error "constraints: check_setup found gaps, see $report"
    }
    puts "constraints: check_setup clean"
}

# Stop on a macro that is unplaced, outside the core, off the grid, overlapping or turned. The macro grid keeps
# the SRAM pins on the M4 tracks and the macro edges on the placement sites.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {($x0 - [$core xMin]) % [ord::microns_to_dbu $::macro_step_x] || ($y0 - [$core yMin]) % [ord::microns_to_dbu $::macro_step_y]} {
            lappend faults "$name is off the macro grid of $::macro_step_x by $::macro_step_y um"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        foreach {other box0} $boxes {
            lassign $box0 ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Stop on a supply pin left unconnected or a grid that does not reach every cell
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[$mterm getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin connected, grid checked"
}
