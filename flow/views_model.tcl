# ONE CORNER
# Each corner is written in a session of its own: with several loaded, the fast model takes the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEWS_DIR)/mvpn_disp.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/mvpn_disp_[string tolower $corner].spef
read_spef $::env(VIEWS_DIR)/mvpn_disp_[string tolower $corner].spef

# TIMING MODEL
# The model carries no source latency, which is the top's.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mvpn_disp_[string tolower $corner] $::env(VIEWS_DIR)/mvpn_disp_[string tolower $corner].lib
