# SRAM clock leaves lifted up the register tree
#
# The tree is built with the 14 SRAM clock pins as sinks among the registers,
# so each macro gets a leaf of its own, balanced with the registers around it.
# Each such leaf buffer is then hung one level higher at a time, until the
# macro's clock leads the mean arrival at the registers that feed it by
# SRAM_CLOCK_LEAD at the fast corner, where hold binds. That lead covers the
# macros' 50 ps input hold without hold buffers on their inputs. A lift that
# overshoots the lead by more than it missed before is taken back. The leaf
# buffer becomes SRAM_CLOCK_BUFFER and moves beside the nearest load of its
# new net, so that the tree's own nets carry no long wire to the macro. Times
# in ps.

set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)

# A lift stops where the new net has no load within this many um of the
# macro's pin: farther up, the wire to the macro costs more than the level.
set reach 60
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
    utl::error FLW 971 "no cell $::env(SRAM_CLOCK_BUFFER) for the SRAM clock leaves"
}

proc early_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_min_rise]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Net one level above a buffer's input, or NULL at the root or at anything
# but a buffer
proc parent_net {buffer} {
    set driver [net_driver [[$buffer findITerm A] getNet]]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
    }
    return [[$inst findITerm A] getNet]
}

# The timer's own commands make the moves, so that it sees them. The buffer
# then stands beside the load of its new net that lies nearest the macro, so
# that the tree's own nets carry no long wire to it.
proc move_input {buffer net location} {
    set input [$buffer findITerm A]
    disconnect_pin [[$input getNet] getName] [pin_name $input]
    connect_pin [$net getName] [pin_name $input]
    $buffer setLocation {*}$location
}

# Load of a net nearest to a point, as {distance_um x y}, the buffer aside
proc nearest_load {net buffer target} {
    lassign $target x y
    set best {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $load_x $load_y]
        }
    }
    return $best
}

set lifted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $::env(SRAM_CLOCK_MASTERS) [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set clock_pin [$inst findITerm clk]

    # Mean arrival at the registers that feed the macro
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $name/clk]
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} continue
        set register [$block findInst [get_full_name [get_property $start instance]]]
        if {[[$register getMaster] isBlock]} continue
        lappend arrivals [get_property $start arrival_min_rise]
    }
    if {![llength $arrivals]} {
        utl::error FLW 972 "no register feeds $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # A leaf buffer that drives the macro alone
    set leaf_net [$clock_pin getNet]
    set driver [net_driver $leaf_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 973 "$name/clk is driven by no buffer of the tree"
    }
    if {[llength [$leaf_net getITerms]] > 2} {
        set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
        set buffer_net [odb::dbNet_create $block "${name}_clock"]
        $buffer_net setSigType CLOCK
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        connect_pin [$leaf_net getName] [$buffer getName]/A
        disconnect_pin [$leaf_net getName] $name/clk
        connect_pin [$buffer_net getName] [$buffer getName]/Y
        connect_pin [$buffer_net getName] $name/clk
        global_connect
        estimate_parasitics -placement
    } else {
        set buffer [$driver getInst]
        replace_cell [$buffer getName] $::env(SRAM_CLOCK_BUFFER)
    }

    # Lift until the lead is reached
    set box [$clock_pin getBBox]
    set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set levels 0
    set miss [expr {$lead - ($mean - [early_arrival $name/clk])}]
    while {$miss > 0} {
        set parent [parent_net $buffer]
        if {$parent eq "NULL"} break
        set load [nearest_load $parent $buffer $target]
        if {![llength $load] || [lindex $load 0] > $reach} break
        set previous [[$buffer findITerm A] getNet]
        set previous_location [$buffer getLocation]
        move_input $buffer $parent [lrange $load 1 2]
        estimate_parasitics -placement
        set next_miss [expr {$lead - ($mean - [early_arrival $name/clk])}]
        if {-$next_miss > $miss} {
            move_input $buffer $previous $previous_location
            estimate_parasitics -placement
            break
        }
        set miss $next_miss
        incr levels
    }
    incr lifted $levels
    utl::info FLW 974 [format "%s clocked %.1f ps ahead of the %d registers that feed it (fast corner), %d level(s) up" \
        $name [expr {$mean - [early_arrival $name/clk]}] [llength $arrivals] $levels]
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 975 "SRAM clock leaves lifted by $lifted level(s) in all"
