# Extraction of a stage's routed database into the current stage's folder
# (the kit's rules, via resistance as for IR), in a session of its own:
# extraction in the session that then routes again left the detailed
# router with 1.2 million markers and broken nets in run rel12's first
# rebuffer attempt.
source $::env(FLOW_DIR)/lib.tcl
read_stage $::env(EXTRACT_STAGE)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(EXTRACT_NAME).spef
