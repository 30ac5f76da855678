# Figures of one saved stage: slack per corner, cells, area, SLVT share
#
# The stage's own constraints are read with its database. Parasitics follow the
# stage: estimated from placement, from the global routes that the database
# keeps, or extracted once the design is routed.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set stage [file rootname [file tail $::env(REPORT_ODB)]]
switch -glob $stage {
    5_1_grt {
        estimate_parasitics -global_routing
        set parasitics "global routes"
    }
    5_* - 6_* {
        extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        set parasitics extracted
    }
    default {
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
}

set report [open $::env(REPORT_FILE) w]
puts $report "stage $stage ($parasitics)"

# Slack
foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
        set worst [worst_slack -$delay -corner $corner]
        set total [total_negative_slack -$delay -corner $corner]
        puts $report [format "%s %s wns_ps %.1f tns_ps %.1f" $corner $kind $worst $total]
    }
}

# Cells
# Fill, decap and tap cells are physical only and left out.
set cells 0
set area 0.0
set slvt 0
set hold_buffers 0
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers
    }
}
puts $report [format "cells %d area_um2 %.1f slvt_pct %.1f hold_buffers %d clock_buffers %d" \
    $cells $area [expr {100.0 * $slvt / $cells}] $hold_buffers $clock_buffers]
close $report
