# Engine pins on the north edge, grouped at the east end
#
# The east end of the engine's north edge lands next to the top's central channel
# in all four placements (R0 and MX west of it, R180 and MY east of it), so the
# column, candidate and configuration buses meet the spine there. The column is
# nearest the corner, since it comes down the channel.

source [file join [file dirname [info script]] pin_rows.tcl]

# West to east
set names [ports_in_groups {
    scan_en scan_in scan_out rst_core_n
    cfg_valid cfg_addr cfg_data
    cand_valid cand_ready cand_data
    clk_core col_valid col_sof col_sol col_eof col_data
}]

# Six M5 tracks a pin, ending 5.4 um short of the east edge
set pitch 0.288
set east_margin 5.4
set die [[ord::get_db_block] getDieArea]
set first [expr {[ord::dbu_to_microns [$die xMax]] - $east_margin - ([llength $names] - 1) * $pitch}]
set last [place_north_row $names M5 $first $pitch]
utl::info FLW 923 "[llength $names] pins on the north edge, [format %.2f $first] to [format %.2f $last] um"
