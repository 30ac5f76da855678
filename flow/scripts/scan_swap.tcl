# Scan flop swap after the floorplan
#
# Every rising-edge flop becomes the SDFH of the same drive and Vt. SE and SI stay
# open until the chains are stitched after the first global placement. Flops that
# match SCAN_EXCLUDE (the reset synchronizer) keep their plain master.

set db [ord::get_db]
set block [ord::get_db_block]

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set exclude $::env(SCAN_EXCLUDE)
}

proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        if {[string match DFF* $master_name] && ![string match DFFASR* $master_name]} {
            utl::error FLW 901 "$master_name ([$inst getName]) has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    if {[scan_excluded $name $exclude]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "no SDFH${drive}_$suffix for $name"
    }

    # SDFH has the extra pins SE and SI, so swapMaster does not apply: the flop is
    # rebuilt under its own name on the same nets.
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set module [$inst getModule]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan_inst
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}

utl::info FLW 903 "scan swap: $swapped flops to SDFH, $kept kept off the chains"
