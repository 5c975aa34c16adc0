# ============================================================================
# physical.mk : placement, routing, repair and finish of the ECO
# ============================================================================

.PHONY: eco-place eco-route eco-repair eco-finish eco-summary

# ---------------------------------------------------------------- settings
# The stages run in the flow's environment, in a variant of their own whose
# work folder lies under ECO_DIR. ORFS's run target pipes the session into
# tee, so its exit status says nothing: each stage deletes its result first
# and fails where the session did not write it.
ECO_VARIANT  := eco1
ECO_WORK     := $(ECO_DIR)/flow
ECO_RESULTS  := $(ECO_WORK)/results/asap7/rusel_lpd/$(ECO_VARIANT)
ECO_LOGS     := $(ECO_WORK)/logs/asap7/rusel_lpd/$(ECO_VARIANT)
ECO_REPORTS  := $(ECO_WORK)/reports/asap7/rusel_lpd/$(ECO_VARIANT)
ECO_THREADS  ?= 4
ECO_FLOW      = $(ORFS) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)
# Prefix for the sessions that run the detailed router, such as a lock
# shared with other routing jobs on the machine.
ROUTE_WRAP   ?=

ECO_LOGIC    := $(ECO_DIR)/7_1_logic.odb
ECO_PLACE    := $(ECO_DIR)/7_2_place.odb
ECO_ROUTE    := $(ECO_DIR)/7_3_route.odb
ECO_REPAIR   := $(ECO_DIR)/7_4_repair.odb
ECO_CHAINS   := $(ECO_DIR)/scan_chains.tsv

define eco_check_result
	@test -s $(1) || { echo "$(2): FAILED, see $(ECO_LOGS)/$(3).log"; tail -5 $(ECO_LOGS)/$(3).log; exit 1; }
endef

# ---------------------------------------------------------------- local check
# The router's checker runs over the areas around the cells that the start
# lacks, on the ECO's layout and on the start's, and lists the markers that
# the start lacks. A new marker fails the stage, except spacing markers of
# one net and the two classes that depend on the checker's box (ECO
# document, section 4.3), which are listed. A check that does not finish
# always fails.
# $(1) database, $(2) log and file stem

define eco_drc
	$(ROUTE_WRAP) env LPD_DRC_ODB=$(1) LPD_DRC_REFERENCE=$(BASE_RESULTS)/6_final.odb \
	  LPD_DRC_FILL_LIST=$(TECH_DIR)/fill_cells.txt LPD_DRC_AREAS=$(ECO_DIR)/$(2)_areas.txt LPD_DRC_OUT=$(ECO_DIR)/$(2)_eco.txt \
	  openroad -no_splash -threads $(ECO_THREADS) -exit $(PROJECT)/eco/drc.tcl > $(ECO_LOGS)/$(2)_eco.log 2>&1 \
	  || { echo "local check: FAILED, see $(ECO_LOGS)/$(2)_eco.log"; tail -3 $(ECO_LOGS)/$(2)_eco.log; exit 1; }
	$(ROUTE_WRAP) env LPD_DRC_ODB=$(BASE_RESULTS)/6_final.odb LPD_DRC_AREAS=$(ECO_DIR)/$(2)_areas.txt \
	  LPD_DRC_OUT=$(ECO_DIR)/$(2)_start.txt LPD_DRC_AGAINST=$(ECO_DIR)/$(2)_eco.txt \
	  openroad -no_splash -threads $(ECO_THREADS) -exit $(PROJECT)/eco/drc.tcl > $(ECO_LOGS)/$(2)_start.log 2>&1; \
	  status=$$?; grep -q '^eco_drc: .* markers in the ECO' $(ECO_LOGS)/$(2)_start.log || status=1; \
	  grep -h '^eco_drc' $(ECO_LOGS)/$(2)_eco.log $(ECO_LOGS)/$(2)_start.log; \
	  if [ $$status -ne 0 ]; then echo "local check: FAILED on $(notdir $(1)), see $(ECO_DIR)/$(2)_eco.txt"; exit 1; fi
endef

# ---------------------------------------------------------------- place
eco-place: $(ECO_PLACE)

$(ECO_PLACE): $(ECO_LOGIC) $(ECO_DIR)/new_cells.tsv eco/place.tcl eco/sites.tcl eco/scan.tcl eco/wires.tcl
	rm -f $@ $(ECO_CHAINS)
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT)/eco/place.tcl RUN_LOG_NAME_STEM=7_2_place \
	  LPD_LOGIC_ODB=$(ECO_LOGIC) LPD_NEW_CELLS=$(ECO_DIR)/new_cells.tsv LPD_REMOVED=$(ECO_DIR)/removed_cells.tsv \
	  LPD_BASE_ODB=$(BASE_RESULTS)/6_final.odb LPD_BASE_CHAINS=$(BASE_RESULTS)/scan_chains.tsv \
	  LPD_FILL_LIST=$(TECH_DIR)/fill_cells.txt \
	  LPD_PLACE_ODB=$@ LPD_CHAINS=$(ECO_CHAINS) LPD_PLACE_REPORT=$(ECO_DIR)/place.tsv > /dev/null
	$(call eco_check_result,$@,eco-place,7_2_place)
	@grep -E 'FLW-(110[45]|113[1-69])' $(ECO_LOGS)/7_2_place.log

# ---------------------------------------------------------------- route
eco-route: $(ECO_ROUTE)

$(ECO_ROUTE): $(ECO_PLACE) eco/route.tcl eco/wires.tcl eco/drc.tcl
	rm -f $@ $@.unchecked
	$(ROUTE_WRAP) $(ECO_FLOW) run RUN_SCRIPT=$(PROJECT)/eco/route.tcl RUN_LOG_NAME_STEM=7_3_route \
	  LPD_ROUTE_IN=$(ECO_PLACE) LPD_ROUTE_OUT=$@.unchecked LPD_ROUTE_REFERENCE=$(BASE_RESULTS)/6_final.odb \
	  LPD_ROUTE_REPORT=$(ECO_DIR)/route.tsv LPD_ROUTE_GUIDES=$(ECO_REPORTS)/7_3_route.guide \
	  LPD_ROUTE_DRC=$(ECO_REPORTS)/7_3_route_drc.rpt > /dev/null
	$(call eco_check_result,$@.unchecked,eco-route,7_3_route)
	@grep -E 'FLW-11(4[2-7]|5[4-7])' $(ECO_LOGS)/7_3_route.log
	$(call eco_drc,$@.unchecked,7_3_drc)
	mv $@.unchecked $@

# ---------------------------------------------------------------- timing
# Endpoint slacks of a layout in both modes at SS and FF: four sessions of
# one corner each, side by side, one thread each.
# $(1) database, $(2) SPEF, $(3) folder
define eco_timing
	rm -rf $(3)
	mkdir -p $(3)
	status=0; \
	sessions=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    LPD_CORNER=$$corner LPD_MODE=$$mode LPD_ODB=$(1) LPD_SPEF=$(2) \
	    LPD_SDC=$(PROJECT)/constraints/$$mode.sdc LPD_SLACKS=$(3)/$${mode}_$$corner.tsv FLOW_HOME=$(FLOW_HOME) \
	      openroad -no_splash -threads 1 -exit $(PROJECT)/eco/timing.tcl > $(3)/$${mode}_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	  done; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for log in $(3)/*.log; do grep -h -E '^(eco_timing|Error)' $$log || echo "FAIL: $$log did not finish"; done; \
	for log in $(3)/*.log; do grep -q '^eco_timing: [SF]' $$log || status=1; done; \
	exit $$status
endef

# $(1) database, $(2) SPEF written, $(3) log stem
define eco_extract
	rm -f $(2)
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT)/eco/extract.tcl RUN_LOG_NAME_STEM=$(3) \
	  LPD_EXTRACT_ODB=$(1) LPD_SPEF=$(2) > /dev/null
	$(call eco_check_result,$(2),extraction,$(3))
endef

ECO_TIMING := $(ECO_DIR)/timing

$(ECO_TIMING)/start/func_SS.tsv: $(BASE_RESULTS)/6_final.odb eco/timing.tcl
	$(call eco_timing,$(BASE_RESULTS)/6_final.odb,$(BASE_RESULTS)/6_final.spef,$(ECO_TIMING)/start)

# ---------------------------------------------------------------- repair
# The routed ECO is extracted and timed, and the endpoints that it broke
# are repaired one corner and mode at a time, then routed as in eco-route
# and timed again. Nothing broken: the routed database goes on as it is.
# Repair aims at 1.0's timing ECO margins.
ECO_SETUP_MARGIN ?= $(shell sed -n 's/^export LPD_ECO_SETUP_MARGIN *= *//p' $(PROJECT)/flow/config.mk)
ECO_HOLD_MARGIN  ?= $(shell sed -n 's/^export LPD_ECO_HOLD_MARGIN *= *//p' $(PROJECT)/flow/config.mk)
# Buffer that takes new loads off a start net on a broken path.
ECO_ISOLATION_CELL ?= BUFx4_ASAP7_75t_SL
ECO_TARGETS      := $(ECO_DIR)/repair_targets.tsv

eco-repair: $(ECO_REPAIR)

$(ECO_REPAIR): $(ECO_ROUTE) $(ECO_TIMING)/start/func_SS.tsv eco/repair.tcl eco/compare.tcl eco/extract.tcl eco/route.tcl
	rm -f $@ $(ECO_DIR)/7_4_repair_place*.odb
	$(call eco_extract,$(ECO_ROUTE),$(ECO_DIR)/7_3_route.spef,7_4_extract_route)
	$(call eco_timing,$(ECO_ROUTE),$(ECO_DIR)/7_3_route.spef,$(ECO_TIMING)/route)
	tclsh eco/compare.tcl $(ECO_TIMING)/start $(ECO_TIMING)/route $(ECO_TARGETS) \
	  $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) | tee $(ECO_TIMING)/route.txt
	@grep -q '^eco_compare: [0-9]' $(ECO_TIMING)/route.txt
	if grep -q -v '^#' $(ECO_TARGETS); then \
	  $(MAKE) --no-print-directory eco-repair-broken; \
	else \
	  echo "eco-repair: nothing broken, $(notdir $(ECO_ROUTE)) goes on as $(notdir $@)"; \
	  cp $(ECO_TIMING)/route.txt $(ECO_TIMING)/repair.txt; \
	  cp $(ECO_ROUTE) $@; \
	fi

# Each corner and mode with broken endpoints in a session of its own, then
# one route of every changed net and the timing again.
.PHONY: eco-repair-broken
eco-repair-broken:
	input=$(ECO_ROUTE); step=0; \
	for session in $$(grep -v '^#' $(ECO_TARGETS) | cut -f2,3 | sort -u | tr '\t' ,); do \
	  mode=$${session%,*}; corner=$${session#*,}; step=$$((step + 1)); \
	  output=$(ECO_DIR)/7_4_repair_place$$step.odb; \
	  LPD_CORNER=$$corner LPD_MODE=$$mode LPD_SDC=$(PROJECT)/constraints/$$mode.sdc \
	  LPD_REPAIR_IN=$$input LPD_SPEF=$(ECO_DIR)/7_3_route.spef LPD_REPAIR_OUT=$$output \
	  LPD_TARGETS=$(ECO_TARGETS) LPD_BASE_ODB=$(BASE_RESULTS)/6_final.odb LPD_FILL_LIST=$(TECH_DIR)/fill_cells.txt \
	  LPD_HOLD_CELL=$$(grep -v '^#' $(TECH_DIR)/hold_cells.txt | head -1) LPD_ISOLATION_CELL=$(ECO_ISOLATION_CELL) LPD_SET_RC=$(TECH_DIR)/set_rc.tcl \
	  LPD_REPAIR_REPORT=$(ECO_DIR)/repair_$${mode}_$$corner.tsv FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -threads $(ECO_THREADS) -exit $(PROJECT)/eco/repair.tcl \
	    > $(ECO_LOGS)/7_4_repair_$${mode}_$$corner.log 2>&1; \
	  grep -E 'FLW-1(10[45]|18[2-7])' $(ECO_LOGS)/7_4_repair_$${mode}_$$corner.log; \
	  test -s $$output || { echo "eco-repair: FAILED, see $(ECO_LOGS)/7_4_repair_$${mode}_$$corner.log"; exit 1; }; \
	  input=$$output; \
	done; \
	cp $$input $(ECO_DIR)/7_4_repair_place.odb
	$(ROUTE_WRAP) $(ECO_FLOW) run RUN_SCRIPT=$(PROJECT)/eco/route.tcl RUN_LOG_NAME_STEM=7_4_route \
	  LPD_ROUTE_IN=$(ECO_DIR)/7_4_repair_place.odb LPD_ROUTE_OUT=$(ECO_REPAIR).routed LPD_ROUTE_REFERENCE=$(ECO_ROUTE) \
	  LPD_ROUTE_REPORT=$(ECO_DIR)/repair_route.tsv LPD_ROUTE_GUIDES=$(ECO_REPORTS)/7_4_route.guide \
	  LPD_ROUTE_DRC=$(ECO_REPORTS)/7_4_route_drc.rpt > /dev/null
	$(call eco_check_result,$(ECO_REPAIR).routed,eco-repair,7_4_route)
	@grep -E 'FLW-11(4[2-7]|54)' $(ECO_LOGS)/7_4_route.log
	$(call eco_drc,$(ECO_REPAIR).routed,7_4_drc)
	$(call eco_extract,$(ECO_REPAIR).routed,$(ECO_DIR)/7_4_repair.spef,7_4_extract_repair)
	$(call eco_timing,$(ECO_REPAIR).routed,$(ECO_DIR)/7_4_repair.spef,$(ECO_TIMING)/repair)
	tclsh eco/compare.tcl $(ECO_TIMING)/start $(ECO_TIMING)/repair $(ECO_DIR)/repair_left.tsv \
	  $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) | tee $(ECO_TIMING)/repair.txt
	@if grep -q -v '^#' $(ECO_DIR)/repair_left.tsv; then echo "eco-repair: FAILED, endpoints still broken in $(ECO_DIR)/repair_left.tsv"; exit 1; fi
	mv $(ECO_REPAIR).routed $(ECO_REPAIR)

# ---------------------------------------------------------------- finish
# Fill goes back, and the result becomes 6_1_fill.odb of the ECO's variant,
# with 1.0's constraints, from which the flow's own final report and GDS
# steps write 6_final.odb and 6_final.gds as for 1.0.
eco-finish: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_REPAIR) eco/finish.tcl eco/drc.tcl
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT)/eco/finish.tcl RUN_LOG_NAME_STEM=6_1_fill \
	  LPD_FINISH_IN=$(ECO_REPAIR) LPD_FILL_ODB=$(ECO_RESULTS)/6_1_fill.odb LPD_FINISH_REPORT=$(ECO_DIR)/finish.tsv > /dev/null
	$(call eco_check_result,$(ECO_RESULTS)/6_1_fill.odb,eco-finish,6_1_fill)
	@grep -E 'FLW-117[14]' $(ECO_LOGS)/6_1_fill.log
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report > $(ECO_LOGS)/6_report_make.log 2>&1 \
	  || { echo "eco-finish: FAILED, see $(ECO_LOGS)/6_report_make.log"; tail -5 $(ECO_LOGS)/6_report_make.log; exit 1; }
	@test -s $(ECO_RESULTS)/6_final.odb || { echo "eco-finish: FAILED, no 6_final.odb"; exit 1; }
	$(call eco_drc,$(ECO_RESULTS)/6_final.odb,6_drc)
	$(ECO_FLOW) do-gds > $(ECO_LOGS)/6_gds_make.log 2>&1 \
	  || { echo "eco-finish: FAILED, see $(ECO_LOGS)/6_gds_make.log"; tail -5 $(ECO_LOGS)/6_gds_make.log; exit 1; }
	@test -s $@ || { echo "eco-finish: FAILED, no 6_final.gds"; exit 1; }
	@echo "eco-finish: $(ECO_RESULTS)/6_final.odb and $(notdir $@) written"

# ---------------------------------------------------------------- summary
eco-summary:
	@test -s $(ECO_RESULTS)/6_final.odb || { echo "eco-summary: FAIL, no $(ECO_RESULTS)/6_final.odb"; exit 1; }
	@LPD_BASE_ODB=$(BASE_RESULTS)/6_final.odb LPD_FINAL_ODB=$(ECO_RESULTS)/6_final.odb \
	  LPD_FILL_LIST=$(TECH_DIR)/fill_cells.txt LPD_SUMMARY=$(ECO_DIR)/summary.tsv LPD_REMOVED=$(ECO_DIR)/removed_cells.tsv \
	  LPD_ROUTE_REPORTS="$(ECO_DIR)/route.tsv $(ECO_DIR)/repair_route.tsv" \
	  openroad -no_splash -exit $(PROJECT)/eco/summary.tcl > $(ECO_DIR)/summary.log 2>&1; \
	  status=$$?; grep -h '^eco_summary' $(ECO_DIR)/summary.log || status=1; \
	  echo "Chains changed (chain, flops, new positions):"; grep -h '^chain' $(ECO_DIR)/place.tsv | cut -f2-; \
	  for file in route repair_route; do \
	    test -f $(ECO_DIR)/$$file.tsv && echo "$$file: $$(grep -E '^(nets_routed|nets_held|nets_differing|router_markers)' $(ECO_DIR)/$$file.tsv | tr '\t\n' '= ')"; \
	  done; \
	  echo "Timing before (1.0) and after the ECO, worst slack in ps:"; \
	  cat $(ECO_TIMING)/repair.txt || status=1; \
	  exit $$status
