# Keelson-ILF ECO round on the routed design
source flow/corners.tcl
source flow/edits.tcl

# Route on a fixed six threads, as the route stage does
set_thread_count 6
read_db $::env(ROUTED_DB)
set_wire_values
set ::clock_tree_built 1
read_constraints $sdc_file
add_shift_mode
set block [ord::get_db_block]

# Time both modes on the route stage's extraction
foreach scene $scenes {
    read_spef -corner $scene [file dirname $::env(ROUTED_DB)]/$top.spef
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

    # Give the plain ICGx4 size to each clock gate of a DC size whose enable misses setup. The DC sizes that the
    # tree builder chose need 107 ps of enable setup against 58 ps, and the gates near the root see the clock
    # about 160 ps before the mean register, so an input that feeds their enable misses. Repair may not size
    # clock gates.
    set plain_gate [get_lib_cells */ICGx4_ASAP7_75t_R]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^ICGx[0-9p]+DC_} [[$inst getMaster] getName]]} continue
        set worst 1e9
        foreach path [find_timing_paths -path_delay max -to [get_pins [list $name/ENA $name/SE]]] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        if {$worst < 0} {
            puts "eco: $name [[$inst getMaster] getName] to ICGx4, enable slack [format %.1f $worst] ps"
            replace_cell [get_cells $name] $plain_gate
        }
    }

    # Repair setup at a higher price of area, which the core has room for, and go on with the ends in reach
    if {[tool_options ECO_SETUP_CONFIG] ne ""} {
        set_opt_config {*}[tool_options ECO_SETUP_CONFIG]
    }
    repair_timing -setup -setup_margin 0

    # Pad the SRAM inputs to 25 ps of hold in the router's timing, 15 ps more than other ends, by raising the
    # hold uncertainty on the SRAM clock pins for this repair alone. Sign-off's extraction puts the SRAM clock
    # chains later and the data earlier at FF than the router's: an SRAM input that the router put at +11.1 ps
    # missed by 4.4 ps in run 011.
    set sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sram_clock_pins [get_pins [$inst getName]/clk]
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold 23 $sram_clock_pins
    }
    set_mode func
    repair_timing -hold -hold_margin 10 -max_buffer_percent 10 {*}[tool_options HOLD_PAD_OPTIONS]
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold 8 $sram_clock_pins
    }
    set_mode func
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
