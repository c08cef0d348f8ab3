# Keelson-ILF detailed route
source flow/corners.tcl
source flow/edits.tcl

# Route on a fixed six threads, so that a rerun gives the same wires
set_thread_count 6
read_db $::env(GLOBAL_ROUTE_DB)
set_wire_values
set ::clock_tree_built 1
read_constraints $sdc_file
set block [ord::get_db_block]

# Fill the rows before routing, so that the router sees every cell. Each threshold flavour needs its own
# fillers, since the implant of a filler must match its neighbours'.
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose

# Route signals no higher than M7
set_routing_layers -signal $signal_layers -clock M5-M7
detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer M7 -verbose 1
set violations [count_violations $stage_dir/drc.rpt]

# Save the routed layout, always ahead of an extraction, which drops the router's patches
proc save_layout {} {
    global stage_dir top tap_cell
    write_db $stage_dir/$top.odb
    write_def $stage_dir/$top.def
    write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $stage_dir/$top.v
}
save_layout

# Extract the wires and time them at each corner
define_process_corner -ext_model_index 0 X
proc extract_wires {} {
    global platform_dir stage_dir top
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stage_dir/$top.spef
    read_spef $stage_dir/$top.spef
}
extract_wires
set record [open $stage_dir/route.txt w]
record_timing $record "route: routed" routed_

# Pad hold ends with new cells, then route their nets again. Only new and resized cells move.
proc pad_hold {margin options} {
    global fill_cells stage_dir violations
    remove_fillers
    set masters [cell_masters]
    global_route -start_incremental
    repair_timing -hold -hold_margin $margin -max_buffer_percent 10 {*}$options
    legalize_changed_cells $masters
    global_route -end_incremental
    filler_placement -prefix FILLER_ $fill_cells
    global_connect
    detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer M7 -verbose 1
    set violations [count_violations $stage_dir/drc.rpt]
    check_placement -verbose
    save_layout
    extract_wires
}

# Pad the functional hold ends under 10 ps. Sign-off's timing reads hold a few ps worse than the router's, and
# at 6 ps the scan-input ends of run 007 still missed at FF.
proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap scene $::scenes { sta::worst_slack -min -scene $scene }]
}
set hold_margin 10.0
puts "route: worst functional hold [format %.1f [worst_hold]] ps on the extracted wires"
if {[worst_hold] < $hold_margin} {
    pad_hold $hold_margin [tool_options HOLD_PAD_OPTIONS]
}

# Then pad the shift mode's hold ends under the same margin. Shift mode joins only here: its reset bypass and
# scan ports hold thousands of ends a few ps over zero, and a margin kept on all of them before routing took
# 16,300 hold buffers (7.7% of the cell area) against 11,000 (5.4%) on the same netlist. On the routed wires
# about 200 ends lie under the margin.
add_shift_mode
read_spef $stage_dir/$top.spef
puts "route: worst hold in both modes [format %.1f [worst_hold]] ps on the extracted wires"
if {[worst_hold] < $hold_margin} {
    pad_hold $hold_margin [tool_options HOLD_PAD_OPTIONS]
}

# Record the final wires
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
