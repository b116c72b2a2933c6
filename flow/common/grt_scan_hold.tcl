# GLOBAL ROUTE REPAIR
# The stage's functional repair leaves the scan hops out as the tree step's does, and repairs setup with the delay
# cells barred and hold with them freed (hold_cells.tcl).
source $::env(FLOW_DIR)/common/scan_hold.tcl
source $::env(FLOW_DIR)/common/hold_cells.tcl
rename repair_timing_helper repair_timing_every_pin
proc repair_timing_helper {args} {
  repair_timing_every_pin -setup {*}$args
  with_hold_delay_cells [list without_scan_hold [list repair_timing_every_pin -hold {*}$args]]
}
