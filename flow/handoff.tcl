# Keelson-ILF hand-off views of one corner
source flow/config.tcl

set top $::env(TOP)
set stage_dir $::env(STAGE_DIR)
set final_dir $::env(FINAL_DIR)
set corner $::env(CORNER)
set_thread_count $threads

# Read one corner alone, since with several loaded every view takes the slow clock-to-output
set libs [expr {$corner eq "slow" ? $slow_libs : [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]}]
foreach lib $libs {
    read_liberty $lib
}
read_db $final_dir/$top.odb
read_spef $final_dir/$top.spef

# Take the functional constraints without the port driver, which would add its delay to every arc of the view
set channel [open $::env(FLOW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
close $channel
set sdc_copy $stage_dir/${top}_view_$corner.sdc
set channel [open $sdc_copy w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
read_sdc $sdc_copy

# Write the timing view, and the abstract and parasitics once
write_timing_model -library_name ${top}_$corner -cell_name $top $stage_dir/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$top.lef
    file copy -force $final_dir/$top.spef $stage_dir/$top.spef
}
file delete $sdc_copy
puts "handoff: $corner view written"
