# Timing view and abstract of a hardened block at one corner
#
# One corner per session: with several loaded, the fast view took the slow
# clock-to-output. The constraints are read without their driving cells
# (::timing_views), because the model would add the clock port's driver to every
# arc.

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(VIEW_SDC)

if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# The model carries the latency to the registers, not the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
