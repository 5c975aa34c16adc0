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

# ---------------------------------------------------------------- long pins
# The router takes a kept wire's end that lies on a pin's shape as that pin's
# connection in the routing window that holds the end, and stops with
# DRT-1231 if none of the pin's access points lies in that window. A pin
# whose shape on a routing layer is long, such as the 1.02 um M2 bar of the
# scan flops' SE pin, can carry a kept wire's end away from its access
# points, which stand near its vias; both DRT-1231 stops of runs 019 and 020
# were on such SE pins. Before the route, every kept net on a pin with a
# shape longer than LPD_ECO_LONG_PIN (um) on a routing layer loses its
# wires and is routed again from its guides.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set long_limit [expr {round($::env(LPD_ECO_LONG_PIN) * $dbu)}]
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set long_terms [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set longest 0
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    if {[$layer getRoutingLevel] < $min_level} continue
                    set length [expr {max([$box getDX], [$box getDY])}]
                    if {$length > $longest} { set longest $length }
                }
            }
            if {$longest > $long_limit} {
                dict set long_terms $mterm [format "%s/%s %.3f" [$master getName] [$mterm getName] [expr {double($longest) / $dbu}]]
            }
        }
    }
}
set long_nets [dict create]
set used_terms [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![dict exists $long_terms $mterm]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set long_nets $net 1
        dict incr used_terms [dict get $long_terms $mterm]
    }
}
dict for {term count} $used_terms {
    utl::info FLW 987 "kept nets on long pin [lindex $term 0] ([lindex $term 1] um): $count pins"
}
foreach net [dict keys $long_nets] {
    odb::dbWire_destroy [$net getWire]
}
utl::info FLW 988 "[dict size $long_nets] kept nets on pins longer than $::env(LPD_ECO_LONG_PIN) um lose their wires before the route"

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
# The router returns without error when its last iteration still has
# violations: run 024's second attempt ended at 615, unchanged from its
# seventh iteration to its thirtieth. Those markers were not in the layout
# that it wrote: sign-off's routing check found none on run 024's final
# database, and the router's own checker (drt::check_drc), run on the
# written database over the 122 areas of 12 by 12 um that hold the 615
# markers, found 382 markers there, against 388 in the same areas of the
# routed database before the ECO, where the router had ended at 0. The
# count of the last iteration is therefore reported and not judged here;
# sign-off's routing check judges the layout. No count at all stops the
# stage, since then the router's messages were not read.
set fh [open $capture]
set text [read $fh]
close $fh
set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $text]
if {[llength $counts] == 0} {
    utl::error FLW 990 "no violation count in the router's messages of attempt $attempt"
}
set left [lindex $counts end]
if {$left > 0} {
    utl::warn FLW 991 "detailed route ended attempt $attempt with $left markers in the router's count, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt; sign-off's routing check judges the layout"
}
utl::info FLW 975 "detailed route done on attempt $attempt of $attempts, $left markers in the router's count"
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
