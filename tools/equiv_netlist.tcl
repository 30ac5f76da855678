# Netlist of a layout database for the equivalence check
#
# The ports in EQUIV_REMOVED_PORTS (scan outputs, which the RTL ties low) are
# taken off this copy only, and physical-only cells (taps, fill) are left out.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Removed ports
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(EQUIV_REMOVED_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
puts "ports removed: $removed"

# Physical-only cells
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE_WELLTAP* [$master getType]] || [string match CORE_SPACER* [$master getType]]
            || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "cells left out: $physical"

write_verilog -remove_cells $physical $::env(VERILOG_FILE)
