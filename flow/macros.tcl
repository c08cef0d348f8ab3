# Macro placement

# Find an SRAM by the instance name of its wrapper
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$name\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances match $name"
    }
    return [lindex $found 0]
}

# Place a row of SRAMs from a start edge, alternately MY and R0, so that each pair's pin edges face a shared
# strip and the backs of neighbouring pairs abut. Returns the far edge of the row in um.
proc place_row {names start direction y_edge} {
    global strip_widths macro_step_x macro_step_y
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [ord::dbu_to_microns [$core xMin]]
    set y0 [ord::dbu_to_microns [$core yMin]]
    set y1 [ord::dbu_to_microns [$core yMax]]
    set insts [lmap name $names { find_macro $name }]
    set count [llength $insts]
    set order {}
    for {set index 0} {$index < $count} {incr index} {
        lappend order $index
    }
    if {$direction eq "west"} {
        set order [lreverse $order]
    }
    set cursor $start
    set after_back 0
    foreach index $order {
        set inst [lindex $insts $index]
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set orient [expr {$index % 2 ? "R0" : "MY"}]
        if {$direction eq "east"} {
            set x [expr {$x0 + ceil(($cursor - $x0) / $macro_step_x - 1e-6) * $macro_step_x}]
        } else {
            set x [expr {$x0 + floor(($cursor - $width - $x0) / $macro_step_x + 1e-6) * $macro_step_x}]
        }

        # Widen a sliver between abutting backs by one step. The SRAM obstructions reach the macro edge, so a
        # gap under the metal spacing breaks the router's spacing rule on M1 to M4.
        set sliver [expr {$direction eq "east" ? $x - $cursor : $cursor - $x - $width}]
        if {$after_back && $sliver > 1e-6 && $sliver < 0.1} {
            set x [expr {$direction eq "east" ? $x + $macro_step_x : $x - $macro_step_x}]
        }
        if {$y_edge eq "north"} {
            set y [expr {$y0 + floor(($y1 - $height - $y0) / $macro_step_y + 1e-6) * $macro_step_y}]
        } else {
            set y $y0
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts "macros: [$inst getName] [$master getName] $orient at ([format %.3f $x], [format %.3f $y])"

        # Leave the strip on the pin side, abut on the back
        set neighbour [expr {$direction eq "east" ? $index + 1 : $index - 1}]
        set gap 0.0
        if {$neighbour >= 0 && $neighbour < $count && ($orient eq "MY") == ($direction eq "east")} {
            set other [[[lindex $insts $neighbour] getMaster] getName]
            set gap [expr {max([dict get $strip_widths [$master getName]], [dict get $strip_widths $other])}]
        }
        set cursor [expr {$direction eq "east" ? $x + $width + $gap : $x - $gap}]
        set after_back [expr {$gap == 0.0}]
    }
    return $cursor
}

# An RTL without its SRAMs yet gets a floorplan without them, which the floorplan check fails
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr sram_count
    }
}
if {!$sram_count} {
    puts "macros: the netlist holds no SRAM, none placed"
    return
}

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# North: the coding column at the west end, then the luma rows, SAO parameters and the first chroma row
set north_end [place_row {coding_above_0 coding_above_1 coding_above_2 luma_above_0 luma_above_1 luma_above_2 luma_above_3 luma_above_4 sao_above chroma_above_0} $core_left east north]
if {$north_end > $core_right} {
    error "macros: the north row ends at $north_end, past the core's east edge at $core_right"
}

# South: the chroma rows east of the input staging area, which lies under the coding column, and clear of the
# strip on the column's pin edge
set column_edge [find_macro coding_above_2]
set chroma_start [expr {[ord::dbu_to_microns [[$column_edge getBBox] xMax]] + [dict get $strip_widths [[$column_edge getMaster] getName]]}]
set chroma_end [place_row {chroma_above_1 chroma_above_2 chroma_above_3 chroma_above_4} $chroma_start east south]

# South: the working buffers flush with the east edge, under the filters and SAO
set work_start [place_row {work_a_0 work_b_0 work_a_1 work_b_1 work_a_2 work_b_2} $core_right west south]
set pin_gap [expr {$work_start - $chroma_end}]
puts "macros: south pin gap [format %.1f $pin_gap] um"
if {$pin_gap < $south_pin_gap} {
    error "macros: the south pin gap of [format %.1f $pin_gap] um is under $south_pin_gap um"
}
