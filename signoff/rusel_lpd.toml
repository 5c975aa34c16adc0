# ============================================================================
# rusel_lpd.toml : sign-off configuration of the block
# ============================================================================

include  = ["signoff/rusel_lpd.limits.toml", "signoff/rusel_lpd_block.toml"]
design   = "design.json"
patience = 4

# ---------------------------------------------------------------- files
# A flow built elsewhere is judged with -D results=FOLDER.
[vars]
results = "build/flow/results/asap7/rusel_lpd/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"
