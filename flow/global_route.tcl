# Keelson-ILF global route
source flow/corners.tcl

read_db $::env(CTS_DB)
set_wire_values
set ::clock_tree_built 1
read_constraints $sdc_file
set block [ord::get_db_block]

# Route signals on M2 to M7 and the clock trunk on M5 to M7
set_routing_layers -signal $signal_layers -clock M5-M7
global_route -guide_file $stage_dir/route.guide -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
set record [open $stage_dir/global_route.txt w]
record_timing $record "global route: routed" routed_

# Bring the SRAM clocks back to their drivers as the global routes time them. The routes slow the deep register
# tree by about 40 ps at the slow corner and the short SRAM chains by less, so the leads that the tree stage set
# grow to 50 ps and more, which the SRAM write data then lose in setup.
source flow/sram_clock.tcl
set sram_clock_estimate {global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}
global_route -start_incremental
set chains [tune_sram_clocks [standing_sram_chains] routed]
global_route -end_incremental
read_constraints $sdc_file
estimate_parasitics -global_routing
record_timing $record "global route: sram clocks" sram_

# Give the plain ICGx4 size to each clock gate of a DC size whose enable misses setup on the global routes. The
# DC sizes that the tree builder chose need 107 ps of enable setup against 58 ps, and the gates near the root see
# the clock early, so the coding port's valid, with its 550 ps input delay, misses at their enables. Repair may
# not size clock gates.
set plain_gate [get_lib_cells */ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^ICGx[0-9p]+DC_} [[$inst getMaster] getName]]} continue
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -to [get_pins [list $name/ENA $name/SE]]] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst < 0} {
        puts "global route: $name [[$inst getMaster] getName] to ICGx4, enable slack [format %.1f $worst] ps"
        replace_cell [get_cells $name] $plain_gate
    }
}

# Repair on the global routes, then legalize and update the routes of what moved. The setup margin covers
# the step from global-route estimates to extracted wires. Slew and load are repaired once more after hold,
# since hold buffers can land on long nets.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
record_timing $record "global route: repaired"
record_clock $record "global route" $stage_dir
record_cells $record "global route"

# Count overflow and antenna faults; the kit has no antenna rules and no diode, so a fault stops the flow
set overflow 0
if {[file exists $stage_dir/congestion.rpt]} {
    set overflow [llength [regexp -all -inline -line {^violation} [read [set channel [open $stage_dir/congestion.rpt]]]]]
    close $channel
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
foreach {name value} [list overflow_markers $overflow antenna_nets $antennas] {
    puts $record "$name $value"
    puts "global route: $name $value"
}
close $record

# Report the worst paths at each corner
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/setup_paths_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_paths_$corner.txt
}

# Save
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def

# Stop before detailed routing unless the route has no overflow or antenna fault and timing is nearly met:
# setup within 5% of the period at the slow corner and hold within 20 ps at the fast one
set faults {}
if {$overflow > 0} {
    lappend faults "$overflow overflow markers, see $stage_dir/congestion.rpt"
}
if {$antennas > 0} {
    lappend faults "$antennas nets break the antenna rules, see $stage_dir/antenna.rpt"
}
if {[sta::worst_slack -max -scene slow] < -50.0} {
    lappend faults "setup misses by [format %.1f [expr {-[sta::worst_slack -max -scene slow]}]] ps at the slow corner"
}
if {[sta::worst_slack -min -scene fast] < -20.0} {
    lappend faults "hold misses by [format %.1f [expr {-[sta::worst_slack -min -scene fast]}]] ps at the fast corner"
}
if {[llength $faults]} {
    error "global route: not ready for detailed routing: [join $faults {; }]"
}
puts "global route: done, ready for detailed routing"
