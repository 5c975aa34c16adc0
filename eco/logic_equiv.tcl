# ============================================================================
# logic_equiv.tcl : register-by-register equivalence of two netlists
# ============================================================================
# Run as: yosys -c eco/logic_equiv.tcl, with LPD_GOLD, LPD_GATE, LPD_LIBERTY,
# LPD_MACRO_LIBERTY, LPD_REGISTER_MAP, LPD_PREFIX and LPD_REPORT set.
# LPD_COUNTEREXAMPLES names a file for one input pattern per failing point.

yosys -import

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc pattern {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc selection {pattern} {
    set objects {}
    foreach line [split [tee -q -s result.string select -list {*}$pattern] \n] {
        if {[regexp {^(gold|gate)/} $line]} { lappend objects $line }
    }
    return $objects
}

# ---------------------------------------------------------------- cell models
# Combinational cells get their Liberty functions. Flops, clock gates and
# macros stay black boxes, so that each becomes a cut point below.
foreach lib $::env(LPD_LIBERTY) {
    if {[string match "*_SEQ_*" $lib]} {
        read_liberty -lib $lib
    } else {
        read_liberty -ignore_miss_func $lib
    }
}
foreach lib $::env(LPD_MACRO_LIBERTY) {
    read_liberty -lib $lib
}

# ---------------------------------------------------------------- designs
foreach {design path} [list gold $::env(LPD_GOLD) gate $::env(LPD_GATE)] {
    read_verilog $path
    yosys rename rusel_lpd $design
    setattr -mod -unset top $design
    flatten -noscopeinfo $design
    opt_clean $design
}

# New flops carry the prefix in the layout; unnamed flops follow the map.
set prefix [env_or LPD_PREFIX eco1_]
set new_flops {}
foreach cell [selection "gate/c:${prefix}*"] {
    set layout_name [string range $cell 5 end]
    set name [string range $layout_name [string length $prefix] end]
    yosys cd gate
    yosys rename $layout_name $name
    yosys cd ..
    lappend new_flops $name
}
set map [open $::env(LPD_REGISTER_MAP)]
while {[gets $map line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 2} continue
    lassign $line layout_name gold_name
    if {[selection "gate/c:[pattern $layout_name]"] ne ""} {
        yosys cd gate
        yosys rename $layout_name $gold_name
        yosys cd ..
    }
}
close $map

# ---------------------------------------------------------------- cut points
# Scan enable and scan input pins (of the layout's scan flops, and the clock
# gates' test enables on both sides), scan outputs and the clock pins of new
# flops, which the physical half of the ECO connects, are not compared.
expose -evert gold/c:* gate/c:*
delete -port gold/o:*.SE gold/o:*.SI gate/o:*.SE gate/o:*.SI gold/o:scan_out gate/o:scan_out
foreach name $new_flops {
    foreach design {gold gate} {
        set object "$design/o:[pattern $name.CLK]"
        if {[selection $object] ne ""} { delete -port $object }
    }
}

set gold_ports [lsort [lmap port [selection "gold/i:* gold/o:*"] { string range $port 5 end }]]
set gate_ports [lsort [lmap port [selection "gate/i:* gate/o:*"] { string range $port 5 end }]]
set only_gold {}
set only_gate {}
foreach port $gold_ports { if {$port ni $gate_ports} { lappend only_gold $port } }
foreach port $gate_ports { if {$port ni $gold_ports} { lappend only_gate $port } }
# Inputs only in gold (the outputs of new flops) become inputs of the gate
# too, so that the proof treats them as free inputs and a counterexample
# gives their values.
foreach port $only_gold {
    if {[selection "gold/i:[pattern $port]"] ne ""} {
        set width 1
        regexp {wire width (\d+)} [tee -q -s result.string dump gold/w:[pattern $port]] -> width
        add -input $port $width gate
    } else {
        delete -port gold/x:[pattern $port]
    }
}
foreach port $only_gate { delete -port gate/x:[pattern $port] }

# ---------------------------------------------------------------- proof
yosys rename -hide gold/w:* gold/i:* %d gold/o:* %d
yosys rename -hide gate/w:* gate/i:* %d gate/o:* %d
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple equiv
tee -q -o $::env(LPD_REPORT) equiv_status equiv
set handle [open $::env(LPD_REPORT)]
set status [read $handle]
close $handle
set proven 0
set unproven 0
regexp {Found (\d+) \$equiv cells} $status -> total
regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven
# One input pattern for each unproven point, for the logic difference's
# simulation, which cannot find rare differences alone.
if {[env_or LPD_COUNTEREXAMPLES ""] ne ""} {
    set patterns [open $::env(LPD_COUNTEREXAMPLES) w]
    foreach {-> gold_wire gate_wire} [regexp -all -inline -line {Unproven \$equiv \S+: (\S+) (\S+)$} $status] {
        if {[string index $gold_wire 0] ne "\\"} continue
        set cone [lmap wire [list $gold_wire $gate_wire] {
            string cat equiv/w: [pattern [string range $wire 1 end]]
        }]
        set text [tee -q -s result.string sat -set-def-inputs -show-inputs -prove $gold_wire $gate_wire {*}$cone %u %ci*]
        puts $patterns "pattern [string range $gold_wire 0 end-5]"
        foreach {-> name bits} [regexp -all -inline -line {^\s+\\(\S+)\s+\S+\s+\S+\s+([01x]+)$} $text] {
            puts $patterns "  $name $bits"
        }
    }
    close $patterns
}

set report [open $::env(LPD_REPORT) a]
foreach port $only_gold { puts $report "only in gold: $port" }
foreach port $only_gate { puts $report "only in gate: $port" }
puts $report "not compared: scan pins, scan outputs, clock pins of [llength $new_flops] new flops"
puts $report "result: $total points, $proven proven, $unproven unproven,\
    [llength $only_gold] only in gold, [llength $only_gate] only in gate"
close $report
puts "logic_equiv: $total points, $proven proven, $unproven unproven,\
    [llength $only_gold] only in gold, [llength $only_gate] only in gate"
