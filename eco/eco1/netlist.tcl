# Amber candidates add half their response: netlist edit of the score-update stage
#
# In each map bank the score addend leaves its cycle-3 register and passes a
# two-input mux, bit i taking bit i+1 when the candidate's class is amber (2),
# before it reaches the saturating add. The registers' QN outputs carry the
# complement, so the mux works on the complement and the top bit takes 1.
# Synthesis of the patched RTL rebuilt each bank's adder, several hundred
# cells, so the mux goes in by hand and the equivalence check against the
# patched synthesis proves it.

set block [ord::get_db_block]

# Addend registers by bank and bit
set banks {}
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*\.u_bank)\.modify_addend\\?\[([0-9]+)\\?\]} [$inst getName] -> bank bit]} {
        if {$bank ni $banks} {
            lappend banks $bank
        }
        dict set registers $bank $bit $inst
    }
}
if {[llength $banks] != 4} {
    utl::error FLW 971 "ECO: [llength $banks] map banks found, four expected"
}

proc register_output {bank bit} {
    if {![dict exists $::registers $bank $bit]} {
        utl::error FLW 970 "ECO: no register $bank.modify_addend\[$bit\]"
    }
    return [[[dict get $::registers $bank $bit] findITerm QN] getNet]
}

set index 0
foreach bank [lsort $banks] {
    set tag "eco1_bank$index"
    incr index

    # Amber decode: bit 1 set and bit 0 clear. Each select is one gate from
    # one register's complement and two from the other's, and each half of
    # the mux has its own pair of gates, so that no select drives more than
    # eight bits.
    set class_high [[register_output $bank 1] getName]
    set class_low [[register_output $bank 0] getName]
    eco::add_cell ${tag}_class_high INVx2_ASAP7_75t_SL
    eco::connect ${tag}_class_high A $class_high
    eco::drive ${tag}_class_high Y ${tag}_class_high_output
    eco::add_cell ${tag}_class_low INVx2_ASAP7_75t_SL
    eco::connect ${tag}_class_low A $class_low
    eco::drive ${tag}_class_low Y ${tag}_class_low_output
    foreach half {low high} {
        eco::add_cell ${tag}_other_$half OR2x4_ASAP7_75t_SL
        eco::connect ${tag}_other_$half A $class_high
        eco::connect ${tag}_other_$half B ${tag}_class_low_output
        eco::drive ${tag}_other_$half Y ${tag}_other_${half}_output
        eco::add_cell ${tag}_amber_$half AND2x4_ASAP7_75t_SL
        eco::connect ${tag}_amber_$half A ${tag}_class_high_output
        eco::connect ${tag}_amber_$half B $class_low
        eco::drive ${tag}_amber_$half Y ${tag}_amber_${half}_output
    }

    # Halving mux on the complemented addend, bits 31 to 16
    set outputs {}
    for {set bit 16} {$bit < 32} {incr bit} {
        dict set outputs $bit [register_output $bank $bit]
    }
    for {set bit 16} {$bit < 32} {incr bit} {
        set cell ${tag}_addend_$bit
        set half [expr {$bit < 24 ? "low" : "high"}]
        if {$bit < 31} {
            eco::add_cell $cell AO22x2_ASAP7_75t_SL
            eco::connect $cell A1 ${tag}_amber_${half}_output
            eco::connect $cell A2 [[dict get $outputs [expr {$bit + 1}]] getName]
            eco::connect $cell B1 ${tag}_other_${half}_output
            eco::connect $cell B2 [[dict get $outputs $bit] getName]
        } else {
            eco::add_cell $cell OR2x2_ASAP7_75t_L
            eco::connect $cell A ${tag}_amber_${half}_output
            eco::connect $cell B [[dict get $outputs $bit] getName]
        }
        eco::drive $cell Y ${cell}_output
    }

    # The adder's inputs move to the mux; the scan chain stays on the register
    for {set bit 16} {$bit < 32} {incr bit} {
        eco::move_logic_loads [dict get $outputs $bit] ${tag}_addend_${bit}_output
    }
}
