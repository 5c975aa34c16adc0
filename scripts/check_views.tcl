# ============================================================================
# check_views.tcl : hand-off views against the final database
# ============================================================================
# Usage: openroad -exit scripts/check_views.tcl, with LPD_ODB, LPD_VIEWS_DIR,
# LPD_CHECKS_DIR and LPD_CHECK, which is one of
#   layout      LEF and pin order file against the database
#   liberty     the view of LPD_CORNER read back, and its port arcs against
#               the block's own timing at that corner with the view's SPEF
#   sdc_source  LPD_SDC as sign-off reads it, written out for sdc
#   sdc         the view of LPD_MODE read back alone, against sdc_source
# Each item prints PASS or FAIL, and any FAIL, or an item that cannot be
# judged, ends the session with exit code 1.

set odb    $::env(LPD_ODB)
set views  $::env(LPD_VIEWS_DIR)
set checks $::env(LPD_CHECKS_DIR)
set check  $::env(LPD_CHECK)
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/scripts/corner_libraries.tcl

set failed 0
proc report {ok item detail} {
    global failed
    if {!$ok} { incr failed }
    puts [format "%-5s %-32s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}
proc finish {} {
    global failed check
    puts "check_views: $check, [expr {$failed ? "FAIL, $failed items" : "PASS"}]"
    exit [expr {$failed > 0}]
}
proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        report 0 [file tail $path] "missing or empty"
        finish
    }
}
proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc box_text {box} { format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# The edge of the die that a shape touches, or a list of several.
proc edge_of {box die} {
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    return $edges
}

# ============================================================================
# layout : LEF and pin order
# ============================================================================
if {$check eq "layout"} {
    need $odb
    need $views/rusel_lpd.lef
    need $views/rusel_lpd_pins.tsv
    read_db $odb
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    source $project/flow/geometry.tcl

    # ------------------------------------------------------------ LEF read back
    if {[catch { read_lef $views/rusel_lpd.lef } message]} {
        report 0 lef/read $message
        finish
    }
    set master ""
    foreach library [[ord::get_db] getLibs] {
        set found [$library findMaster rusel_lpd]
        if {$found ne "NULL"} { set master $found }
    }
    if {$master in {"" NULL}} {
        report 0 lef/read "no macro rusel_lpd in the LEF"
        finish
    }
    set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$master getType] eq "BLOCK"}]
    report $size_ok lef/macro [format "class %s, %.3f by %.3f um against a die of %.3f by %.3f um" \
        [$master getType] [um [$master getWidth]] [um [$master getHeight]] [um [$die dx]] [um [$die dy]]]

    # ------------------------------------------------------------ signal pins
    # Same shape, layer and direction as the database's pin, on a die edge.
    set signal_ports 0
    set bad {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr signal_ports
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} { lappend bad "$name missing"; continue }
        set expected [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] {
            list [[$box getTechLayer] getName] [box_text $box] [edge_of $box $die]
        }]
        set found [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] {
            list [[$box getTechLayer] getName] [box_text $box] [edge_of $box $die]
        }]
        if {$found ne $expected || [llength [lindex $found 0 2]] != 1} {
            lappend bad "$name {$found} against {$expected}"
        } elseif {[$mterm getIoType] ne [$bterm getIoType]} {
            lappend bad "$name [$mterm getIoType] against [$bterm getIoType]"
        }
    }
    set lef_signals [llength [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]]
    if {$lef_signals != $signal_ports} { lappend bad "$lef_signals signal pins in the LEF, $signal_ports ports" }
    report [expr {![llength $bad]}] lef/pins "$signal_ports ports[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {; }]" : ", each on its layer and edge"}]"

    # ------------------------------------------------------------ supply pins
    # The M9 straps of each rail, as its pins in the database.
    foreach net {VDD VSS} use {POWER GROUND} {
        set bterm [$block findBTerm $net]
        set mterm [$master findMTerm $net]
        if {$bterm eq "NULL" || $mterm eq "NULL"} {
            report 0 lef/supply/$net "missing in [expr {$bterm eq "NULL" ? "the database" : "the LEF"}]"
            continue
        }
        set expected [lsort [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] { list [[$box getTechLayer] getName] [box_text $box] }]]
        set found    [lsort [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] { list [[$box getTechLayer] getName] [box_text $box] }]]
        set layers   [lsort -unique [lmap shape $found { lindex $shape 0 }]]
        report [expr {$found eq $expected && $layers eq "M9" && [$mterm getSigType] eq $use}] lef/supply/$net \
            "[llength $found] shapes on {$layers}, use [$mterm getSigType], [expr {$found eq $expected ? "as" : "unlike"}] the database's [llength $expected]"
    }

    # ------------------------------------------------------------ obstructions
    # The keep-out on each of its layers, and no M9 obstruction over a pin.
    set keepout_text [format "%.3f %.3f %.3f %.3f" {*}$keepout]
    foreach layer $keepout_layers {
        set found 0
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] eq $layer && [box_text $box] eq $keepout_text} { set found 1 }
        }
        report $found lef/keepout/$layer "obstruction $keepout_text [expr {$found ? "present" : "missing"}]"
    }
    set covered {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        foreach net {VDD VSS} {
            set mterm [$master findMTerm $net]
            if {$mterm eq "NULL"} continue
            foreach mpin [$mterm getMPins] {
                foreach pin [$mpin getGeometry] {
                    if {[$pin xMax] > [$box xMin] && [$pin xMin] < [$box xMax] && [$pin yMax] > [$box yMin] && [$pin yMin] < [$box yMax]} {
                        lappend covered "$net at [box_text $pin]"
                    }
                }
            }
        }
    }
    report [expr {![llength $covered]}] lef/m9_access \
        [expr {[llength $covered] ? "obstructed supply pins: [join [lrange $covered 0 2] {; }]" : "no M9 obstruction overlaps a supply pin"}]

    # ------------------------------------------------------------ pin order
    # Every port once, with the database's edge, layer and centre, and its
    # rank along the edge counted afresh from the database.
    set rows {}
    set header ""
    set unparsed {}
    foreach line [split [read_text $views/rusel_lpd_pins.tsv] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {$header eq ""} { set header $fields; continue }
        if {[llength $fields] != 7 || ![string is integer [lindex $fields 1]]
            || ![string is double [lindex $fields 5]] || ![string is double [lindex $fields 6]]} {
            lappend unparsed $line
            continue
        }
        lappend rows $fields
    }
    if {$header ne {edge order port direction layer x_um y_um} || [llength $unparsed]} {
        report 0 pins/format "header {$header}, [llength $unparsed] unparsed lines [lrange $unparsed 0 2]"
    }
    set database {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set edge [edge_of $box $die]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        dict set database [$bterm getName] [list $edge [[$box getTechLayer] getName] $x $y [string tolower [$bterm getIoType]]]
    }
    set ranks {}
    foreach edge {west east north south} {
        set along [expr {$edge in {west east} ? 3 : 2}]
        set members [lmap {name row} $database { if {[lindex $row 0] ne $edge} continue; list $name [lindex $row $along] }]
        set rank 0
        foreach member [lsort -real -index 1 $members] { dict set ranks [lindex $member 0] [incr rank] }
    }
    set bad {}
    set seen {}
    foreach row $rows {
        lassign $row edge order port direction layer x y
        if {[dict exists $seen $port]} { lappend bad "$port listed twice"; continue }
        dict set seen $port 1
        if {![dict exists $database $port]} { lappend bad "$port not a port"; continue }
        lassign [dict get $database $port] db_edge db_layer db_x db_y db_direction
        if {$edge ne $db_edge || $layer ne $db_layer || $direction ne $db_direction
            || abs($x - $db_x) > 0.0005 || abs($y - $db_y) > 0.0005 || $order != [dict get $ranks $port]} {
            lappend bad "$port {$edge $order $layer $x $y} against {$db_edge [dict get $ranks $port] $db_layer $db_x $db_y}"
        }
    }
    foreach port [dict keys $database] {
        if {![dict exists $seen $port]} { lappend bad "$port not listed" }
    }
    report [expr {![llength $bad] && [llength $rows] > 0}] pins/order \
        "[llength $rows] rows for [dict size $database] ports[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {; }]" : ", all as in the database"}]"
    finish
}

# ============================================================================
# liberty : one corner's view read back, and its port arcs
# ============================================================================
# The view holds no OCV derate, no clock uncertainty and no port driver, so
# the block is timed here the same way: the mode's constraints with every
# derate taken off, uncertainty 0, an ideal edge at every input and the
# specification's 5 fF at the outputs.
if {$check eq "liberty"} {
    set corner $::env(LPD_CORNER)
    set view   $views/rusel_lpd_$corner.lib
    set spef   $views/rusel_lpd_$corner.spef
    set load   5.0
    need $odb
    need $view
    need $spef
    if {[catch { set kit_files [corner_libraries $corner] } message]} {
        report 0 liberty/$corner/kit $message
        finish
    }
    foreach file $kit_files {
        read_liberty $file
    }
    read_db $odb
    set block [ord::get_db_block]

    set ::clock_tree_built 1
    set ::lpd_views 1
    read_sdc $::env(LPD_SDC)
    set_propagated_clock [all_clocks]
    set_input_transition 0 [all_inputs]
    set_load $load [all_outputs]
    unset_timing_derate
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    read_spef $spef

    # ------------------------------------------------------------ read back
    if {[catch { read_liberty $view } message]} {
        report 0 liberty/$corner/read $message
        finish
    }
    set library [sta::find_liberty rusel_lpd_$corner]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell rusel_lpd]}]
    if {$cell eq "NULL"} {
        report 0 liberty/$corner/read "no cell rusel_lpd in library rusel_lpd_$corner"
        finish
    }
    set bad {}
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr ports
        set port [$cell find_liberty_port [$bterm getName]]
        if {$port eq "NULL"} { lappend bad "[$bterm getName] missing"; continue }
        set direction [sta::liberty_port_direction $port]
        if {$direction ne [string tolower [$bterm getIoType]]} { lappend bad "[$bterm getName] $direction" }
    }
    report [expr {![llength $bad]}] liberty/$corner/ports "$ports ports[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {; }]" : ", each with the database's direction"}]"

    # The view's operating point must be the corner's, as the kit gives it.
    set text [read_text $view]
    set kit_text [read_text [lsearch -inline -glob $kit_files *SEQ_LVT_*]]
    set point {}
    foreach key {nom_voltage nom_temperature} {
        regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> view_value
        regexp "$key\\s*:\\s*(\[-0-9.\]+)" $kit_text -> kit_value
        if {![info exists view_value] || ![info exists kit_value]} { set point unread; break }
        if {$view_value != $kit_value} { lappend point "$key $view_value against $kit_value" }
        unset view_value kit_value
    }
    report [expr {$point eq ""}] liberty/$corner/corner [expr {$point eq "" ? "operating point as the kit's $corner library" : $point}]

    # ------------------------------------------------------------ view arcs
    # pin -> list of {related type tables}, tables: name -> {index values}
    set arcs {}
    set starts [regexp -all -indices -inline {pin\("([^"]+)"\)} $text]
    set positions [lmap {whole name} $starts { lindex $whole 0 }]
    lappend positions [string length $text]
    foreach {whole name} $starts next [lrange $positions 1 end] {
        set port [string range $text {*}$name]
        set chunk [string range $text [lindex $whole 1] $next-1]
        foreach group [regexp -all -inline -indices {timing\(\)} $chunk] {
            set rest [string range $chunk [lindex $group 1] end]
            set end [string first "timing()" $rest 1]
            if {$end > 0} { set rest [string range $rest 0 $end-1] }
            set related ""
            set type ""
            regexp {related_pin\s*:\s*"([^"]+)"} $rest -> related
            regexp {timing_type\s*:\s*(\w+)} $rest -> type
            set tables {}
            foreach {all table index values} [regexp -all -inline {(\w+)\(\w+\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);} $rest] {
                dict set tables $table [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
            }
            dict lappend arcs $port [list $related $type $tables]
        }
    }

    proc view_arc {port type} {
        upvar arcs arcs
        if {![dict exists $arcs $port]} { return {} }
        foreach arc [dict get $arcs $port] {
            lassign $arc related type_found tables
            if {$type_found eq $type} { return $tables }
        }
        return {}
    }
    proc table_at {table load} {
        lassign $table index values
        if {[llength $index] == 0} { return [lindex $values 0] }
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
        set x0 [lindex $index $i-1]
        set x1 [lindex $index $i]
        set y0 [lindex $values $i-1]
        set y1 [lindex $values $i]
        return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }

    # The input of a group whose view arc of one type is the largest.
    proc worst_input {prefix type} {
        upvar arcs arcs
        set worst ""
        set worst_value -1e30
        foreach port [dict keys $arcs] {
            if {![string match $prefix* $port]} continue
            set tables [view_arc $port $type]
            foreach table {rise_constraint fall_constraint} {
                if {![dict exists $tables $table]} continue
                set value [table_at [dict get $tables $table] 0]
                if {$value > $worst_value} { set worst $port; set worst_value $value }
            }
        }
        return $worst
    }

    # ------------------------------------------------------------ own timing
    # Check margins from the input port to every register it reaches, the
    # largest kept, as a timing model takes them: setup is data delay plus
    # setup time less capture latency, hold is capture latency plus hold
    # time less data delay.
    proc own_margin {port edge side} {
        set largest ""
        set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            set points [get_property $end points]
            set start   [get_property [lindex $points 0] arrival]
            set arrival [get_property [lindex $points end] arrival]
            set slack   [get_property $end slack]
            set data    [expr {$arrival - $start}]
            if {$side eq "max"} {
                set required [expr {$arrival + $slack}]
                set period [get_property [get_property $end endpoint_clock] period]
                set margin [expr {$data - ($required - $period)}]
            } else {
                set required [expr {$arrival - $slack}]
                set margin [expr {$required - $data}]
            }
            if {$largest eq "" || $margin > $largest} { set largest $margin }
        }
        return $largest
    }
    proc own_output {port edge} {
        set end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
        if {$end eq ""} { return "" }
        return [get_property [lindex [get_property $end points] end] arrival]
    }

    proc compare {item view own} {
        if {$view eq "" || $own eq ""} {
            report 0 $item "view [expr {$view eq "" ? "none" : $view}], own timing [expr {$own eq "" ? "none" : $own}]"
            return
        }
        set difference [expr {$view - $own}]
        set ok [expr {abs($difference) <= 2.0 || abs($difference) <= 0.02 * abs($own)}]
        report $ok $item [format "view %8.2f ps, own timing %8.2f ps, difference %+6.2f ps" $view $own $difference]
    }

    set rx_port    [worst_input rx_ setup_rising]
    set alloc_port [worst_input alloc_ hold_rising]
    foreach {port type side} [list $rx_port setup_rising max $alloc_port hold_rising min] {
        if {$port eq ""} {
            report 0 liberty/$corner/$type "no such arc in the view"
            continue
        }
        set tables [view_arc $port $type]
        foreach edge {rise fall} {
            set view_value ""
            if {[dict exists $tables ${edge}_constraint]} { set view_value [table_at [dict get $tables ${edge}_constraint] 0] }
            compare "liberty/$corner/[lindex [split $type _] 0] $port $edge" $view_value [own_margin $port $edge $side]
        }
    }
    set tables [view_arc fab_valid rising_edge]
    foreach edge {rise fall} {
        set view_value ""
        if {[dict exists $tables cell_$edge]} { set view_value [table_at [dict get $tables cell_$edge] $load] }
        compare "liberty/$corner/clk-to-q fab_valid $edge" $view_value [own_output fab_valid $edge]
    }
    finish
}

# ============================================================================
# sdc_source and sdc : the stand-alone constraints against their source
# ============================================================================
# Both are read on the database at SS without parasitics, the source as
# sign-off reads it, and written back by the timer. The reference pins
# differ where sign-off picks them at one corner, so they are compared by
# count, and every other line must be the same.
if {$check in {sdc_source sdc}} {
    set mode $::env(LPD_MODE)
    need $odb
    foreach file [corner_libraries SS] {
        read_liberty $file
    }
    read_db $odb

    if {$check eq "sdc_source"} {
        set ::clock_tree_built 1
        if {[catch { read_sdc $::env(LPD_SDC) } message]} {
            report 0 sdc/$mode/source $message
            finish
        }
        set_propagated_clock [all_clocks]
        set_operating_conditions -analysis_type on_chip_variation
        write_sdc -no_timestamp -digits 6 $checks/source_$mode.sdc
        report 1 sdc/$mode/source "written to [file tail $checks/source_$mode.sdc]"
        finish
    }

    set view $views/rusel_lpd_$mode.sdc
    need $view
    need $checks/source_$mode.sdc

    # ------------------------------------------------------------ plain SDC
    # Only SDC commands, no script, and a written reason above every exception.
    set allowed {set create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                 set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
                 set_timing_derate set_case_analysis set_driving_cell set_input_transition set_load
                 set_input_delay set_output_delay set_false_path set_max_delay set_min_delay
                 set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
                 set_max_fanout set_clock_gating_check set_logic_zero set_logic_one
                 set_operating_conditions set_units}
    set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
                    set_disable_timing set_clock_groups set_clock_sense set_logic_zero set_logic_one}
    set foreign {}
    set unexplained {}
    set counted 0
    set reason 0
    foreach line [split [read_text $view] \n] {
        set trimmed [string trim $line]
        if {$trimmed eq ""} { set reason 0; continue }
        if {[string index $trimmed 0] eq "#"} {
            if {![regexp {^#\s*[-=]+( |$)} $trimmed] && $trimmed ne "#"} { set reason 1 }
            continue
        }
        set command [lindex [regexp -inline {^\S+} $trimmed] 0]
        regsub -all {\{[^{}]*\}} $trimmed {{}} unbraced
        if {$command ni $allowed || ($command eq "set" && ![string match "set sdc_version *" $trimmed])
            || [regexp {\{\*\}|\$|at_mean_arrival|mean_clock_arrival|\[(?!get_|all_)} $unbraced]} {
            lappend foreign $trimmed
        }
        if {$command in $exceptions} {
            incr counted
            if {!$reason} { lappend unexplained $trimmed }
        }
    }
    report [expr {![llength $foreign]}] sdc/$mode/plain \
        [expr {[llength $foreign] ? "not SDC: [join [lrange $foreign 0 2] {; }]" : "SDC commands only"}]
    report [expr {![llength $unexplained] && $counted > 0}] sdc/$mode/reasons \
        [expr {[llength $unexplained] ? "no reason above: [join [lrange $unexplained 0 2] {; }]" : "$counted exceptions, each under its reason"}]

    # ------------------------------------------------------------ read back
    if {[catch { read_sdc $view } message]} {
        report 0 sdc/$mode/read $message
        finish
    }
    write_sdc -no_timestamp -digits 6 $checks/views_$mode.sdc
    set normalized {}
    foreach side {source views} {
        set lines {}
        set pins 0
        foreach line [split [read_text $checks/${side}_$mode.sdc] \n] {
            incr pins [regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin PIN} line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            lappend lines $line
        }
        dict set normalized $side [lsort $lines]
        dict set references $side $pins
    }
    set only_source {}
    set only_views  {}
    foreach line [dict get $normalized source] { if {$line ni [dict get $normalized views]} { lappend only_source $line } }
    foreach line [dict get $normalized views]  { if {$line ni [dict get $normalized source]} { lappend only_views $line } }
    set same [expr {![llength $only_source] && ![llength $only_views] && [dict get $references source] == [dict get $references views]}]
    report $same sdc/$mode/equal [expr {$same
        ? "[llength [dict get $normalized views]] constraints as the source reads, [dict get $references views] with a reference pin"
        : "[llength $only_source] only in the source, [llength $only_views] only in the view: [lrange [concat $only_source $only_views] 0 2]"}]
    finish
}

report 0 check "LPD_CHECK is '$check'"
finish
