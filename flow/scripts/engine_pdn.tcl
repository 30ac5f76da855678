# Engine power grid
#
# M1 and M2 rails under the rows, M5 and M6 straps, and the M6 straps as the
# supply pins that the top's grid lands on. The DoG buffers bring VDD and VSS on
# M4 across their full width, and the M5 straps over them take those up.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name engine -voltage_domains CORE -pins M6
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2 \
    -extend_to_boundary
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# DoG buffers
# The core straps run on over the macros. This grid adds only the vias from
# their M4 rails to the M5 straps.
define_pdn_grid -name dog_buffers -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid dog_buffers -layers {M4 M5}
