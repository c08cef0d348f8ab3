# Keelson-ILF ECO round on the routed design
source flow/corners.tcl
source flow/edits.tcl

set_thread_count 8
read_db $::env(ROUTED_DB)
set_wire_values
set ::clock_tree_built 1
read_constraints $sdc_file
add_shift_mode
set block [ord::get_db_block]

# Parasitics of each corner: sign-off's SPEF where it is newer than the routed database, else a fresh
# extraction
set spef_dir build/signoff/$top/parasitics
foreach {corner signoff_corner} {slow SS fast FF} {
    set spef $spef_dir/$signoff_corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ROUTED_DB)]} {
        set spef $stage_dir/$top.spef
        if {![file exists $spef]} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
            write_spef $spef
        }
    }
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
    puts "eco: $corner parasitics from $spef"
}
set record [open $stage_dir/eco.txt w]
record_timing $record "eco: before" before_

# Take the fillers out, note the cells and open an incremental route
remove_fillers
set masters [cell_masters]
global_route -start_incremental

# Apply the edits: each eco/*.tcl in name order, else a timing repair of both corners that pads only the
# hold ends that miss
set edits [lsort [glob -nocomplain eco/*.tcl]]
foreach edit $edits {
    puts "eco: applying $edit"
    source $edit
}
if {![llength $edits]} {
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10 {*}[tool_options HOLD_PAD_OPTIONS]
}

# Legalize only new and resized cells
legalize_changed_cells $masters

# Route what changed, fill the rows again and check
global_route -end_incremental
filler_placement -prefix FILLER_ $fill_cells
global_connect
detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer M7 -verbose 1
set violations [count_violations $stage_dir/drc.rpt]
check_placement -verbose

# Save, then time the new wires
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $stage_dir/$top.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$top.spef
foreach corner $scenes {
    read_spef -corner $corner $stage_dir/$top.spef
}
record_timing $record "eco: after"
record_clock $record "eco" $stage_dir
record_cells $record "eco"
puts $record "router_violations $violations"
close $record
puts "eco: router_violations $violations"
puts "eco: done"
