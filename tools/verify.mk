# SIMULATOR
SIM_TOOL := poppy
SIM_THREADS := 1
SIM_BUILD_THREADS := 2
VERIFY_BUILD := $(BUILD)/verify

# A run passes only when the simulator exits 0, the log holds the pass line
# and no failure, so a missing tool, file or crash fails.
# $(1) log, $(2) pass line
define check_sim_log
	status=$$?; grep -E '^(chain|FIGURE|BENCH|SCAN)' $(1) | tail -20; \
	  [ $$status -eq 0 ] && grep -qx '$(2)' $(1) && ! grep -q 'FAIL' $(1)
endef

# FOUR-STATE RESET RUN
# One bench run from a start with every register unknown. The bench fails on
# any unknown control output once a reset has acted, and on unknown data in
# an offered beat.
FOUR_STATE_TEST ?= reset_core
FOUR_STATE_SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_LOG ?= $(VERIFY_BUILD)/four_state_$(FOUR_STATE_TEST).log

.PHONY: four-state
four-state:
	@mkdir -p $(dir $(FOUR_STATE_LOG))
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) $(FOUR_STATE_SOURCES) \
	  tests/models/*.sv tb/mpd_tb.sv --top mpd_tb +test=$(FOUR_STATE_TEST) +period_ns=1 > $(FOUR_STATE_LOG) 2>&1; \
	  $(call check_sim_log,$(FOUR_STATE_LOG),BENCH PASS)

# SCAN SHIFT
# Shift mode at 100 MHz on a stitched netlist, with the kit's cell models and
# the bench's SRAM model, from unknown flops.
VERIFY_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERIFY_CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
                        $(VERIFY_CELL_DIR)/asap7sc7p5t_$(group).v) $(VERIFY_CELL_DIR)/empty.v

# $(1) netlists, top's first, $(2) top, $(3) chains, $(4) output folder
define run_scan_shift
	$(PYTHON) scripts/scan_shift.py $(foreach netlist,$(1),--netlist $(netlist)) --top $(2) \
	  $(foreach chain,$(3),--chain $(chain)) --clock clk --clock fe_clk --high scan_en --high rst_n --high fe_rst_n \
	  --out $(4)
	$(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) $(VERIFY_CELL_MODELS) \
	  tests/models/fakeram_256x128.sv $(4)/netlist.v $(4)/scan_shift_tb.sv --top scan_shift_tb > $(4)/sim.log 2>&1; \
	  $(call check_sim_log,$(4)/sim.log,SCAN PASS)
endef

SCAN_SLICE_NETLIST ?= $(BUILD)/mpd_slice/final.v
SCAN_TOP_NETLISTS ?= $(BUILD)/mpd_top/final.v $(SCAN_SLICE_NETLIST)
SCAN_TOP_CHAINS := $(foreach slice,0 1 2 3 4 5 6 7,$(shell echo $$((2 * $(slice))))=u_slice$(slice):0:clk \
                     $(shell echo $$((2 * $(slice) + 1)))=u_slice$(slice):1:fe_clk) 16=clk 17=fe_clk

.PHONY: scan-shift scan-shift-top
scan-shift:
	$(call run_scan_shift,$(SCAN_SLICE_NETLIST),mpd_slice,0=clk 1=fe_clk,$(VERIFY_BUILD)/scan_mpd_slice)

scan-shift-top:
	$(call run_scan_shift,$(SCAN_TOP_NETLISTS),mpd_top,$(SCAN_TOP_CHAINS),$(VERIFY_BUILD)/scan_mpd_top)

# BENCH RUN IN A TREE
# One bench run from another source tree (the ECO's patched copy), run in
# that tree so that the bench finds its cases.
# $(1) tree, $(2) test, $(3) log, relative to the tree
define run_tree_bench
	cd $(1) && $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  tests/models/*.sv tb/mpd_tb.sv --top mpd_tb +test=$(2) > $(3) 2>&1; \
	  $(call check_sim_log,$(3),BENCH PASS)
endef


# HYSTERESIS CHANGE ON THE PATCHED NETLIST
# The scan shift through all 18 chains, the changed ones included, and the
# four-state reset run of the patched copy's bench on the patched top and the
# slice's netlists with the kit's cell models, from unknown flops.
ECO_VERIFY := $(VERIFY_BUILD)/eco
ECO_NETLISTS := $(BUILD)/eco/final.v $(SCAN_SLICE_NETLIST)

.PHONY: eco-scan-shift eco-four-state
eco-scan-shift: $(BUILD)/eco/final.def
	$(call run_scan_shift,$(ECO_NETLISTS),mpd_top,$(SCAN_TOP_CHAINS),$(ECO_VERIFY)/scan_mpd_top)

# The kit's cell models come in one threshold voltage, so the netlists' cells
# are read as their RVT twins, and the bench takes the RTL's package.
# +netlist leaves the scan outputs out of the unknown check, since they carry
# the chains' last flops, which have no reset and matter only in shift mode.
eco-four-state: $(BUILD)/eco/final.def $(BUILD)/eco/tree/design.json
	@mkdir -p $(ECO_VERIFY)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(ECO_NETLISTS) > $(ECO_VERIFY)/netlist.v
	$(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) $(VERIFY_CELL_MODELS) \
	  tests/models/fakeram_256x128.sv $(BUILD)/eco/tree/rtl/mpd_pkg.sv $(ECO_VERIFY)/netlist.v $(BUILD)/eco/tree/tb/mpd_tb.sv \
	  --top mpd_tb +test=$(FOUR_STATE_TEST) +cases=$(BUILD)/eco/tree/tests/cases +period_ns=1 +netlist \
	  > $(ECO_VERIFY)/four_state.log 2>&1; \
	  $(call check_sim_log,$(ECO_VERIFY)/four_state.log,BENCH PASS)

# UNIT BENCHES
# The frame controller under slice skew and the slice ingress under a slow
# core clock, each with its own seeds. UNIT_TREE points the runs at another
# source tree, such as a mutant's scratch copy.
UNIT_TREE ?= .
UNIT_BUILD ?= $(VERIFY_BUILD)/unit
UNIT_SEEDS ?= 1 2 3
UNIT_FRAME_SOURCES := rtl/mpd_pkg.sv rtl/mpd_sync.sv rtl/mpd_reset_sync.sv rtl/mpd_reset_ctrl.sv rtl/mpd_frame_ctrl.sv \
                      tb/unit/mpd_frame_ctrl_tb.sv
UNIT_INGRESS_SOURCES := rtl/mpd_pkg.sv rtl/mpd_sync.sv rtl/mpd_reset_sync.sv rtl/mpd_reset_ctrl.sv rtl/mpd_clock_gate.sv \
                        tests/models/ICGx1_ASAP7_75t_R.sv rtl/mpd_slice_ingress.sv tb/unit/mpd_slice_ingress_tb.sv

# $(1) sources, $(2) bench, $(3) seed, $(4) log
define run_unit_bench
	$(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) $(addprefix $(UNIT_TREE)/,$(1)) \
	  --top $(2) --seed $(3) +seed=$(3) > $(4) 2>&1; \
	  $(call check_sim_log,$(4),BENCH PASS)
endef

# Each seed is a run of its own, so one failing seed does not hide another.
.PHONY: unit-benches unit-frame-bench unit-ingress-bench
unit-benches: unit-frame-bench unit-ingress-bench
unit-frame-bench: $(foreach seed,$(UNIT_SEEDS),unit-frame-s$(seed))
unit-ingress-bench: $(foreach seed,$(UNIT_SEEDS),unit-ingress-s$(seed))

unit-frame-s%:
	@mkdir -p $(UNIT_BUILD)
	$(call run_unit_bench,$(UNIT_FRAME_SOURCES),mpd_frame_ctrl_tb,$*,$(UNIT_BUILD)/frame_ctrl_s$*.log)

unit-ingress-s%:
	@mkdir -p $(UNIT_BUILD)
	$(call run_unit_bench,$(UNIT_INGRESS_SOURCES),mpd_slice_ingress_tb,$*,$(UNIT_BUILD)/slice_ingress_s$*.log)
