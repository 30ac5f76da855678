# Port registers' clock brought to the mean arrival
#
# The stream ports' budgets count from the mean clock arrival at the top's
# registers, and sign-off holds the registers on port paths within 5% of the
# period (45.45 ps) of that mean. The clock enters at the north edge, right
# beside the raw-tap unpacker and the lamp FIFO's output registers, so their
# leaves came out up to 49 ps early at the slow corner. Each leaf that clocks
# port registers more than PORT_CLOCK_WINDOW ps ahead of the mean gets a buffer
# in front of those registers alone, placed at their centre, and the arrivals
# are measured again; at most PORT_CLOCK_ROUNDS buffers deep. Where
# PORT_CLOCK_LATE_WINDOW is set, a leaf that clocks a port register more than
# that late is first fed from one level higher, and the early rounds then
# bring its port registers back towards the mean. Times are the slow
# corner's, in ps.

set window $::env(PORT_CLOCK_WINDOW)
set rounds $::env(PORT_CLOCK_ROUNDS)
set buffer_cell $::env(PORT_CLOCK_BUFFER)

# Registers on the stream and scan ports' paths, found in the database:
# forward from each input through combinational cells to the registers it
# reaches, and back from each output to the registers that drive it. Clock
# gates and macros end a walk. The scan chains' first and last flops count,
# because sign-off holds every port register of clk_core to the window in
# each mode, and a chain that ended on an early leaf missed it by 14 ps.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc walk_forward {net visited_name registers_name} {
    upvar 1 $visited_name visited $registers_name registers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists visited($inst)]} continue
        set visited($inst) 1
        if {[is_register $inst]} {
            set registers($inst) 1
        } elseif {![[$inst getMaster] isSequential]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    walk_forward [$out getNet] visited registers
                }
            }
        }
    }
}

proc walk_back {net visited_name registers_name} {
    upvar 1 $visited_name visited $registers_name registers
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists visited($inst)]} continue
        set visited($inst) 1
        if {[is_register $inst]} {
            set registers($inst) 1
        } elseif {![[$inst getMaster] isSequential]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    walk_back [$in getNet] visited registers
                }
            }
        }
    }
}

# Clock pins of those registers, for the timer
proc port_register_clocks {} {
    set block [ord::get_db_block]
    array set registers {}
    array set forward {}
    array set back {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[regexp {^(raw_tdata|raw_tvalid|raw_tlast|raw_tuser|lamp_tready|scan_in)} $name]} {
            walk_forward $net forward registers
        } elseif {[regexp {^(raw_tready|lamp_tdata|lamp_tvalid|lamp_tlast|scan_out)} $name]} {
            walk_back $net back registers
        }
    }
    set pins {}
    foreach inst [array names registers] {
        set pin [get_pins "[$inst getName]/CLK"]
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] clk_core] >= 0} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_full_name $clock}] clk_core] < 0} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set port_clocks [port_register_clocks]
utl::info FLW 981 "[llength $port_clocks] clk_core registers on the stream and scan ports' paths"

# Late leaves up one level of the tree
# A leaf that clocks a port register more than PORT_CLOCK_LATE_WINDOW late
# has its buffer fed from the net above its parent buffer. Only buffers are
# passed over: behind a clock gate or an inverter the leaf stays, since the
# net above would clock it ungated or in the other phase.
proc buffer_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return NULL
        }
        return [$driver findITerm A]
    }
    return NULL
}

if {[info exists ::env(PORT_CLOCK_LATE_WINDOW)] && $::env(PORT_CLOCK_LATE_WINDOW) ne ""} {
    set late_window $::env(PORT_CLOCK_LATE_WINDOW)
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set mean [mean_arrival]

        # Arrivals are read before any move, since a move changes the loads
        # of the nets above.
        set late_leaves [dict create]
        foreach pin $port_clocks {
            if {[get_property $pin arrival_max_rise] - $mean > $late_window} {
                dict set late_leaves [get_full_name [get_nets -of_objects $pin]] 1
            }
        }
        set moved 0
        set kept 0
        foreach leaf_name [dict keys $late_leaves] {
            set leaf_input [buffer_input [[ord::get_db_block] findNet $leaf_name]]
            set parent_input NULL
            if {$leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} {
                set parent_input [buffer_input [$leaf_input getNet]]
            }
            if {$parent_input eq "NULL" || [$parent_input getNet] eq "NULL"} {
                incr kept
                continue
            }
            set above [$parent_input getNet]
            $leaf_input disconnect
            $leaf_input connect $above
            incr moved
        }
        utl::info FLW 983 "late round $round: $moved leaves fed one level higher, $kept kept"
        if {!$moved} {
            break
        }
    }
}

for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_arrival]
    set early [dict create]
    set offsets {}
    foreach pin $port_clocks {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        lappend offsets $offset
        if {$offset < -$window} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    utl::info FLW 982 [format "round %d: port registers from %.1f to %.1f ps of the mean (%.1f ps), %d leaves early" \
        $round [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean [dict size $early]]
    if {![dict size $early]} {
        break
    }
    dict for {net pins} $early {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] \
            [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
            -buffer_name port_clock -net_name port_clock
    }
}
estimate_parasitics -placement
