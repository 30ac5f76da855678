# Both supplies connected, or the flow stops here

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
