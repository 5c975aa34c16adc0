# ============================================================================
# rusel_lpd_eco1.toml : sign-off configuration of release 1.1
# ============================================================================
# Release 1.1 is a functional ECO on release 1.0's final layout (CHECK_CTRL).
# Its design description names the patched copy of the RTL and bench under
# build/eco1/src, which make eco-source writes. The lock check stays on the
# checkout's own rtl/ and tb/, which the ECO leaves as they are.

include  = ["signoff/rusel_lpd.limits.toml", "signoff/rusel_lpd_block.toml"]
design   = "eco/design.json"
patience = 4

# ---------------------------------------------------------------- files
[vars]
base    = "build/flow/results/asap7/rusel_lpd/base"
synth   = "build/eco1/synth/results/asap7/rusel_lpd/base"
results = "build/eco1/flow/results/asap7/rusel_lpd/eco1"

[files]
synth = "$synth/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ---------------------------------------------------------------- frozen start
# Kinds left out: netlist and logic, since the change adds logic and the
# cells that carry it; base_layers and layers, since the new cells and their
# wires take sites and tracks. The clock tree is kept: the new flops (eco1_*)
# join existing leaf nets as sinks, and no clock cell changes. Fill cells
# under the new cells are removed and the rows filled again, which sign-off
# does not count as a change of placement.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_*"]
reason = "the new flops are new sinks of existing leaf clock nets"

# ---------------------------------------------------------------- ECO goals
# Bounds derived in the ECO document, section 5, from the patched logic and
# the fill that its cells can displace.
[[goal]]
figure = "cells_added"
max    = 1372

[[goal]]
figure = "cells_removed"
max    = 1235

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 696

# ---------------------------------------------------------------- crossings
# The held word's new bit 7 carries the ECO's prefix, which the block's
# entry for the held words does not match.
[[crossing]]
scheme = "qualified"
from   = ["eco1_u_regs.u_enable.destination_data"]
reason = "bit 7 of the lpd_handshake held word of the enables, added by the ECO: stable from the request until the acknowledge returns, loaded on the synchronized request edge"
