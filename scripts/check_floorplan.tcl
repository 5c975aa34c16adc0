# ============================================================================
# check_floorplan.tcl : placed or routed design against floorplan and scan targets
# ============================================================================
# Usage: openroad -exit scripts/check_floorplan.tcl, from the project root.
# LPD_ODB names the placed or routed database, LPD_CHAINS the chain list
# written by flow/scan_stitch.tcl. The last line counts passed and failed checks.

set results build/flow/results/asap7/rusel_lpd/base
set odb_file    [expr {[info exists ::env(LPD_ODB)]    ? $::env(LPD_ODB)    : "$results/3_place.odb"}]
set chains_file [expr {[info exists ::env(LPD_CHAINS)] ? $::env(LPD_CHAINS) : "$results/scan_chains.tsv"}]

read_db $odb_file
set ::env(LPD_FLOW_DIR) flow
source flow/geometry.tcl
set tech [$block getTech]

set passed 0
set failed 0
proc report {ok item detail} {
    global passed failed
    if {$ok} { incr passed } else { incr failed }
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc overlaps {box x0 y0 x1 y1} {
    expr {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1}
}

# ---------------------------------------------------------------- database
# Any signal net with detailed wiring makes the database a routed one.
set signal_nets 0
set wired_nets  0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} { incr wired_nets }
}
set routed [expr {$wired_nets > 0}]
puts "database: [file tail $odb_file], [expr {$routed ? "routed, $wired_nets of $signal_nets signal nets wired" : "placed, no signal wiring"}]"

# ---------------------------------------------------------------- utilization
# Cells, taps and macros over the core, as sign-off counts it.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target      [expr {100.0 * $target_utilization}]

# Routed window: half a point either side of the target, which is about 1%
# of the core area, so an outline 1% off fails while the 0.26 point that the
# ECO's repair added to a copy of run 014's layout passes.
set final_low  [expr {$target - 0.5}]
set final_high [expr {$target + 0.5}]

# Placed window: the routed window less the 2.0 points (634 um2 on this
# core) that the clock tree, the repairs and the ECO added to run 019, so
# that a placement inside it ends inside the routed window.
set growth     2.0
set place_low  [expr {$final_low - $growth}]
set place_high [expr {$final_high - $growth}]

if {$routed} {
    # Die of the present aspect and core margins that holds these cells at
    # exactly the target: (aspect h - margin_x) (h - margin_y) = used / target.
    set margin_x [expr {$die_w - [um [$core dx]]}]
    set margin_y [expr {$die_h - [um [$core dy]]}]
    set aspect   [expr {$die_w / $die_h}]
    set linear   [expr {$aspect * $margin_y + $margin_x}]
    set constant [expr {$margin_x * $margin_y - $used / $target_utilization}]
    set fit_h    [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]
    set fit_w    [expr {$aspect * $fit_h}]
    report [expr {$utilization >= $final_low && $utilization <= $final_high}] utilization \
        [format "%.2f%% routed, window %.1f to %.1f%%, a die of %.3f by %.3f um would give exactly %.1f%%" \
            $utilization $final_low $final_high $fit_w $fit_h $target]
} else {
    report [expr {$utilization >= $place_low && $utilization <= $place_high}] utilization \
        [format "%.2f%% placed, window %.1f to %.1f%% (routed window less %.1f points of growth)" \
            $utilization $place_low $place_high $growth]
}

# ---------------------------------------------------------------- keep-out
lassign $keepout kx0 ky0 kx1 ky1
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} { lappend inside [$inst getName] }
}
report [expr {![llength $inside]}] keepout/cells "[llength $inside] instances inside [format {%.2f %.2f %.2f %.2f} {*}$keepout]"

set inside {}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} { lappend inside [$row getName] }
}
report [expr {![llength $inside]}] keepout/rows "[llength $inside] rows inside"

set inside {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} { lappend inside [$bterm getName] }
        }
    }
}
report [expr {![llength $inside]}] keepout/pins "[llength $inside] pins inside"

# ---------------------------------------------------------------- wiring
# Shapes of a net's detailed wire as {bottom level, top level, name, box in
# dbu}: segments and vias from the path iterator, patches from the decoder.
set path_iterator [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
set decoder       [odb::dbWireDecoder]

proc wire_shapes {wire} {
    global path_iterator wire_path path_shape decoder
    set shapes {}
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set bottom [[$via getBottomLayer] getRoutingLevel]
                set top [[$via getTopLayer] getRoutingLevel]
                set name [$via getName]
            } else {
                set bottom [[$shape getTechLayer] getRoutingLevel]
                set top $bottom
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $bottom $top $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }

    # The path iterator skips patches, and the decoder's getRect takes
    # references that Tcl cannot pass. Each patch is read instead from the
    # wire's own data: opcode 14, then its four offsets from the last point.
    set index 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            while {([$wire getOpcode $index] & 31) != 14} { incr index }
            lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx0 dy0 dx1 dy1
            incr index 4
            set layer [$decoder getLayer]
            set level [$layer getRoutingLevel]
            lappend shapes [list $level $level [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
    }
    return $shapes
}

# One pass over every wire serves the keep-out and the layer items.
set low_layers  [lmap name $keepout_layers { [$tech findLayer $name] getRoutingLevel }]
set top_level   [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
set keepout_dbu [lmap value $keepout { ord::microns_to_dbu $value }]
lassign $keepout_dbu kx0_dbu ky0_dbu kx1_dbu ky1_dbu
set wire_count   0
set wire_m1      0
set wire_high    {}
set wire_inside  {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        lassign $shape bottom top name x0 y0 x1 y1
        incr wire_count
        if {$bottom == 1} { incr wire_m1 }
        set place [format "%.3f %.3f" [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
        if {$top > $top_level} { lappend wire_high "[$net getName] $name ($place)" }
        if {$x1 > $kx0_dbu && $x0 < $kx1_dbu && $y1 > $ky0_dbu && $y0 < $ky1_dbu && $bottom in $low_layers} {
            lappend wire_inside "[$net getName] $name ($place)"
        }
    }
}

# ---------------------------------------------------------------- keep-out metal
# Grid shapes on M1 to M6, vias counted by their lower layer, then wiring.
set special_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box $kx0 $ky0 $kx1 $ky1]} continue
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$box getTechLayer] getRoutingLevel]
            }
            if {$level in $low_layers} { incr special_inside }
        }
    }
}
set inside [expr {$special_inside + [llength $wire_inside]}]
report [expr {$inside == 0}] keepout/metal \
    "$inside M1 to M6 shapes inside, $special_inside of the grid and [llength $wire_inside] of wires[expr {[llength $wire_inside] ? ": [lrange $wire_inside 0 3]" : ""}]"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $kx0 && [um [$box yMin]] <= $ky0 && [um [$box xMax]] >= $kx1 && [um [$box yMax]] >= $ky1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $kx0 && [um [$box yMin]] <= $ky0 && [um [$box xMax]] >= $kx1 && [um [$box yMax]] >= $ky1 && ![$blockage isSoft]} { set hard 1 }
}
set missing [lmap layer $keepout_layers { expr {$layer in $blocked ? [continue] : $layer} }]
report [expr {$hard && ![llength $missing]}] keepout/blockages \
    "placement blockage [expr {$hard ? {present} : {missing}}], routing blockages missing on: [expr {[llength $missing] ? $missing : {none}}]"

# ---------------------------------------------------------------- pin sides
# Each port's edge follows from its name.
proc expected_edge {name} {
    switch -glob $name {
        rx_*        { return west }
        link_*      { return west }
        alloc_*     { return north }
        fab_*       { return east }
        apb_*       { return south }
        scan_*      { return south }
        default     { return "" }
    }
}
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [lindex [$bterm getBPins] 0]
    if {$box eq ""} { lappend wrong "$name (unplaced)"; continue }
    set box [$box getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set edge ""
    if {[um [$box xMin]] <= 0.001}             { set edge west }
    if {[um [$box xMax]] >= $die_w - 0.001}    { set edge east }
    if {[um [$box yMin]] <= 0.001}             { set edge south }
    if {[um [$box yMax]] >= $die_h - 0.001}    { set edge north }
    set ok [expr {$edge eq [expected_edge $name]}]
    if {$edge eq "north" && $x >= $kx0}        { set ok 0 }
    if {$edge eq "east"  && $y >= $ky0}        { set ok 0 }
    if {$edge eq "south" && $x >= $die_w / 2}  { set ok 0 }
    if {!$ok} { lappend wrong "$name ($edge [format {%.2f %.2f} $x $y])" }
}
report [expr {![llength $wrong]}] pins/sides "[llength $wrong] ports off their edge[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# ---------------------------------------------------------------- macros
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set wrong {}
foreach macro $macros {
    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} { lappend wrong "[$macro getName] $orient" }
    if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} { lappend wrong "[$macro getName] [$macro getPlacementStatus]" }
}
report [expr {![llength $wrong]}] macros/orientation "[llength $macros] macros, [llength $wrong] not R0 or MY and fixed[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"

set close {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        set dx [expr {max([um [$b xMin]] - [um [$a xMax]], [um [$a xMin]] - [um [$b xMax]])}]
        set dy [expr {max([um [$b yMin]] - [um [$a yMax]], [um [$a yMin]] - [um [$b yMax]])}]
        if {max($dx, $dy) < $halo - 0.001} { lappend close "[[lindex $macros $i] getName] [[lindex $macros $j] getName]" }
    }
}
report [expr {![llength $close]}] macros/halo "[llength $close] pairs closer than $halo um"

# A macro may touch an edge only where that edge carries no pin.
set flush {}
foreach macro $macros {
    set box [$macro getBBox]
    set mx0 [um [$box xMin]]; set my0 [um [$box yMin]]; set mx1 [um [$box xMax]]; set my1 [um [$box yMax]]
    if {$mx0 < -0.001 || $my0 < -0.001 || $mx1 > $die_w + 0.001 || $my1 > $die_h + 0.001} { lappend flush "[$macro getName] outside the die" }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set pin [$bpin getBBox]
            set px [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
            set py [expr {([um [$pin yMin]] + [um [$pin yMax]]) / 2}]
            if {$px > $mx0 - $halo && $px < $mx1 + $halo && $py > $my0 - $halo && $py < $my1 + $halo} {
                lappend flush "[$macro getName] by [$bterm getName]"
            }
        }
    }
}
report [expr {![llength $flush]}] macros/edges "[llength $flush] macros within $halo um of a pin[expr {[llength $flush] ? ": [lrange $flush 0 2]" : ""}]"

# ---------------------------------------------------------------- layers
set config [open flow/config.mk]
set text [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> max_layer
report [expr {[list $min_layer $max_layer] eq $routing_layers}] layers/setting "routing layers $min_layer to $max_layer, target [join $routing_layers { to }]"

set wrong {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {($supply && [[$box getTechLayer] getName] ne "M9") || (!$supply && $level > $top_level)} {
                lappend wrong "[$bterm getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
report [expr {![llength $wrong]}] layers/pins "signal pins up to [lindex $routing_layers 1], supply pins on M9: [llength $wrong] wrong[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"

# Wires of a routed database: every net's wiring up to M7, M1 only for pin
# access, and M8 and M9 left to the supply grid.
if {$routed} {
    report [expr {![llength $wire_high]}] layers/wires \
        "$wire_count wire shapes, $wire_m1 on M1, [llength $wire_high] above [lindex $routing_layers 1][expr {[llength $wire_high] ? ": [lrange $wire_high 0 3]" : ""}]"

    set supply_high 0
    set wrong {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set level [[$via getTopLayer] getRoutingLevel]
                    set name [$via getName]
                } else {
                    set level [[$box getTechLayer] getRoutingLevel]
                    set name [[$box getTechLayer] getName]
                }
                if {$level <= $top_level} continue
                if {$supply} { incr supply_high; continue }
                lappend wrong "[$net getName] $name ([format {%.3f %.3f} [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]])"
            }
        }
    }
    report [expr {$supply_high && ![llength $wrong]}] layers/supply \
        "$supply_high grid shapes above [lindex $routing_layers 1] on the supply nets, [llength $wrong] on other nets[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"
}

# ---------------------------------------------------------------- scan chains
set chains [dict create]
if {[file exists $chains_file]} {
    set file [open $chains_file]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign [split $line \t] chain position clock name
        dict lappend chains $chain [list $clock $name]
    }
    close $file
}
report [expr {[dict size $chains] == 16}] scan/count "[dict size $chains] chains in $chains_file"

set longest 0
set mixed {}
set expected_clock {}
dict for {chain links} $chains {
    set longest [expr {max($longest, [llength $links])}]
    set clocks [lsort -unique [lmap link $links { lindex $link 0 }]]
    set want [expr {$chain < 15 ? "link_clk" : "apb_pclk"}]
    if {$clocks ne [list $want]} { lappend mixed "$chain: $clocks" }
}
report [expr {$longest > 0 && $longest <= 1500}] scan/length "longest chain $longest flops, limit 1500"
report [expr {[dict size $chains] && ![llength $mixed]}] scan/domains "[llength $mixed] chains off their clock[expr {[llength $mixed] ? ": $mixed" : ""}]"

# Every scan flop is on one chain, and each SI is reached from the previous
# stage, through buffers at most.
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set listed 0
set broken {}
dict for {chain links} $chains {
    set previous "scan_in\[$chain\]"
    foreach link $links {
        set name [lindex $link 1]
        set inst [$block findInst $name]
        incr listed
        if {$inst eq "NULL"} { lappend broken "$name missing"; continue }
        if {[string match *first_stage* $name] && $link eq [lindex $links end]} { lappend broken "chain $chain ends on $name" }
        set from [source_of [$inst findITerm SI]]
        if {$from ne $previous} { lappend broken "$name SI from '$from', not '$previous'" }
        set previous $name
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$listed != $scan_flops} { lappend broken "$listed flops on chains, $scan_flops scan flops placed" }
report [expr {[dict size $chains] && ![llength $broken]}] scan/stitching "[llength $broken] faults[expr {[llength $broken] ? ": [lrange $broken 0 3]" : ""}]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
