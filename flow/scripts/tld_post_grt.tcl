# Top repair on global routes, timing only
#
# The flow's own repair at this stage starts with a design repair, which here
# buffered 14,000 nets into and over the map SRAMs for their edge rates, about
# 18,000 cells that no slew or load limit asked for. They went into the gaps
# between the map's bank columns and overfilled them (148% at the east pair),
# so that step is skipped and only setup and hold are repaired here.

# Estimates that match extraction, where the router offers them, so that
# repair does not pad paths from the macros against a clock that reads late
if {[info exists ::env(ESTIMATE_RULES_TCL)]} {
    source $::env(ESTIMATE_RULES_TCL)
    estimate_parasitics -global_routing
}

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The incremental update reroutes only the nets that the repair touched, around
# the places they crowd, and left a few edges over the adjusted capacity where
# the first route had none. The whole design is routed again with the flow's
# congestion rounds, from the repaired netlist, so that detailed routing starts
# from a route without overflow, and its guides are written anew.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
