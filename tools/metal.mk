# DETECTED CHANGE
# The metal-only revision's top, synthesized from its patched copy as the
# frozen top is, as the reference of its hand-made spare-cell patch.
$(METAL_BUILD)/synth.v: $(METAL_TREE)/design.json tools/synth.tcl $(TOP_SDC)
	mkdir -p $(METAL_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(METAL_BUILD) NUM_CORES=$(TOP_THREADS) SYNTH_TOP=mpd_top \
	SYNTH_SOURCES="$(addprefix $(METAL_TREE)/,$(TOP_SOURCES))" SYNTH_SDC=$(TOP_SDC) \
	$(SYNTH_TOOL) -e "read_rtl -blackbox mpd_slice" "set_keep_hierarchy -all -across" "source tools/synth.tcl" \
	  'write_netlist -flat -paths $$::env(SYNTH_OUT)/synth.v' > $(METAL_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(METAL_BUILD)/synth.log

.PHONY: metal-synth
metal-synth: $(METAL_BUILD)/synth.v

# BENCH ON A SYNTHESIZED TOP
# The copy's bench on a top netlist whose slices are black boxes, with the
# frozen RTL below the top, the kit's cell models read as their RVT twins and
# the bench's SRAM model, from unknown flops. +netlist leaves the scan outputs
# out of the unknown check, since synthesis leaves the chains unstitched.
# $(1) top netlist, $(2) test, $(3) log
define run_top_netlist_bench
	mkdir -p $(dir $(3)) && sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(basename $(3)).v; \
	$(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) $(VERIFY_CELL_MODELS) \
	  tests/models/fakeram_256x128.sv $(filter-out rtl/mpd_top.sv,$(TOP_SOURCES)) $(basename $(3)).v \
	  $(METAL_TREE)/tb/mpd_tb.sv --top mpd_tb +test=$(2) +cases=$(METAL_TREE)/tests/cases +period_ns=1 +netlist \
	  > $(3) 2>&1; \
	  $(call check_sim_log,$(3),BENCH PASS)
endef

# METAL-ONLY REVISION ON ITS NETLIST
# The scan shift through all 18 chains, the spare flop's among them, and the
# four-state reset run of the copy's bench on the revision's routed top and
# the slice's netlist, as for the hysteresis change.
METAL_VERIFY := $(VERIFY_BUILD)/metal
METAL_NETLISTS := $(METAL_BUILD)/final.v $(SCAN_SLICE_NETLIST)

.PHONY: metal-scan-shift metal-four-state
metal-scan-shift: $(METAL_BUILD)/final.def
	$(call run_scan_shift,$(METAL_NETLISTS),mpd_top,$(SCAN_TOP_CHAINS),$(METAL_VERIFY)/scan_mpd_top)

metal-four-state: $(METAL_BUILD)/final.def $(METAL_TREE)/design.json
	@mkdir -p $(METAL_VERIFY)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(METAL_NETLISTS) > $(METAL_VERIFY)/netlist.v
	$(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) $(VERIFY_CELL_MODELS) \
	  tests/models/fakeram_256x128.sv $(METAL_TREE)/rtl/mpd_pkg.sv $(METAL_VERIFY)/netlist.v $(METAL_TREE)/tb/mpd_tb.sv \
	  --top mpd_tb +test=$(FOUR_STATE_TEST) +cases=$(METAL_TREE)/tests/cases +period_ns=1 +netlist \
	  > $(METAL_VERIFY)/four_state.log 2>&1; \
	  $(call check_sim_log,$(METAL_VERIFY)/four_state.log,BENCH PASS)

# The detected run on the routed tops of the revision and of the base, with
# the slices as frozen RTL. The base must refuse a STATUS reply, as on RTL.
.PHONY: metal-routed-bench metal-base-routed-bench
metal-routed-bench: $(METAL_BUILD)/final.def $(METAL_TREE)/design.json
	$(call run_top_netlist_bench,$(METAL_BUILD)/final.v,detected,$(METAL_BUILD)/routed/detected.log)

metal-base-routed-bench: $(TOP_BUILD)/final.def $(METAL_TREE)/design.json
	! ( $(call run_top_netlist_bench,$(TOP_BUILD)/final.v,detected,$(METAL_BUILD)/base_routed/detected.log) )
	$(call metal_status_refused,$(METAL_BUILD)/base_routed/detected.log)
