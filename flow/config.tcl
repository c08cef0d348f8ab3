# Keelson-ILF flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t

# Threshold flavours. The first gives the flops, clock buffers, taps and ties.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

# Cells
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram7_2048x39 fakeram7_64x256 fakeram_256x128}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# Slow corner Liberty, with flops of the first flavour only, the RVT clock gate that the wrapper instantiates,
# and the SRAMs last
set slow_libs [list $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_names 0]_SS_nldm_220123.lib]
foreach vt $vt_names {
    lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend slow_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$macro_libs

# Cells kept out of synthesis and repair. The fractional sizes crowd the pins, DFFHQx4 has no scan twin, and
# flops and gates of the RVT Liberty serve only the instantiated clock gate.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DFF*_ASAP7_75t_R DH* DL*}

# Threads per tool run
set threads 4

# Floorplan
set core_aspect 1.6
set core_utilization 0.53
set core_margin 2.16
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 16
set scan_clock_chains {clk {0 14} pclk {15 15}}

# Placement
set place_density 0.62
set ports_buffer BUFx4_ASAP7_75t_L

# Macros: logic strip between facing pin edges, by master, and the least south pin gap
set strip_widths {fakeram7_256x256 15.0 fakeram7_64x256 15.0 fakeram_256x128 10.0 fakeram7_2048x39 6.0}
set south_pin_gap 20.0
set macro_step_x 0.432
set macro_step_y 2.16
