# Design and library setup
source flow/config.tcl
source flow/checks.tcl

set top $::env(TOP)
set stage_dir $::env(STAGE_DIR)
set sdc_file $::env(FLOW_SDC)
file mkdir $stage_dir
set_thread_count $threads

# Slow corner Liberty
foreach lib $slow_libs {
    read_liberty $lib
}

# Set the kit's wire values once the technology is read. M8 and M9 get the extraction rules' resistance, which
# the kit's script leaves out and the grid analysis needs.
proc set_wire_values {} {
    source $::rc_script
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Cells kept out of repair
set_dont_use $dont_use_cells
