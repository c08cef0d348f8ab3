# Keelson-ILF placement
source flow/setup.tcl

read_db $::env(FLOORPLAN_DB)
set_wire_values
read_constraints $sdc_file
set block [ord::get_db_block]

# A first placement orders the chains
global_placement -density $place_density
source flow/scan_stitch.tcl

# Buffer the ports, then place for timing from there
buffer_ports -buffer_cell $ports_buffer
global_placement -timing_driven -incremental -density $place_density

# Repair slew, load and fan-out, scan_en's tree among them
estimate_parasitics -placement
repair_design

# Repair setup on the placed wires, mostly by sizing and threshold swaps, then legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# Route globally for congestion and wire estimates
global_route -verbose -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# Repair setup once more on the global routes, which read the long luma filter paths about 40 ps slower than
# the placement's estimate, then legalize and route what moved
global_route -start_incremental
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# Report timing at the slow corner
check_constraints $stage_dir/check_setup.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 > $stage_dir/hold_paths.txt
set record [open $stage_dir/place.txt w]
puts $record "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $record "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $record "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $record "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"

# Count the placed cells by flavour, taps aside
set counts [dict create cells 0 slvt 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    dict incr counts cells
    if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $record "cells [dict get $counts cells]"
puts $record "cell_area_um2 [format %.1f $area]"
puts $record "slvt_share_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]"
close $record
set channel [open $stage_dir/place.txt]
puts [read $channel]
close $channel
report_design_area

# Save
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [list $tap_cell] $stage_dir/$top.v
puts "place: done"
