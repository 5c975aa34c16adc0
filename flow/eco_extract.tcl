# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the timing ECO
# ============================================================================
# Run by make eco in the flow's own environment, in a session of its own:
# extraction drops the router's patches from the database in memory, so the
# session that edits the layout reads the routed database afresh and only the
# SPEF written here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LPD_ECO_IN) 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [expr {[info exists ::env(LPD_SPEF_OUT)] ? $::env(LPD_SPEF_OUT) : "5_4_eco_in.spef"}]
write_spef $::env(RESULTS_DIR)/$spef
file delete $::env(DESIGN_NAME).totCap
utl::info FLW 978 "extracted $::env(LPD_ECO_IN) into $spef"
