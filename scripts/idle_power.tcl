# Idle standard-cell power against the workload
source scripts/read_design.tcl
package require json

set limit_pct 15.0
set min_annotated_pct 95.0
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the typical corner, as for the sign-off power figure
foreach lib [corner_liberty TT] {
    read_liberty $lib
}
set block [read_design $::env(DESIGN) $::env(TOP)]

# Take the parasitics from a given SPEF, else estimate them from a DEF's placement, else use none
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} elseif {[string match *.def $::env(DESIGN)]} {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set parasitics "none, pin loads only"
}
puts "power: parasitics $parasitics"

# Read the constraints with the clocks propagated through the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read one window's activity and return the standard-cell power in mW: the total less the macros and pads
proc window_power {name saif} {
    global out_dir min_annotated_pct
    read_saif -scope $::env(SCOPE) $saif
    report_activity_annotation > $out_dir/annotation_$name.txt
    set text [read [set channel [open $out_dir/annotation_$name.txt]]]
    close $channel
    if {![regexp -line {^saif\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
        error "no annotation counts in $out_dir/annotation_$name.txt"
    }
    set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    puts "power: $name, [format %.1f $annotated_pct]% of the pins annotated from $saif"
    if {$annotated_pct < $min_annotated_pct} {
        error "$name: only [format %.1f $annotated_pct]% of the pins annotated, at least $min_annotated_pct% needed"
    }

    report_power > $out_dir/power_$name.txt
    report_power -format json -digits 6 > $out_dir/power_$name.json
    set power [json::json2dict [read [set channel [open $out_dir/power_$name.json]]]]
    close $channel
    set total 0.0
    set parts {}
    foreach group {Sequential Combinational Clock} {
        set value [expr {1e3 * [dict get $power $group total]}]
        set total [expr {$total + $value}]
        lappend parts "[string tolower $group] [format %.3f $value]"
    }
    set macros [expr {1e3 * [dict get $power Macro total]}]
    puts "power: $name, standard cells [format %.3f $total] mW ([join $parts {, }]), macros [format %.3f $macros] mW"
    return $total
}

# Compare the idle window with the workload
set idle [window_power idle $::env(IDLE_SAIF)]
set workload [window_power workload $::env(WORKLOAD_SAIF)]
if {$workload <= 0.0} {
    puts "FAIL: no workload power"
    exit 1
}
set ratio [expr {100.0 * $idle / $workload}]
puts "FIGURE idle_power_mw [format %.4f $idle]"
puts "FIGURE workload_power_mw [format %.4f $workload]"
puts "FIGURE idle_power_pct [format %.2f $ratio]"
set text "idle [format %.3f $idle] mW is [format %.2f $ratio]% of the workload's [format %.3f $workload] mW, limit $limit_pct%"
if {$ratio > $limit_pct} {
    puts "FAIL: $text"
    exit 1
}
puts "PASS: $text"
