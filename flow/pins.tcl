# Pin placement

# Find the free stretches of the edges from the placed macros, or take whole edges without them
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set west_top $die_top
set east_bottom 0.0
set gap_left 0.0
set gap_right $die_right
if {$sram_count} {
    set west_top [expr {[ord::dbu_to_microns [[[find_macro coding_above_0] getBBox] yMin]] - $macro_halo}]
    set east_bottom [expr {[ord::dbu_to_microns [[[find_macro work_b_2] getBBox] yMax]] + $macro_halo}]
    set gap_left [expr {[ord::dbu_to_microns [[[find_macro chroma_above_4] getBBox] xMax]] + $macro_halo}]
    set gap_right [expr {[ord::dbu_to_microns [[[find_macro work_a_0] getBBox] xMin]] - $macro_halo}]
}

# Name the ports of each side
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
set west_ports [port_names {rec_* cdat_*}]
set east_ports [port_names {flt_*}]
set south_ports [port_names {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq scan_en test_mode}]
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}

# Samples and coding data enter on the west edge below the coding column
set_io_pin_constraint -pin_names $west_ports -region left:0-[format %.3f $west_top]

# Filtered samples leave on the east edge above the working buffers
set_io_pin_constraint -pin_names $east_ports -region right:[format %.3f $east_bottom]-[format %.3f $die_top]

# Clocks, resets, APB and test in the south gap between the chroma rows and the working buffers, scan ports in chain order
set gap_region bottom:[format %.3f $gap_left]-[format %.3f $gap_right]
set_io_pin_constraint -pin_names $south_ports -region $gap_region
set_io_pin_constraint -pin_names [concat $scan_inputs $scan_outputs] -region $gap_region
set_io_pin_constraint -pin_names $scan_inputs -group -order
set_io_pin_constraint -pin_names $scan_outputs -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks
