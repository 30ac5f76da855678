# scale_engine sign-off constraints, functional mode (ps, fF)

# clk_core period: 909 ps for the 1.1 GHz block. The 1.2 GHz grade's flow
# settings and sign-off configurations set CLK_CORE_PERIOD (833 ps).
set core_period 909
if {[info exists ::env(CLK_CORE_PERIOD)]} {
    set core_period $::env(CLK_CORE_PERIOD)
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The DoG buffers have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Boundary budgets
# Every engine port is registered on both sides of the boundary. The top's spine
# registers get 35% of the period outside the engine on each side.
source /opt/signoff/sdc.tcl
set boundary [expr {0.35 * $core_period}]
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n col_* cfg_* cand_ready scan_en scan_in[*]}]
set core_outputs [get_ports {cand_valid cand_data[*] scan_out[*]}]
set_input_delay {*}$core_outside -max $boundary $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $boundary $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
