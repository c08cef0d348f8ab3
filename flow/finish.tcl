# Keelson-ILF final views
source flow/corners.tcl

read_db $::env(ROUTED_DB)
set_wire_values
set ::clock_tree_built 1
read_constraints $sdc_file
add_shift_mode
set block [ord::get_db_block]

# Check the rows once more, and take the router's count of violations from its report
check_placement -verbose
set violations [count_violations [file dirname $::env(ROUTED_DB)]/drc.rpt]
puts "finish: router_violations $violations"

# Write the database, the DEF and the netlist without the cells that carry no logic
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $stage_dir/$top.v

# Extract once, since the kit has one set of rules, and time both corners from the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$top.spef
foreach corner $scenes {
    read_spef -corner $corner $stage_dir/$top.spef
}
set record [open $stage_dir/final.txt w]
record_timing $record "finish"
record_clock $record "finish" $stage_dir
record_cells $record "finish"
puts $record "router_violations $violations"
close $record
foreach corner $scenes {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/setup_paths_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_paths_$corner.txt
}
puts "finish: done"
