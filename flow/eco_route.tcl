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
# A kept net can lose the access point of one of its pins once new cells
# stand near it, and the router then stops with DRT-1231 on a net that the
# ECO did not touch (run 019). The wires of every net on that pin's cell are
# then removed and the route is run again, up to LPD_ECO_ROUTE_ATTEMPTS
# times; any other error, or a pin that cannot be found, stops the stage.
set capture $::env(LOG_DIR)/5_4_eco_route_attempt.log
set attempts $::env(LPD_ECO_ROUTE_ATTEMPTS)
set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $capture
    set failed [catch {detailed_route {*}$drt_args} message]
    utl::teeFileEnd
    if {!$failed} { break }
    set fh [open $capture]
    set text [read $fh]
    close $fh
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 || $attempt >= $attempts} {
        utl::error FLW 971 "detailed route failed on attempt $attempt of $attempts: $message"
    }
    set cleared 0
    foreach {line pin} $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            utl::error FLW 972 "DRT-1231 names $pin, whose cell is not in the block"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
                utl::info FLW 973 "attempt $attempt: wires of [$net getName] removed (pin $pin without access point)"
            }
        }
    }
    if {$cleared == 0} {
        utl::error FLW 974 "DRT-1231 on attempt $attempt, but the nets of [join $pins { }] had no wires left to remove"
    }
}
utl::info FLW 975 "detailed route done on attempt $attempt of $attempts"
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
