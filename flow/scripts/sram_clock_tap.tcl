# SRAM clock taps on the register tree
#
# Each SRAM clock pin taken off by pre_cts.tcl gets a buffer of its own, fed
# from a net of the free-running register tree, never one behind a clock gate.
# An early edge covers the macros' 50 ps input hold at the fast corner, which
# would otherwise take chains of hold buffers. The read side limits the lead:
# the macro's model is typical-only, so its 218 ps clock to output stays while
# the registers' clock comes twice as late at the slow corner, and read hold
# binds there. A tap also loads its net and delays the registers below it.
# Of the nets near the macro and those that come near SRAM_CLOCK_LEAD ahead,
# the tap with the least total hold shortfall over the whole block is kept,
# with the repair's margin added. Times are in ps, the libraries' unit.

set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
    utl::error FLW 963 "no cell $::env(SRAM_CLOCK_BUFFER) for the SRAM clock taps"
}

# Nets of the free-running tree below a root net, each with its driver
# The tree builder may start a tree with inverters, so the walk passes them
# too, and only nets in the clock's own phase are kept.
proc tree_nets {root} {
    set nets {}
    set pending [list [list $root NULL 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net driver inverted
        if {!$inverted} {
            lappend nets [list $net $driver]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set phase $inverted
            } elseif {[string match INV* $master]} {
                set phase [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $inst $phase]
                }
            }
        }
    }
    return $nets
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from a point to the nearest load of a net
proc load_distance {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_center $iterm] pin_x pin_y
        set distance [ord::dbu_to_microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
        if {![llength $best] || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc clock_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_min_rise]
}

# Targets and candidate taps, all taken from the tree as built
set taps {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name root_name
    set inst [$block findInst $inst_name]
    lassign [iterm_center [$inst findITerm clk]] x y

    set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $inst_name/clk]
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        # A register whose clock pin the timer leaves unclocked reads inf
        set arrival [get_property $start arrival_min_rise]
        if {[get_property $start is_register_clock] && [string is double -strict $arrival] &&
                abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        utl::error FLW 964 "no register feeds $inst_name"
    }
    set registers_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Shortlist: the twelve nearest nets and the four whose rough guess (the
    # driver's edge, 15 ps of buffer and 0.3 ps/um of wire) comes nearest the lead
    set guesses {}
    foreach item [tree_nets [$block findNet $root_name]] {
        lassign $item net driver
        if {$driver eq "NULL"} continue
        set distance [load_distance $net $x $y]
        set guess [expr {[clock_arrival [$driver getName]/Y] + 15 + 0.3 * $distance}]
        lappend guesses [list $net $distance [expr {abs($registers_mean - $lead - $guess)}]]
    }
    if {[llength $guesses] < 2} {
        utl::error FLW 972 "the tree below $root_name offers $inst_name no tap but the root"
    }
    set shortlist [lrange [lsort -real -index 1 $guesses] 0 11]
    foreach guess [lrange [lsort -real -index 2 $guesses] 0 3] {
        if {$guess ni $shortlist} {
            lappend shortlist $guess
        }
    }

    lappend taps [dict create inst $inst x $x y $y mean $registers_mean \
        registers [llength $arrivals] shortlist $shortlist]
}

# Buffers beside the clock pins
foreach tap $taps {
    set inst [dict get $tap inst]
    set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_buffer"]
    set buffer_net [odb::dbNet_create $block "[$inst getName]_clock"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    [$inst findITerm clk] connect $buffer_net
    [$buffer findITerm A] connect [lindex [dict get $tap shortlist] 0 0]
    $buffer setLocation [dict get $tap x] [dict get $tap y]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# Sum of what every end misses of the repair's hold margin
proc hold_shortfall {margin} {
    set shortfall 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set shortfall [expr {$shortfall + $margin - [get_property $path slack]}]
    }
    return $shortfall
}

# Each tap of the shortlist is timed
foreach tap $taps {
    set inst_name [[dict get $tap inst] getName]
    set input [[$block findInst "${inst_name}_clock_buffer"] findITerm A]
    set best {}
    foreach candidate [dict get $tap shortlist] {
        set net [lindex $candidate 0]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set shortfall [hold_shortfall $::env(HOLD_SLACK_MARGIN)]
        if {![llength $best] || $shortfall < [lindex $best 0]} {
            set best [list $shortfall $net]
        }
    }
    $input disconnect
    $input connect [lindex $best 1]
    dict set shortfalls $inst_name [lindex $best 0]
}

foreach tap $taps {
    set inst_name [[dict get $tap inst] getName]
    set buffer [$block findInst "${inst_name}_clock_buffer"]
    utl::info FLW 965 [format "%s clocked %.1f ps ahead of the %d registers that feed it (fast corner), from %s, hold shortfall %.0f ps" \
        $inst_name [expr {[dict get $tap mean] - [clock_arrival $inst_name/clk]}] \
        [dict get $tap registers] [[[$buffer findITerm A] getNet] getName] [dict get $shortfalls $inst_name]]
}
