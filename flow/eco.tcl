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

    # Put buffers in front of each SRAM clock pin that the extraction puts too far ahead of the latest register
    # for the skew limit, with 10 ps to spare. The chains were set on the global routes, and the extraction
    # makes some of them 30 ps faster than the register tree: chroma_above_3 arrived at 312.4 ps against
    # 345.6 to 411.9 ps over the registers in run 024. One buffer beside the pin adds about 15 ps at SS.
    set skew_limit 80.0
    set skew_spare 10.0
    set delay_buffer BUFx4_ASAP7_75t_SL
    set delay_step 15.0
    set latest 0.0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    set floor [expr {$latest - $skew_limit + $skew_spare}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        if {$arrival >= $floor} continue
        set count [expr {int(ceil(($floor - $arrival) / $delay_step))}]
        set box [[$inst findITerm clk] getBBox]
        set macro [$inst getBBox]
        set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set side [expr {abs([$box xMin] - [$macro xMin]) < abs([$box xMax] - [$macro xMax]) ? -1 : 1}]
        set load [get_pins $name/clk]
        for {set step 0} {$step < $count} {incr step} {
            set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $load -location [list [expr {$pin_x + (2.0 + $step) * $side}] $pin_y] \
                -buffer_name sram_clock_delay_$step -net_name sram_clock_delay_$step]
            set load [get_pins [get_name $buffer]/A]
        }
        puts "eco: $name clock at [format %.1f $arrival] ps, [format %.1f $floor] ps wanted, $count buffers in front"
    }

    # Put a strong buffer beside each SRAM output whose path misses setup. An SRAM output drives the long wire
    # to the pass engine weakly: luma_above_1 rd_out[233] took 390 ps to its first gate at SS in run 032, and
    # the repair below inserts no buffer on a macro's output net.
    set output_buffer BUFx12f_ASAP7_75t_SL
    set buffered 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin_name $name/[[$iterm getMTerm] getName]
            set paths [find_timing_paths -path_delay max -through [get_pins $pin_name]]
            if {![llength $paths] || [get_property [lindex $paths 0] slack] >= 0.0} continue
            set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == input"]
            set box [$iterm getBBox]
            set side [expr {abs([$box xMin] - [$macro xMin]) < abs([$box xMax] - [$macro xMax]) ? -1 : 1}]
            set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            insert_buffer -buffer_cell $output_buffer -load_pins $loads -location [list [expr {$pin_x + 2.0 * $side}] $pin_y] \
                -buffer_name sram_output_$buffered -net_name sram_output_$buffered
            incr buffered
        }
    }
    puts "eco: $buffered SRAM outputs buffered"

    # Repair setup at a higher price of area, which the core has room for, and go on with the ends in reach
    if {[tool_options ECO_SETUP_CONFIG] ne ""} {
        set_opt_config {*}[tool_options ECO_SETUP_CONFIG]
    }
    repair_timing -setup -setup_margin 0

    # Pad the ends to 15 ps of hold in the router's timing, and the SRAM inputs to 25 ps, by raising the hold
    # uncertainty on the SRAM clock pins for this repair alone. Sign-off's extraction puts the SRAM clock
    # chains later and the data earlier at FF than the router's: an SRAM input that the router put at +11.1 ps
    # missed by 4.4 ps in run 011. Between registers of two gated branches it read hold up to 4 ps worse than
    # the router, and four such ends that the router put at -1 to +3 ps missed in run 024.
    set sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sram_clock_pins [get_pins [$inst getName]/clk]
        }
    }
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold 18 $sram_clock_pins
    }
    set_mode func
    repair_timing -hold -hold_margin 15 -max_buffer_percent 10 {*}[tool_options HOLD_PAD_OPTIONS]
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
