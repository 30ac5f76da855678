# Parasitic estimates from the extraction rules
#
# With the platform's layer RC the global-route estimate put the top's register
# clocks about 80 ps later at SS than extraction does, while the macros' views
# stay fixed, so hold repair padded every path out of a macro.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
