# Keelson-ILF hand-off views of one corner
source flow/config.tcl

set top $::env(TOP)
set stage_dir $::env(STAGE_DIR)
set final_dir $::env(FINAL_DIR)
set corner $::env(CORNER)
set view $::env(VIEW)
set_thread_count $threads

# Read one corner alone, since with several loaded every view takes the slow clock-to-output
set libs [expr {$corner eq "slow" ? $slow_libs : [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]}]
foreach lib $libs {
    read_liberty $lib
}
read_db $final_dir/$top.odb
read_spef $final_dir/$top.spef
set ::clock_tree_built 1

# Timing view, abstract and parasitics
if {$view eq "timing"} {
    # Take the functional constraints without the port driver, which would add its delay to every arc of the view
    set channel [open $::env(FLOW_SDC)]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
    close $channel
    set sdc_copy $stage_dir/${top}_view_$corner.sdc
    set channel [open $sdc_copy w]
    puts $channel [join $lines \n]
    close $channel
    read_sdc $sdc_copy

    # Write the timing view, and the abstract and parasitics once
    write_timing_model -library_name ${top}_$corner -cell_name $top $stage_dir/${top}_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $stage_dir/$top.lef
        file copy -force $final_dir/$top.spef $stage_dir/$top.spef
    }
    file delete $sdc_copy
    puts "handoff: $corner timing view written"
} else {
    # Constraints of one mode. The committed SDC counts each port budget from a register near the mean clock
    # arrival, which a procedure of the sign-off installation finds. Read it on the final layout and write it out
    # again with numbers, so that the SoC needs neither that procedure nor the register.
    set mode_sdc [dict get [dict create func $::env(FLOW_SDC) shift $::env(SHIFT_SDC)] $view]
    read_sdc $mode_sdc
    set written $stage_dir/${top}_${view}_${corner}_written.sdc
    write_sdc -digits 4 $written

    # Resolve each reference pin into the number it stands for at this corner. An input launches from the
    # register's clock arrival, late for a maximum delay and early for a minimum one, so the arrival is added. An
    # output is captured at it, early for a maximum delay and late for a minimum one, so it is subtracted.
    set channel [open $written]
    set lines [split [read $channel] \n]
    close $channel
    set resolved {}
    set count 0
    foreach line $lines {
        if {[string match "# generated-by:*" $line]} {
            continue
        }
        if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
                $line -> command budget options pin_name targets]} {
            lappend resolved $line
            continue
        }
        if {[string match "*-clock_fall*" $options]} {
            error "handoff: $line counts from a falling clock edge, which this script does not resolve"
        }
        set pin [get_pins $pin_name]
        set sides [expr {[regexp -- {-min } $options] ? "min" : [regexp -- {-max } $options] ? "max" : "min max"}]
        foreach side $sides {
            if {$command eq "set_input_delay"} {
                set arrival [get_property $pin arrival_${side}_rise]
                set sign 1
            } else {
                set arrival [get_property $pin arrival_[dict get {min max max min} $side]_rise]
                set sign -1
            }
            if {$arrival eq "" || ![string is double $arrival]} {
                error "handoff: no clock arrival at $pin_name"
            }
            set side_options [expr {[llength $sides] == 2 ? "$options-$side " : $options}]
            set delay [expr {$budget + $sign * $arrival}]
            lappend resolved [format "%s %.4f %s%s" $command $delay $side_options $targets]
            incr count
        }
    }

    # Stop on any reference pin left unresolved
    set left [lsearch -all -inline $resolved "*-reference_pin*"]
    if {[llength $left]} {
        error "handoff: [llength $left] lines of $written keep a reference pin, such as: [lindex $left 0]"
    }

    # Write the constraints with a title of their own
    set mode_name [dict get {func "functional mode" shift "scan shift mode"} $view]
    set handed $stage_dir/${top}_${view}_$corner.sdc
    set channel [open $handed w]
    puts $channel "# Keelson-ILF $mode_name at the $corner corner, from the final layout"
    puts $channel [join $resolved \n]
    close $channel
    file delete $written
    puts "handoff: $corner $view constraints written, $count port delays resolved"
}
