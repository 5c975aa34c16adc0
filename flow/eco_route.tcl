# ============================================================================
# eco_route.tcl : detailed routing and fill after the timing ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
if {![grt::have_routes]} { utl::error FLW 968 "5_4_eco_grt.odb holds no global routes" }
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- route
# Nets that arrive with wires are taken as routed: the router keeps them
# through its first three iterations and routes the others from the guides.
# Every routing window is still visited, so an iteration takes about as
# long as in a full route.
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
}
utl::info FLW 970 "$wired signal nets arrive with wires"

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend drt_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$drt_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 963 "nets are left unrouted after the ECO"
}

# ---------------------------------------------------------------- fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_4_eco.odb
utl::info FLW 969 "wrote 5_4_eco.odb"
