# ============================================================================
# clock_split.tcl : split a leaf clock net into two sink groups
# ============================================================================

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
    set sx 0
    set sy 0
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# The net's loads in two groups by distance, seeded with the loads nearest to
# and farthest from the driver. Returns the far group's iterms and centre.
proc far_group {net} {
    set origin [iterm_xy [$net getFirstOutput]]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks [list $iterm [iterm_xy $iterm]]
    }
    if {[llength $sinks] < 2} { return {} }
    set sinks [lsort -command [list apply {{origin a b} {
        expr {[distance [lindex $a 1] $origin] - [distance [lindex $b 1] $origin]}
    }} $origin] $sinks]
    set near_center [lindex $sinks 0 1]
    set far_center [lindex $sinks end 1]
    for {set pass 0} {$pass < 8} {incr pass} {
        set near {}
        set far {}
        foreach sink $sinks {
            set point [lindex $sink 1]
            if {[distance $point $far_center] < [distance $point $near_center]} {
                lappend far $sink
            } else {
                lappend near $sink
            }
        }
        if {![llength $far] || ![llength $near]} { return {} }
        set near_center [centroid [lmap sink $near { lindex $sink 1 }]]
        set far_center [centroid [lmap sink $far { lindex $sink 1 }]]
    }
    return [list [lmap sink $far { lindex $sink 0 }] $far_center]
}

# Whether both L-shaped paths between two points run through one macro, so
# that a wire between them must go over it or around it.
proc segment_hits {box x1 y1 x2 y2} {
    expr {[$box xMin] < max($x1, $x2) && [$box xMax] > min($x1, $x2)
          && [$box yMin] <= max($y1, $y2) && [$box yMax] >= min($y1, $y2)
          || [$box yMin] < max($y1, $y2) && [$box yMax] > min($y1, $y2)
          && [$box xMin] <= max($x1, $x2) && [$box xMax] >= min($x1, $x2)}
}

proc crosses_macro {block from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set first [expr {[segment_hits $box $x1 $y1 $x2 $y1] || [segment_hits $box $x2 $y1 $x2 $y2]}]
        set second [expr {[segment_hits $box $x1 $y1 $x1 $y2] || [segment_hits $box $x1 $y2 $x2 $y2]}]
        if {$first && $second} { return 1 }
    }
    return 0
}

# Moves the far group to a new buffer of the driver's type placed at its
# centre and fed from the driver's input net, so that the long connection is
# made by a branch net. Returns the new instance.
proc split_leaf_net {block net far center name} {
    set buffer [[$net getFirstOutput] getInst]
    set master [$buffer getMaster]
    set index 0
    while {[$block findInst "${name}_$index"] ne "NULL"} { incr index }
    set split [odb::dbInst_create $block $master "${name}_$index"]
    $split setLocation [expr {[lindex $center 0] - [$master getWidth] / 2}] \
        [expr {[lindex $center 1] - [$master getHeight] / 2}]
    $split setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block "${name}_${index}_net"]
    $split_net setSigType CLOCK
    [$split findITerm A] connect [[$buffer findITerm A] getNet]
    [$split findITerm Y] connect $split_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $split_net
    }
    return $split
}
