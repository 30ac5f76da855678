# Scan chain stitching by location after the first global placement
#
# SCAN_CHAINS lists each clock with its number of chains, in the order of the
# scan_in and scan_out bits (the engine: clk_core 4). A clock's flops are cut into
# as many stripes of equal count from west to east. Each chain runs south down the
# west half of its stripe and back north up the east half, so both of its ends lie
# near the north edge, where the ports are.

set block [ord::get_db_block]
set db [ord::get_db]

# Port nets
# Port buffers may already stand between a port and its logic: use the net
# behind them.
proc port_inside_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        utl::error FLW 911 "no port $port_name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock of a flop
# Followed back from the CLK pin through buffers and clock gates to a port.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            break
        }
    }
    utl::error FLW 912 "no clock port found for [$inst getName]"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over horizontal bands
# direction south starts at the top band, north at the bottom one.
proc serpentine {flops band direction} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        lappend keyed [list [expr {$y / $band}] $x $inst]
    }
    set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
    set result {}
    set rows [dict create]
    foreach item $keyed {
        dict lappend rows [lindex $item 0] $item
    }
    set flip 0
    foreach row [lsort -integer $order [dict keys $rows]] {
        set items [lsort -integer -index 1 [dict get $rows $row]]
        if {$flip} {
            set items [lreverse $items]
        }
        foreach item $items {
            lappend result [lindex $item 2]
        }
        set flip [expr {!$flip}]
    }
    return $result
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend flops_by_clock [clock_port_of $inst] $inst
    }
}

set no_end {}
if {[info exists ::env(SCAN_NO_END)]} {
    set no_end $::env(SCAN_NO_END)
}

# Bands of 20 rows keep each pass short
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Chain order
set chains {}
foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops_by_clock $clock]} {
        utl::error FLW 913 "no scan flops on clock $clock"
    }
    set flops [dict get $flops_by_clock $clock]
    set flops [lsort -integer -index 0 [lmap inst $flops {list [lindex [inst_center $inst] 0] $inst}]]
    set flops [lmap item $flops {lindex $item 1}]
    set total [llength $flops]
    set start 0
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set end [expr {($stripe + 1) * $total / $count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $members] / 2}]
        set chain [concat \
            [serpentine [lrange $members 0 [expr {$half - 1}]] $band south] \
            [serpentine [lrange $members $half end] $band north]]

        # A synchronizer's first stage never ends a chain
        set last [expr {[llength $chain] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![matches_any [[lindex $chain $index] getName] $no_end]} {
                break
            }
        }
        if {$index < 0} {
            utl::error FLW 914 "chain on $clock holds only synchronizer first stages"
        }
        if {$index != $last} {
            set tail [lindex $chain $index]
            set chain [lreplace $chain $index $index]
            lappend chain $tail
        }
        lappend chains $chain
    }
    dict unset flops_by_clock $clock
}
if {[dict size $flops_by_clock]} {
    utl::error FLW 915 "scan flops on clocks without chains: [dict keys $flops_by_clock]"
}

# Scan enable
set enable_net [port_inside_net scan_en]
foreach chain $chains {
    foreach inst $chain {
        [$inst findITerm SE] connect $enable_net
    }
}

# Stitching
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set index 0
foreach chain $chains {
    set previous_net [port_inside_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
            $output connect $previous_net
        }
    }

    # The port's tie cell gives way to a buffer from the last flop
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [net_driver $out_net]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set out_net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $out_net]
    }
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            utl::error FLW 916 "scan_out\[$index\] is driven by [$tie getName]"
        }
        $driver disconnect
        set connected [lmap iterm [$tie getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            set iterm
        }]
        if {![llength $connected]} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${index}_buffer"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED

    utl::info FLW 917 "scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}
