source $::env(SCRIPTS_DIR)/load.tcl
# The ECO stage extracts the routed database (5_2_route.odb) into 5_4_eco_before.spef; the threshold-voltage swap
# after it extracts the ECO's result (ECO_EXTRACT_ODB=5_4_eco.odb, ECO_EXTRACT_SPEF=5_5_eco_vt_before.spef).
set odb [expr {[info exists ::env(ECO_EXTRACT_ODB)] ? $::env(ECO_EXTRACT_ODB) : "5_2_route.odb"}]
set spef [expr {[info exists ::env(ECO_EXTRACT_SPEF)] ? $::env(ECO_EXTRACT_SPEF) : "5_4_eco_before.spef"}]
load_design $odb 5_1_grt.sdc

# Extraction drops the router's patches from the database in memory, so it runs in a session of its own and the
# repair reads the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$spef
