# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================
# Run by make eco after flow/eco_extract.tcl, whose SPEF it reads. Cells
# that the repair leaves alone stay where they are, with their wires.

# The design is read as load_design reads it, but without the flow's
# 5_route.sdc: that copy names the port budgets' reference pins that the
# clock tree stage chose from placement estimates (u_tag_xbar.stage_header
# [194] for link_clk in run 024), while sign-off takes the register nearest
# the mean arrival of the routed layout (u_payload_buffer.g_skid[1].entry[75]
# in run 024). The ECO timed scan_in[10] to its first SI against the old pin
# and left it at -0.6 ps of hold at SS in sign-off. The constraints are read
# here after the extracted parasitics, so that the reference pins come from
# the routed tree, as in sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/$::env(LPD_ECO_IN)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)

# The flow's steps set the don't-use list themselves, and without it hold
# repair took HB4xp67 delay cells (run 011).
set_dont_use $::env(DONT_USE_CELLS)

set spef $::env(RESULTS_DIR)/5_4_eco_in.spef
if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
} else {
    read_spef $spef
}

set ::clock_tree_built 1
read_sdc $::env(LPD_SDC_FILE)
source $::env(LPD_FLOW_DIR)/flow_sdc.tcl
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
    lassign [split $name ,] clock pin
    utl::info FLW 992 "port budgets of $clock count from $pin"
}

set block [ord::get_db_block]

proc slack_summary {when} {
    utl::info FLW 961 "$when, worst of both corners:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
# Pins over their slew or capacitance limits, with the limits, read from the
# report: sta::max_slew_violation_count crashed in CheckFanouts with both
# corners loaded.
proc violators {check} {
    sta::redirect_string_begin
    report_check_types -max_$check -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+(\S+)\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
        lappend found $pin $limit
    }
    if {[regexp -all {\(VIOLATED\)} $text] != [llength $found] / 2} {
        utl::error FLW 980 "unparsed lines in the max_$check report"
    }
    return $found
}

proc electrical_summary {when} {
    set slew [expr {[llength [violators slew]] / 2}]
    set capacitance [expr {[llength [violators capacitance]] / 2}]
    utl::info FLW 979 "$when: $slew slew and $capacitance capacitance violations"
}

slack_summary "routed"
electrical_summary "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------- state before
# Each instance's master and location, and each signal net's pins, so that the
# nets that the repair touches can be found afterwards.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

remove_fillers

set before_inst [dict create]
foreach inst [$block getInsts] {
    dict set before_inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_net [dict create]
set before_wired [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_net [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} { dict set before_wired [$net getName] 1 }
}

# ---------------------------------------------------------------- repair
# The global router takes the routed nets from their wires and then follows
# each net that the repair changes.
global_route -start_incremental

# ---------------------------------------------------------------- slew and capacitance
# Repaired first, so that setup and hold repair time the buffered nets.
# Unchanged nets keep the SPEF, and the nets that the repair changes are
# estimated from Steiner trees. With the source that repair_timing sets on
# a routed block, repair_design builds every net from the global routes
# that the guides give, which miss pins of some routed nets (RSZ-0074).
est::set_parasitics_src placement
repair_design -slew_margin $::env(LPD_ECO_SLEW_MARGIN) -cap_margin $::env(LPD_ECO_CAP_MARGIN) -verbose
electrical_summary "slew and capacitance repaired"

# ---------------------------------------------------------------- setup
# Sizing only: the other moves rebuild routed nets from global routes that
# they lack (RSZ-0074).
repair_timing -setup -setup_margin $::env(LPD_ECO_SETUP_MARGIN) -sequence sizeup -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -verbose

# ---------------------------------------------------------------- clock slew
source $::env(LPD_FLOW_DIR)/eco_clock_slew.tcl

# ---------------------------------------------------------------- hold
repair_timing -hold -hold_margin $::env(LPD_ECO_HOLD_MARGIN) -verbose
slack_summary "repaired before legalizing"
electrical_summary "repaired before legalizing"

# ---------------------------------------------------------------- legalize
# Only new and resized cells move: every other placed cell is locked.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before_inst $name]} continue
    if {[lindex [dict get $before_inst $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set locked_failed [catch {detailed_placement} message]
foreach inst $locked { $inst setPlacementStatus PLACED }

# Where the new cells find no room among locked ones, all cells may move,
# and the nets of every moved cell are routed again.
if {$locked_failed} {
    utl::warn FLW 965 "legalizing with the other cells locked failed ($message), legalizing with all cells free"
    detailed_placement
}
check_placement -verbose

# ---------------------------------------------------------------- changed nets
set changed [dict create]
set new_cells 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set touched 0
    if {![dict exists $before_inst $name]} {
        incr new_cells
        set touched 1
    } else {
        lassign [dict get $before_inst $name] master location
        if {$master ne [[$inst getMaster] getName]} { incr resized; set touched 1 }
        if {$location ne [$inst getLocation]} { incr moved; set touched 1 }
    }
    if {!$touched} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed [$net getName] 1
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_net $name] || [dict get $before_net $name] ne [net_pins $net]} {
        dict set changed $name 1
    }
}
# The repair has already removed the wires of the nets that it rebuilt.
set unrouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
utl::info FLW 962 "$new_cells new, $resized resized and $moved moved cells; [dict size $changed] nets changed, $unrouted of them still had wires"

# ---------------------------------------------------------------- global route
# No pin_access in this session: with it, ending the incremental global
# route removed the wires of every signal net, not only of the changed ones
# (run 011). Detailed routing finds the access points itself, in a session
# of its own (flow/eco_route.tcl), and routes only the nets without wires.
global_route -end_incremental -verbose
set wired 0
set lost 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
        incr wired
    } elseif {[dict exists $before_wired $name] && ![dict exists $changed $name]} {
        incr lost
    }
}
utl::info FLW 967 "$wired signal nets keep wires after global routing"
if {$lost > 0} {
    utl::warn FLW 966 "$lost unchanged nets lost their wires and are routed again"
}
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
utl::info FLW 964 "wrote 5_4_eco_grt.odb"
