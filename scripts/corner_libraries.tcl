# ============================================================================
# corner_libraries.tcl : Liberty files of one kit corner
# ============================================================================
# Sourced by flow/views.tcl, scripts/views_sdc.tcl and scripts/check_views.tcl.

# The dated NLDM files that the platform lists and sign-off reads, for every
# threshold voltage, by name: the RVT SIMPLE name at FF links to a newer
# file, and a pattern would find both.
proc corner_libraries {corner} {
    if {$corner ni {SS TT FF}} {
        error "corner_libraries: corner '$corner' is not SS, TT or FF"
    }
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {group dated} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend files $directory/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$dated
        }
    }

    # The SRAM views are typical only, so every corner reads the same two.
    lappend files $directory/fakeregfile_128x64.lib $directory/fakeram_256x128.lib

    foreach file $files {
        if {![file readable $file]} {
            error "corner_libraries: $file is missing"
        }
    }
    return $files
}
