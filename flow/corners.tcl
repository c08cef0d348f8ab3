# Two-corner setup for the stages after placement
source flow/config.tcl
source flow/checks.tcl

set top $::env(TOP)
set stage_dir $::env(STAGE_DIR)
set sdc_file $::env(FLOW_SDC)
set shift_sdc_file $::env(SHIFT_SDC)
file mkdir $stage_dir
set_thread_count $threads

# Slow and fast Liberty, the SRAMs' typical views in both
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# Name the functional mode before any constraints are read, since the first mode named replaces the default
# one and drops its constraints
set_mode func
set scenes {slow fast}

# Add the scan shift mode at both corners, so that timing and hold repair also cover the paths that only
# shift mode times: the scan ports and the reset synchronizer bypass
proc add_shift_mode {} {
    global shift_sdc_file slow_libs fast_libs scenes
    if {"shift_fast" in $scenes} return
    set_mode shift
    read_constraints $shift_sdc_file
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
    set_mode func
    lappend scenes shift_slow shift_fast
}

# Set the kit's wire values once the technology is read. M8 and M9 get the extraction rules' resistance, which
# the kit's script leaves out. Clock wires are estimated on M5, which has 19 ohm/um against the kit's 51.
proc set_wire_values {} {
    source $::rc_script
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

# Cells kept out of repair
set_dont_use $dont_use_cells

# Take options of the layout tool's own from the tool layer, which passes them in the environment. Without
# them the steps run on plain OpenROAD options.
proc tool_options {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# Decaps and fillers of every flavour, largest first
set fill_cells {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach tag $vt_tags {
        lappend fill_cells ${size}_ASAP7_75t_$tag
    }
}

# Record setup and hold in each scene, under names with an optional prefix
proc record_timing {record stage {prefix ""}} {
    foreach corner $::scenes {
        set setup_wns [sta::worst_slack -max -scene $corner]
        set hold_wns [sta::worst_slack -min -scene $corner]
        set setup_tns [sta::total_negative_slack -max -scene $corner]
        set hold_tns [sta::total_negative_slack -min -scene $corner]
        foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
            set line "$prefix${name}_${corner}_ps [format %.1f $value]"
            puts $record $line
            puts "$stage: $line"
        }
    }
}

# Record the cell count and area, taps and fillers aside
proc record_cells {record stage} {
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    foreach {name value} [list cells $cells cell_area_um2 [format %.1f $area]] {
        puts $record "$name $value"
        puts "$stage: $name $value"
    }
}

# Find the output pin of an instance
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Record the clk tree's latency at each corner: the earliest early and the latest late arrival over register
# and SRAM clock pins, with the derates, as report_clock_latency gives them
proc record_clock {record stage stage_dir} {
    foreach corner {slow fast} {
        set file $stage_dir/clock_$corner.txt
        report_clock_latency -clock clk -corner $corner > $file
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> earliest latest]} {
            error "$stage: no clk latency in $file"
        }
        foreach {name value} [list clock_earliest_${corner}_ps $earliest clock_latest_${corner}_ps $latest clock_spread_${corner}_ps [expr {$latest - $earliest}]] {
            puts $record "$name [format %.1f $value]"
            puts "$stage: $name [format %.1f $value]"
        }
    }
}

# Count the markers in a router's violation report
proc count_violations {report} {
    set channel [open $report]
    set count [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
    close $channel
    return $count
}
