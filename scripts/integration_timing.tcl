# ============================================================================
# integration_timing.tcl : clock latency and port timing, one corner
# ============================================================================
# Usage: openroad -exit scripts/integration_timing.tcl, with LPD_CORNER (SS,
# TT or FF), LPD_MODE (func or shift), LPD_ODB, LPD_SPEF, LPD_SDC, LPD_GROUPS
# (the port prefixes to report) and LPD_REPORT, the file written.
#
# One corner and one mode a session, because a session with several corners
# loaded mixes their clock latencies. The layout is timed as sign-off times
# it: the corner's SPEF from sign-off, the committed constraints read after
# the parasitics with the tree marked as built, and propagated clocks.
#
# All figures are in ps and count from the clock edge at the block's clock
# pin, with the specification's BUFx4 driving each input and 5 fF on each
# output, as in the constraints.
#   setup     data must arrive at the input this long before the capturing edge
#   hold      data must stay at the input this long after the edge
#   clock to  the output switches at most (max) and at least (min) this long
#   output    after the launching edge
# Each figure is paired with the limit that the port budget sets on it: the
# setup and hold times that the budget leaves, the longest clock to output
# that it allows and the shortest that it needs. The gap between the two is
# the slack, as sign-off reports it.

foreach name {LPD_CORNER LPD_MODE LPD_ODB LPD_SPEF LPD_SDC LPD_GROUPS LPD_REPORT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "integration_timing: FAIL, $name is not set"
        exit 1
    }
}
set corner $::env(LPD_CORNER)
set mode   $::env(LPD_MODE)
if {$corner ni {SS TT FF}} {
    puts "integration_timing: FAIL, LPD_CORNER is '$corner', not SS, TT or FF"
    exit 1
}
if {$mode ni {func shift}} {
    puts "integration_timing: FAIL, LPD_MODE is '$mode', not func or shift"
    exit 1
}
foreach file [list $::env(LPD_ODB) $::env(LPD_SPEF) $::env(LPD_SDC)] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "integration_timing: FAIL, $corner $mode: $file missing or empty"
        exit 1
    }
}

# ---------------------------------------------------------------- corner
# The kit holds a second SIMPLE RVT view at FF (250407); sign-off reads the
# 211120 one, as every other corner has.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        set files [lsearch -all -inline -not $files *_250407.lib*]
        if {[llength $files] != 1} {
            puts "integration_timing: FAIL, $corner $mode: [llength $files] $group $vt libraries at $corner"
            exit 1
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $libraries/fakeregfile_128x64.lib
read_liberty $libraries/fakeram_256x128.lib

read_db $::env(LPD_ODB)
read_spef $::env(LPD_SPEF)

# With SE at 1 the timer gives no rising edge at GCLK of the ICG cells (their
# rising CLK to GCLK arc carries a condition on ENA and SE), so every gated
# flop would lose its clock in shift, and the port budgets would count from
# the ungated flops alone. The gates' SE pins are held at 0 before the
# constraints are read, which times the arc as in func, while the flops
# still shift. Sign-off drops that condition from its copy of the libraries,
# and the figures agree with its own.
if {$mode eq "shift"} {
    set gates [get_cells -quiet -filter "ref_name=~ICG*" *]
    if {![llength $gates]} {
        puts "integration_timing: FAIL, $corner $mode: no ICG cell found"
        exit 1
    }
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name==SE"]
}

set ::clock_tree_built 1
read_sdc $::env(LPD_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- annotation
# Drivers without parasitics are allowed only where nothing is loaded (unread
# inputs, unused outputs). A loaded one means a SPEF of another layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "integration_timing: FAIL, $corner $mode: report_parasitic_annotation could not be read"
    exit 1
}
set loaded {}
foreach line [split $text \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        puts "integration_timing: FAIL, $corner $mode: unannotated driver '$name' not found"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                      [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads]} { lappend loaded $name }
}
if {[llength $loaded] || $partial} {
    puts "integration_timing: FAIL, $corner $mode: [llength $loaded] loaded drivers and $partial partially annotated drivers without parasitics, first [lindex $loaded 0]"
    exit 1
}

set report $::env(LPD_REPORT)
file delete -force $report
set out [open $report.part w]
puts $out "# Generated by scripts/integration_timing.tcl; times in ps from the edge at the clock pin"
puts $out "section inputs"
puts $out "corner $corner"
puts $out "mode $mode"
puts $out "database $::env(LPD_ODB)"
puts $out "parasitics $::env(LPD_SPEF)"
puts $out "constraints $::env(LPD_SDC)"
puts $out "unannotated $unannotated 0"

# ---------------------------------------------------------------- clocks
# A pin's latency is taken midway between its early and late arrival, which
# removes the 5% derate. It counts from the clock edge at the pin, which the
# specification's BUFx4 drives. That driver, with the wire from the pin to
# the first buffers, is reported apart as the pin net.
proc latency_ps {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
        return ""
    }
    return [expr {($late + $early) / 2.0}]
}

proc summary {values} {
    set lo   [tcl::mathfunc::min {*}$values]
    set hi   [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [format "%d %.1f %.1f %.1f %.1f" [llength $values] $lo $mean $hi [expr {$hi - $lo}]]
}

puts $out "section clocks"
set block [ord::get_db_block]
foreach clock {link_clk apb_pclk} {
    puts $out [format "period %s %.1f" $clock [get_property [get_clocks $clock] period]]

    # pin net: its load and its arrival at the first buffers
    sta::redirect_string_begin
    report_net -digits 2 $clock
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        puts "integration_timing: FAIL, $corner $mode: report_net $clock could not be read"
        exit 1
    }
    if {$high eq ""} { set high $low }
    set first {}
    foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction==input"] {
        set value [latency_ps $pin]
        if {$value eq ""} {
            puts "integration_timing: FAIL, $corner $mode: no arrival at [get_full_name $pin]"
            exit 1
        }
        lappend first $value
    }
    if {![llength $first]} {
        puts "integration_timing: FAIL, $corner $mode: the $clock pin drives no buffer"
        exit 1
    }
    puts $out [format "pin_load %s %.2f %.2f" $clock $low $high]
    puts $out "latency $clock pin_net [summary $first]"

    # registers, clock gates and macros aside
    set registers {}
    set missing 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set value [latency_ps $pin]
        if {$value eq ""} { incr missing; continue }
        lappend registers $value
    }

    # SRAM clock pins, taken from the database so that one cut off its
    # tree fails here instead of dropping out
    set srams {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![string match *clk [[$iterm getMTerm] getName]]} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            set clocks [get_property $pin clocks]
            if {![llength $clocks]} { incr missing; continue }
            if {[get_full_name [lindex $clocks 0]] ne $clock} continue
            set value [latency_ps $pin]
            if {$value eq ""} { incr missing; continue }
            lappend srams $value
        }
    }
    if {$missing || ![llength $registers]} {
        puts "integration_timing: FAIL, $corner $mode: $clock reaches [llength $registers] registers, and $missing clock pins have no arrival"
        exit 1
    }
    puts $out "latency $clock registers [summary $registers]"
    if {[llength $srams]} {
        puts $out "latency $clock srams [summary $srams]"
        puts $out "latency $clock all [summary [concat $registers $srams]]"
    }
    puts $out [format "mean_arrival %s %.1f" $clock [mean_clock_arrival $clock]]
}

# ---------------------------------------------------------------- ports
proc ps {seconds} { sta::time_sta_ui $seconds }

# Requirement and budget of one path end, as defined at the top of the
# file. Setup launches at 0 and captures one period later, hold at 0, so
# only single-cycle checks within one clock are read: anything else stops
# the report instead of giving a figure that means something else.
proc requirement {direction end side} {
    set launch  [get_full_name [get_property $end startpoint_clock]]
    set capture [get_full_name [$end target_clk]]
    set where   [get_full_name [$end pin]]
    if {[$end is_path_delay]} { error "a path delay exception ends at $where" }
    if {$launch ne $capture} { error "$where is launched by $launch and captured by $capture" }
    set edge  [expr {$side eq "max" ? [get_property [get_clocks $capture] period] : 0.0}]
    set slack [ps [$end slack]]
    if {$direction eq "in"} {
        set at_port [ps [[[$end path] start_path] arrival]]
        if {$side eq "max"} {
            set figure [expr {$edge - $slack - $at_port}]
        } else {
            set figure [expr {$at_port - $slack}]
        }
        set budget [expr {$figure + $slack}]
    } else {
        set figure [ps [$end data_arrival_time]]
        set budget [expr {$side eq "max" ? $figure + $slack : $figure - $slack}]
    }
    return [list $capture $figure $budget $slack]
}

# The requirement of the worst path end from or to a port on one side, or
# "" without one. A path end lives only until the next search, so it is
# read here.
proc worst_requirement {direction port side} {
    set from [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst ""
    foreach end [sta::find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { return "" }
    return [requirement $direction $worst $side]
}

set groups [split $::env(LPD_GROUPS) " "]
set skipped {link_clk apb_pclk link_rst_n apb_presetn}
puts $out "section ports"
set timed 0
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
    if {$port in $skipped || [[$block findBTerm $port] getSigType] in {POWER GROUND}} continue
    if {![regexp {^(rx|alloc|fab|apb|scan)_} $port -> group]} {
        puts "integration_timing: FAIL, $corner $mode: port $port belongs to no interface"
        exit 1
    }
    if {$group ni $groups} continue
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "in" : "out"}]
    set pin [sta::find_pin $port]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        puts $out "untimed $group $port $direction constant"
        continue
    }
    set max_figures [worst_requirement $direction $port max]
    set min_figures [worst_requirement $direction $port min]
    if {$max_figures eq "" && $min_figures eq ""} {
        puts $out "untimed $group $port $direction no_path"
        continue
    }
    set fields [list port $group $port $direction]
    foreach figures [list $max_figures $min_figures] side {max min} {
        if {$figures eq ""} {
            lappend fields $side - - - -
        } else {
            lassign $figures clock figure budget slack
            lappend fields $side $clock [format %.1f $figure] [format %.1f $budget] [format %.1f $slack]
        }
    }
    puts $out [join $fields " "]
    incr timed
}
if {!$timed} {
    puts "integration_timing: FAIL, $corner $mode: no port of '$::env(LPD_GROUPS)' has a timing path"
    exit 1
}
puts $out "section end"
close $out
file rename -force $report.part $report
puts "integration_timing: $corner $mode, $timed ports timed, written to $::env(LPD_REPORT)"
