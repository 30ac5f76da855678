# Engine outline from the synthesized cell area
#
# tclsh flow/scripts/outline.tcl NETLIST LEF...
# Prints the cell area of the netlist and the die and core boxes of a 2:1 core at
# 46% starting utilization with the four DoG buffers counted in.

lassign $argv netlist
set lefs [lrange $argv 1 end]

# Master sizes
set sizes [dict create]
foreach lef $lefs {
    set channel [open $lef]
    set master ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set master $name
        } elseif {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set sizes $master [list $width $height]
            set master ""
        }
    }
    close $channel
}

# Instances by master
set channel [open $netlist]
set text [read $channel]
close $channel
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $text] {
    if {![dict exists $sizes $master]} {
        continue
    }
    lassign [dict get $sizes $master] width height
    if {[string match fakeram* $master]} {
        set macro_area [expr {$macro_area + $width * $height}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
        incr cell_count
    }
}

# Core box
# Rows are 0.27 um high and sites 0.054 um wide, so a height in whole rows
# gives a width of twice that in whole sites.
set row 0.27
set target_utilization 0.46
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set rows [expr {round(sqrt($core_area / 2.0) / $row)}]
set core_height [expr {$rows * $row}]
set core_width [expr {2.0 * $core_height}]

# Die box
# The bottom margin of eight rows (2.16 um) is also a multiple of the 0.048 um M4
# pitch, which puts the pins of macros flush with the core's south edge on track.
# The margin is twice as wide at the short ends, so the die is 2:1 as well.
set margin_y [expr {8 * $row}]
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "cells %d, cell area %.1f um2" $cell_count $cell_area]
puts [format "macros %d, macro area %.1f um2" $macro_count $macro_area]
puts [format "core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
