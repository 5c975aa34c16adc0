# ============================================================================
# extract.tcl : parasitics of an ECO layout, as the flow extracts
# ============================================================================
# Run in the flow's environment, in a session of its own, since extraction
# drops the router's patches from the database in memory.

foreach name {LPD_EXTRACT_ODB LPD_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 1160 "$name is not set" }
}
read_db $::env(LPD_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LPD_SPEF)
file delete $::env(DESIGN_NAME).totCap
utl::info FLW 1161 "extracted [file tail $::env(LPD_EXTRACT_ODB)] into [file tail $::env(LPD_SPEF)]"
