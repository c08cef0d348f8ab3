# Keelson-ILF clock tree
source flow/corners.tcl

read_db $::env(PLACED_DB)
set_wire_values
read_constraints $sdc_file
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock before the tree. The tree builder would put them on a macro tree of
# their own, clocked far from the registers that drive them, so they are hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
            lappend sram_clock_pins $iterm
        }
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the clock"

# Route the trunk on M5 to M7, twice as wide and twice as far from its neighbours
set trunk_layers M5:M7
set_routing_layers -signal $signal_layers -clock M5-M7
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]

# Build the register tree in one run, so that the gated branches under the first-level clock gates are
# balanced together with the free ones to one target. Times are in ps. The tree takes SLVT buffers, which
# came out 40 ps shorter at the slow corner than LVT ones on global routes.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Let the tree copy and size the clock gates of the wrapper's flavour, so that a gate whose registers spread
# over half the die gets a copy near each group of them. With one gate each, the gated branches ran 160 to
# 190 ps below their gates, and the latest registers arrived at 440 ps on the global routes.
set clock_gate_cells [get_lib_cells */ICGx*_ASAP7_75t_R]
unset_dont_use $clock_gate_cells
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers -apply_ndr none {*}[tool_options CTS_OPTIONS]
set_dont_use $clock_gate_cells
report_cts -out_file $stage_dir/cts.rpt

# Collect the clk tree from the port through buffers, inverters and clock gates, and the trunk among it: the
# nets that reach no register or macro clock pin
set clock_nets [list [$block findNet clk]]
set trunk_nets {}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    set net [lindex $clock_nets $index]
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [output_iterm $inst]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend clock_nets [$output getNet]
        } else {
            set trunk 0
        }
    }
    if {$trunk} {
        lappend trunk_nets $net
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $clock_nets] nets on the clk tree, [llength $trunk_nets] trunk nets with the wide rule"

# Report how far the first-level clock gates sit from the tree cells that drive them
set gate_distances {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$inst getLocation] x0 y0
    lassign [[$driver getInst] getLocation] x1 y1
    lappend gate_distances [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}
set gate_distances [lsort -real $gate_distances]
puts "cts: [llength $gate_distances] clock gates, [format %.1f [lindex $gate_distances [expr {[llength $gate_distances] / 2}]]] um from their tree cell in the median, [format %.1f [lindex $gate_distances end]] um at most"
write_db $stage_dir/tree.odb

# Time the built tree: constraints again with the tree's latency at the ports
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# Hang the SRAM clock pins on the register tree, and take the port latency again
source flow/sram_clock.tcl
set chains [tune_sram_clocks [sram_chains $sram_clock_pins] built]
read_constraints $sdc_file
estimate_parasitics -placement
set record [open $stage_dir/cts.txt w]
record_timing $record "cts: tree" tree_

# Repair setup at both corners. Setup repair also moves register clocks, so the SRAM clocks are brought to
# the tree as it leaves them before hold is repaired.
repair_timing -setup -setup_margin 0
estimate_parasitics -placement
set chains [tune_sram_clocks $chains retuned]
read_constraints $sdc_file
estimate_parasitics -placement

# Repair hold at both corners with a small margin, then slew and load, and legalize
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
repair_design
detailed_placement
estimate_parasitics -placement

# Bring the SRAM clocks to the legalized tree once more, then repair the hold that this moved
set chains [tune_sram_clocks $chains legalized]
read_constraints $sdc_file
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
record_timing $record "cts: repaired"
record_clock $record "cts" $stage_dir
record_cells $record "cts"
close $record

# Report the worst paths at each corner
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/setup_paths_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_paths_$corner.txt
}

# Save
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [list $tap_cell] $stage_dir/$top.v
puts "cts: done"
