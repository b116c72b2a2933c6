# GLOBAL ROUTE REPAIR
# The stage's functional repair leaves the scan hops out as the tree step's does.
source $::env(FLOW_DIR)/common/scan_hold.tcl
rename repair_timing_helper repair_timing_every_pin
proc repair_timing_helper {args} {
  without_scan_hold [list repair_timing_every_pin {*}$args]
}
