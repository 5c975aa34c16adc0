# ============================================================================
# Makefile : build, flow and checks of rusel_lpd
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
TAG_BANKS  ?= 16

PROJECT    := $(CURDIR)
BUILD      ?= $(PROJECT)/build
RTL_DIR    ?= $(PROJECT)/rtl
TECH_DIR   := $(BUILD)/tech
WORK_HOME  ?= $(BUILD)/flow
RESULTS    := $(WORK_HOME)/results/asap7/rusel_lpd/base
LOGS       := $(WORK_HOME)/logs/asap7/rusel_lpd/base
REPORTS    := $(WORK_HOME)/reports/asap7/rusel_lpd/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_LIST    := LVT RVT SLVT

.PHONY: all tech synth floorplan place cts route eco swap final views ci function model ci-flow ci-place check-flow check-floorplan early clean-flow bump-sites clock-report integration-report

all: place

# ---------------------------------------------------------------- technology set-up
tech: $(TECH_DIR)/dont_use.txt

$(TECH_DIR)/dont_use.txt: flow/tech_setup.tcl
	tclsh flow/tech_setup.tcl $(PLATFORM_DIR) $(TECH_DIR) $(VT_LIST)

# ---------------------------------------------------------------- flow stages
# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
DONT_USE = $(shell grep -v '^\#' $(TECH_DIR)/dont_use.txt)
ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
           PROJECT_DIR=$(PROJECT) RTL_DIR=$(RTL_DIR) TECH_DIR=$(TECH_DIR) \
           WORK_HOME=$(WORK_HOME) TAG_BANKS=$(TAG_BANKS) NUM_CORES=$(NUM_CORES) \
           DONT_USE_CELLS="$(DONT_USE)"

synth: tech
	$(ORFS) synth
	LPD_DB=$(RESULTS)/1_synth.odb LPD_REPORT=$(REPORTS)/cell_count.txt \
	  openroad -no_splash -exit scripts/cell_count.tcl

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_6_place_report

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# Timing ECO on the routed database (flow/eco.tcl), in place of the flow's
# 5_route.odb. Extraction runs in a session of its own, since it drops the
# router's patches from the database in memory, and so does detailed routing
# after it (flow/eco_route.tcl). Redone when detailed routing or fill has
# written a newer database. Where the ECO fails, the run goes on with the
# routed database, and eco_failed names the step for make signoff.
ECO_IN := 5_3_fillcell.odb

eco: route
	@if [ -f $(RESULTS)/5_4_eco.odb ] && [ $(RESULTS)/5_4_eco.odb -nt $(RESULTS)/$(ECO_IN) ]; then \
	  echo "eco: 5_4_eco.odb is newer than $(ECO_IN)"; \
	else \
	  rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_grt.odb $(RESULTS)/5_4_eco_in.spef $(RESULTS)/eco_failed; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract LPD_ECO_IN=$(ECO_IN) > /dev/null; \
	  test -s $(RESULTS)/5_4_eco_in.spef || echo "extraction, see $(LOGS)/5_4_eco_extract.log" > $(RESULTS)/eco_failed; \
	  test -f $(RESULTS)/eco_failed || $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco LPD_ECO_IN=$(ECO_IN) > /dev/null; \
	  test -f $(RESULTS)/eco_failed || test -s $(RESULTS)/5_4_eco_grt.odb || echo "repair, see $(LOGS)/5_4_eco.log" > $(RESULTS)/eco_failed; \
	  test -f $(RESULTS)/eco_failed || $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route > /dev/null; \
	  test -f $(RESULTS)/eco_failed || test -s $(RESULTS)/5_4_eco.odb || echo "routing, see $(LOGS)/5_4_eco_route.log" > $(RESULTS)/eco_failed; \
	  if [ -f $(RESULTS)/eco_failed ]; then \
	    echo "eco: FAILED in $$(cat $(RESULTS)/eco_failed); the routed database goes on without it"; \
	  else \
	    grep -E 'FLW-096[1-7]|^worst slack|^tns' $(LOGS)/5_4_eco.log; \
	    grep -E 'FLW-0969|DRT-0199' $(LOGS)/5_4_eco_route.log | tail -2; \
	    cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb; \
	  fi; \
	fi

# The last setup misses of the routed layout, fixed by the SLVT flavours of
# the cells on their paths (flow/vt_swap.tcl), which change no wire. The
# margin is taken against the flow's own extraction, which came within 3 ps
# of sign-off's on run 031's worst path. Redone when the timing ECO has
# written a newer database.
SWAP_SETUP_MARGIN ?= 10

swap: eco
	@if [ ! -f $(RESULTS)/5_4_eco.odb ]; then \
	  echo "swap: no 5_4_eco.odb, the routed database goes on without swaps"; \
	elif [ -f $(RESULTS)/5_5_swap.odb ] && [ $(RESULTS)/5_5_swap.odb -nt $(RESULTS)/5_4_eco.odb ]; then \
	  echo "swap: 5_5_swap.odb is newer than 5_4_eco.odb"; \
	else \
	  rm -f $(RESULTS)/5_5_swap.odb $(RESULTS)/5_5_swap_in.spef; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_swap_extract \
	    LPD_ECO_IN=5_4_eco.odb LPD_SPEF_OUT=5_5_swap_in.spef > /dev/null || exit 1; \
	  for step in setup hold; do \
	    $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_swap_$$step LPD_SWAP_STEP=$$step \
	      LPD_SWAP_IN=$(RESULTS)/5_4_eco.odb LPD_SWAP_OUT=$(RESULTS)/5_5_swap.odb \
	      LPD_SWAP_SPEF=$(RESULTS)/5_5_swap_in.spef LPD_SWAP_SETUP_MARGIN=$(SWAP_SETUP_MARGIN) \
	      LPD_SWAP_REPORT=$(REPORTS)/5_5_swap.txt > /dev/null \
	      || { echo "swap: FAILED, see $(LOGS)/5_5_swap_$$step.log"; rm -f $(RESULTS)/5_5_swap.odb; exit 1; }; \
	  done; \
	  cat $(REPORTS)/5_5_swap.txt | grep -v '^round'; \
	  cp $(RESULTS)/5_5_swap.odb $(RESULTS)/5_route.odb; \
	fi

final: swap
	$(ORFS) finish

# ---------------------------------------------------------------- checks
# Constraints in both modes, supplies and legality of the placed design,
# then every log of the run for unmatched constraints and unconstrained paths.
# The two modes run side by side, one thread each.
check-flow:
	status=0; \
	sessions=""; \
	for mode in func shift; do \
	  LPD_MODE=$$mode LPD_ODB=$(RESULTS)/3_place.odb LPD_TECH_DIR=$(TECH_DIR) \
	    openroad -no_splash -exit -log $(LOGS)/check_flow_$$mode.log scripts/check_flow.tcl > /dev/null & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	sh scripts/check_flow_log.sh $(LOGS)/check_flow_*.log -- $(LOGS)/1_*.log $(LOGS)/2_*.log $(LOGS)/3_*.log && exit $$status

check-floorplan:
	LPD_ODB=$(CHECK_ODB) LPD_CHAINS=$(RESULTS)/scan_chains.tsv \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

EARLY_CORES ?= $(NUM_CORES)

early:
	signoff run signoff/rusel_lpd.toml --early $(RESULTS)/3_place.odb -j $(EARLY_CORES)

# The supply bumps of signoff/rusel_lpd_block.toml, from the floorplan's M9 straps.
bump-sites:
	LPD_ODB=$(RESULTS)/2_floorplan.odb openroad -no_splash -exit scripts/bump_sites.tcl | sed -n '/^# Generated/,$$p'

# ---------------------------------------------------------------- own checks
# Targets that the sign-off command does not measure. The final database is
# read where it exists, the placed one until then.
CHECKS      := $(BUILD)/checks
CHECK_ODB    = $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
ROUTED_ODB   = $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb))
OWN_CHECKS  := scan-shift reset-x slvt-share rc-correlation stage-margins cell-count clock-report check-floorplan

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

scan-shift:
	sh scripts/scan_shift.sh $(CHECK_ODB) $(RESULTS)/scan_chains.tsv $(CHECKS)/scan

reset-x:
	sh scripts/reset_x.sh $(CHECKS)/reset

slvt-share:
	LPD_ODB=$(CHECK_ODB) openroad -no_splash -exit scripts/slvt_share.tcl

rc-correlation:
	LPD_ODB=$(ROUTED_ODB) LPD_SET_RC=$(TECH_DIR)/set_rc.tcl LPD_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -no_splash -threads 4 -exit scripts/rc_correlation.tcl

# Every stage is timed before the comparison, so that each missing input is named.
stage-margins:
	mkdir -p $(CHECKS)/margins
	status=0; \
	for stage in place cts final; do \
	  rm -f $(CHECKS)/margins/$$stage.tsv; \
	  LPD_STAGE=$$stage LPD_RESULTS=$(RESULTS) LPD_SET_RC=$(TECH_DIR)/set_rc.tcl LPD_SLACKS=$(CHECKS)/margins/$$stage.tsv \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads 4 -exit -log $(CHECKS)/margins/$$stage.log \
	    scripts/endpoint_slack.tcl > /dev/null || status=1; \
	  grep '^endpoint_slack' $(CHECKS)/margins/$$stage.log; \
	done; \
	tclsh scripts/stage_margins.tcl flow/stage_margins.tcl $(CHECKS)/margins && exit $$status

# Insertion delay and skew of link_clk at SS after the tree and on the final
# layout, for the runs table: only a failure to run fails it.
clock-report:
	mkdir -p $(CHECKS)/clock
	status=0; \
	for stage in cts final; do \
	  LPD_STAGE=$$stage LPD_RESULTS=$(RESULTS) LPD_SET_RC=$(TECH_DIR)/set_rc.tcl LPD_REPORT=$(CHECKS)/clock/$$stage.txt \
	    FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads 4 -exit -log $(CHECKS)/clock/$$stage.log \
	    scripts/clock_report.tcl > /dev/null || status=1; \
	  grep -E '^(CLOCK|clock_report)' $(CHECKS)/clock/$$stage.log; \
	done; \
	exit $$status

# A report against the plan's estimate: only a failure to run fails it.
cell-count:
	LPD_DB=$(RESULTS)/1_synth.odb openroad -no_splash -exit scripts/cell_count.tcl

# ---------------------------------------------------------------- continuous integration
# The testbench runs beside the flow and takes half the cores. The flow stages
# are mostly single-threaded, and placement took as long at 4 threads as at 8.
# The testbench output is printed in one block when it ends.
CI_FUNCTION_CORES = $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) / 2 : 1 )))
CI_FLOW_CORES     = $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) - $(NUM_CORES) / 2 : 1 )))

ci:
	mkdir -p $(BUILD)
	( $(MAKE) --no-print-directory function NUM_CORES=$(CI_FUNCTION_CORES) > $(BUILD)/ci_function.log 2>&1; \
	  status=$$?; cat $(BUILD)/ci_function.log; exit $$status ) & \
	function=$$!; \
	$(MAKE) --no-print-directory ci-flow FLOW_CORES=$(CI_FLOW_CORES); flow=$$?; \
	wait $$function; function=$$?; \
	[ $$function -eq 0 ] || echo "ci: FAIL in make function, see $(BUILD)/ci_function.log"; \
	[ $$flow -eq 0 ] || echo "ci: FAIL in make ci-flow"; \
	[ $$function -eq 0 ] && [ $$flow -eq 0 ]

# ---------------------------------------------------------------- function
# The testbench on the RTL, coverage and mutants, each in its own folder.
function:
	signoff run signoff/rusel_lpd.toml --only lock,design,bench -j $(NUM_CORES) --out $(BUILD)/signoff/bench
	signoff run signoff/rusel_lpd.toml --only coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/mutants

# ---------------------------------------------------------------- hand-off views
# GDS, LEF, both netlists, pin order, SPEF per extraction corner, Liberty per
# corner and SDC per mode of the final block, and a manifest of their sources.
# Each Liberty corner is written in a session of its own, after the SPEF.
VIEWS        ?= $(BUILD)/views
VIEW_CHECKS  := $(BUILD)/checks/views
VIEW_ODB     ?= $(RESULTS)/6_final.odb
VIEW_GDS     ?= $(RESULTS)/6_final.gds
VIEW_COMMIT   = $(shell git -C $(PROJECT) rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git -C $(PROJECT) diff --quiet HEAD 2>/dev/null || echo " with uncommitted changes")
VIEW_ENV      = FLOW_HOME=$(FLOW_HOME) LPD_ODB=$(VIEW_ODB) LPD_VIEWS_DIR=$(VIEWS)
VIEW_OPENROAD = openroad -no_splash -exit -threads 4

.PHONY: check-views
views:
	rm -rf $(VIEWS)/rusel_lpd* $(VIEWS)/logs
	mkdir -p $(VIEWS)/logs
	cp $(VIEW_GDS) $(VIEWS)/rusel_lpd.gds
	$(VIEW_ENV) LPD_VIEW=layout $(VIEW_OPENROAD) flow/views.tcl > $(VIEWS)/logs/layout.log 2>&1 \
	  || { tail -3 $(VIEWS)/logs/layout.log; exit 1; }
	$(VIEW_ENV) LPD_PIN_ORDER=$(VIEWS)/rusel_lpd_pins.tsv $(VIEW_OPENROAD) scripts/pin_order.tcl > $(VIEWS)/logs/pins.log 2>&1 \
	  || { tail -3 $(VIEWS)/logs/pins.log; exit 1; }
	for corner in SS TT FF; do \
	  $(VIEW_ENV) LPD_VIEW=timing LPD_CORNER=$$corner LPD_SDC=$(PROJECT)/constraints/func.sdc \
	    $(VIEW_OPENROAD) flow/views.tcl > $(VIEWS)/logs/timing_$$corner.log 2>&1 \
	    || { tail -3 $(VIEWS)/logs/timing_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  $(VIEW_ENV) LPD_MODE=$$mode LPD_SDC=$(PROJECT)/constraints/$$mode.sdc LPD_COMMIT="$(VIEW_COMMIT)" \
	    $(VIEW_OPENROAD) scripts/views_sdc.tcl > $(VIEWS)/logs/sdc_$$mode.log 2>&1 \
	    || { tail -3 $(VIEWS)/logs/sdc_$$mode.log; exit 1; }; \
	done
	$(VIEW_ENV) LPD_GDS=$(VIEW_GDS) LPD_COMMIT="$(VIEW_COMMIT)" tclsh scripts/views_manifest.tcl

# The views against the final database: LEF and pin order, each Liberty read
# back with its port arcs against the block's own timing at that corner, and
# each SDC read back against its source. Every check runs, and any failure,
# warning of an unmatched constraint or missing view fails the target.
check-views:
	rm -rf $(VIEW_CHECKS)
	mkdir -p $(VIEW_CHECKS)
	status=0; \
	$(VIEW_ENV) LPD_CHECKS_DIR=$(VIEW_CHECKS) LPD_CHECK=layout \
	  $(VIEW_OPENROAD) scripts/check_views.tcl > $(VIEW_CHECKS)/layout.log 2>&1 || status=1; \
	for corner in SS TT FF; do \
	  $(VIEW_ENV) LPD_CHECKS_DIR=$(VIEW_CHECKS) LPD_CHECK=liberty LPD_CORNER=$$corner LPD_SDC=$(PROJECT)/constraints/func.sdc \
	    $(VIEW_OPENROAD) scripts/check_views.tcl > $(VIEW_CHECKS)/liberty_$$corner.log 2>&1 || status=1; \
	done; \
	for mode in func shift; do \
	  for check in sdc_source sdc; do \
	    $(VIEW_ENV) LPD_CHECKS_DIR=$(VIEW_CHECKS) LPD_CHECK=$$check LPD_MODE=$$mode LPD_SDC=$(PROJECT)/constraints/$$mode.sdc \
	      $(VIEW_OPENROAD) scripts/check_views.tcl > $(VIEW_CHECKS)/$${check}_$$mode.log 2>&1 || status=1; \
	  done; \
	done; \
	for log in $(VIEW_CHECKS)/*.log; do \
	  grep -q '^check_views: ' $$log || { echo "FAIL  $$(basename $$log): the check did not finish"; tail -3 $$log; status=1; }; \
	  grep -E '^(PASS|FAIL) |^check_views: |^Error: ' $$log; \
	done; \
	sh scripts/check_flow_log.sh $(VIEW_CHECKS)/*.log -- || status=1; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL"; exit 1; fi; \
	echo "check-views: PASS"

# Clock insertion delay and port timing for the integration notes, from the
# final layout with sign-off's SPEF of each corner. One session for each
# corner and mode, since a session with several corners mixes their clock
# latencies. Scan ports are timed in shift, the mode they work in. The six
# sessions run side by side, two threads each.
# INTEGRATION_RUN names the run in the tables.
INTEGRATION     ?= $(BUILD)/integration
INTEGRATION_RUN ?= the present build
INTEGRATION_ODB ?= $(RESULTS)/6_final.odb
INTEGRATION_SPEF ?= $(SIGNOFF_OUT)/parasitics

integration-report:
	mkdir -p $(INTEGRATION)
	rm -f $(INTEGRATION)/*.txt
	status=0; \
	sessions=""; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    if [ $$mode = func ]; then groups="rx alloc fab apb"; else groups="scan"; fi; \
	    LPD_CORNER=$$corner LPD_MODE=$$mode LPD_ODB=$(INTEGRATION_ODB) \
	    LPD_SPEF=$(INTEGRATION_SPEF)/$$corner.spef LPD_SDC=$(PROJECT)/constraints/$$mode.sdc \
	    LPD_GROUPS="$$groups" LPD_REPORT=$(INTEGRATION)/$${mode}_$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	      openroad -no_splash -threads 2 -exit scripts/integration_timing.tcl \
	      > $(INTEGRATION)/$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for log in $(INTEGRATION)/*.log; do grep -h -E '^(integration_timing|Error)' $$log; done; \
	tclsh scripts/integration_report.tcl $(INTEGRATION) "$(INTEGRATION_RUN)" && exit $$status

# Murphi models of the tag tracker, outside CI.
model:
	sh model/run.sh

# The flow through global placement and its checks, on a clean build. The
# stages skip the flow's metric reports and the place report, which no check
# reads, and write the same placed database as make place. The checks then
# run side by side: check-flow takes a thread for each mode, and the early
# run takes the other cores.
FLOW_CORES ?= $(NUM_CORES)

ci-flow:
	rm -rf $(WORK_HOME)
	$(MAKE) --no-print-directory ci-place NUM_CORES=$(FLOW_CORES) SKIP_REPORT_METRICS=1
	status=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target check-flow early \
	  EARLY_CORES=$$(( $(NUM_CORES) > 3 ? $(NUM_CORES) - 2 : 1 )) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

ci-place: floorplan
	$(ORFS) place

clean-flow:
	rm -rf $(WORK_HOME) $(TECH_DIR)

# ---------------------------------------------------------------- sign-off
# The whole flow to GDS, then every sign-off check in both modes with its
# figures recorded in runs/signoff.csv and the own checks, each of which runs
# even if the one before it fails. Release 1.1's functional ECO on release
# 1.0's layout (eco/ and signoff/rusel_lpd_eco1.toml) is not part of this
# build; it runs at commit 04e989b, whose rtl/ and tb/ are release 1.0's.
SIGNOFF_OUT := $(BUILD)/signoff/rusel_lpd

.PHONY: signoff
signoff:
	$(MAKE) final
	status=0; \
	signoff run signoff/rusel_lpd.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) --record || status=1; \
	$(MAKE) own-checks || status=1; \
	if [ -f $(RESULTS)/eco_failed ]; then echo "signoff: the timing ECO failed in $$(cat $(RESULTS)/eco_failed)"; status=1; fi; \
	exit $$status
