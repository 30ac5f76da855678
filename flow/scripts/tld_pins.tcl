# Top pins on the north edge, west to east in the stream switch's order
#
# The lamp stream sits over the map, and the raw tap with the clocks and resets
# over the line store, next to the central channel.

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

# The raw tap ends at the central channel, where the column leaves the band,
# and the register group ends just west of it. The scan ports, first in the
# order, then lie as near the channel as the order allows, because their
# at-speed paths to the engines' chains run down it. The register file stays
# in the west strip, and AHB-Lite has 1.4 ns for the way there.
set raw_west [expr {[dict get $regions channel_west] - [llength $raw_tap] * $pitch}]
place_north_row $raw_tap M5 $raw_west $pitch
set first [expr {$raw_west - [llength $registers] * $pitch - 1.0}]
if {$first < [dict get $regions west]} {
    utl::error FLW 941 "register pins reach past the west edge to [format %.2f $first] um"
}
place_north_row $registers M5 $first $pitch

# Lamp stream centred over the map
set middle [expr {([dict get $regions channel_east] + [dict get $regions east]) / 2}]
set first [expr {$middle - [llength $lamp_stream] * $pitch / 2}]
place_north_row $lamp_stream M5 $first $pitch
utl::info FLW 942 "[llength $ordered] pins on the north edge"
