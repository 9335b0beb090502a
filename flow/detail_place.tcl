# SUPPLIES
# Repair buffers are new since global placement. With every cell on a row,
# the grid check now covers the cells as well.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
