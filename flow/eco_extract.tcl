# ECO EXTRACTION
# The first session of the ECO stage only extracts the routed database and writes the SPEF. Extraction
# drops the router's patches from the wires it reads, so the repair session reads this SPEF and never
# extracts the wires that it keeps (run H: a database written after extraction had lost every patch).
# It times nothing, so it reads no constraints.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
