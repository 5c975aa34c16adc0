# ============================================================================
# eco_clock_slew.tcl : leaf clock nets brought under the slew target
# ============================================================================
# Sourced by flow/eco.tcl between its setup and hold repairs, with the routed
# block's SPEF loaded, so that hold repair sees the split nets.

source $::env(LPD_FLOW_DIR)/clock_split.tcl
set clock_slew_target $::env(LPD_ECO_CLOCK_SLEW)

# ---------------------------------------------------------------- leaf nets
# Nets whose flop clock pins exceed the target at the slow corner, with the
# worst slew of each. SRAM clock pins are left out: each has a buffer of its
# own beside it (flow/cts_post.tcl), its slew is set by that buffer and the
# macro's pin capacitance, and sign-off does not judge it.
set over [dict create]
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_target} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        utl::warn FLW 971 "[get_full_name $pin] at [format %.1f $slew] ps is not driven by a clock buffer, left as it is"
        continue
    }
    set name [$net getName]
    if {![dict exists $over $name] || [dict get $over $name] < $slew} {
        dict set over $name $slew
    }
}
utl::info FLW 972 [format "%d leaf clock nets over %.1f ps at the slow corner" [dict size $over] $clock_slew_target]

# ---------------------------------------------------------------- split or size
# Leaf clock nets route on the signal layers from M2. A sink group 25 um from
# its buffer, reached around a macro, took about 35 ps of wire slew that no
# buffer size removes (run 011), so such a net is split and the long
# connection moves to the branch net, which routes from M4. Where the
# driver's own slew is most of the sink slew, the driver is sized up instead.
set clock_buffers [lmap name $::env(CTS_BUF_LIST) { [ord::get_db] findMaster $name }]
set clock_buffers [lsort -command {apply {{a b} { expr {[$a getWidth] - [$b getWidth]} }}} $clock_buffers]
set split_count 0
set sized_count 0
dict for {name slew} $over {
    set net [$block findNet $name]
    set buffer [[$net getFirstOutput] getInst]
    set master [$buffer getMaster]
    set driver_slew [get_property [get_pins [$buffer getName]/Y] slew_max]

    if {$driver_slew >= 0.8 * $slew} {
        set index [lsearch -exact $clock_buffers $master]
        if {$index < 0 || $index + 1 >= [llength $clock_buffers]} {
            utl::warn FLW 973 "$name: [$master getName] has no larger clock buffer"
            continue
        }
        set larger [lindex $clock_buffers $index+1]
        replace_cell [$buffer getName] [$larger getName]
        utl::info FLW 974 [format "%s: %s sized from %s to %s (driver %.1f ps, sinks %.1f ps)" \
            $name [$buffer getName] [$master getName] [$larger getName] $driver_slew $slew]
        incr sized_count
        continue
    }

    set group [far_group $net]
    if {![llength $group]} {
        utl::warn FLW 975 "$name: sinks form one group, left as it is"
        continue
    }
    lassign $group far center
    set span [expr {[distance $center [iterm_xy [$net getFirstOutput]]] / double([$block getDbUnitsPerMicron])}]
    set split [split_leaf_net $block $net $far $center lpd_clock_split]
    utl::info FLW 976 [format "%s: %d sinks moved to %s, %.1f um from %s (sinks %.1f ps)" \
        $name [llength $far] [$split getName] $span [$buffer getName] $slew]

    # The split edits the database directly, which leaves the nets that it
    # changes with the SPEF of their routed wires: the leaf net keeps the
    # branch to the moved sinks, the net above it lacks the new buffer's
    # input, and the new net has no wires at all. Hold repair then timed the
    # sinks that stay as late as before the split (run 022: a launch clock at
    # 200.7 ps in the ECO and 169.1 ps at sign-off, and hold -19.7 ps at FF on
    # its paths). All three are routed again after the ECO, so they are
    # estimated from placement instead, like the nets that the repair changes.
    foreach pin [list [$buffer getName]/A [$buffer getName]/Y [$split getName]/Y] {
        set sta_net [get_nets -of_objects [get_pins $pin]]
        est::estimate_parasitic_net $sta_net
        utl::info FLW 989 "[get_full_name $sta_net]: parasitics estimated from placement"
        report_net -corner slow -digits 2 [get_full_name $sta_net]
    }
    incr split_count
}
utl::info FLW 977 "$split_count leaf clock nets split, $sized_count clock buffers sized up"
