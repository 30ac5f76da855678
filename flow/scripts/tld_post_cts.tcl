# Top after the clock tree: SRAM clock leaves, then timing repair
#
# The port budgets count from the clock's arrival at the registers, so repair
# runs here on the constraints reloaded with the tree built, and not in the
# flow's own step. SDC_FILE is unset in this stage: the path comes as BLOCK_SDC.

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# SRAM clock pins back on the register tree, each at the tap with the least
# hold to repair over the level
source [file join [file dirname [info script]] sram_clock_tap.tcl]
source [file join [file dirname [info script]] tld_port_clock.tcl]
source [file join [file dirname [info script]] tld_engine_clock.tcl]

# Chains by clock leaf, before hold repair sees their links
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

proc count_named {prefix} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

set cells_before [llength [[ord::get_db_block] getInsts]]
set hold_before [count_named hold]
repair_timing_helper
utl::info FLW 977 "timing repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells, [expr {[count_named hold] - $hold_before}] of them hold buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Engine clock pins against the top's registers
# Each engine's model carries its own insertion delay, so its pin should lead
# the top's registers by about the engine's mean register latency. The lead
# read here, on the placement estimate, runs higher than on the routed design.
set top_registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" {u_line_store.* u_map.* u_merge.* spine_*}] -filter "name == CLK"]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals [lmap pin $top_registers {get_property $pin $property}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach pin [get_pins u_engine*/clk_core] {
        utl::info FLW 978 [format "%s at %.1f ps, %.1f ps ahead of the top's clk_core registers (%s corner)" \
            [get_full_name $pin] [get_property $pin $property] [expr {$mean - [get_property $pin $property]}] $corner]
    }
}
report_worst_slack -max
report_worst_slack -min
