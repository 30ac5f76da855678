# Resistance of the M8 and M9 straps for the final report
#
# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis of the final report. The values are those of the extraction rules
# (per um, in the unit of the platform's other layers).

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
