# Keelson-ILF functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Use the reset synchronizers, not their test bypass
set_case_analysis 0 [get_ports test_mode]

# Hold scan shift off. The layout flow sets scan_inputs_free and leaves scan_en free instead, so that it also
# times and repairs the shift paths.
if {!([info exists ::scan_inputs_free] && $::scan_inputs_free)} {
    # No scan shift in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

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

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Reconstructed samples
set_input_delay {*}$core_outside -max 400 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports rec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rec_ready]

# Coding data
set_input_delay {*}$core_outside -max 550 [get_ports {cdat_valid cdat_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cdat_valid cdat_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports cdat_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cdat_ready]

# Filtered samples
set_input_delay {*}$core_outside -max 400 [get_ports flt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports flt_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {flt_valid flt_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {flt_valid flt_data[*]}]

# APB
set_input_delay {*}$apb_outside -max 4000 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {prdata[*] pready pslverr irq}]

# The scan ports carry no functional data, since scan_en holds every flop on its D input. Name each chain's
# clock, bound the ports to one core period as asynchronous ports, and drop hold on them. Shift mode times them.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay 0 -clock clk $core_scan_inputs
set_output_delay 0 -clock clk $core_scan_outputs
set_input_delay 0 -clock pclk [get_ports {scan_in[15]}]
set_output_delay 0 -clock pclk [get_ports {scan_out[15]}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Time the free scan enable of the layout flow at 40% of the core period
if {[info exists ::scan_inputs_free] && $::scan_inputs_free} {
    set_input_delay {*}$core_outside -max 400 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

    # Time scan_en into the pclk scan flops and clock gates on pclk, at 40% of its period, and cut its clk
    # timing there. scan_en changes only while both clocks shift at 100 MHz, so it is no crossing, and the
    # crossing bound would hold its whole buffer tree to one core period from the clk edge.
    set_input_delay {*}$apb_outside -max 4000 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
    set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# The resets are asynchronous and reach only their reset synchronizers. Their input delays only name each one's
# clock. Bound them to one core period and drop hold, which the second synchronizer stage covers.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The APB request and acknowledge toggles and the irq level cross through two-stage synchronizers, and the
# address, write data and response words are held stable while a toggle is in flight. Bound every crossing to
# one core period, so that the held words settle before their toggle is seen, and drop hold on them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
