# DoG buffer placement
#
# The four 256x128 buffers stand in pairs at the two short ends, flush with the
# south edge. Their pins are on the west edge, so the west pair is mirrored (MY)
# and both pairs face the filter logic between them. The outer macro of each pair
# reaches its pins through a channel between the two, kept free of cells and rows,
# and routes on over the inner macro on M5 and M6. Instances are paired in name
# order, which keeps both halves of one DoG row in one pair.

set block [ord::get_db_block]
set core [$block getCoreArea]

set master_name fakeram_256x128
set channel 4.32
set halo 2.16

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set inst
    }]]
if {[llength $macros] != 4} {
    utl::error FLW 931 "expected four $master_name, found [llength $macros]"
}

set width [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getWidth]]
set height [ord::dbu_to_microns [[[lindex $macros 0] getMaster] getHeight]]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]

# West pair: outer at the core edge, both mirrored
set west_outer $core_west
set west_inner [expr {$core_west + $width + $channel}]

# East pair: outer at the core edge
set east_outer [expr {$core_east - $width}]
set east_inner [expr {$east_outer - $channel - $width}]

set plan [list \
    [lindex $macros 0] $west_outer MY \
    [lindex $macros 1] $west_inner MY \
    [lindex $macros 2] $east_inner R0 \
    [lindex $macros 3] $east_outer R0]

foreach {inst x orientation} $plan {
    place_macro -macro_name [$inst getName] -location [list $x $core_south] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Keep-outs
# One hard blockage per pair covers both macros, the channel and a halo on the
# sides that face logic.
proc placement_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    return $blockage
}
set top [expr {$core_south + $height + $halo}]
placement_blockage $west_outer $core_south [expr {$west_inner + $width + $halo}] $top
placement_blockage [expr {$east_inner - $halo}] $core_south $core_east $top

foreach {inst x orientation} $plan {
    set box [$inst getBBox]
    utl::info FLW 932 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
