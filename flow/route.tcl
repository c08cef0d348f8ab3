# Keelson-ILF detailed route
source flow/corners.tcl

# Route on a fixed eight threads, so that a rerun gives the same wires
set_thread_count 8
read_db $::env(GLOBAL_ROUTE_DB)
set_wire_values
set ::clock_tree_built 1
read_constraints $sdc_file
add_shift_mode
set block [ord::get_db_block]

# Fill the rows before routing, so that the router sees every cell. Each threshold flavour needs its own
# fillers, since the implant of a filler must match its neighbours'.
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# Route signals no higher than M7
set_routing_layers -signal $signal_layers -clock M5-M7
detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer M7 -verbose 1 -droute_time_limit 5400
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set violations [count_violations $stage_dir/drc_check.rpt]

# Save before extraction, which drops the router's patches
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $stage_dir/$top.v

# Time the extracted wires at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$top.spef
read_spef $stage_dir/$top.spef
set record [open $stage_dir/route.txt w]
record_timing $record "route"
record_clock $record "route" $stage_dir
record_cells $record "route"
puts $record "router_violations $violations"
puts "route: router_violations $violations"
close $record
foreach corner $scenes {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/setup_paths_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_paths_$corner.txt
}
puts "route: done"
