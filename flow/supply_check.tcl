# Supply connectivity

# Judge the grid, its pins and the macros now. Standard cells join the rails once they are legalized.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
