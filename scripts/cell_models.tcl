# Simulation models of the kit's cells
yosys -import
source flow/config.tcl

set out_file $::env(CELL_MODELS)

# Build each logic cell from its Liberty function, every flavour, sequential cells included. Cells without a
# function, such as the clock gate, are left out and come from their own models.
set libs {}
foreach vt $vt_names {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]
}
foreach lib [lsort $libs] {
    read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $out_file.raw

# Keep each cell's own signals out of waveform traces, so that a trace holds the netlist's nets and cell pins
# alone. Yosys declares the ports first, so the pragma goes ahead of the first other declaration.
set text [read [set channel [open $out_file.raw]]]
close $channel
file delete $out_file.raw
set channel [open $out_file w]
foreach line [split $text "\n"] {
    if {[regexp {^module\s+\S+\((.*)\);} $line -> ports]} {
        set port_names [lmap port [split $ports ,] { string trim $port }]
        set traced 1
    } elseif {[regexp {^\s+(wire|reg)\s+(?:\[[^\]]*\]\s+)?(\S+);} $line -> - name] && $traced && $name ni $port_names} {
        puts $channel "  /*verilator tracing_off*/"
        set traced 0
    } elseif {[string match endmodule* $line] && !$traced} {
        puts $channel "  /*verilator tracing_on*/"
    }
    puts $channel $line
}

# Add empty modules for the physical-only cells, which have no function and no signal pins
foreach lef $cell_lefs {
    set lef_text [read [set lef_channel [open $lef]]]
    close $lef_channel
    foreach {- name} [regexp -all -inline -line {^MACRO\s+((?:TAPCELL|FILLER|DECAP)\S*)} $lef_text] {
        puts $channel "module $name ();\nendmodule\n"
    }
}
close $channel
puts "cell models: [llength $libs] Liberty files, written to $out_file"
