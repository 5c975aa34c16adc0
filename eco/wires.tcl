# ============================================================================
# wires.tcl : net signatures and wire shapes for the ECO stages
# ============================================================================

namespace eval eco_wires {}

# A net's pins, sorted, as instance/pin and port names.
proc eco_wires::pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc eco_wires::signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

# Nets whose pins differ from the same net of the reference block, or that
# the reference lacks.
proc eco_wires::changed_nets {block reference} {
    set changed {}
    foreach net [signal_nets $block] {
        set old [$reference findNet [$net getName]]
        if {$old eq "NULL" || [pins $old] ne [pins $net]} { lappend changed $net }
    }
    return $changed
}

# ---------------------------------------------------------------- shapes
# Every shape of a routed net as layer and box, or via name and origin, in
# the order of its wire; the geometry follows odb's own shape iterator
# (segment ends extend by half the width unless an extension is given).
# Patches (RECT) are read from the wire's raw data, which the decoder does
# not hand out in Tcl.
proc eco_wires::shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set count 0
    set half 0
    set rule_width 0
    set previous {}
    set last_index 0
    while {1} {
        set opcode [$decoder next]
        switch $opcode {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set rule_width 0
                set count 0
            }
            4 - 5 {
                if {$opcode == 5} {
                    lassign [$decoder getPoint_ext] x y ext
                    set has_ext 1
                } else {
                    lassign [$decoder getPoint] x y
                    set ext 0
                    set has_ext 0
                }
                set last_index [$decoder getJunctionId]
                set layer [$decoder getLayer]
                if {!$rule_width} { set half [expr {[$layer getWidth] / 2}] }
                if {$count == 0} {
                    set previous [list $x $y $ext $has_ext]
                    incr count
                    continue
                }
                incr count
                lassign $previous px py pext phas
                if {$x == $px && $y == $py} {
                    if {$has_ext} {
                        set previous [list $x $y $ext 1]
                    } elseif {$phas} {
                        set previous [list $x $y 0 0]
                    } else {
                        lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$y - $half}] \
                                            [expr {$x + $half}] [expr {$y + $half}]]
                    }
                    continue
                }
                set begin [expr {$phas ? $pext : $half}]
                set end   [expr {$has_ext ? $ext : $half}]
                if {$x == $px} {
                    if {$y > $py} {
                        set box [list [expr {$x - $half}] [expr {$py - $begin}] [expr {$x + $half}] [expr {$y + $end}]]
                    } else {
                        set box [list [expr {$x - $half}] [expr {$y - $end}] [expr {$x + $half}] [expr {$py + $begin}]]
                    }
                } else {
                    if {$x > $px} {
                        set box [list [expr {$px - $begin}] [expr {$y - $half}] [expr {$x + $end}] [expr {$y + $half}]]
                    } else {
                        set box [list [expr {$x - $end}] [expr {$y - $half}] [expr {$px + $begin}] [expr {$y + $half}]]
                    }
                }
                lappend shapes [list [$layer getName] {*}$box]
                set previous [list $x $y $ext $has_ext]
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set last_index [$decoder getJunctionId]
                lassign $previous px py
                lappend shapes [list [expr {$opcode == 6 ? "block" : "tech"}] [$via getName] $px $py]
                set previous [list $px $py 0 0]
                set layer [$decoder getLayer]
                if {!$rule_width} { set half [expr {[$layer getWidth] / 2}] }
            }
            8 {
                set index [expr {$last_index + 1}]
                while {([$wire getOpcode $index] & 0x1f) != 14} { incr index }
                lassign $previous px py
                set layer [$decoder getLayer]
                lappend shapes [list [$layer getName] \
                    [expr {$px + [$wire getData $index]}] [expr {$py + [$wire getData [expr {$index + 1}]]}] \
                    [expr {$px + [$wire getData [expr {$index + 2}]]}] [expr {$py + [$wire getData [expr {$index + 3}]]}]]
                set last_index [expr {$index + 3}]
            }
            11 {
                set rule_width [[$decoder getRule] getWidth]
                set half [expr {$rule_width / 2}]
            }
            12 { break }
        }
    }
    return $shapes
}
