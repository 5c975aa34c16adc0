# ============================================================================
# views_sdc.tcl : stand-alone constraints of one mode
# ============================================================================
# Usage: openroad -exit scripts/views_sdc.tcl, with LPD_ODB, LPD_MODE,
# LPD_SDC (the mode's constraints), LPD_VIEWS_DIR, which holds the SPEF of
# each corner and gets rusel_lpd_MODE.sdc, and LPD_COMMIT.

set odb    $::env(LPD_ODB)
set mode   $::env(LPD_MODE)
set source_sdc [file normalize $::env(LPD_SDC)]
set views  $::env(LPD_VIEWS_DIR)
set commit $::env(LPD_COMMIT)
set corners {SS TT FF}
set project [file dirname [file dirname [file normalize [info script]]]]
source $project/scripts/corner_libraries.tcl

# ---------------------------------------------------------------- corners
define_corners {*}$corners
foreach corner $corners {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $odb

# Each corner reads its own SPEF. One read without a corner leaves the
# second and third corners' clock arrivals 3 to 5 ps early.
foreach corner $corners {
    read_spef -corner $corner $views/rusel_lpd_$corner.spef
}

# ---------------------------------------------------------------- reference registers
# The mode's constraints, read as sign-off reads them, pick for each clock the
# register clock pin nearest the mean arrival at every corner at once.
set ::clock_tree_built 1
read_sdc $source_sdc

# Arrivals are read from the timer's paths, which the constraints after the
# port budgets have invalidated.
sta::worst_slack_cmd max
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    if {[dict exists $references $clock] && [dict get $references $clock label] ne $label} {
        error "views_sdc: $clock has two reference pins, [dict get $references $clock label] and $label"
    }
    set pin $::clock_arrival::chosen($key)
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set row [list label $label]
    foreach corner $corners {
        dict set row pin_$corner  [sta::time_sta_ui [dict get $arrivals $corner]]
        dict set row mean_$corner [mean_clock_arrival $clock $corner]
    }
    dict set references $clock $row
}
if {![dict size $references]} {
    error "views_sdc: $source_sdc asks for no mean clock arrival"
}

set note [list \
    "# Port budgets count from the mean clock arrival at the block's registers." \
    "# The register clock pin nearest that mean at every corner stands in for" \
    "# it as the reference pin. Arrivals in ps with this mode's drivers and" \
    "# loads, on the final database:" \
    "#" \
    [format "#   %-10s %-6s %10s %10s" clock corner "reference" mean]]
dict for {clock row} $references {
    foreach corner $corners {
        lappend note [format "#   %-10s %-6s %10.1f %10.1f" $clock $corner [dict get $row pin_$corner] [dict get $row mean_$corner]]
    }
}
foreach clock [dict keys $references] {
    lappend note "#   $clock: [dict get $references $clock label]"
}

# ---------------------------------------------------------------- recorder
# The mode's file runs again in an interpreter where each SDC command writes
# itself out with its arguments as text, object queries return their own
# text, and the mean arrival returns the reference pin.
set recorder [interp create]
$recorder eval {
    set ::emitted {}
    set ::noted 0
    set ::mark \x01

    proc quote {word} {
        if {[string index $word 0] eq $::mark} { return [string range $word 1 end] }
        return [list $word]
    }
    proc object {command args} {
        return "$::mark\[[join [concat $command [lmap word $args { quote $word }]]]\]"
    }
    proc record {command args} {
        lappend ::emitted [join [concat $command [lmap word $args { quote $word }]]]
    }

    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                     all_inputs all_outputs all_clocks all_registers current_design} {
        interp alias {} $command {} object $command
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                     set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
                     set_timing_derate set_case_analysis set_driving_cell set_input_transition
                     set_load set_input_delay set_output_delay set_false_path set_max_delay
                     set_min_delay set_multicycle_path set_disable_timing set_max_transition
                     set_max_capacitance set_max_fanout set_clock_gating_check set_logic_zero
                     set_logic_one set_operating_conditions set_units} {
        interp alias {} $command {} record $command
    }

    rename source tcl_source
    proc source {file} {
        if {$file ne "/opt/signoff/sdc.tcl"} { error "the constraints source $file" }
    }
    proc unknown {command args} { error "no SDC command: $command" }
}
$recorder alias at_mean_arrival apply {{recorder references clock} {
    if {![dict exists $references $clock]} { error "no reference pin for $clock" }
    $recorder eval [list set ::noted 1]
    return [list -clock $clock -reference_pin [$recorder eval [list object get_pins [dict get $references $clock label]]]]
}} $recorder $references
$recorder alias mean_clock_arrival apply {{args} { error "mean_clock_arrival: write the figure into the constraints" }}

# ---------------------------------------------------------------- constraints
# Comments travel with the command that follows them. The file's own banner
# and comments that name a file of the project are left out.
set file [open $source_sdc]
set lines [split [read -nonewline $file] \n]
close $file
set banner_end [lsearch -exact $lines ""]
set lines [lrange $lines $banner_end+1 end]

set body {}
set pending {}
set statement ""
set noted 0
foreach line $lines {
    if {$statement eq "" && ([string trim $line] eq "" || [regexp {^\s*#} $line])} {
        if {![regexp {\m(flow|scripts|constraints|signoff)/\S+|\.tcl\M} $line]} { lappend pending $line }
        continue
    }
    append statement $line \n
    if {![info complete $statement]} continue

    $recorder eval { set ::emitted {} }
    if {[catch { $recorder eval $statement } message]} {
        error "views_sdc: $source_sdc: $message in: [string trim $statement]"
    }
    if {!$noted && [$recorder eval { set ::noted }]} {
        set pending [concat $pending $note]
        set noted 1
    }
    set emitted [$recorder eval { set ::emitted }]
    if {[llength $emitted]} {
        set body [concat $body $pending $emitted]
        set pending {}
    }
    set statement ""
}
if {$statement ne ""} {
    error "views_sdc: $source_sdc ends inside a command"
}

# ---------------------------------------------------------------- write
proc relative {path} {
    global project
    set path [file normalize $path]
    if {[string first $project/ $path] == 0} { return [string range $path [string length $project/] end] }
    return $path
}
set rule [string repeat - 64]
set name rusel_lpd_$mode.sdc
set file [open $views/$name w]
puts $file "# [string repeat = 76]"
puts $file "# $name : constraints of rusel_lpd in mode $mode"
puts $file "# [string repeat = 76]"
puts $file "# Generated by scripts/views_sdc.tcl from [relative $source_sdc] at"
puts $file "# commit $commit, on the final database [relative $odb]."
puts $file "# Times are in ps and capacitances in fF."
puts $file ""
puts $file "set sdc_version 2.1"
puts $file "set_units -time ps -capacitance fF"
puts $file ""
puts $file [join $body \n]
puts $file ""
puts $file "# $rule analysis"
puts $file "# The clock tree is built, and sign-off times on-chip variation with the"
puts $file "# derates above."
puts $file "set_propagated_clock \[all_clocks\]"
puts $file "set_operating_conditions -analysis_type on_chip_variation"
close $file
puts "views_sdc: $name written, reference pins [join [lmap {clock row} $references { list $clock [dict get $row label] }] {, }]"
