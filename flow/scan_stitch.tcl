# Scan chain stitching

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Order flops for a short chain: up one half of their column in bands that snake across it, down the other half
proc chain_order {flops} {
    set flops [lsort -real -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set band 5.0
    set order {}
    foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {up down} {
        set rows {}
        foreach flop $part {
            dict lappend rows [expr {int([lindex $flop 1] / $band)}] $flop
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set turn 0
        foreach key $keys {
            set row [lsort -real -index 0 [dict get $rows $key]]
            if {$turn % 2} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            incr turn
        }
    }
    return $order
}

# Remove the tie cells and buffers that drove a scan output in the RTL, once nothing reads them
proc remove_unread_driver {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                return
            }
        }
        if {$driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            return
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Sort the scan flops by the clock port behind them
set by_clock [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $by_clock $port]} {
        error "scan: [$inst getName] is clocked from '$port', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $port [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
}

# Cut each clock's flops into columns from west to east, one chain each
set chains {}
dict for {clock range} $scan_clock_chains {
    lassign $range first last
    set flops [lsort -real -index 0 [dict get $by_clock $clock]]
    set count [expr {$last - $first + 1}]
    set total [llength $flops]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set start [expr {($chain - $first) * $total / $count}]
        set end [expr {($chain - $first + 1) * $total / $count - 1}]
        dict set chains $chain [chain_order [lrange $flops $start $end]]
    }
}

# Stitch scan_in through each flop's SI and QN to scan_out
dict for {chain flops} $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach flop $flops {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            $output connect $net
        }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    remove_unread_driver $old
    puts "scan: chain $chain, [llength $flops] flops"
}

# Every scan flop must now be on a chain
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan: [$inst getName] is on no chain"
    }
}
