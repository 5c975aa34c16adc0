# ============================================================================
# apply_logic.tcl : logic patch on release 1.0's final database
# ============================================================================

read_db $::env(LPD_BASE_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- lookup
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { utl::error FLW 1211 "no instance $name in the base database" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [escaped $name]]
    if {$net eq "NULL"} { set net [$::block findNet $name] }
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 1212 "no pin $pin on [$inst getName]" }
    return $iterm
}

set new_cells {}
set new_nets  [dict create]
set touched   [dict create]
set expected_dead [dict create]
set unused_registers {}

proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block [escaped $name]]
        if {$net eq "NULL"} { utl::error FLW 1213 "net $name exists already" }
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}

proc source_net {source} {
    lassign $source kind name
    if {$kind eq "new"} { return [new_net $name] }
    set net [find_net $name]
    if {$net eq "NULL"} { utl::error FLW 1214 "no net $name in the base database" }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

# ---------------------------------------------------------------- patch commands
proc eco_gate {name master origin} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] [escaped $name]]
    if {$cell eq "NULL"} { utl::error FLW 1215 "cannot create $name ($master)" }
    lappend ::new_cells [list $name $master gate - $origin]
}

# New flops are scan flops with SE on scan_en. SI stays open for the scan
# stitching of the placed cell, and CLK for the leaf clock net beside it.
proc eco_flop {name master clock origin} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] [escaped $name]]
    if {$cell eq "NULL"} { utl::error FLW 1215 "cannot create $name ($master)" }
    [find_iterm $cell SE] connect [[$::block findBTerm scan_en] getNet]
    lappend ::new_cells [list $name $master flop $clock $origin]
}

proc eco_drive {name pin net} {
    [find_iterm [find_inst $name] $pin] connect [new_net $net]
}

proc eco_connect {name pin source} {
    [find_iterm [find_inst $name] $pin] connect [source_net $source]
}

proc eco_rewire {name pin source} {
    set iterm [find_iterm [find_inst $name] $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [source_net $source]
    $iterm connect $net
    touch $net
}

# An output port gets a new buffer, since its net keeps the port's name.
proc eco_port {port source} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            touch $net
            $iterm disconnect
        }
    }
    set name eco1_port_[llength $::new_cells]
    eco_gate $name [lindex [split $::env(LPD_PORT_BUFFER)] 0] -
    [find_iterm [find_inst $name] A] connect [source_net $source]
    [find_iterm [find_inst $name] Y] connect $net
}

proc eco_dead {name} {
    dict set ::expected_dead $name 1
}

proc eco_unused_register {name} {
    lappend ::unused_registers $name
}

source $::env(LPD_PATCH)

# ---------------------------------------------------------------- dead logic
# The frozen placement allows no removed start cell but fill, so a gate of
# 1.0 that the patch leaves without load stays where it stands, and so do
# the gates and flow buffers that then feed only such gates. An output that
# lost every pin is disconnected; every other wire of them stays, so their
# input nets are not rerouted. Any other cell left without load is an error.
set kept_dead [dict create]

proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $::kept_dead [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

set removed {}
set work [dict keys $touched]
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [has_load $net] || [$net isSpecial]} continue
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [dict exists $kept_dead [$driver getName]]} continue
    set loaded 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} { set loaded 1 }
    }
    if {$loaded} continue

    set name   [string map {\\[ [ \\] ]} [$driver getName]]
    set master [[$driver getMaster] getName]
    if {[dict exists $expected_dead $name]} {
        set reason "dead in the patched logic, left in place without load"
        dict unset expected_dead $name
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set reason "flow buffer or inverter that feeds only dead gates, left in place"
    } else {
        utl::error FLW 1216 "$name ($master) lost its last load but is not dead in the patched logic"
    }
    lappend removed [list $name $master $reason]
    dict set kept_dead [$driver getName] 1
    foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {![$iterm isOutputSignal] || $output eq "NULL"} continue
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            $iterm disconnect
            dict unset touched [$output getName]
            odb::dbNet_destroy $output
        }
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} { lappend work [$input getName] }
    }
}
if {[dict size $expected_dead] > 0} {
    utl::error FLW 1217 "[dict size $expected_dead] dead gates of the patch still drive a load: [dict keys $expected_dead]"
}

# ---------------------------------------------------------------- reports
# Names as the database holds them
set file [open $::env(LPD_NEW_CELLS) w]
puts $file "# instance\tmaster\tkind\tclock\tconnections"
foreach cell $new_cells {
    lassign $cell name master kind clock origin
    set inst [find_inst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $file "[$inst getName]\t$master\t$kind\t$clock\t[join [lsort $pins] { }]"
}
close $file

set file [open $::env(LPD_REMOVED) w]
puts $file "# instance\tmaster\treason"
foreach cell $removed { puts $file [join $cell \t] }
close $file

set file [open $::env(LPD_TOUCHED) w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file

set flops [llength [lsearch -all -index 2 $new_cells flop]]
utl::info FLW 1218 "logic patch: [expr {[llength $new_cells] - $flops}] new gates, $flops new flops,\
    [llength $removed] cells left without load, [dict size $touched] nets touched"
foreach name $unused_registers {
    utl::warn FLW 1219 "register $name has no function in the patched logic and stays in its scan chain"
}

write_db $::env(LPD_OUT_ODB)
