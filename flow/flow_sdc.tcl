# ============================================================================
# flow_sdc.tcl : the flow's constraints, both modes at once
# ============================================================================
# Sourced as POST_SYNTH_TCL, after the functional constraints are read and
# before the flow writes its own copy, and again after the clock tree. scan_en
# and scan_mode are left free, so that the scan enable net is buffered like
# any other and the shift paths into SI get hold repair; sign-off holds each
# mode by case analysis.

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# With SE free, scan_in reaches SI at the 941 ps functional period, where its
# 4.5 ns shift budget cannot fit. Its setup belongs to the 10 ns shift mode,
# which sign-off times; hold stays, so the first stage of each chain is
# repaired.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Fanout limit for the flow's repair, which otherwise leaves nets such as the
# egress skid's fab_ready fanout at 87 loads over 38.8 um (run 022: setup
# -42.3 ps and 27 slew violations at sign-off, all on that net). With the
# limit, no net keeps more than 48 loads at placement and the global route
# still has no overflow (run 023). Not a specification limit: the sign-off
# constraints do not carry it.
set_max_fanout 32 [current_design]
