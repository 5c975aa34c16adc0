# ============================================================================
# logic.mk : patched source, synthesis and logic difference of the ECO
# ============================================================================

ECO_PATCH   ?= $(PROJECT)/eco/release_1_1.patch
ECO_CORES   ?= 4
ECO_PREFIX  ?= eco1_
ECO_SYNTH_WORK := $(ECO_DIR)/synth
ECO_SYNTH      := $(ECO_SYNTH_WORK)/results/asap7/rusel_lpd/base
ECO_DIFF    := $(ECO_DIR)/diff
ECO_CHECK   := $(ECO_DIR)/logic_check

ECO_LEF     := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)
ECO_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,$(VT_LIST),\
                 $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ECO_MACRO_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Both proofs cut the netlists at every flop, clock gate and macro.
ECO_EQUIV = LPD_LIBERTY="$(ECO_LIBERTY)" LPD_MACRO_LIBERTY="$(ECO_MACRO_LIBERTY)" LPD_PREFIX=$(ECO_PREFIX) \
            choom -n 1000 -- yosys -q -c $(PROJECT)/eco/logic_equiv.tcl

.PHONY: eco-source eco-synth eco-diff eco-logic eco-logic-check

# ---------------------------------------------------------------- patched source
# The copy is made afresh, so that a patch is never applied twice.
eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(PROJECT)/rtl $(PROJECT)/tb $(ECO_SRC)/
	test -f $(ECO_PATCH) || { echo "eco-source: no patch at $(ECO_PATCH)"; exit 1; }
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --forward --batch < $(ECO_PATCH) \
	  || { echo "eco-source: $(ECO_PATCH) does not apply cleanly"; exit 1; }
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .

# ---------------------------------------------------------------- synthesis
# 1.0's synthesis step on the patched copy, in a work folder of its own.
eco-synth: RTL_DIR   = $(ECO_SRC)/rtl
eco-synth: WORK_HOME = $(ECO_SYNTH_WORK)
eco-synth: NUM_CORES = $(ECO_CORES)
eco-synth: tech eco-source
	rm -rf $(ECO_SYNTH_WORK)
	$(ORFS) synth
	test -s $(ECO_SYNTH)/1_2_yosys.v

# ---------------------------------------------------------------- logic difference
# The patch is taken against the netlist of 1.0's final database, so that it
# names only cells and nets that the database holds. Registers without a name
# are matched by function first. The proof between the two synthesized
# netlists then lists the endpoints that changed, with an input pattern for
# each, which the difference's simulation needs to see rare changes. The
# patched base is proven in turn, and derived again until nothing is left
# unproven.
eco-diff: tech
	rm -rf $(ECO_DIFF) $(ECO_DIR)/logic_patch.tcl
	mkdir -p $(ECO_DIFF)
	LPD_ODB=$(BASE_RESULTS)/6_final.odb LPD_VERILOG=$(ECO_DIFF)/base_final.v \
	  openroad -no_splash -exit -log $(ECO_DIFF)/base_netlist.log eco/write_netlist.tcl > /dev/null
	python3 eco/logic_diff.py $(ECO_DIFF)/base_final.v $(ECO_SYNTH)/1_2_yosys.v \
	  --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --tech $(TECH_DIR) --register-map $(ECO_DIFF)/register_map.txt
	LPD_GOLD=$(ECO_SYNTH)/1_2_yosys.v LPD_GATE=$(BASE_RESULTS)/1_2_yosys.v \
	  LPD_REGISTER_MAP=$(ECO_DIFF)/register_map.txt LPD_REPORT=$(ECO_DIFF)/changed_endpoints.txt \
	  LPD_COUNTEREXAMPLES=$(ECO_DIFF)/counterexamples.txt $(ECO_EQUIV) > $(ECO_DIFF)/changed_endpoints.log
	grep '^logic_equiv:' $(ECO_DIFF)/changed_endpoints.log
	python3 eco/logic_diff.py $(ECO_DIFF)/base_final.v $(ECO_SYNTH)/1_2_yosys.v \
	  --synthesized $(BASE_RESULTS)/1_2_yosys.v --registers $(ECO_DIFF)/register_map.txt \
	  --counterexamples $(ECO_DIFF)/counterexamples.txt \
	  --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --tech $(TECH_DIR) --prefix $(ECO_PREFIX) \
	  --proof $(PROJECT)/eco/logic_equiv.tcl --macro-liberty $(ECO_MACRO_LIBERTY) \
	  --patch $(ECO_DIR)/logic_patch.tcl --report $(ECO_DIR)/logic_diff.txt

# ---------------------------------------------------------------- logic patch
# New cells are left unplaced, with new flops' CLK and SI open, for the
# physical half of the ECO.
eco-logic:
	rm -f $(ECO_DIR)/7_1_logic.odb $(ECO_DIR)/7_1_logic.v
	LPD_BASE_ODB=$(BASE_RESULTS)/6_final.odb LPD_PATCH=$(ECO_DIR)/logic_patch.tcl \
	  LPD_PORT_BUFFER="$$(grep -v '^#' $(TECH_DIR)/hold_cells.txt | head -1)" \
	  LPD_NEW_CELLS=$(ECO_DIR)/new_cells.tsv LPD_REMOVED=$(ECO_DIR)/removed_cells.tsv \
	  LPD_TOUCHED=$(ECO_DIR)/touched_nets.txt LPD_OUT_ODB=$(ECO_DIR)/7_1_logic.odb \
	  openroad -no_splash -exit -log $(ECO_DIR)/7_1_logic.log eco/apply_logic.tcl > /dev/null
	grep -E 'FLW-121[0-9]' $(ECO_DIR)/7_1_logic.log
	LPD_ODB=$(ECO_DIR)/7_1_logic.odb LPD_VERILOG=$(ECO_DIR)/7_1_logic.v \
	  openroad -no_splash -exit -log $(ECO_DIR)/7_1_logic_netlist.log eco/write_netlist.tcl > /dev/null
	test -s $(ECO_DIR)/7_1_logic.v

# ---------------------------------------------------------------- equivalence
# The patched database against the patched synthesized netlist, flop by flop
# in functional mode: every point must be proven, and both sides must hold
# the same flops, clock gates, macros and ports.
ECO_CHECK_GATE ?= $(ECO_DIR)/7_1_logic.v

eco-logic-check:
	rm -rf $(ECO_CHECK)
	mkdir -p $(ECO_CHECK)
	LPD_GOLD=$(ECO_SYNTH)/1_2_yosys.v LPD_GATE=$(ECO_CHECK_GATE) \
	  LPD_REGISTER_MAP=$(ECO_DIFF)/register_map.txt LPD_REPORT=$(ECO_CHECK)/equivalence.txt \
	  $(ECO_EQUIV) > $(ECO_CHECK)/equivalence.log 2>&1 \
	  || { tail -5 $(ECO_CHECK)/equivalence.log; echo "eco-logic-check: FAIL, the proof did not finish"; exit 1; }
	grep '^logic_equiv:' $(ECO_CHECK)/equivalence.log \
	  || { echo "eco-logic-check: FAIL, no result in $(ECO_CHECK)/equivalence.log"; exit 1; }
	grep -q '^logic_equiv: [1-9][0-9]* points, [0-9]* proven, 0 unproven, 0 only in gold, 0 only in gate' \
	  $(ECO_CHECK)/equivalence.log \
	  || { grep -E 'Unproven|only in' $(ECO_CHECK)/equivalence.txt | head -20; echo "eco-logic-check: FAIL"; exit 1; }
	echo "eco-logic-check: PASS"
