# Synthesis of one level at the slow corner
#
# gatesyn tools/synth.tcl top NAME files LIST sdc FILE out DIR [reset PORT] [parameter NAME=VALUE] [blackbox MODULE]

set options [dict create reset {} parameter {} blackbox {}]
foreach {key value} $argv {
    if {$key in {reset parameter blackbox}} {
        dict lappend options $key $value
    } else {
        dict set options $key $value
    }
}
foreach key {top files sdc out} {
    if {![dict exists $options $key]} {
        error "synth.tcl: missing argument '$key'"
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

set threads 8
if {[info exists env(SYNTH_THREADS)]} {
    set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# Cell libraries, SS corner
# The first library sets the units (ps, fF), so a standard-cell file leads and the
# macros, whose views are in ns and pF, come last.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set primary_vt LVT
set other_vts {RVT SLVT}
foreach vt [list $primary_vt {*}$other_vts] {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros {fakeram7_2048x39 fakeram_256x128 fakeram7_256x256}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Cells kept out
# Flops must have a scan twin (SDFH) for the swap after floorplan, so DFFHQx4 and
# DFFLQx4, which have Q only, and the async-reset DFFASRHQN are barred. Latches
# would stay off the chains. Flops come from the primary Vt alone, as the clock
# tree does. Clock gates are only instantiated, never inferred.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
lappend dont_use DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
foreach tag {R SL} {
    lappend dont_use DFF*_ASAP7_75t_$tag
}
set_dont_use $dont_use

# Layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Register and netlist rules
set resets [dict get $options reset]
if {[llength $resets]} {
    set_reset_inputs $resets
}
# Registers keep their source names and polarity for equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Sources
set list_file [open [dict get $options files]]
set sources {}
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list_file
set rtl_options [list -top $top]
foreach parameter [dict get $options parameter] {
    lappend rtl_options -parameter $parameter
}
foreach module [dict get $options blackbox] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

# Constraints
# The SDC sources the sign-off helper for its port budgets.
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Clock gates
# An instantiated gate whose enable is constant would be removed without this.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate > $out/estimate.txt

# Cell summary
set counts [dict create cells 0 flops 0 buffers 0 inverters 0 clock_gates 0 macros 0 blocks 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    if {$type in $macros} {
        dict incr counts macros
        continue
    }
    if {$type in [dict get $options blackbox]} {
        dict incr counts blocks
        continue
    }
    dict incr counts cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $type]} {
        dict incr counts slvt
    }
    switch -glob -- $type {
        DFF* - SDF* {
            dict incr counts flops
        }
        BUF* - HB* {
            dict incr counts buffers
        }
        INV* {
            dict incr counts inverters
        }
        ICG* {
            dict incr counts clock_gates
        }
    }
}
set summary [open $out/summary.txt w]
puts $summary "top $top"
puts $summary "parameters [join [dict get $options parameter] ,]"
dict for {key value} $counts {
    puts $summary "$key $value"
}
puts $summary "cells_without_buffers [expr {[dict get $counts cells] - [dict get $counts buffers]}]"
puts $summary [format "slvt_percent %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $summary [format "area_um2 %.1f" $area]
close $summary
