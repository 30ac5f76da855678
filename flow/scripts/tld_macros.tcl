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
        utl::error FLW 951 "expected $count $master_name, found [llength $found]"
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
# that both macros' pins face the logic between them.
set line_srams [macros_of fakeram7_2048x39 6]
set line_width [plan::microns [[[lindex $line_srams 0] getMaster] getWidth]]
set pair_east [plan::snap_down [expr {$channel_west - $plan::line_channel_strip}] $plan::site]
foreach pair {2 1 0} {
    set odd_x [plan::snap_down [expr {$pair_east - $line_width}] $plan::site]
    set even_x [plan::snap_down [expr {$odd_x - $plan::line_pair_gap - $line_width}] $plan::site]
    place_fixed [lindex $line_srams [expr {2 * $pair}]] $even_x $sram_south MY
    place_fixed [lindex $line_srams [expr {2 * $pair + 1}]] $odd_x $sram_south R0
    set pair_east [expr {$even_x - $plan::line_pair_spacing}]
}

# Map
# Bank columns 0 and 1 face each other next to the channel, 2 and 3 at the east
# edge. Each column holds the two halves of one bank, the first name on top.
set map_srams [macros_of fakeram7_256x256 8]
set map_width [plan::microns [[[lindex $map_srams 0] getMaster] getWidth]]
set map_height [plan::microns [[[lindex $map_srams 0] getMaster] getHeight]]
set column_0 [plan::snap_up [expr {$channel_east + $plan::map_channel_strip}] $plan::site]
set column_1 [plan::snap_up [expr {$column_0 + $map_width + $plan::map_pair_gap}] $plan::site]
set column_3 [expr {$east - $map_width}]
set column_2 [plan::snap_down [expr {$column_3 - $plan::map_pair_gap - $map_width}] $plan::site]
set columns [list $column_0 MY $column_1 R0 $column_2 MY $column_3 R0]
foreach {x orientation} $columns bank {0 1 2 3} {
    set upper_half [lindex $map_srams [expr {2 * $bank}]]
    set lower_half [lindex $map_srams [expr {2 * $bank + 1}]]
    place_fixed $lower_half $x $sram_south $orientation
    place_fixed $upper_half $x [expr {$sram_south + $map_height}] $orientation
}

# Keep-outs
# A halo around every SRAM. The engines need none: their own outline margin
# keeps the top's cells clear of their rows.
foreach inst [concat $line_srams $map_srams] {
    halo_blockage $inst $plan::sram_halo
}

foreach inst [concat [list $engine0 $engine1 $engine2 $engine3] $line_srams $map_srams] {
    set box [$inst getBBox]
    utl::info FLW 952 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [plan::microns [$box xMin]] [plan::microns [$box yMin]]]
}
