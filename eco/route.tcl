# ============================================================================
# route.tcl : routing of the ECO's nets, every other wire held
# ============================================================================
# Run by make in the flow's environment. The nets to route are the signal
# nets without wires: eco/place.tcl (and eco/repair.tcl) removed the wires
# of every net whose pins changed. Nets whose wires cross a new cell are
# released and routed with them. Every other net is held: its wire is set
# aside, and its shapes stand in as special wiring, which both routers take
# as fixed. A plain incremental detailed route would visit every window of
# the block and may rip up held nets near its markers.

foreach name {LPD_ROUTE_IN LPD_ROUTE_OUT LPD_ROUTE_REFERENCE LPD_ROUTE_REPORT LPD_ROUTE_GUIDES LPD_ROUTE_DRC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 1140 "$name is not set" }
}
source [file dirname [info script]]/wires.tcl

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LPD_ROUTE_IN)
set ::clock_tree_built 1
read_sdc $::env(LPD_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $::env(LPD_ROUTE_REFERENCE)
set reference [[$reference_db getChip] getBlock]

# ---------------------------------------------------------------- nets
set routed {}
set held {}
foreach net [eco_wires::signal_nets $block] {
    if {[$net getWire] ne "NULL"} {
        lappend held $net
    } elseif {[$net getITermCount] + [$net getBTermCount] >= 2} {
        lappend routed $net
    }
}
if {![llength $routed]} { utl::error FLW 1141 "no net to route in [file tail $::env(LPD_ROUTE_IN)]" }
utl::info FLW 1142 "[llength $routed] nets to route, [llength $held] held"

# Held nets whose pins differ from the start would keep a stale wire.
foreach net $held {
    set old [$reference findNet [$net getName]]
    if {$old eq "NULL" || [eco_wires::pins $old] ne [eco_wires::pins $net]} {
        utl::error FLW 1143 "[$net getName] has a wire but its pins differ from the start"
    }
}

# ---------------------------------------------------------------- release
# Fill cells have no pins, so the start's router ran M2 freely over them.
# A held wire across a new cell's footprint covers the access points of its
# pins, and the router cannot move it: run 029 stalled at 18 markers, every
# one inside a new cell or against a net crossing one. Held nets with an M1,
# V1 or M2 shape touching the footprint of a cell that the start lacks are
# therefore released, and routed with the changed nets. The rule reads only
# the placed database.
set bin 2000
set footprints [dict create]
set new_cells 0
foreach inst [$block getInsts] {
    if {[$reference findInst [$inst getName]] ne "NULL"} continue
    set signal 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} continue
    incr new_cells
    set box [$inst getBBox]
    set footprint [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend footprints $bx,$by $footprint
        }
    }
}

proc crosses_footprint {footprints bin x1 y1 x2 y2} {
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![dict exists $footprints $bx,$by]} continue
            foreach footprint [dict get $footprints $bx,$by] {
                lassign $footprint a b c d
                if {$x1 <= $c && $x2 >= $a && $y1 <= $d && $y2 >= $b} { return 1 }
            }
        }
    }
    return 0
}

set access_layers {M1 V1 M2}
set via_boxes [dict create]
set net_shapes [dict create]
set released {}
foreach net $held {
    set shapes [eco_wires::shapes [$net getWire]]
    dict set net_shapes $net $shapes
    foreach shape $shapes {
        if {[lindex $shape 0] in {tech block}} {
            lassign $shape kind name x y
            if {![dict exists $via_boxes $kind:$name]} {
                set via [expr {$kind eq "tech" ? [$tech findVia $name] : [$block findVia $name]}]
                set boxes {}
                foreach via_box [$via getBoxes] {
                    set layer [[$via_box getTechLayer] getName]
                    if {$layer in $access_layers} {
                        lappend boxes [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                    }
                }
                dict set via_boxes $kind:$name $boxes
            }
            set boxes {}
            foreach box [dict get $via_boxes $kind:$name] {
                lassign $box a b c d
                lappend boxes [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
            }
        } elseif {[lindex $shape 0] in $access_layers} {
            set boxes [list [lrange $shape 1 4]]
        } else {
            continue
        }
        set hit 0
        foreach box $boxes {
            if {[crosses_footprint $footprints $bin {*}$box]} { set hit 1; break }
        }
        if {$hit} {
            lappend released $net
            break
        }
    }
}
foreach net $released {
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    dict unset net_shapes $net
    lappend routed $net
}
set held [dict keys $net_shapes]
utl::info FLW 1157 "[llength $released] held nets cross the footprints of $new_cells new cells and are released"

# ---------------------------------------------------------------- hold
# The held nets lose the guides of 1.0's global route, which the detailed
# router would otherwise read as nets to connect (DRT-0218).
# A box with odd sides in both directions has no centre line on the grid,
# which the detailed router needs, so it is laid as two overlapping boxes.
proc hold_box {swire layer x1 y1 x2 y2} {
    if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
        odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
    } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
    }
}

set set_aside [dict create]
set boxes 0
foreach net $held {
    set wire [$net getWire]
    set shapes [dict get $net_shapes $net]
    $wire detach
    dict set set_aside $net $wire
    $net clearGuides
    $net setSpecial
    set swire [odb::dbSWire_create $net FIXED]
    foreach shape $shapes {
        if {[lindex $shape 0] in {tech block}} {
            lassign $shape kind name x y
            if {$kind eq "tech"} {
                set via [$tech findVia $name]
            } else {
                set via [$block findVia $name]
            }
            odb::dbSBox_create $swire $via $x $y COREWIRE
        } else {
            lassign $shape layer x1 y1 x2 y2
            hold_box $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
        incr boxes
    }
}
utl::info FLW 1144 "[dict size $set_aside] nets held with $boxes shapes"

# ---------------------------------------------------------------- pin access
# 1.0's database carries the router's pin access of its own cells, and the
# new cells have none. With such a mixed catalog the router crashes when it
# writes the access points back (dbITerm::setAccessPoint), after routing, so
# the catalog is cleared and pin access is computed for every cell afresh.
# Access points are routing data only; no shape changes.
set slots 0
foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < $slots} {incr slot} { $mpin clearPinAccess $slot }
            }
        }
    }
}
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
utl::info FLW 1156 "pin access catalog of $slots slots cleared"

# ---------------------------------------------------------------- global route
source $::env(FASTROUTE_TCL)
global_route -guide_file $::env(LPD_ROUTE_GUIDES) -congestion_iterations 30 -verbose

# ---------------------------------------------------------------- detailed route
set drt_args [list -output_drc $::env(LPD_ROUTE_DRC) -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set capture $::env(LPD_ROUTE_DRC).log
utl::teeFileBegin $capture
set failed [catch {detailed_route {*}$drt_args} message]
utl::teeFileEnd
if {$failed} { utl::error FLW 1145 "detailed route failed: $message" }
set handle [open $capture]
set text [read $handle]
close $handle
set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $text]
if {![llength $counts]} { utl::error FLW 1146 "no violation count in the router's messages" }
set markers [lindex $counts end]
utl::info FLW 1147 "detailed route ended with $markers markers in the router's count"

# ---------------------------------------------------------------- release
foreach net [dict keys $set_aside] {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 1148 "the router wired held net [$net getName]"
    }
    $net clearSpecial
    [dict get $set_aside $net] attach $net
}

# ---------------------------------------------------------------- checks
# Every held net keeps exactly its start wire, and every routed net is wired.
set unwired 0
foreach net $routed {
    if {[$net getWire] eq "NULL"} {
        incr unwired
        utl::warn FLW 1149 "[$net getName] has no wire after routing"
    }
}
set differing 0
set compared 0
foreach net [eco_wires::signal_nets $block] {
    if {[lsearch -exact $routed $net] >= 0} continue
    set old [$reference findNet [$net getName]]
    if {$old eq "NULL"} continue
    set old_wire [$old getWire]
    set new_wire [$net getWire]
    set old_shapes [expr {$old_wire eq "NULL" ? {} : [eco_wires::shapes $old_wire]}]
    set new_shapes [expr {$new_wire eq "NULL" ? {} : [eco_wires::shapes $new_wire]}]
    incr compared
    if {$old_shapes ne $new_shapes} {
        incr differing
        utl::warn FLW 1150 "wire of [$net getName] differs from the start"
    }
}

set report [open $::env(LPD_ROUTE_REPORT) w]
puts $report "# Generated by eco/route.tcl"
puts $report "nets_routed\t[llength $routed]"
puts $report "nets_released\t[llength $released]"
puts $report "nets_held\t[dict size $set_aside]"
puts $report "nets_compared\t$compared"
puts $report "nets_differing\t$differing"
puts $report "router_markers\t$markers"
foreach net $routed {
    puts $report "[expr {$net in $released ? "released" : "routed"}]\t[$net getName]"
}
close $report

if {$unwired} { utl::error FLW 1151 "$unwired routed nets have no wire" }
if {$differing} { utl::error FLW 1152 "$differing held nets differ from the start" }
if {$markers != 0} { utl::error FLW 1153 "the router ended at $markers markers, see $::env(LPD_ROUTE_DRC)" }
utl::info FLW 1154 "[llength $routed] nets routed, $compared other nets equal to the start"

write_db $::env(LPD_ROUTE_OUT)
utl::info FLW 1155 "wrote [file tail $::env(LPD_ROUTE_OUT)]"
