# Top macro placement
#
# Four engines in a 2 x 2 arrangement below the north band, each turned so that
# its ports face the spine and its pin group sits next to the central channel:
# u_engine0 MX and u_engine1 R180 above the spine, u_engine2 R0 and u_engine3 MY
# below it. In the band, the six 2048x39 of the line store stand west of the
# channel in three facing pairs, and the eight 256x256 of the map east of it in
# four bank columns, also as facing pairs. Macros are found by master and taken
# in name order, which pairs the line store rows 0-1, 2-3, 4-5 and keeps both
# halves of each map bank in one column.

source [file join [file dirname [info script]] tld_plan.tcl]

set block [ord::get_db_block]

proc macros_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 943 "expected $count $master_name, found [llength $found]"
    }
    return [lmap item [lsort -index 0 $found] {lindex $item 1}]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc halo_blockage {inst halo} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set margin [ord::microns_to_dbu $halo]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {max([$box xMin] - $margin, [$core xMin])}] \
        [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] \
        [expr {min([$box yMax] + $margin, [$core yMax])}]
}

set regions [plan::regions]
dict with regions {}

# Engines
lassign [macros_of scale_engine 4] engine0 engine1 engine2 engine3
set upper [expr {$spine_south + $plan::spine}]
place_fixed $engine0 $west $upper MX
place_fixed $engine1 $channel_east $upper R180
place_fixed $engine2 $west $south R0
place_fixed $engine3 $channel_east $south MY

# Line store
# Pairs from the channel westward. Within a pair the even row is mirrored, so
# that both macros' pins face the logic between them. All six stand upside
# down, which brings their clock pins, the top ones of the pin edge, to the
# south end of the gaps, where the row store's registers gather on the way
# to the channel.
set line_srams [macros_of fakeram7_2048x39 6]
set line_width [plan::microns [[[lindex $line_srams 0] getMaster] getWidth]]
set pair_east [plan::snap_down [expr {$channel_west - $plan::line_channel_strip}] $plan::site]
foreach pair {2 1 0} {
    set odd_x [plan::snap_down [expr {$pair_east - $line_width}] $plan::site]
    set even_x [plan::snap_down [expr {$odd_x - $plan::line_pair_gap - $line_width}] $plan::site]
    place_fixed [lindex $line_srams [expr {2 * $pair}]] $even_x $sram_south R180
    place_fixed [lindex $line_srams [expr {2 * $pair + 1}]] $odd_x $sram_south MX
    set pair_east [expr {$even_x - $plan::line_pair_spacing}]
}

# Map
# Bank columns 0 and 1 face each other next to the channel, 2 and 3 at the east
# edge. Each column holds the two halves of one bank, the first name on top.
set map_srams [macros_of fakeram7_256x256 8]
set map_width [plan::microns [[[lindex $map_srams 0] getMaster] getWidth]]
set map_height [plan::microns [[[lindex $map_srams 0] getMaster] getHeight]]
# Columns 0 and 2 have their pins on the east edge, 1 and 3 on the west edge,
# and every pin edge must lie clear of the M9 straps. Of the places that allow
# it, column 3 takes the one nearest the east edge, and the others those that
# leave the widest narrower pair gap. Every strip keeps at least a halo.
proc clear_places {low high pin_offset} {
    set places {}
    for {set x [plan::snap_up $low $plan::site]} {$x <= $high + 1e-6} {set x [expr {$x + $plan::site}]} {
        if {[plan::pin_edge_clear [expr {$x + $pin_offset}]]} {
            lappend places $x
        }
    }
    return $places
}

set halo $plan::sram_halo
set column_3 [lindex [clear_places [expr {$east - $map_width - 2 * $plan::strap_pitch}] [expr {$east - $map_width}] 0] end]
set best {}
foreach x0 [clear_places [expr {$channel_east + $halo}] [expr {$channel_east + $plan::strap_pitch}] $map_width] {
    foreach x1 [clear_places [expr {$x0 + $map_width + 24}] [expr {$x0 + $map_width + 36}] 0] {
        set x2 [lindex [clear_places [expr {$x1 + $map_width + 2 * $halo}] \
            [expr {$x1 + $map_width + 2 * $halo + $plan::strap_pitch}] $map_width] 0]
        set narrower [expr {min($x1 - $x0 - $map_width, $column_3 - $x2 - $map_width)}]
        if {![llength $best] || $narrower > [lindex $best 0] + 1e-6} {
            set best [list $narrower $x0 $x1 $x2]
        }
    }
}
if {![llength $best]} {
    utl::error FLW 945 "no map columns with pin edges clear of the straps"
}
lassign $best pair_gap column_0 column_1 column_2

# The macro's clock pin is the top one of its pin edge, so the upper half
# is flipped upside down: both halves' clock pins then meet at the middle of
# the column, beside the bank logic, and the clock reaches them from there.
set columns [list $column_0 MY R180 $column_1 R0 MX $column_2 MY R180 $column_3 R0 MX]
foreach {x lower upper} $columns bank {0 1 2 3} {
    set upper_half [lindex $map_srams [expr {2 * $bank}]]
    set lower_half [lindex $map_srams [expr {2 * $bank + 1}]]
    place_fixed $lower_half $x $sram_south $lower
    place_fixed $upper_half $x [expr {$sram_south + $map_height + $plan::map_stack_gap}] $upper
}

# Keep-outs
# A halo around every SRAM. The engines need none: their own outline margin
# keeps the top's cells clear of their rows.
foreach inst [concat $line_srams $map_srams] {
    halo_blockage $inst $plan::sram_halo
}

# The square where the central channel crosses the spine carries every
# column, candidate, configuration and scan wire between the band and the
# engines. Global placement keeps its cells out of it, so that its tracks are
# left to those wires. The blockage is soft, because the rows' end cells
# stand in it.
set crossing [odb::dbBlockage_create $block [ord::microns_to_dbu $channel_west] \
    [ord::microns_to_dbu $spine_south] [ord::microns_to_dbu $channel_east] \
    [ord::microns_to_dbu [expr {$spine_south + $plan::spine}]]]
$crossing setSoft

# The spine's mouths: from the crossing square to the nearest signal pins of
# the engines on either side, 5.4 um each. Every wire between the crossing and
# an engine turns into the spine there, and cells placed in them took the
# horizontal tracks that those turns need: global routing ended over the
# adjusted capacity at both mouths. They are kept clear like the square.
set spine_low [ord::microns_to_dbu $spine_south]
set spine_high [ord::microns_to_dbu [expr {$spine_south + $plan::spine}]]
set west_mouth [ord::microns_to_dbu $west]
set east_mouth [ord::microns_to_dbu $east]
foreach {inst side} [list $engine0 west $engine2 west $engine1 east $engine3 east] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {$side eq "west"} {
            set west_mouth [expr {max($west_mouth, [$box xMax])}]
        } else {
            set east_mouth [expr {min($east_mouth, [$box xMin])}]
        }
    }
}
foreach {x0 x1} [list $west_mouth [ord::microns_to_dbu $channel_west] \
    [ord::microns_to_dbu $channel_east] $east_mouth] {
    if {$x1 <= $x0} {
        utl::error FLW 947 "an engine pin stands in the crossing square"
    }
    [odb::dbBlockage_create $block $x0 $spine_low $x1 $spine_high] setSoft
}
utl::info FLW 948 [format "spine kept clear from %.3f to %.3f um" \
    [plan::microns $west_mouth] [plan::microns $east_mouth]]

# Register file
# The hclk registers keep to the strip between the west edge and the line
# store, so that the mouth of the central channel stays free for the column,
# the merge and the candidates on their way to the map. The configuration
# load mux and the AHB read mux go with them: the strip's only ways out lie
# over the line store and the engines, and a mux left outside would draw all
# of the window's 2,184 bits across them. So does the next-state logic of every
# register-file flop: left outside, the placer drew the capture and hold muxes
# of the snapshot and the write muxes of the settings out beside the line
# store, and each bit crossed the strip's edge twice, where global routing
# then ended over the adjusted capacity.
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TAP|TIE)} [$master getName]]}]
}

# Logic in the fanin of the given pins, up to registers and ports
proc fanin_logic {iterms} {
    set found [dict create]
    set pending $iterms
    while {[llength $pending]} {
        set pending [lassign $pending iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {![is_logic $inst] || [dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending $input
                }
            }
        }
    }
    return [dict values $found]
}

set register_file {}
set mux_ends {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_registers.* $name]} {
        lappend register_file $inst
        set d [$inst findITerm D]
        if {$d ne "NULL"} {
            lappend mux_ends $d
        }
    } elseif {[string match u_commit.cfg_data* $name]} {
        lappend mux_ends [$inst findITerm D]
    }
}
foreach bterm [$block getBTerms] {
    if {[string match ahb_hrdata* [$bterm getName]]} {
        foreach iterm [[$bterm getNet] getITerms] {
            lappend mux_ends $iterm
        }
    }
}
lappend register_file {*}[fanin_logic $mux_ends]

set strip_east [tcl::mathfunc::min {*}[lmap inst $line_srams {[$inst getBBox] xMin}]]
set strip_east [expr {$strip_east - [ord::microns_to_dbu $plan::sram_halo]}]
set core [$block getCoreArea]
set register_region [odb::dbRegion_create $block register_file]
$register_region setRegionType INCLUSIVE
odb::dbBox_create $register_region [$core xMin] [ord::microns_to_dbu $band_south] $strip_east [$core yMax]
set register_group [odb::dbGroup_create $register_region register_file]
foreach inst $register_file {
    $register_group addInst $inst
}
utl::info FLW 944 [format "%d register file and mux cells held west of %.3f um" \
    [llength [$register_group getInsts]] [plan::microns $strip_east]]

foreach inst [concat [list $engine0 $engine1 $engine2 $engine3] $line_srams $map_srams] {
    set box [$inst getBBox]
    utl::info FLW 946 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [plan::microns [$box xMin]] [plan::microns [$box yMin]]]
}
