# Top pins on the north edge, west to east in the stream switch's order
#
# Each interface sits over the logic behind it: scan and AHB-Lite over the
# register file, the raw tap with the clocks and resets over the line store, and
# the lamp stream over the map.

source [file join [file dirname [info script]] pin_rows.tcl]
source [file join [file dirname [info script]] tld_plan.tcl]

set ordered [ports_in_groups {
    scan_en scan_in scan_out hclk hresetn
    ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata
    ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp irq
    raw_tdata raw_tvalid raw_tready raw_tlast raw_tuser clk_core rst_core_n
    lamp_tdata lamp_tvalid lamp_tready lamp_tlast
}]
set raw_first [lsearch -exact $ordered raw_tdata\[0\]]
set lamp_first [lsearch -exact $ordered lamp_tdata\[0\]]
set registers [lrange $ordered 0 [expr {$raw_first - 1}]]
set raw_tap [lrange $ordered $raw_first [expr {$lamp_first - 1}]]
set lamp_stream [lrange $ordered $lamp_first end]

# Five M5 tracks a pin
set pitch 0.24
set regions [plan::regions]
set line_west [plan::line_store_west]

# Registers from the west edge, the other two centred over their logic
set first [dict get $regions west]
set last [place_north_row $registers M5 $first $pitch]
if {$last > $line_west} {
    utl::warn FLW 941 "register pins reach over the line store to [format %.2f $last] um"
}
set middle [expr {($line_west + [dict get $regions channel_west]) / 2}]
set first [expr {$middle - [llength $raw_tap] * $pitch / 2}]
place_north_row $raw_tap M5 $first $pitch
set middle [expr {([dict get $regions channel_east] + [dict get $regions east]) / 2}]
set first [expr {$middle - [llength $lamp_stream] * $pitch / 2}]
place_north_row $lamp_stream M5 $first $pitch
utl::info FLW 942 "[llength $ordered] pins on the north edge"
