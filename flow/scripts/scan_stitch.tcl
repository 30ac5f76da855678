# Scan chain stitching by location after the first global placement
#
# SCAN_CHAINS lists each clock with its number of chains, in the order of the
# scan_in and scan_out bits (the engine: clk_core 4). A clock's flops are cut into
# as many stripes of equal count from west to east. A chain of flops alone runs
# south down the west half of its stripe and back north up the east half, so both
# of its ends lie near the north edge, where the ports are. A chain whose scan_in
# port already feeds a hardened block's scan input (the top's engines) runs
# through the block first and then north through its stripe to its scan_out
# port. Such chains take the stripes in the west-to-east order of the blocks'
# scan outputs.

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

# Block scan input fed by a scan_in port, as {instance chain}, or empty
# Repair may have put a string of buffers after the port.
proc block_segment {port_name} {
    set pending [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]
                    && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> chain]} {
                return [list $inst $chain]
            }
            if {[string match BUF* [$master getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Serpentine over horizontal bands
# Direction south starts at the top band, north at the bottom one.
proc serpentine {flops band direction} {
    set rows [dict create]
    foreach inst $flops {
        lassign [inst_center $inst] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
    set result {}
    set flip 0
    foreach row [lsort -integer $order [dict keys $rows]] {
        set items [lsort -integer -index 0 [dict get $rows $row]]
        if {$flip} {
            set items [lreverse $items]
        }
        foreach item $items {
            lappend result [lindex $item 1]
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
# Each chain is a dict: index, block segment, flops.
set chains {}
set index 0
foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops_by_clock $clock]} {
        utl::error FLW 913 "no scan flops on clock $clock"
    }
    set flops [lsort -integer -index 0 [lmap inst [dict get $flops_by_clock $clock] {
        list [lindex [inst_center $inst] 0] $inst
    }]]
    set flops [lmap item $flops {lindex $item 1}]
    dict unset flops_by_clock $clock

    set clock_chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set segment [block_segment "scan_in\[$index\]"]
        set key 0
        if {[llength $segment]} {
            lassign $segment inst block_chain
            set key [iterm_x [$inst findITerm "scan_out\[$block_chain\]"]]
        }
        lappend clock_chains [list $key $index $segment]
        incr index
    }

    set total [llength $flops]
    set start 0
    set stripe 0
    foreach item [lsort -integer -index 0 $clock_chains] {
        lassign $item key chain_index segment
        set end [expr {($stripe + 1) * $total / $count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set start $end
        incr stripe

        if {[llength $segment]} {
            set order [serpentine $members $band north]
        } else {
            set half [expr {[llength $members] / 2}]
            set order [concat \
                [serpentine [lrange $members 0 [expr {$half - 1}]] $band south] \
                [serpentine [lrange $members $half end] $band north]]
        }

        # A synchronizer's first stage never ends a chain
        set last [expr {[llength $order] - 1}]
        for {set position $last} {$position >= 0} {incr position -1} {
            if {![matches_any [[lindex $order $position] getName] $no_end]} {
                break
            }
        }
        if {$position < 0} {
            utl::error FLW 914 "chain $chain_index holds only synchronizer first stages"
        }
        if {$position != $last} {
            set tail [lindex $order $position]
            set order [lreplace $order $position $position]
            lappend order $tail
        }
        lappend chains [dict create index $chain_index segment $segment flops $order]
    }
}
if {[dict size $flops_by_clock]} {
    utl::error FLW 915 "scan flops on clocks without chains: [dict keys $flops_by_clock]"
}

# Scan enable
set enable_net [port_inside_net scan_en]
foreach chain $chains {
    foreach inst [dict get $chain flops] {
        [$inst findITerm SE] connect $enable_net
    }
}

# Stitching
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
foreach chain [lsort -integer -index 1 $chains] {
    set index [dict get $chain index]
    set flops [dict get $chain flops]
    set segment [dict get $chain segment]
    if {[llength $segment]} {
        lassign $segment block_inst block_chain
        set output [$block_inst findITerm "scan_out\[$block_chain\]"]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain${index}_block_out"]
            $output connect $previous_net
        }
        set through "[$block_inst getName] chain $block_chain, "
    } else {
        set previous_net [port_inside_net "scan_in\[$index\]"]
        set through ""
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
            $output connect $previous_net
        }
    }

    # The port's tie cell gives way to a buffer from the chain's end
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
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED

    utl::info FLW 917 "scan chain $index: $through[llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# The port buffers come after the grid's connection step
global_connect
