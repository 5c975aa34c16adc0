# Rusel-LPD receive packet decoder: sign-off limits of the fast grade
# Figures are the specification's, with the link clock at 1.125 GHz.
# Corners are the kit's SS, TT and FF.

kind  = "block"
kit   = "asap7"
cells = 96000                    # ceiling: twice the planned 48,000 cells

# ---------------------------------------------------------------- limits
[limits]
ir_drop_pct = 2.5                # static drop per rail, whole block

# ---------------------------------------------------------------- clocks
# Setup uncertainty 30 ps on the link clock and 300 ps on the APB clock,
# hold 8 ps. Scan shift runs both clock ports at 100 MHz.

[[timing.clock]]
name           = ["link_clk"]
modes          = ["func"]
period_ns      = 0.888           # 1.125 GHz, rounded down to the ps
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["link_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["apb_pclk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ---------------------------------------------------------------- ports
# Budgets count from the mean clock arrival at the block's registers.

[[timing.port]]                  # link layer, west edge
name      = ["rx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]                  # transmit block allocation port, north edge
name      = ["alloc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]                  # fabric, east edge
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]                  # APB and interrupt, south edge
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]                  # every port during scan shift at 100 MHz
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]                  # neighbour drivers and loads, every mode
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ---------------------------------------------------------------- layers
[routing]
top_layer        = "M7"          # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power

# ---------------------------------------------------------------- power
# Macro power is an assumption of the specification, added to Liberty's.
[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeram_256x128    = 2.5

# ---------------------------------------------------------------- goals
[[goal]]                         # sustained ingress rate, workload run
figure = "bench_rx_bits_per_cycle"
min    = 256

[[goal]]                         # flit in to header out, no bank conflict
figure = "bench_latency_cycles"
max    = 8

# ---------------------------------------------------------------- outline
# The grade shares the standard grade's layout, so it shares its outline:
# 54% utilization at the RTL freeze of release 1.0 gave a die of 228.223 x
# 142.639 um (1.6:1), 32,553 um2. The upper bound leaves room for the site
# and row grid; the lower one is the die at 55%.
[[goal]]
figure = "die_area_um2"
min    = 31930
max    = 32600
