# Engine clock pins delayed after the tree
#
# The tree builder balances each engine's clock pin by its model's insertion
# delay at zero slew, which is that of the engine's latest registers, so the
# engines' registers came out clocked ahead of the top's on average (28.0 to
# 29.8 ps at SS in flat timing). Each pin gets buffers of its own until the
# delay added at the slow corner is within half a buffer of the target. It is
# measured at the pin before and after with one estimate, so the estimate's
# error in the tree's latency does not enter. Hold repair follows.

set target $::env(ENGINE_CLOCK_DELAY)
set buffer_cell $::env(ENGINE_CLOCK_BUFFER)
set max_buffers 4

if {![string is double -strict $target] || $target < 0} {
    utl::error FLW 990 "ENGINE_CLOCK_DELAY must be a delay in ps, not '$target'"
}
if {[get_lib_cells -quiet */$buffer_cell] eq ""} {
    utl::error FLW 991 "ENGINE_CLOCK_BUFFER $buffer_cell is not in the libraries"
}

set block [ord::get_db_block]
set engine_pins [lsort [lmap pin [get_pins -quiet u_engine*/clk_core] {get_full_name $pin}]]
if {[llength $engine_pins] != 4} {
    utl::error FLW 992 "[llength $engine_pins] engine clock pins found, four expected"
}

estimate_parasitics -placement
set index 0
foreach name $engine_pins {
    set start_slow [get_property [get_pins $name] arrival_max_rise]
    set start_fast [get_property [get_pins $name] arrival_min_rise]
    set added 0.0
    set step 0.0
    set count 0
    # A buffer goes in while the rest of the target is more than half the last one
    while {$count < $max_buffers && ($count == 0 || $target - $added > $step / 2.0)} {
        if {$target <= 0} break
        set iterm [$block findITerm $name]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr index
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] -location $location \
            -buffer_name engine_clock_$index -net_name engine_clock_$index
        incr count
        estimate_parasitics -placement
        set now [expr {[get_property [get_pins $name] arrival_max_rise] - $start_slow}]
        set step [expr {$now - $added}]
        set added $now
    }
    set added_fast [expr {[get_property [get_pins $name] arrival_min_rise] - $start_fast}]
    utl::info FLW 993 [format "%s: %d %s, %.1f ps added at the slow corner (target %.1f), %.1f ps at the fast" \
        $name $count $buffer_cell $added $target $added_fast]
}
