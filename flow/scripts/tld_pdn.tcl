# Top power grid
#
# M1 and M2 rails under the rows and M8/M9 straps above everything, joined by
# stacked vias to the rails, to the engines' M6 straps and to the SRAMs' M4
# rails. Nothing of the grid lies on M3 to M7 but those vias, so signals keep M7
# over the engines.
#
# The M8 straps run over the engines and SRAMs only. Over rows, M8 lies parallel
# to the rails, and the grid builder then takes every gap between M8 straps for
# an unconnected channel and stops. The M9 straps carry the rows alone.
#
# The vias between M8 and M9 need a cut pitch of 0.114 um or the GDS fails on
# them. The stacks through V6 take the same pitch, which also clears that
# layer's 45 nm spacing.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] tld_plan.tcl]

set cut_pitch {0.114 0.114}
set strap_width $plan::strap_width
set strap_pitch $plan::strap_pitch
set strap_offset $plan::strap_offset

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch $cut_pitch

# Engines: M9 down to their M6 supply pins
define_pdn_grid -name engines -voltage_domains CORE -macro -cells scale_engine
add_pdn_stripe -grid engines -layer M8 -width $strap_width -spacing $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid engines -layers {M6 M9} -cut_pitch $cut_pitch
add_pdn_connect -grid engines -layers {M8 M9} -cut_pitch $cut_pitch

# SRAMs: M9 down to their M4 rails
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells {fakeram7_2048x39 fakeram7_256x256}
add_pdn_stripe -grid srams -layer M8 -width $strap_width -spacing $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid srams -layers {M4 M9} -cut_pitch $cut_pitch
add_pdn_connect -grid srams -layers {M8 M9} -cut_pitch $cut_pitch
