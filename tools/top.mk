# TOP LEVEL
TOP_BUILD := $(BUILD)/mpd_top
TOP_LAYOUT := $(TOP_BUILD)/layout
TOP_RESULTS := $(TOP_LAYOUT)/results/asap7/mpd_top/base
TOP_SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := constraints/mpd_top_func.sdc
TOP_CONFIG := flow/mpd_top/config.mk
TOP_FLOORPLAN_SCRIPTS := $(TOP_CONFIG) flow/mpd_top/floorplan.mk flow/mpd_top/floorplan.tcl flow/mpd_top/macro_place.tcl \
  flow/mpd_top/pdn.tcl flow/mpd_top/pins.tcl flow/mpd_top/regions.tcl flow/common/scan_swap.tcl
TOP_PLACE_SCRIPTS := flow/common/scan_stitch.tcl
TOP_THREADS := 4

# SLICE VIEWS
# The slice's views are written from its placed database, one session a
# corner, so each view keeps its own corner's delays. They are written into a
# new folder and moved into place whole. TOP_SLICE_VIEWS=abstract takes the
# stand-in views from the slice's port list instead, for placement trials.
TOP_SLICE_DB := $(BUILD)/mpd_slice/layout/results/asap7/mpd_slice/base/3_place.odb
TOP_VIEWS := $(TOP_BUILD)/slice_views
TOP_ABSTRACT := $(TOP_BUILD)/slice_abstract
TOP_SLICE_VIEWS ?= placed
TOP_SLICE_LEF := $(if $(filter abstract,$(TOP_SLICE_VIEWS)),$(TOP_ABSTRACT)/mpd_slice.lef,$(TOP_VIEWS)/mpd_slice.lef)
TOP_SLICE_LIB := $(if $(filter abstract,$(TOP_SLICE_VIEWS)),$(TOP_ABSTRACT)/mpd_slice.lib,$(TOP_VIEWS)/mpd_slice_slow.lib)
export SLICE_LEF := $(abspath $(TOP_SLICE_LEF))
export SLICE_LIB := $(abspath $(TOP_SLICE_LIB))

$(TOP_ABSTRACT)/mpd_slice.lef: flow/mpd_top/slice_abstract.py rtl/mpd_slice.sv
	$(PYTHON) flow/mpd_top/slice_abstract.py --out $(dir $@)

$(TOP_VIEWS)/mpd_slice.lef: $(BUILD)/mpd_slice/place.done flow/mpd_top/slice_views.tcl constraints/mpd_slice_func.sdc
	rm -rf $(TOP_VIEWS).new && mkdir -p $(TOP_VIEWS).new
	for view in slow:SS typical:TT fast:FF; do \
	  VIEW_ROLE=$${view%:*} VIEW_CORNER=$${view#*:} SLICE_DB=$(TOP_SLICE_DB) SLICE_SDC=constraints/mpd_slice_func.sdc \
	    OUT=$(TOP_VIEWS).new PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_TOOL) -threads $(TOP_THREADS) -exit flow/mpd_top/slice_views.tcl \
	    > $(TOP_VIEWS).new/$${view%:*}.log 2>&1 || { tail -20 $(TOP_VIEWS).new/$${view%:*}.log; exit 1; }; \
	done
	rm -rf $(TOP_VIEWS) && mv $(TOP_VIEWS).new $(TOP_VIEWS)

.PHONY: top-slice-views
top-slice-views: $(TOP_SLICE_LEF)

# FLOORPLAN NUMBERS
# The committed floorplan files must match the slice outline in use.
.PHONY: top-floorplan-numbers top-floorplan-check
top-floorplan-numbers: $(TOP_SLICE_LEF)
	$(PYTHON) flow/mpd_top/floorplan.py $(SLICE_LEF)

top-floorplan-check: $(TOP_SLICE_LEF)
	$(PYTHON) flow/mpd_top/floorplan.py --check $(SLICE_LEF)

# SYNTHESIS
# The slices are black boxes here and hardened macros in the layout. Logic is
# optimised across module borders, and the netlist is written again flat with
# every cell named by its module's path, so the floorplan's regions can find
# the gates of a unit as well as its registers.
$(TOP_BUILD)/synth.v: $(TOP_SOURCES) tools/synth.tcl $(TOP_SDC)
	mkdir -p $(TOP_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) SYNTH_TOP=mpd_top \
	SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_SDC) \
	$(SYNTH_TOOL) -e "read_rtl -blackbox mpd_slice" "set_keep_hierarchy -all -across" "source tools/synth.tcl" \
	  'write_netlist -flat -paths $$::env(SYNTH_OUT)/synth.v' > $(TOP_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(TOP_BUILD)/synth.log

# LAYOUT
$(TOP_BUILD)/floorplan.done $(TOP_BUILD)/gp.done $(TOP_BUILD)/place.done: THREADS := $(TOP_THREADS)

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS) $(TOP_SLICE_LEF)
	$(PYTHON) flow/mpd_top/floorplan.py --check $(SLICE_LEF)
	rm -rf $(TOP_LAYOUT)
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-yosys do-1_synth do-floorplan)
	touch $@

$(TOP_BUILD)/gp.done: $(TOP_BUILD)/floorplan.done $(TOP_PLACE_SCRIPTS)
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	RESULTS=$(TOP_RESULTS) STAGE=3_3_place_gp OUT=$(TOP_BUILD)/gp \
	  $(call run_router_script,flow/common/export.tcl,$(TOP_BUILD)/gp_export.log)
	touch $@

$(TOP_BUILD)/place.done: $(TOP_BUILD)/gp.done
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing)
	RESULTS=$(TOP_RESULTS) STAGE=3_6_place_repair_timing OUT=$(TOP_BUILD)/placed \
	  $(call run_router_script,flow/common/export.tcl,$(TOP_BUILD)/placed_export.log)
	touch $@

.PHONY: top-synth top-floorplan top-gp top-place
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.done
top-gp: $(TOP_BUILD)/gp.done
top-place: $(TOP_BUILD)/place.done

# REPORTS
$(TOP_BUILD)/placed_timing.log $(TOP_BUILD)/placed_triage.txt: THREADS := $(TOP_THREADS)

$(TOP_BUILD)/placed_timing.log: $(TOP_BUILD)/place.done
	RESULTS=$(TOP_RESULTS) STAGE=3_6_place_repair_timing SDC=$(TOP_SDC) VIEW_LIB=$(SLICE_LIB) SCRIPT=flow/common/timing.tcl \
	  $(call run_router_script,flow/mpd_top/with_slice.tcl,$@)
	grep -E '^worst slack|^tns' $@

runs/mpd_top_placed.png: $(TOP_BUILD)/place.done flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_BUILD)/placed.def PICTURE=$@ WIDTH=800 \
	  VIEW_LEF=$(SLICE_LEF) SCRIPT=flow/common/picture.tcl openroad -exit flow/mpd_top/with_slice.tcl > $(TOP_BUILD)/picture.log 2>&1

# Failing and near-critical endpoints of the placed top, grouped by unit.
TOP_TRIAGE_MARGIN ?= 60
$(TOP_BUILD)/placed_triage.txt: $(TOP_BUILD)/place.done flow/mpd_top/endpoints.tcl flow/mpd_top/triage.py
	RESULTS=$(TOP_RESULTS) STAGE=3_6_place_repair_timing SDC=$(TOP_SDC) VIEW_LIB=$(SLICE_LIB) \
	  SCRIPT="flow/common/timing.tcl flow/mpd_top/endpoints.tcl" SLACK_MAX=$(TOP_TRIAGE_MARGIN) \
	  ENDPOINTS=$(TOP_BUILD)/placed_endpoints.txt $(call run_router_script,flow/mpd_top/with_slice.tcl,$(TOP_BUILD)/placed_triage.log)
	$(PYTHON) flow/mpd_top/triage.py $(TOP_BUILD)/placed_endpoints.txt > $@
	cat $@

top-check: $(TOP_BUILD)/place.done
	$(PYTHON) flow/mpd_top/check_placed.py --def $(TOP_BUILD)/placed.def --lef $(SLICE_LEF) --config $(TOP_CONFIG) \
	  --chains "$$(grep -h 'Scan chain' $(TOP_LAYOUT)/logs/asap7/mpd_top/base/3_1_place_gp_skip_io.log)"

.PHONY: top-timing top-triage top-picture top-early top-check
top-timing: $(TOP_BUILD)/placed_timing.log
top-triage: $(TOP_BUILD)/placed_triage.txt
top-picture: runs/mpd_top_placed.png

top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/mpd_top.toml --early $(TOP_BUILD)/synth.v
