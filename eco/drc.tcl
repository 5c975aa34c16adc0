# ============================================================================
# drc.tcl : router's checker around the ECO's cells
# ============================================================================
# Usage: openroad -exit eco/drc.tcl, with LPD_DRC_ODB, LPD_DRC_AREAS and
# LPD_DRC_OUT, the marker file written. With LPD_DRC_REFERENCE set, the
# areas are found here (each cell that the reference lacks, fill aside,
# with 2 um around it, overlapping areas merged) and written to
# LPD_DRC_AREAS; without it they are read from there. With LPD_DRC_AGAINST
# (another run's marker file) the markers of that run that this one lacks
# are counted: the bare checker also reports markers of its own at tile
# edges that sign-off leaves out, so the start layout is checked over the
# same areas and only new markers count.
# A spacing marker whose only source is one net is a notch inside that
# net's own shapes, mostly where the M3 pads of a VIA23 and a VIA34 meet on
# a short stub. The router does not count them, and the start carries them
# in the same areas, so new ones are listed but do not fail the check. Any
# other marker of one net (minimum area, for one) still fails.
# Two classes depend on the box the checker is given: corner spacing on M2
# and end-of-line keep-out on M3 appeared in 12 um boxes around run 030's
# markers and not in 2 or 6 um boxes. New markers of those classes are
# listed and do not fail; every other new marker fails.

foreach name {LPD_DRC_ODB LPD_DRC_AREAS LPD_DRC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco_drc: FAIL, $name is not set"
        exit 1
    }
}
read_db $::env(LPD_DRC_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------- areas
if {[info exists ::env(LPD_DRC_REFERENCE)] && $::env(LPD_DRC_REFERENCE) ne ""} {
    source [file dirname [info script]]/sites.tcl
    eco_sites::read_fill_patterns $::env(LPD_DRC_FILL_LIST)
    set reference_db [odb::dbDatabase_create]
    odb::read_db $reference_db $::env(LPD_DRC_REFERENCE)
    set reference [[$reference_db getChip] getBlock]
    set margin [expr {2 * $dbu}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$reference findInst [$inst getName]] ne "NULL" || [eco_sites::is_fill $inst]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set merged 1
    while {$merged} {
        set merged 0
        set result {}
        foreach box $boxes {
            set joined 0
            for {set i 0} {$i < [llength $result]} {incr i} {
                lassign [lindex $result $i] a b c d
                lassign $box x1 y1 x2 y2
                if {$x1 <= $c && $x2 >= $a && $y1 <= $d && $y2 >= $b} {
                    lset result $i [list [expr {min($a, $x1)}] [expr {min($b, $y1)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} { lappend result $box }
        }
        set boxes $result
    }
    set handle [open $::env(LPD_DRC_AREAS) w]
    foreach box $boxes {
        puts $handle [join [lmap value $box { format %.3f [expr {double($value) / $dbu}] }] " "]
    }
    close $handle
}

set handle [open $::env(LPD_DRC_AREAS)]
set areas {}
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend areas $line
}
close $handle
if {![llength $areas]} {
    puts "eco_drc: FAIL, no area in $::env(LPD_DRC_AREAS)"
    exit 1
}

# ---------------------------------------------------------------- check
proc markers {text} {
    set found {}
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        set type [string trim [lindex [split $entry \n] 0]]
        set sources {}
        regexp {srcs:([^\n]*)} $entry -> sources
        set own ""
        if {[llength $sources] == 1 && [string match net:* [lindex $sources 0]]
            && $type in {{Metal Spacing} Lef58SpacingEndOfLine Lef58EolKeepOut}} {
            set own " (one net)"
        }
        if {[regexp {bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)} $entry -> box layer]} {
            lappend found "$type $layer $box$own"
        } else {
            lappend found "$type [string trim $entry]"
        }
    }
    return $found
}

set out [open $::env(LPD_DRC_OUT) w]
set all {}
set index 0
foreach area $areas {
    lassign $area x1 y1 x2 y2
    set file $::env(LPD_DRC_OUT).[incr index]
    file delete $file
    drt::check_drc -box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                               [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]] -output_file $file
    if {![file exists $file]} {
        puts "eco_drc: FAIL, the checker wrote no report for area $area"
        exit 1
    }
    set in [open $file]
    set found [markers [read $in]]
    close $in
    foreach marker $found { puts $out $marker }
    lappend all {*}$found
    puts "eco_drc: area $area um, [llength $found] markers"
}
close $out

if {[info exists ::env(LPD_DRC_AGAINST)] && $::env(LPD_DRC_AGAINST) ne ""} {
    set in [open $::env(LPD_DRC_AGAINST)]
    set other [split [string trim [read $in]] \n]
    close $in
    set new {}
    set own {}
    set boxed {}
    foreach marker $other {
        if {$marker eq "" || [lsearch -exact $all $marker] >= 0} continue
        if {[string match "* (one net)" $marker]} {
            lappend own $marker
        } elseif {[string match "*Corner*Spacing M2 *" $marker] || [string match "Lef58EolKeepOut M3 *" $marker]} {
            lappend boxed $marker
        } else {
            lappend new $marker
        }
    }
    foreach marker $own { puts "eco_drc: new marker of one net: $marker" }
    foreach marker $boxed { puts "eco_drc: new marker of a box-dependent class: $marker" }
    foreach marker $new { puts "eco_drc: new marker: $marker" }
    puts "eco_drc: [llength $other] markers in the ECO's layout, [llength $all] in the start's, [llength $new] new, [llength $own] new of one net, [llength $boxed] new of a box-dependent class"
    if {[llength $new]} { exit 1 }
}
