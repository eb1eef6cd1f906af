# Extraction of the routed block for the ECO (flow/eco.tcl), in a session of
# its own: extract_parasitics rewrites every stored wire of the session's
# database, so this session writes RESULTS/5_eco_before.spef and no
# database, and the ECO reads the SPEF over the database as routed.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 5_eco_before.spef]
puts "eco extract: 5_route.odb extracted into 5_eco_before.spef, no database written"
