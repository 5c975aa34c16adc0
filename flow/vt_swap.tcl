# ============================================================================
# vt_swap.tcl : last setup misses fixed by faster VT flavours
# ============================================================================
# Run by make swap after the timing ECO, with the SPEF that flow/eco_extract.tcl
# wrote of its routed database. The cells on each path below the margin at
# SS in func take the SLVT flavour of their master, which has the same
# footprint, pins and routing shapes, so no wire changes. Sequential and
# clock cells keep theirs. Hold is then checked at FF in a session of its
# own (LPD_SWAP_STEP=hold), and the stage fails on a hold miss.

foreach name {LPD_SWAP_STEP LPD_SWAP_IN LPD_SWAP_OUT LPD_SWAP_SPEF LPD_SWAP_SETUP_MARGIN LPD_SWAP_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 1300 "$name is not set" }
}
set step $::env(LPD_SWAP_STEP)
set corner [expr {$step eq "setup" ? "SS" : "FF"}]

# ---------------------------------------------------------------- corner
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        set files [lsearch -all -inline -not $files *_250407.lib*]
        if {[llength $files] != 1} { utl::error FLW 1301 "[llength $files] $group $vt libraries at $corner" }
        read_liberty [lindex $files 0]
    }
}
read_liberty $libraries/fakeregfile_128x64.lib
read_liberty $libraries/fakeram_256x128.lib

read_db [expr {$step eq "setup" ? $::env(LPD_SWAP_IN) : $::env(LPD_SWAP_OUT)}]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(LPD_SWAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LPD_SDC_FILE)
source $::env(LPD_FLOW_DIR)/flow_sdc.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- hold check
if {$step eq "hold"} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set handle [open $::env(LPD_SWAP_REPORT) a]
    puts $handle [format "hold at FF after the swaps: %.1f ps" $slack]
    close $handle
    utl::info FLW 1302 [format "worst hold slack at FF after the swaps: %.1f ps" $slack]
    if {$slack < 0} { utl::error FLW 1303 "the swaps leave a hold miss at FF" }
    exit
}

# ---------------------------------------------------------------- swaps
proc slvt_master {master} {
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} name]} { return "" }
    set found [[ord::get_db] findMaster $name]
    return [expr {$found eq "NULL" ? "" : $found}]
}

set margin $::env(LPD_SWAP_SETUP_MARGIN)
set handle [open $::env(LPD_SWAP_REPORT) w]
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts $handle [format "setup at SS before the swaps: %.1f ps" $before]
set swapped 0

for {set round 1} {$round <= 4} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $paths]} break

    # The pins are read out first, since a swap invalidates the paths.
    set outputs {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm ne "NULL" && [$iterm getIoType] eq "OUTPUT"} { lappend outputs $iterm }
        }
    }
    set changes 0
    foreach iterm [lsort -unique $outputs] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set faster [slvt_master [$master getName]]
        if {$faster eq ""} continue
        puts $handle "round $round: [$inst getName] [$master getName] -> [$faster getName]"
        $inst swapMaster $faster
        incr swapped
        incr changes
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    utl::info FLW 1304 [format "round %d: %d paths below the margin, %d cells swapped, worst setup %.1f ps" \
                            $round [llength $paths] $changes $worst]
    if {!$changes} break
}

set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts $handle [format "setup at SS after the swaps: %.1f ps, %d cells swapped" $after $swapped]
close $handle
utl::info FLW 1305 [format "setup at SS: %.1f ps before, %.1f ps after %d swaps" $before $after $swapped]
write_db $::env(LPD_SWAP_OUT)
