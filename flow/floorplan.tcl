# Keelson-ILF floorplan
source flow/setup.tcl

# Read the synthesized netlist, keeping the synchronizer modules
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design -hier $top
set_wire_values
read_constraints $sdc_file

# Size the core from the netlist: macros and cells at the starting utilization, 1.6 wide to 1 high
set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($macro_area + $cell_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
puts "floorplan: macros [format %.1f $macro_area] um2, cells [format %.1f $cell_area] um2, core [format %.1f $core_area] um2"

# Snap the core to whole 2.16 um steps, which fit both the rows and the M4 and M5 tracks
set step 2.16
set steps_high [expr {round($core_height / $step)}]
set steps_wide [expr {round($core_aspect * $steps_high)}]
set rows [expr {8 * $steps_high}]
set sites [expr {40 * $steps_wide}]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $track_script
align_tracks
set core [$block getCoreArea]
puts "floorplan: core [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]] um, die [ord::dbu_to_microns [[$block getDieArea] dx]] x [ord::dbu_to_microns [[$block getDieArea] dy]] um"

# Macros, then taps in rows cut around them, pins and supplies
source flow/macros.tcl
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/pins.tcl
source flow/power.tcl
check_constraints $stage_dir/check_setup.txt
source flow/scan_swap.tcl

# Record the starting utilization for the floorplan check
set record [open $stage_dir/floorplan.txt w]
puts $record "macro_area_um2 [format %.3f $macro_area]"
puts $record "cell_area_um2 [format %.3f $cell_area]"
puts $record "core_area_um2 [format %.3f [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]]"
close $record

# Check and save
check_macros
check_supplies
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
puts "floorplan: done"
