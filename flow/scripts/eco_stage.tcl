# Late change on the routed database
#
# The frozen level's final database is copied in as 6_0_base.odb. The netlist
# patch (eco_cone.py) adds the new cones, the endpoints move onto them and the
# old cones are swept. New cells go to free sites beside the cells they join,
# while every other cell stays locked in place, and only the touched nets are
# routed again. Macros, pins, the clock tree and the grid are not edited.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set db [ord::get_db]

namespace eval eco {
    variable block [ord::get_db_block]
    variable added {}
    variable touched [dict create]
    variable old_nets {}
}

proc eco::inst {name} {
    variable block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 960 "ECO: no instance $name"
    }
    return $inst
}

proc eco::net {name} {
    variable block
    variable touched
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    dict set touched $name $net
    return $net
}

proc eco::add_cell {name master_name} {
    variable block
    variable added
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 961 "ECO: no cell $master_name"
    }
    lappend added [odb::dbInst_create $block $master $name]
}

proc eco::drive {name pin net_name} {
    [[eco::inst $name] findITerm $pin] connect [eco::net $net_name]
}

proc eco::connect {name pin net_name} {
    [[eco::inst $name] findITerm $pin] connect [eco::net $net_name]
}

proc eco::move_load {name pin net_name} {
    variable old_nets
    variable touched
    set iterm [[eco::inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect [eco::net $net_name]
}

# Logic loads of a net move to another: every input but scan inputs and the
# new cells. A buffer that leads to a scan input, directly or through further
# buffers, stays where it is for that input, and its own logic loads move in
# its place; an inverter on such a way stops the edit.
proc eco::move_logic_loads {net net_name} {
    if {![eco::move_loads_below $net $net_name]} {
        utl::error FLW 968 "ECO: net [$net getName] has no logic load to move"
    }
}

proc eco::feeds_scan {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                return [$output getNet]
            }
            set next [$load getInst]
            if {[$load isInputSignal] && [regexp {^(BUF|INV|HB)} [[$next getMaster] getName]] \
                && [eco::feeds_scan $next] ne ""} {
                return [$output getNet]
            }
        }
    }
    return ""
}

proc eco::move_loads_below {net net_name} {
    variable added
    variable touched
    set target [eco::net $net_name]
    dict set touched [$net getName] $net
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $added $inst] >= 0} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set scan_net [eco::feeds_scan $inst]
            if {$scan_net ne ""} {
                if {[string match INV* $master]} {
                    utl::error FLW 967 "ECO: [$inst getName] on [$net getName] inverts on its way to a scan input"
                }
                utl::info FLW 969 "ECO: [$inst getName] on [$net getName] stays for its scan input"
                incr moved [eco::move_loads_below $scan_net $net_name]
                continue
            }
        }
        $iterm disconnect
        $iterm connect $target
        incr moved
    }
    return $moved
}

proc eco::move_port {name net_name} {
    utl::error FLW 962 "ECO: moving port $name is not supported"
}

# Loads of a net: input pins and ports
proc eco::load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Old cones, from the nets that the endpoints left, up to registers and ports.
# A gate goes once none of its outputs has a load.
proc eco::sweep {} {
    variable block
    variable old_nets
    variable touched
    set removed {}
    set pending [lmap net $old_nets {$net getName}]
    while {[llength $pending]} {
        set pending [lassign $pending name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [eco::load_count $net] > 0} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|TIE|DLL|DHL)} [$master getName]]} continue
        set outputs {}
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $other
            } else {
                lappend inputs [$other getName]
            }
        }
        if {[llength [lmap output $outputs {expr {[eco::load_count $output] > 0 ? 1 : [continue]}}]]} continue
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach output $outputs {
            dict unset touched [$output getName]
            odb::dbNet_destroy $output
        }
        foreach input $inputs {
            dict set touched $input [$block findNet $input]
        }
        lappend pending {*}$inputs
    }
    return $removed
}

# Netlist patch
remove_fillers
global_route -start_incremental

source $::env(ECO_EDIT_TCL)
set removed [eco::sweep]
utl::info FLW 963 "ECO: [llength $eco::added] cells added, [llength $removed] removed"
set report [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach inst $eco::added {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $report "removed $name"
}
close $report

# Supplies of the new cells
global_connect

# Placement
# Each new cell starts at the centre of the pins it joins, new neighbours
# taken in turn, and is legalised with the rest of the design locked.
proc eco::pin_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {![dict exists $placed [$other_inst getName]]} continue
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    set count [llength $xs]
    return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
}
foreach inst $eco::added {
    dict unset placed [$inst getName]
}
set waiting $eco::added
while {[llength $waiting]} {
    set next {}
    foreach inst $waiting {
        set centre [eco::pin_centre $inst $placed]
        if {![llength $centre]} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {[llength $next] == [llength $waiting]} {
        utl::error FLW 964 "ECO: [llength $next] new cells join no placed cell"
    }
    set waiting $next
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco::added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing of the touched nets
foreach inst $eco::added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set eco::touched [$net getName] $net
        }
    }
}
dict for {name net} $eco::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 965 "ECO: [dict size $eco::touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 966 "ECO: design has unrouted nets"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
