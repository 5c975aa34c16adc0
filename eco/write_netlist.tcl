# ============================================================================
# write_netlist.tcl : logic netlist of a database
# ============================================================================

read_db $::env(LPD_ODB)

# Fill, taps and decaps carry no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(LPD_VERILOG)
utl::info FLW 1210 "netlist of [file tail $::env(LPD_ODB)] written, [llength $physical] physical-only masters left out"
