# Clock arrival, skew and hold buffers of one level, or of the flat top, at one corner

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock report: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        puts "clock report: cannot read $path"
        exit 2
    }
    return $path
}

proc fail {message} {
    puts "clock report: $message"
    exit 1
}

set level [required CLOCK_LEVEL]
set corner [required CLOCK_CORNER]
set summary_file [required CLOCK_SUMMARY]
sta::set_thread_count [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4}]

# Libraries, netlists and parasitics
# Level tld reads the engine's Liberty view, flat reads its netlist.
foreach library [required CLOCK_LIBS] {
    read_liberty [readable $library]
}
foreach netlist [required CLOCK_NETLISTS] {
    read_verilog [readable $netlist]
}
set design [expr {$level eq "flat" ? "tld" : $level}]
link_design -no_black_boxes $design

set engines {}
if {$design eq "tld"} {
    set engines [lsort [lmap cell [get_cells -filter "ref_name == scale_engine" *] { get_full_name $cell }]]
    if {[llength $engines] != 4} {
        fail "[llength $engines] scale_engine instances at the top, four expected"
    }
    foreach engine $engines {
        set hierarchical [get_property [get_cells $engine] is_hierarchical]
        if {$hierarchical != ($level eq "flat")} {
            fail "$engine is [expr {$hierarchical ? {a netlist} : {a cell}}] at level $level"
        }
    }
}

lassign [required CLOCK_SPEFS] top_spef engine_spef
read_spef [readable $top_spef]
if {$level eq "flat"} {
    foreach engine $engines {
        read_spef -path $engine [readable $engine_spef]
    }
}

set ::clock_tree_built 1
read_sdc [readable [required CLOCK_SDC]]
set_propagated_clock [all_clocks]

# Arrival at a clock pin, midway between early and late (ps)
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
    if {![llength $values]} {
        return "none"
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%5d pins  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f" [llength $values] \
        [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Sinks by kind: registers, SRAMs, engines and clock gates
proc instance_kind {instance} {
    set master [get_property $instance ref_name]
    if {[string match fakeram* $master]} {
        return sram
    }
    if {$master eq "scale_engine"} {
        return engine
    }
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            return gate
        }
    }
    return register
}

# Registers on timed paths from and to the level's own ports
# Paths are found by the timer, so that a port held by case analysis (the scan
# enable) does not count every flop that it reaches. Paths under a max delay
# (the resets and crossings) count from no clock arrival and are left out.
set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
    }
}
# {bounded port register} of the worst path to each endpoint, the register
# empty at a port. The timer's path objects live only until its next search,
# so each is read at once.
proc port_paths {side args} {
    set found {}
    foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $end $side]
        set register [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
        lappend found [list [$end is_path_delay] [get_full_name [get_property $end startpoint]] $register]
    }
    return $found
}

# Inputs whose worst path is under a max delay are dropped and the search is
# repeated, so that their registers count only if another port reaches them.
set bounded {}
while {1} {
    set input_paths [port_paths endpoint -from $data_inputs]
    set dropped {}
    foreach path $input_paths {
        if {[lindex $path 0]} {
            lappend dropped [lindex $path 1]
        }
    }
    if {![llength $dropped]} break
    set kept {}
    foreach port $data_inputs {
        if {[get_full_name $port] ni $dropped} {
            lappend kept $port
        }
    }
    set data_inputs $kept
    lappend bounded {*}[lsort -unique $dropped]
}
set port_registers [dict create]
foreach path [concat $input_paths [port_paths startpoint -to [all_outputs]]] {
    lassign $path bounded_path port register
    if {!$bounded_path && $register ne ""} {
        dict set port_registers $register 1
    }
}

set lines [list "$level $corner (ps, midway between early and late arrival)"]
if {[llength $bounded]} {
    lappend lines "  inputs under a max delay, not port paths: [join $bounded { }]"
}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set registers {}
    set register_pins [dict create]
    set srams {}
    set engine_pins {}
    set unclocked 0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set instance [get_cells -of_objects $pin]
        set kind [instance_kind $instance]
        if {$kind eq "gate"} continue
        set time [arrival $pin]
        if {$time eq ""} {
            incr unclocked
            continue
        }
        switch $kind {
            register {
                lappend registers $time
                dict set register_pins [get_full_name $instance] $time
            }
            sram { lappend srams $time }
            engine { lappend engine_pins $time }
        }
    }
    if {$unclocked} {
        fail "$unclocked clock pins of $name without an arrival"
    }
    if {![llength $registers]} {
        fail "$name reaches no register"
    }

    # Engine clock pins of the top
    # At level tld each engine is a cell with its own clk_core pin. Flat, the
    # pin is hierarchical, so the tree's first leaf pins inside stand for it.
    if {$level eq "flat" && $name eq "clk_core"} {
        foreach engine $engines {
            set loads 0
            foreach load [get_pins -quiet -of_objects [get_nets $engine/clk_core] -filter "direction == input"] {
                if {![get_property $load is_hierarchical]} {
                    lappend engine_pins [arrival $load]
                    incr loads
                }
            }
            if {!$loads} {
                fail "no leaf load on $engine/clk_core"
            }
        }
    }

    lappend lines [format "  %s (period %.0f ps)" $name $period]
    lappend lines "    registers      [spread $registers]"
    if {[llength $srams]} {
        lappend lines "    SRAM pins      [spread $srams]"
    }
    if {[llength $engine_pins]} {
        lappend lines "    engine pins    [spread $engine_pins]"
    }

    # Port registers around the mean of all registers
    set centre [mean $registers]
    set at_ports {}
    dict for {instance time} $register_pins {
        if {[dict exists $port_registers $instance]} {
            lappend at_ports $time
        }
    }
    if {[llength $at_ports]} {
        set furthest 0.0
        foreach time $at_ports {
            set furthest [expr {max($furthest, abs($time - $centre))}]
        }
        lappend lines "    port registers [spread $at_ports]"
        lappend lines [format "    port registers at most %.1f from the mean of %.1f (5%% of the period is %.1f)" \
            $furthest $centre [expr {0.05 * $period}]]
    }

    # Flat: each engine's registers against the top's
    if {$level eq "flat"} {
        set top_times {}
        set engine_times [dict create]
        dict for {instance time} $register_pins {
            set owner [lindex [split $instance /] 0]
            if {$owner in $engines} {
                dict lappend engine_times $owner $time
            } else {
                lappend top_times $time
            }
        }
        if {[llength $top_times]} {
            lappend lines "    top registers  [spread $top_times]"
        }
        foreach engine $engines {
            if {[dict exists $engine_times $engine]} {
                set times [dict get $engine_times $engine]
                lappend lines [format "    %-14s %s  (mean %+.1f from the top's)" $engine [spread $times] \
                    [expr {[mean $times] - [mean $top_times]}]]
            }
        }
    }
}

# Buffers and delay cells of hold repair
# The flow's hold repair names its buffers hold<N>. Delay cells (HB*) are
# counted wherever they stand, since only hold repair would place them.
set hold_cells [dict create]
foreach instance [get_cells -hierarchical *] {
    set leaf [lindex [split [get_full_name $instance] /] end]
    set master [get_property $instance ref_name]
    if {[regexp {^hold[0-9]+$} $leaf] || [string match HB* $master]} {
        dict incr hold_cells $master
    }
}
set total 0
set masters {}
dict for {master count} $hold_cells {
    incr total $count
    lappend masters "$master $count"
}
lappend lines "  hold buffers and delay cells: $total ([join [lsort $masters] {, }])"

set channel [open $summary_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
