# Engine pins on the north edge, grouped at the east end
#
# The east end of the engine's north edge lands next to the top's central channel
# in all four placements (R0 and MX west of it, R180 and MY east of it), so the
# column, candidate and configuration buses meet the spine there. The column is
# nearest the corner, since it comes down the channel.

set block [ord::get_db_block]
set die [$block getDieArea]

set layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {6 * $track_pitch}]
set pin_size {0.024 0.192}
set east_margin 5.4

# West to east
set groups {
    scan_en scan_in scan_out rst_core_n
    cfg_valid cfg_addr cfg_data
    cand_valid cand_ready cand_data
    clk_core col_valid col_sof col_sol col_eof col_data
}

proc bit_index {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

set ordered {}
foreach group $groups {
    set members {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $group || [string match "$group\\\[*\\\]" $name]} {
            lappend members [list [bit_index $name] $name]
        }
    }
    if {![llength $members]} {
        utl::error FLW 921 "no port in group $group"
    }
    foreach member [lsort -integer -index 0 $members] {
        lappend ordered [lindex $member 1]
    }
}

set signal_ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
if {[llength $ordered] != [llength $signal_ports]} {
    set missing [lmap name $signal_ports {expr {$name in $ordered ? [continue] : $name}}]
    utl::error FLW 922 "ports outside the pin groups: $missing"
}

# Positions on M5 tracks
set die_east [ord::dbu_to_microns [$die xMax]]
set die_north [ord::dbu_to_microns [$die yMax]]
set east [expr {$die_east - $east_margin}]
set x [expr {$east - ([llength $ordered] - 1) * $pin_pitch}]
set x [expr {$track_offset + ceil(($x - $track_offset) / $track_pitch) * $track_pitch}]
foreach name $ordered {
    place_pin -pin_name $name -layer $layer -location [list $x $die_north] \
        -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}
utl::info FLW 923 "[llength $ordered] pins on the north edge, ending [format %.2f [expr {$x - $pin_pitch}]] um"
