# Constraints, macros and supplies after detailed placement, or the flow stops here

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# Constraints with gaps
# Unconstrained endpoints, ports without a delay, unclocked registers, loops and
# clocks without a master all fail.
set setup_report $report_dir/3_check_setup.rpt
check_setup -verbose > $setup_report
set report [open $setup_report]
set gaps [lsearch -all -inline -regexp [split [read $report] \n] {^(Warning|Error)}]
close $report
foreach gap $gaps {
    puts "constraint gap: $gap"
}
if {[llength $gaps]} {
    utl::error FLW 951 "check_setup found [llength $gaps] kind(s) of gap, see $setup_report"
}

# Constraints that match nothing
# The flow SDC is read where the netlist is first loaded, and the timer only
# warns when a query or a whole command names nothing. Those warnings of this
# level's logs up to placement count as failures. SDC_EMPTY_WARNINGS adds the
# ids that the layout tool gives beyond the timer's own.
set empty_ids {STA-0349 STA-0351 STA-0354 STA-0356 STA-0359 STA-0361 STA-0363 STA-0366
    STA-0471 STA-0472 STA-0473}
if {[info exists ::env(SDC_EMPTY_WARNINGS)]} {
    lappend empty_ids {*}$::env(SDC_EMPTY_WARNINGS)
}
set empty_pattern "\\\[WARNING ([join $empty_ids |])\\\]"
set empty_lines {}
set logs [lsort [glob -nocomplain -directory $::env(LOG_DIR) {[123]_*.log}]]
if {![llength $logs]} {
    utl::error FLW 952 "no stage logs in $::env(LOG_DIR) to read the constraint warnings from"
}
foreach log $logs {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp $empty_pattern $line]} {
            lappend empty_lines "[file tail $log]: $line"
        }
    }
    close $channel
}
foreach line $empty_lines {
    puts "constraint matches nothing: $line"
}
if {[llength $empty_lines]} {
    utl::error FLW 953 "[llength $empty_lines] constraint(s) match nothing"
}

# Macros
# Each block is placed and held, inside the core, clear of the other blocks, on
# the manufacturing grid and turned only by mirroring, so its pin layers keep
# their direction.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set macro_faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name lies outside the core"
    }
    set origin [$inst getOrigin]
    if {$grid > 0 && ([lindex $origin 0] % $grid || [lindex $origin 1] % $grid)} {
        lappend macro_faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend macro_faults "$name is turned [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_faults "[$first getName] overlaps [$second getName]"
        }
    }
}
foreach fault $macro_faults {
    puts "illegal macro: $fault"
}
if {[llength $macro_faults]} {
    utl::error FLW 954 "[llength $macro_faults] macro fault(s)"
}
check_placement -verbose

# Supplies
# The grid itself is checked at the floorplan. Cells added after it, by repair or
# by the scan steps, must also reach VDD and VSS.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach pin [lrange $loose 0 19] {
    puts "unconnected supply pin: $pin"
}
if {[llength $loose]} {
    utl::error FLW 955 "[llength $loose] supply pin(s) on no supply net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
utl::info FLW 956 "constraints, [llength $macros] macros and supplies checked"
