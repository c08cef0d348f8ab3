# Scan flop swap

# Tell whether an instance lies inside a synchronizer, which stays off the chains
proc in_synchronizer {inst} {
    set module [$inst getModule]
    while {[$module getModInst] ne "NULL"} {
        if {[regexp {^ilf_(reset_)?sync} [$module getName]]} {
            return 1
        }
        set module [[$module getModInst] getParent]
    }
    return 0
}

# Replace every other flop by the scan flop of its size and flavour, under the same name and nets, and join its
# enable to scan_en. The cells differ in pin count, so dbInst swapMaster refuses them.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(.*)$} $master -> edge size flavour]} continue
    if {[in_synchronizer $inst]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan: [$inst getName] ($master) has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Refuse flops that no scan flop can replace
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DH|DL)} $master] && ![in_synchronizer $inst]} {
        error "scan: [$inst getName] ($master) stays off the chains"
    }
}

# Join the new flops to the supplies
global_connect
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer stages kept"
