# Keelson-ILF synthesis
source flow/config.tcl

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(FLOW_SDC)
set parameters $::env(TOP_PARAMETERS)

# Libraries, the SRAMs last
read_liberty $slow_libs
set_dont_use $dont_use_cells
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
set_thread_count $threads

# Design rules for sign-off against the RTL: registers keep their polarity and names, and none is merged
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep synchronizer stages apart, so that the scan script can leave them off the chains
set_keep_hierarchy -in_place ilf_sync* ilf_reset_sync*

# Read the design
set read_options {-ignore_assertions}
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl -top $top {*}$read_options {*}$rtl_files

# Constraints, with scan_en left free as in layout
set scan_inputs_free 1
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v

# Count cells by kind and flavour
set counts [dict create all 0 sequential 0 macro 0 slvt 0 lvt 0 rvt 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts all
    if {[get_property $cell is_macro]} {
        dict incr counts macro
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} { dict incr counts sequential }
    if {[string match *_SL $master]} { dict incr counts slvt } elseif {[string match *_L $master]} { dict incr counts lvt } elseif {[string match *_R $master]} { dict incr counts rvt }
}
set cells [expr {[dict get $counts all] - [dict get $counts macro]}]
set summary [open $out_dir/summary.txt w]
puts $summary "top $top"
puts $summary "parameters {$parameters}"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "sequential [dict get $counts sequential]"
puts $summary "macros [dict get $counts macro]"
foreach flavour {lvt rvt slvt} {
    set share [expr {$cells ? 100.0 * [dict get $counts $flavour] / $cells : 0.0}]
    puts $summary "${flavour}_cells [dict get $counts $flavour] [format %.1f $share]%"
}
puts $summary "worst_slack_ps [format %.1f [worst_slack]]"
close $summary
set channel [open $out_dir/summary.txt]
puts [read $channel]
close $channel
