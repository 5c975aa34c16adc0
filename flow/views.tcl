# ============================================================================
# views.tcl : hand-off views of the final block
# ============================================================================
# Usage: openroad -exit flow/views.tcl, with LPD_ODB, LPD_VIEWS_DIR and
# LPD_VIEW. A layout session writes the LEF, both netlists and the SPEF; a
# timing session writes the Liberty view of LPD_CORNER alone, from the SPEF
# and LPD_SDC.

set odb $::env(LPD_ODB)
set out $::env(LPD_VIEWS_DIR)
set project [file dirname [file dirname [file normalize [info script]]]]

proc um {value} { string trimright [string trimright [format %.4f $value] 0] . }

if {$::env(LPD_VIEW) eq "layout"} {
    read_db $odb
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    source $project/flow/geometry.tcl

    # ------------------------------------------------------------ keep-out
    # The layout's own routing blockages must be the keep-out of the floorplan.
    foreach layer $keepout_layers {
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne $layer} continue
            set corners [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $dbu }]
            if {[lmap value $corners { um $value }] eq [lmap value $keepout { um $value }]} { set found 1 }
        }
        if {!$found} {
            error "views: no $layer routing blockage equals the keep-out {$keepout}"
        }
    }

    # ------------------------------------------------------------ supply pins
    # M9 holds nothing but the supply straps, and their pins stop short of
    # the keep-out. The parts of the straps outside every pin of their own
    # net become the only M9 obstructions, so that the chip can land on the
    # pins everywhere else.
    set m9 [$tech findLayer M9]
    set m9_obstructions {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set pins {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $m9} { lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                }
            }
        }
        if {![llength $pins]} {
            error "views: supply net [$net getName] has no M9 pin"
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
                set uncovered [list [list [$wire yMin] [$wire yMax]]]
                foreach pin $pins {
                    lassign $pin x0 y0 x1 y1
                    if {$x1 <= [$wire xMin] || $x0 >= [$wire xMax]} continue
                    if {$x0 > [$wire xMin] || $x1 < [$wire xMax]} {
                        error "views: an M9 pin of [$net getName] covers part of a strap's width"
                    }
                    set remaining {}
                    foreach span $uncovered {
                        lassign $span low high
                        if {$y0 > $low} { lappend remaining [list $low [expr {min($high, $y0)}]] }
                        if {$y1 < $high} { lappend remaining [list [expr {max($low, $y1)}] $high] }
                    }
                    set uncovered [lmap span $remaining { if {[lindex $span 1] <= [lindex $span 0]} continue; set span }]
                }
                foreach span $uncovered {
                    lappend m9_obstructions [lmap dbu [list [$wire xMin] [lindex $span 0] [$wire xMax] [lindex $span 1]] { um [ord::dbu_to_microns $dbu] }]
                }
            }
        }
    }

    # ------------------------------------------------------------ abstract
    # Every layer from M1 to M8 is obstructed over the whole block, with the
    # pins inside it, as OpenROAD writes a block's abstract. On M9 only the
    # straps' parts without a pin are, and the keep-out is added on M1 to M6
    # by name.
    write_abstract_lef -bloat_occupied_layers $out/rusel_lpd.lef.raw
    set file [open $out/rusel_lpd.lef.raw]
    set lines [split [read -nonewline $file] \n]
    close $file
    file delete $out/rusel_lpd.lef.raw

    set start [lsearch -exact $lines "  OBS"]
    set end   [lsearch -exact -start $start $lines "  END"]
    if {$start < 0 || $end < 0} {
        error "views: the abstract has no obstruction section"
    }
    set obstructions {}
    set layer ""
    foreach line [lrange $lines $start+1 $end-1] {
        if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
            dict set obstructions $layer {}
        } elseif {[regexp {^\s*RECT } $line] && $layer ne ""} {
            dict lappend obstructions $layer [string trim $line]
        } else {
            error "views: unexpected line in the abstract's obstructions: $line"
        }
    }
    if {[dict get $obstructions M9] ne [list "RECT  0 0 [um $die_w] [um $die_h] ;"]} {
        error "views: the M9 obstruction is not the whole block: [dict get $obstructions M9]"
    }
    dict unset obstructions M9

    set section [list "  OBS"]
    dict for {layer rects} $obstructions {
        lappend section "    LAYER $layer ;"
        foreach rect $rects { lappend section "     $rect" }
        if {$layer in $keepout_layers} {
            lappend section "     # keep-out for the chip's process and voltage monitor"
            lappend section "     RECT  [join [lmap value $keepout { um $value }]] ;"
        }
    }
    if {[llength $m9_obstructions]} {
        lappend section "    LAYER M9 ;"
        lappend section "     # supply straps inside the keep-out, which carry no pin"
        foreach rect $m9_obstructions {
            lappend section "     RECT  [join $rect] ;"
        }
    }

    set file [open $out/rusel_lpd.lef w]
    puts $file "# Generated by flow/views.tcl from $odb"
    puts $file [join [concat [lrange $lines 0 $start-1] $section [lrange $lines $end end]] \n]
    close $file

    # ------------------------------------------------------------ netlists
    # The functional netlist leaves out the cells without a signal pin (taps,
    # decaps and fillers); the chip's LVS netlist keeps every instance.
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $physical} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
    write_verilog -remove_cells $physical $out/rusel_lpd.v
    write_verilog -include_pwr_gnd $out/rusel_lpd_pg.v

    # ------------------------------------------------------------ parasitics
    # Last, because extraction drops the router's patches from the database
    # in memory. ASAP7 has one set of extraction rules, so the three corners
    # that sign-off extracts are one extraction.
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $out/rusel_lpd_SS.spef
    file copy -force $out/rusel_lpd_SS.spef $out/rusel_lpd_TT.spef
    file copy -force $out/rusel_lpd_SS.spef $out/rusel_lpd_FF.spef

} elseif {$::env(LPD_VIEW) eq "timing"} {
    set corner $::env(LPD_CORNER)
    source $project/scripts/corner_libraries.tcl

    # ------------------------------------------------------------ libraries
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }

    # ------------------------------------------------------------ design
    read_db $odb

    # Port drive and load are the chip's, so the view is written with an
    # ideal edge at every input and no load at the outputs. A driving cell on
    # the clock port would enter every arc. Timed once with the
    # SDC's 5 fF still on the outputs, the nets keep that load into the model,
    # and each clock-to-output arc counts it under its own load axis as well
    # (12 to 14 ps at SS on run 019's database).
    set ::clock_tree_built 1
    set ::lpd_views 1
    read_sdc $::env(LPD_SDC)
    set_propagated_clock [all_clocks]
    set_input_transition 0 [all_inputs]
    set_load 0 [all_outputs]

    read_spef $out/rusel_lpd_$corner.spef

    # ------------------------------------------------------------ timing view
    set view $out/rusel_lpd_$corner.lib
    write_timing_model -library_name rusel_lpd_$corner -cell_name rusel_lpd $view

    set file [open $view]
    set text [read $file]
    close $file
    if {![regsub {comment\s*: "";} $text "comment : \"Generated by flow/views.tcl from $odb, corner $corner, mode func\";" text]} {
        error "views: no comment line in $view"
    }
    set file [open $view w]
    puts -nonewline $file $text
    close $file

} else {
    error "views: LPD_VIEW is '$::env(LPD_VIEW)', not layout or timing"
}
