# Design reader for the target checks
source flow/config.tcl

# Liberty of one corner (SS, TT or FF): the flow's slow set with the corner swapped, the SRAMs' typical views
# unchanged
proc corner_liberty {corner} {
    if {$corner ni {SS TT FF}} {
        error "corner '$corner' is none of SS, TT and FF"
    }
    lmap lib $::slow_libs { string map [list _SS_ _${corner}_] $lib }
}

# Read the kit's LEFs, then a DEF or a Verilog netlist of the top, flattened
proc read_design {path top} {
    global tech_lef cell_lefs macro_lefs
    if {![file readable $path]} {
        error "cannot read $path"
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {[string match *.def $path]} {
        read_def $path
    } else {
        read_verilog $path
        link_design $top
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || ![llength [$block getInsts]]} {
        error "$path holds no cells"
    }
    puts "design: $path, [llength [$block getInsts]] instances"
    return $block
}

# Tell physical-only cells (taps, fillers, decaps), which carry no logic
proc physical_only {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# Give the area of a master in um2
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
