# Netlist of a layout database for the simulations

read_db $::env(NETLIST_DB)

# Physical-only cells have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
