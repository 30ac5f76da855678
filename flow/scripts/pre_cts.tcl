# Clock tree preparation

# The tree is routed on M5 and above, so its wires are priced like M5
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs as sinks of their own. Their clock
# pins are taken off here, and post_cts.tcl hangs each one on the register tree
# ahead of the registers that feed it. SRAM_CLOCK_MASTERS names the macros.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $::env(SRAM_CLOCK_MASTERS) [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 961 "[$inst getName]/clk is on no net before the clock tree"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $clock_pin disconnect
}
utl::info FLW 962 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
