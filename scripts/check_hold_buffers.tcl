# Hold buffer area against the standard-cell area
source scripts/read_design.tcl

set limit_pct 10.0
set block [read_design $::env(DESIGN) $::env(TOP)]

# Hold repair names each buffer that it inserts hold<N>. A cell counts as a hold buffer when its own name, below
# any hierarchy, has that form and its master is a buffer or a delay cell. Delay cells (HB*) serve only hold, so
# each of them counts whatever its name.
set hold_name {^hold[0-9]+$}
set hold_area 0.0
set cell_area 0.0
set hold_count 0
set by_master [dict create]
set odd_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    set leaf [lindex [split [$inst getName] /] end]
    set buffer [regexp {^(BUF|HB)} [$master getName]]
    set named [regexp $hold_name $leaf]
    if {$named && !$buffer} {
        lappend odd_names "[$inst getName] ([$master getName])"
    }
    if {($named && $buffer) || [string match HB* [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr by_master [$master getName]
    }
}
set summary [lmap name [lsort [dict keys $by_master]] { string cat $name " " [dict get $by_master $name] }]
puts "hold: $hold_count hold buffers[expr {$hold_count ? ", [join $summary {, }]" : ""}]"

# Refuse cells that carry the repair's name but are no buffer, and a design without cells
if {[llength $odd_names]} {
    puts "FAIL: [llength $odd_names] cells named as hold buffers are no buffer, such as [lrange $odd_names 0 4]"
    exit 1
}
if {$cell_area <= 0.0} {
    puts "FAIL: no standard-cell area"
    exit 1
}

# Verdict
set share [expr {100.0 * $hold_area / $cell_area}]
puts "FIGURE hold_buffer_area_pct [format %.2f $share]"
set text "hold buffers [format %.2f $hold_area] um2 of [format %.2f $cell_area] um2 of standard cells, [format %.2f $share]%, limit under $limit_pct%"
if {$share >= $limit_pct} {
    puts "FAIL: $text"
    exit 1
}
puts "PASS: $text"
