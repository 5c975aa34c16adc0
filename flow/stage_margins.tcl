# ============================================================================
# stage_margins.tcl : setup margins of the placement and clock tree stages
# ============================================================================
# Slack in ps that a stage reports beyond what sign-off will find. A stage
# meets its margin when its slack less the margin is at or below the signed-off
# slack on 95% of the 1,000 worst endpoints (scripts/stage_margins.tcl).

# Each value is the difference between the stage's slack and the signed-off
# slack that covers 95% of the 1,000 worst endpoints of run 019, the first
# full run with the balanced tree, on its routed layout before the ECO
# (120.9 and 71.1 ps). Placement has ideal clocks, so its margin also holds
# the tree's skew and the derates on clock paths. Run 020, the next full
# run, confirmed the placement margin (106 ps needed) and not the tree margin
# (92 ps needed), on its layout before the ECO. Run 022, with the ECO in its
# layout, confirmed the placement margin again (109.3 ps needed) and not the
# tree margin (104.1 ps needed, on the paths of one 87-load egress net).
# Run 024, the first full run with the fanout limit that removed that net,
# confirmed both on its final layout (69.2 and 47.9 ps needed, 98.3% and
# 98.6% of the endpoints met).
set stage_margin(place)  121
set stage_margin(cts)    72
