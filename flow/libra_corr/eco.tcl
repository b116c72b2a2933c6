source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# CONSTRAINTS AND PARASITICS
# The routed database's extraction (eco_extract.tcl) is read, and the functional SDC is read again, so that the port
# budgets count from the extracted clock arrivals as in sign-off. The estimates of global routing missed the last
# setup, hold and slew violations.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# CELLS BEFORE REPAIR
# Every placed cell is locked, so that legalisation moves only the cells that the repair adds or resizes.
set block [ord::get_db_block]
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# REPAIR
# Margins stay small, so that the patch is a few dozen cells and the router only mends around them.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 2 -verbose

source $::env(FLOW_DIR)/common/shift_mode.tcl
read_shift_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 2 -verbose
release_shift_sdc
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# CHANGED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
puts "eco: [llength $changed] cells added or resized"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# The wires of every net on a changed cell are removed, so that the router builds them from the new guides instead of
# patching wires that end at a moved pin.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTING
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
