# SLVT share of the standard cells
source scripts/read_design.tcl

set limit_pct 35.0
set block [read_design $::env(DESIGN) $::env(TOP)]

# Count the logic cells by threshold flavour. Macros and physical-only cells are left out, since counting
# taps and fillers would dilute the share.
set counts [dict create]
set unknown {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
    incr cells
}
set summary [lmap flavour [lsort [dict keys $counts]] { string cat $flavour " " [dict get $counts $flavour] }]
puts "vt: $cells logic cells, by flavour: [join $summary {, }]"

# Refuse cells of no known flavour, and an empty count
if {[llength $unknown]} {
    puts "FAIL: [llength $unknown] cells of no threshold flavour, such as [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
if {!$cells} {
    puts "FAIL: no logic cells"
    exit 1
}

# Verdict
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
puts "FIGURE slvt_share_pct [format %.2f $share]"
if {$share > $limit_pct} {
    puts "FAIL: SLVT share [format %.2f $share]% ($slvt of $cells cells), limit $limit_pct%"
    exit 1
}
puts "PASS: SLVT share [format %.2f $share]% ($slvt of $cells cells), limit $limit_pct%"
