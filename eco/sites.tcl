# ============================================================================
# sites.tcl : ECO cells into the sites of displaced fill cells
# ============================================================================
# Sourced by eco/place.tcl and eco/repair.tcl. Every cell of the start
# layout stays where it is: a new cell only takes sites that fill cells
# cover, and only the fill cells under it are removed.

namespace eval eco_sites {
    variable fill_patterns {}
    variable rows
    variable used
    variable fill
    variable base_y
    variable row_height
    variable site_width
    variable padding 0
    variable removed {}
}

proc eco_sites::is_fill {inst} {
    variable fill_patterns
    set master [[$inst getMaster] getName]
    foreach pattern $fill_patterns {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# The flow's fill list names one threshold flavour; the start layout holds
# all three, so each name is matched in every flavour.
proc eco_sites::read_fill_patterns {file} {
    variable fill_patterns {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        lappend fill_patterns [regsub {_ASAP7_75t_[A-Z]+$} $line {_ASAP7_75t_*}]
    }
    close $handle
    set fill_patterns [lsort -unique $fill_patterns]
    if {![llength $fill_patterns]} { utl::error FLW 1101 "no fill cells in $file" }
}

# ---------------------------------------------------------------- occupancy
# Each row line, by its index from the lowest row, holds the rows' extents,
# the x intervals that cells other than fill cover (with halos and hard
# placement blockages) and the fill cells.
proc eco_sites::line_range {y1 y2} {
    variable base_y
    variable row_height
    set first [expr {int(floor(double($y1 - $base_y) / $row_height))}]
    set last  [expr {int(ceil(double($y2 - $base_y) / $row_height)) - 1}]
    return [list [expr {max($first, 0)}] $last]
}

proc eco_sites::occupy {x1 y1 x2 y2} {
    variable used
    lassign [line_range $y1 $y2] first last
    for {set line $first} {$line <= $last} {incr line} {
        if {[dict exists $used $line]} { dict lappend used $line [list $x1 $x2] }
    }
}

proc eco_sites::build {block} {
    variable rows [dict create]
    variable used [dict create]
    variable fill [dict create]
    variable base_y
    variable row_height
    variable site_width
    variable padding
    if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) ne ""} {
        set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    }

    set base_y ""
    foreach row [$block getRows] {
        set site [$row getSite]
        set row_height [$site getHeight]
        set site_width [$site getWidth]
        set y [lindex [$row getOrigin] 1]
        if {$base_y eq "" || $y < $base_y} { set base_y $y }
    }
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        if {($y - $base_y) % $row_height} { utl::error FLW 1102 "row [$row getName] is off the row pitch" }
        set line [expr {($y - $base_y) / $row_height}]
        set box [$row getBBox]
        dict lappend rows $line [list [$box xMin] [$box xMax] $x [$row getOrient]]
        dict set used $line {}
        dict set fill $line {}
    }

    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[is_fill $inst]} {
            lassign [line_range [$box yMin] [$box yMax]] line
            dict lappend fill $line [list [$box xMin] [$box xMax] $inst]
            continue
        }
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            occupy [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                   [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Free stretches of one row line: its rows less the used intervals.
proc eco_sites::free_spans {line} {
    variable rows
    variable used
    set spans {}
    set taken [lsort -integer -index 0 [dict get $used $line]]
    foreach row [dict get $rows $line] {
        lassign $row low high
        set start $low
        foreach interval $taken {
            lassign $interval a b
            if {$b <= $start || $a >= $high} continue
            if {$a > $start} { lappend spans [list $start $a $row] }
            set start [expr {max($start, $b)}]
        }
        if {$start < $high} { lappend spans [list $start $high $row] }
    }
    return $spans
}

# ---------------------------------------------------------------- search
# Legal sites near a target point (the cell's centre), searched over row
# lines within a growing window, nearest first, as line, x, row and cost.
proc eco_sites::find_sites {master tx ty reach} {
    variable rows
    variable base_y
    variable row_height
    variable site_width
    variable padding
    set width [$master getWidth]
    if {[$master getHeight] != $row_height} {
        utl::error FLW 1103 "[$master getName] is not one row high"
    }
    set pad [expr {$padding * $site_width}]
    set lines [dict size $rows]
    set found {}
    lassign [line_range [expr {$ty - $reach}] [expr {$ty + $reach}]] first last
    set last [expr {min($last, $lines - 1)}]
    for {set line $first} {$line <= $last} {incr line} {
        set y [expr {$base_y + $line * $row_height}]
        set dy [expr {abs($y + $row_height / 2 - $ty)}]
        if {$dy > $reach} continue
        foreach span [free_spans $line] {
            lassign $span low high row
            set origin [lindex $row 2]
            set low  [expr {$low + $pad}]
            set high [expr {$high - $pad - $width}]
            if {$high < $low} continue
            set x [expr {min(max($tx - $width / 2, $low), $high)}]
            set x [expr {$origin + int(round(double($x - $origin) / $site_width)) * $site_width}]
            # A few sites either side, for cells whose pins the nearest
            # site leaves without access.
            for {set step -4} {$step <= 4} {incr step} {
                set at [expr {$x + $step * $site_width}]
                if {$at < $low || $at > $high} continue
                set cost [expr {abs($at + $width / 2 - $tx) + $dy}]
                if {$cost > $reach} continue
                lappend found [list $line $at $row $cost]
            }
        }
    }
    return [lsort -integer -index 3 $found]
}

# ---------------------------------------------------------------- pin access
# The held wires cannot move, so a new cell needs, for each connected pin,
# an M2 track over its M1 shape where a via landing stays clear of every
# other net's M2 shape (VIA12's M2 pad with the M2 spacing around it). The
# M2 shapes of routed nets near the target are read once.
namespace eval eco_sites {
    variable blockers [dict create]
    variable loaded_nets [dict create]
    variable loaded_windows {}
    variable tracks {}
}

proc eco_sites::load_wires {block tx ty reach} {
    variable blockers
    variable loaded_nets
    variable loaded_windows
    variable tracks
    variable base_y
    variable row_height
    set tech [$block getTech]
    set m2 [$tech findLayer M2]
    if {![llength $tracks]} {
        set tracks [lsort -integer [[$block findTrackGrid $m2] getGridY]]
    }
    set x1 [expr {$tx - $reach}]; set x2 [expr {$tx + $reach}]
    set y1 [expr {$ty - $reach}]; set y2 [expr {$ty + $reach}]
    foreach window $loaded_windows {
        lassign $window a b c d
        if {$a <= $x1 && $b <= $y1 && $c >= $x2 && $d >= $y2} return
    }
    lappend loaded_windows [list $x1 $y1 $x2 $y2]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $loaded_nets $net]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        # The wire's own box is not served in Tcl; wires stay within a few
        # um of their pins.
        set box [$net getTermBBox]
        set margin 5000
        if {[$box xMax] + $margin < $x1 || [$box xMin] - $margin > $x2
            || [$box yMax] + $margin < $y1 || [$box yMin] - $margin > $y2} continue
        dict set loaded_nets $net 1
        foreach shape [eco_wires::shapes $wire] {
            lassign $shape kind name
            if {$kind in {tech block}} {
                lassign $shape kind name vx vy
                set via [expr {$kind eq "tech" ? [$tech findVia $name] : [$block findVia $name]}]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] ne $m2} continue
                    add_blocker $net [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
                                     [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]
                }
            } elseif {$kind eq "M2"} {
                add_blocker $net {*}[lrange $shape 1 4]
            }
        }
    }
}

proc eco_sites::add_blocker {net x1 y1 x2 y2} {
    variable blockers
    variable base_y
    variable row_height
    lassign [line_range $y1 $y2] first last
    for {set line $first} {$line <= $last} {incr line} {
        dict lappend blockers $line [list $x1 $y1 $x2 $y2 $net]
    }
}

proc eco_sites::landing_free {net x y} {
    return [box_free $net [expr {$x - 14}] [expr {$y - 9}] [expr {$x + 14}] [expr {$y + 9}]]
}

# No other net's M2 shape within the M2 spacing of the box.
proc eco_sites::box_free {net x1 y1 x2 y2} {
    variable blockers
    set spacing 18
    set x1 [expr {$x1 - $spacing}]; set x2 [expr {$x2 + $spacing}]
    set y1 [expr {$y1 - $spacing}]; set y2 [expr {$y2 + $spacing}]
    lassign [line_range $y1 $y2] first last
    for {set line $first} {$line <= $last} {incr line} {
        if {![dict exists $blockers $line]} continue
        foreach blocker [dict get $blockers $line] {
            lassign $blocker a b c d owner
            if {$owner eq $net} continue
            if {$c > $x1 && $a < $x2 && $d > $y1 && $b < $y2} { return 0 }
        }
    }
    return 1
}

# Shapes of the cell on M2, pins and obstructions, at (x, y) in
# orientation R0 or MX, against the held M2 wires: the scan flops carry M2
# pins (SE is a 1.02 um bar) and M2 obstructions, and the detailed router
# does not report a held wire across a fixed cell's shape, since both are
# fixed for it.
proc eco_sites::m2_box {box x y height orient} {
    if {$orient eq "MX"} {
        return [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
    }
    return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}

# Pins of the cell at (x, y) in orientation R0 or MX without an access, and
# M2 shapes of the cell that held wires cross (named M2:PIN or M2:OBS).
proc eco_sites::blocked_pins {inst x y orient} {
    variable tracks
    set master [$inst getMaster]
    set height [$master getHeight]
    if {$orient ni {R0 MX}} { utl::error FLW 1106 "rows of orientation $orient are not handled" }
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M2"} continue
        if {![box_free "" {*}[m2_box $box $x $y $height $orient]]} { return [list M2:OBS] }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M2"} continue
                if {![box_free $net {*}[m2_box $box $x $y $height $orient]]} {
                    return [list M2:[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
        set free 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
                set px [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
                if {$orient eq "MX"} {
                    set py1 [expr {$y + $height - [$box yMax]}]
                    set py2 [expr {$y + $height - [$box yMin]}]
                } else {
                    set py1 [expr {$y + [$box yMin]}]
                    set py2 [expr {$y + [$box yMax]}]
                }
                foreach track $tracks {
                    if {$track < $py1 + 11} continue
                    if {$track > $py2 - 11} break
                    if {[landing_free $net $px $track]} { set free 1; break }
                }
                if {$free} break
            }
            if {$free} break
        }
        if {!$free} { lappend blocked [[$iterm getMTerm] getName] }
    }
    return $blocked
}

# ---------------------------------------------------------------- placement
# Places one cell at the best site, removes the fill cells that it overlaps
# and marks the sites used. Returns the distance from the target in um.
proc eco_sites::place {block inst tx ty} {
    variable fill
    variable used
    variable base_y
    variable row_height
    variable removed
    set master [$inst getMaster]
    set site {}
    set skipped 0
    foreach reach {20000 60000} {
        load_wires $block $tx $ty [expr {$reach + 5000}]
        foreach candidate [find_sites $master $tx $ty $reach] {
            lassign $candidate line x row
            set y [expr {$base_y + $line * $row_height}]
            if {[llength [blocked_pins $inst $x $y [lindex $row 3]]]} {
                incr skipped
                continue
            }
            set site $candidate
            break
        }
        if {[llength $site]} break
    }
    if {![llength $site]} {
        utl::error FLW 1104 "no fill sites with pin access for [$inst getName] ([$master getName]) near ([expr {$tx / 1000.0}], [expr {$ty / 1000.0}]) um"
    }
    if {$skipped} {
        utl::info FLW 1105 "[$inst getName]: $skipped nearer sites left out, held wires over their pins or M2 shapes"
    }
    lassign $site line x row
    set y [expr {$base_y + $line * $row_height}]
    set x2 [expr {$x + [$master getWidth]}]

    set kept {}
    foreach entry [dict get $fill $line] {
        lassign $entry a b cell
        if {$b <= $x || $a >= $x2} {
            lappend kept $entry
            continue
        }
        lappend removed [list [$cell getName] [[$cell getMaster] getName] $a $y]
        odb::dbInst_destroy $cell
    }
    dict set fill $line $kept

    $inst setOrient [lindex $row 3]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend used $line [list $x $x2]
    set box [$inst getBBox]
    return [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $tx) + abs(([$box yMin] + [$box yMax]) / 2 - $ty)) / 1000.0}]
}

# ---------------------------------------------------------------- targets
# Each new cell's target is the mean of the pins on its nets, other new
# cells taken at their present targets. Nets with many pins (clock, scan
# enable, reset) say little about where a cell belongs and are left out.
proc eco_sites::targets {block insts {max_pins 24} {skip_pins {CLK SE SI}}} {
    set placed [dict create]
    set moving [dict create]
    foreach inst $insts { dict set moving $inst 1 }
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getName] in $skip_pins} continue
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$net getITermCount] + [$net getBTermCount] > $max_pins} continue
            dict set nets $net 1
        }
    }
    set fixed [dict create]
    dict for {net _} $nets {
        set points {}
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {[dict exists $moving $other] || ![$other isPlaced]} continue
            set box [$other getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        dict set fixed $net $points
    }

    set core [$block getCoreArea]
    set position [dict create]
    foreach inst $insts {
        set sx 0; set sy 0; set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getName] in $skip_pins} continue
            if {$net eq "NULL" || ![dict exists $fixed $net]} continue
            foreach point [dict get $fixed $net] {
                incr sx [lindex $point 0]; incr sy [lindex $point 1]; incr count
            }
        }
        if {$count} {
            dict set position $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
        } else {
            dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
        }
    }
    for {set round 0} {$round < 20} {incr round} {
        set next [dict create]
        foreach inst $insts {
            set sx 0; set sy 0; set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[[$iterm getMTerm] getName] in $skip_pins} continue
                if {$net eq "NULL" || ![dict exists $fixed $net]} continue
                foreach point [dict get $fixed $net] {
                    incr sx [lindex $point 0]; incr sy [lindex $point 1]; incr count
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst || ![dict exists $moving $cell]} continue
                    lassign [dict get $position $cell] x y
                    incr sx $x; incr sy $y; incr count
                }
            }
            if {$count} {
                dict set next $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
            } else {
                dict set next $inst [dict get $position $inst]
            }
        }
        set position $next
    }
    return $position
}
