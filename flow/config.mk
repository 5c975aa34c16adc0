# ============================================================================
# config.mk : ORFS design configuration of rusel_lpd
# ============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR     ?= $(PROJECT_DIR)/rtl
TECH_DIR    ?= $(PROJECT_DIR)/build/tech
export TAG_BANKS ?= 16

# ---------------------------------------------------------------- design
export DESIGN_NAME        = rusel_lpd
export DESIGN_NICKNAME    = rusel_lpd
export PLATFORM           = asap7
export FLOW_VARIANT      ?= base

export VERILOG_FILES      = $(RTL_DIR)/lpd_pkg.sv \
                            $(filter-out $(RTL_DIR)/lpd_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export VERILOG_TOP_PARAMS = TAG_BANKS $(TAG_BANKS)
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export POST_SYNTH_TCL     = $(PROJECT_DIR)/flow/flow_sdc.tcl
export LPD_SDC_FILE       = $(SDC_FILE)
export LPD_FLOW_DIR       = $(PROJECT_DIR)/flow
export LPD_TECH_DIR       = $(TECH_DIR)

# ---------------------------------------------------------------- macros
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY    = fake.*

# ---------------------------------------------------------------- corners
# Synthesis maps at the slow corner. Placement and repair see slow and fast
# together, each with the macros' typical-only views.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(TECH_DIR)/set_rc.tcl

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     :=
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_MEMORY_MAX_BITS  = 4096

# ---------------------------------------------------------------- floorplan
# Outline and fields are derived in the flow document, section 3.
export DIE_AREA           = 0 0 226.53 141.48
export CORE_AREA          = 0 0.27 226.53 141.21
export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL       = $(PROJECT_DIR)/flow/pdn_pins.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY      = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export LPD_SCAN_MAX_LENGTH = 1500

# ---------------------------------------------------------------- clock tree
# SRAM clock pins go on the register tree, and timing is repaired against
# the port budgets of the built tree (flow/cts_post.tcl).
export PRE_CTS_TCL        = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL       = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Every leaf of link_clk is then delayed to one insertion delay
# (flow/clock_balance.tcl): each gate's group by buffers at its root, then
# each leaf by small buffers in front of it. The steps are the delays per
# buffer at SS; leaves within the tolerance of the target are left alone.
export LPD_CLOCK_ROOT_DELAY_CELL   = BUFx4_ASAP7_75t_L
export LPD_CLOCK_ROOT_DELAY_STEP   = 16
export LPD_CLOCK_DELAY_CELL        = BUFx2_ASAP7_75t_L
export LPD_CLOCK_DELAY_STEP        = 18
export LPD_CLOCK_BALANCE_TOLERANCE = 6
# SRAM clock buffers tap the register tree no further than this from their
# pin, in um.
export LPD_SRAM_TAP_DISTANCE       = 30
export HOLD_SLACK_MARGIN  = 5
# Setup read 30 ps worse after extraction of the routed block than at global
# routing (run 011), so the tree and global-route repairs aim 20 ps above it.
export SETUP_SLACK_MARGIN = 20

# ---------------------------------------------------------------- repair
# Extracted slews ran up to 12.5% over the estimates of the repair stages
# (run 010: 359.9 ps against the 320 ps limit), so repair_design aims under
# the limits by these percentages.
export SLEW_MARGIN        = 15
export CAP_MARGIN         = 10

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
# Detailed routing stops after 30 iterations, so that markers it cannot clear
# reach the final database and sign-off instead of holding the run for hours
# (run 007 stood at 66 markers from its 13th iteration).
export DETAILED_ROUTE_END_ITERATION = 30

# ---------------------------------------------------------------- timing ECO
# The ECO repairs against the extracted block, and the nets it changes are
# routed afterwards, so it aims above the flow's margins. Run 011, which
# routed every net again, lost 11 ps of setup after its repair. Run 024 lost
# 11.8 ps of setup at SS on u_tag_xbar.stage_header[180], through the
# 26-load net of a buffer that the ECO sized up and whose wires it estimated
# from placement (ECO +10 ps, sign-off -1.8 ps); setup repair only sizes
# cells, so the setup margin covers that loss. Run 024's hold miss had its
# own cause, the port budgets' reference pin (flow/eco.tcl).
export LPD_ECO_HOLD_MARGIN  = 10
export LPD_ECO_SETUP_MARGIN = 20
# Sign-off holds clock-pin slew to 60 ps at TT. Wire-dominated leaf nets read
# at least 1.11 times their TT slew at SS (run 011), so 60 ps at the slow
# corner keeps them under 54 ps at TT.
export LPD_ECO_CLOCK_SLEW = 60
# Slew and capacitance are repaired against extraction, and the nets that the
# ECO changes are timed from Steiner estimates until they are routed, so the
# margins are those that the flow takes for estimates.
export LPD_ECO_SLEW_MARGIN = 15
export LPD_ECO_CAP_MARGIN  = 10
# The ECO's detailed route is run again after DRT-1231 (a kept net's pin
# without access point) with that cell's nets unrouted, at most this often.
export LPD_ECO_ROUTE_ATTEMPTS = 4
# Kept nets on a pin whose shape on a routing layer is longer than this, in
# um, lose their wires before the ECO's route (flow/eco_route.tcl): the scan
# flops' 1.02 um SE bar on M2 stopped the route in runs 019 and 020. The
# router's windows end on the global-routing cells' edges, 0.57 um apart.
export LPD_ECO_LONG_PIN = 0.5

# ---------------------------------------------------------------- cell lists
# Written by flow/tech_setup.tcl before the flow starts.
tech_list = $(shell grep -v '^\#' $(TECH_DIR)/$(1) 2>/dev/null)

export HOLD_BUF_CELL       = $(firstword $(call tech_list,hold_cells.txt))
export CTS_BUF_LIST        = $(call tech_list,clock_cells.txt)
export FILL_CELLS          = $(call tech_list,fill_cells.txt)
export TIEHI_CELL_AND_PORT = $(wordlist 1,2,$(call tech_list,tie_cells.txt))
export TIELO_CELL_AND_PORT = $(wordlist 3,4,$(call tech_list,tie_cells.txt))
