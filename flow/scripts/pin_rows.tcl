# Pin rows on the north edge, shared by the engine and the top

# Ports of each group in bit order, with a check that the groups cover every
# signal port exactly once
proc ports_in_groups {groups} {
    set block [ord::get_db_block]
    set ordered {}
    foreach group $groups {
        set members {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $group} {
                lappend members [list 0 $name]
            } elseif {[string match "${group}\\\[*\\\]" $name]} {
                regexp {\[([0-9]+)\]$} $name -> index
                lappend members [list $index $name]
            }
        }
        if {![llength $members]} {
            utl::error FLW 921 "no port in group $group"
        }
        foreach member [lsort -integer -index 0 $members] {
            lappend ordered [lindex $member 1]
        }
    }

    set signal_ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend signal_ports [$bterm getName]
        }
    }
    set missing {}
    foreach name $signal_ports {
        if {$name ni $ordered} {
            lappend missing $name
        }
    }
    if {[llength $missing] || [llength $ordered] != [llength $signal_ports]} {
        utl::error FLW 922 "ports outside the pin groups: $missing"
    }
    return $ordered
}

# One row of pins from west to east on vertical tracks of the north edge
proc place_north_row {names layer first_x pitch} {
    set track_offset 0.012
    set track_pitch 0.048
    set die [[ord::get_db_block] getDieArea]
    set north [ord::dbu_to_microns [$die yMax]]
    set x [expr {$track_offset + ceil(($first_x - $track_offset) / $track_pitch) * $track_pitch}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $north] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return [expr {$x - $pitch}]
}
