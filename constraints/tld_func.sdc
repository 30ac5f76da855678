# tld sign-off constraints, functional mode (ps, fF)

# clk_core period: 909 ps for the 1.1 GHz block. The 1.2 GHz grade's flow
# settings and sign-off configurations set CLK_CORE_PERIOD (833 ps).
set core_period 909
if {[info exists ::env(CLK_CORE_PERIOD)]} {
    set core_period $::env(CLK_CORE_PERIOD)
}
set bus_period 2500

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The hand-off timing views are written without the driver, because the model
# would add the driving cell to every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [get_ports {raw_tready lamp_tdata[*] lamp_tvalid lamp_tlast}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[*]}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The line store and map SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256}]

source /opt/signoff/sdc.tcl

# clk_core: raw tap and lamp stream
set core_outside [at_mean_arrival clk_core]
set stream_inputs [get_ports {raw_tdata[*] raw_tvalid raw_tlast raw_tuser lamp_tready}]
set stream_outputs [get_ports {raw_tready lamp_tdata[*] lamp_tvalid lamp_tlast}]
set_input_delay {*}$core_outside -max 320 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 320 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# clk_core: scan chains 0 to 15 and scan enable
# At speed the scan ports get the stream budget. scan_en also reaches the hclk
# chains, where the crossing bound below covers it.
set core_scan_inputs [get_ports {scan_en scan_in[15:0]}]
set core_scan_outputs [get_ports {scan_out[15:0]}]
set_input_delay {*}$core_outside -max 320 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 320 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Chains 0 to 15 enter the engines straight from their pins. With scan_en low the
# engines' scan inputs select nothing, which the equivalence check of the engine
# with scan_en held at 0 proves, so their setup is judged in the shift mode only.
set_false_path -setup -from [get_ports {scan_in[15:0]}] -through [get_pins {u_engine*/scan_in[*]}]

# hclk: AHB-Lite and irq
set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$bus_outside -max 1100 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1100 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# hclk: scan chains 16 and 17, with the AHB budget at speed
set bus_scan_inputs [get_ports {scan_in[17:16]}]
set bus_scan_outputs [get_ports {scan_out[17:16]}]
set_input_delay {*}$bus_outside -max 1100 $bus_scan_inputs
set_input_delay {*}$bus_outside -min 0 $bus_scan_inputs
set_output_delay {*}$bus_outside -max 1100 $bus_scan_outputs
set_output_delay {*}$bus_outside -min 0 $bus_scan_outputs

# Asynchronous resets
# Each reset is launched by its own clock only so that the timer starts paths at it;
# the bounds below give the time.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock hclk 0 [get_ports hresetn]

# rst_core_n is asynchronous to clk_core and enters the reset synchronizer for
# both assertion and release. One core period bounds its path to the first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check: the synchronizer takes both edges.
set_false_path -hold -from [get_ports rst_core_n]

# hresetn is asserted at any time and released in step with hclk by the system.
# It is the register file's synchronous reset, so it gets the part of the hclk
# cycle that the AHB-Lite budget leaves inside the block.
set_max_delay [expr {$bus_period - 1100}] -ignore_clock_latency -from [get_ports hresetn]
# No hold check: assertion is asynchronous to hclk.
set_false_path -hold -from [get_ports hresetn]

# Crossings between clk_core and hclk
# Synchronizer inputs and handshake-held data. One core period bounds the data
# path, so held data settle before the synchronized request or acknowledge is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# No hold check: the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# Same bound from hclk, whose configuration and request cross to the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# No hold check: the clocks are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
