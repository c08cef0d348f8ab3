# Keelson-ILF scan shift mode

# Clocks, both shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift through the chains with every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, so that the tester drives both resets
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the SRAMs, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival, every port at 40% of the shift period on the clock behind it
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set core_inputs [get_ports {rec_valid rec_data[*] cdat_valid cdat_data[*] flt_ready rst_n scan_en test_mode}]
set core_outputs [get_ports {rec_ready cdat_ready flt_valid flt_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn scan_in[15]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[15]}]

# Core clock ports and chains 0 to 14
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB clock ports and chain 15
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# The clocks stay asynchronous in shift. The chains do not cross between them, and the functional crossings
# keep the bound of functional mode, without hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# In shift, test_mode sends rst_n straight through the bypass to the APB side's synchronizer of the core
# reset. That input is asynchronous there, so bound it by one shift period instead of the crossing bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
