source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# CONSTRAINTS AND PARASITICS
# The routed database is extracted with the rules that the final report uses, and the functional SDC is read again,
# so that the port budgets count from the extracted clock arrivals as in sign-off. The estimates of global routing
# missed the last setup, hold and slew violations.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
read_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose

source $::env(FLOW_DIR)/common/shift_mode.tcl
read_shift_sdc $::env(SHIFT_SDC)
repair_timing -hold -hold_margin 10 -verbose
release_shift_sdc
read_sdc $::env(BLOCK_SDC)

detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
