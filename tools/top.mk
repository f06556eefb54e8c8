# TOP LEVEL
TOP_BUILD := $(BUILD)/mpd_top
TOP_LAYOUT := $(TOP_BUILD)/layout
TOP_RESULTS := $(TOP_LAYOUT)/results/asap7/mpd_top/base
TOP_SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := constraints/mpd_top_func.sdc
TOP_SHIFT_SDC := constraints/mpd_top_shift.sdc
TOP_CONFIG := flow/mpd_top/config.mk
TOP_FLOORPLAN_SCRIPTS := $(TOP_CONFIG) flow/mpd_top/floorplan.mk flow/mpd_top/floorplan.tcl flow/mpd_top/macro_place.tcl \
  flow/mpd_top/pdn.tcl flow/mpd_top/pins.tcl flow/mpd_top/regions.tcl flow/common/scan_swap.tcl
TOP_GP_SCRIPTS := flow/common/scan_stitch.tcl flow/common/spares.tcl
TOP_PLACE_SCRIPTS := flow/mpd_top/post_place.tcl flow/mpd_top/scan_enable.tcl flow/common/spare_release.tcl
TOP_CTS_SCRIPTS := flow/mpd_top/clock.mk flow/common/wire_rc.tcl flow/mpd_top/post_cts.tcl flow/mpd_top/clock_balance.tcl flow/common/spare_release.tcl
TOP_ROUTE_SCRIPTS := flow/mpd_top/route.mk flow/mpd_top/post_grt.tcl flow/mpd_top/route_fix.tcl flow/mpd_top/chain_fix.tcl flow/mpd_top/chain_ends.tcl \
  flow/common/db_to_def.tcl flow/common/extract.tcl
TOP_THREADS := 4

# SLICE VIEWS
# The routed slice's views (TOP_SLICE_VIEWS=routed) are the slice's own
# products. TOP_SLICE_VIEWS=placed writes views from the slice's placed
# database, one session a corner, and abstract takes stand-in views from the
# slice's port list, both for placement trials only.
TOP_SLICE_DB := $(BUILD)/mpd_slice/layout/results/asap7/mpd_slice/base/3_place.odb
TOP_VIEWS := $(TOP_BUILD)/slice_views
TOP_ABSTRACT := $(TOP_BUILD)/slice_abstract
TOP_ROUTED_VIEWS := $(BUILD)/mpd_slice/views
TOP_SLICE_VIEWS ?= routed
ifeq ($(TOP_SLICE_VIEWS),abstract)
TOP_SLICE_LEF := $(TOP_ABSTRACT)/mpd_slice.lef
TOP_SLICE_LIBS := $(TOP_ABSTRACT)/mpd_slice.lib $(TOP_ABSTRACT)/mpd_slice.lib
else ifeq ($(TOP_SLICE_VIEWS),placed)
TOP_SLICE_LEF := $(TOP_VIEWS)/mpd_slice.lef
TOP_SLICE_LIBS := $(TOP_VIEWS)/mpd_slice_slow.lib $(TOP_VIEWS)/mpd_slice_fast.lib
else
TOP_SLICE_LEF := $(TOP_ROUTED_VIEWS)/mpd_slice.lef
TOP_SLICE_LIBS := $(TOP_ROUTED_VIEWS)/mpd_slice_slow.lib $(TOP_ROUTED_VIEWS)/mpd_slice_fast.lib
endif
TOP_SLICE_GDS := $(BUILD)/mpd_slice/final.gds
export SLICE_LEF := $(abspath $(TOP_SLICE_LEF))
export SLICE_LIB := $(abspath $(word 1,$(TOP_SLICE_LIBS)))
export SLICE_LIB_FAST := $(abspath $(word 2,$(TOP_SLICE_LIBS)))
export SLICE_GDS := $(abspath $(TOP_SLICE_GDS))
# Only the routed views carry the slice's clock insertion, which the top's
# tree stage needs, so the trial views serve placement alone.
TOP_SLICE_INSERTION := $(patsubst %.lib,%.insertion,$(word 1,$(TOP_SLICE_LIBS)))
export SLICE_INSERTION := $(abspath $(TOP_SLICE_INSERTION))

# CONTENT STAMPS
# As the Makefile's stamps, with a third list of files that another level
# builds: their content counts, but the top builds them only when they are
# missing, so a top run never starts the slice's flow on its own.
# A fourth argument names variables of this file whose values count too.
# $(1) stamp, $(2) inputs, $(3) inputs from another level, $(4) variables
define top_stamp
$(1): FORCE $(2) $$(foreach file,$(3),$$(if $$(wildcard $$(file)),,$$(file)))
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) $(3) > $$@.new
	@$$(foreach name,$(4),echo "$$(name) = $$(subst ",',$$($$(name)))" >> $$@.new;)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $$(notdir $$(basename $$@)) changed"; fi
endef

$(eval $(call top_stamp,$(TOP_BUILD)/synth.inputs,$(TOP_SOURCES) tools/synth.tcl $(TOP_SDC)))
$(eval $(call top_stamp,$(TOP_BUILD)/floorplan.inputs,$(TOP_BUILD)/synth.v $(TOP_SDC) tools/flow.mk $(TOP_FLOORPLAN_SCRIPTS),$(TOP_SLICE_LEF) $(TOP_SLICE_LIBS)))
$(eval $(call top_stamp,$(TOP_BUILD)/gp.inputs,$(TOP_BUILD)/floorplan.inputs $(TOP_GP_SCRIPTS)))
$(eval $(call top_stamp,$(TOP_BUILD)/place.inputs,$(TOP_BUILD)/gp.inputs $(TOP_PLACE_SCRIPTS)))
$(eval $(call top_stamp,$(TOP_BUILD)/cts.inputs,$(TOP_BUILD)/place.inputs $(TOP_CTS_SCRIPTS) tools/top_parts.tcl,$(TOP_SLICE_INSERTION),TOP_LATE TOP_CTS_ARGS))
$(eval $(call top_stamp,$(TOP_BUILD)/route.inputs,$(TOP_BUILD)/cts.inputs $(TOP_ROUTE_SCRIPTS) tools/hold_repair.tcl))
$(eval $(call top_stamp,$(TOP_BUILD)/gds.inputs,$(TOP_BUILD)/route.inputs flow/common/gds_without_dates.py,$(TOP_SLICE_GDS)))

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
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	mkdir -p $(TOP_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) SYNTH_TOP=mpd_top \
	SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_SDC) \
	$(SYNTH_TOOL) -e "read_rtl -blackbox mpd_slice" "set_keep_hierarchy -all -across" "source tools/synth.tcl" \
	  'write_netlist -flat -paths $$::env(SYNTH_OUT)/synth.v' > $(TOP_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(TOP_BUILD)/synth.log

# The hysteresis change's top, synthesized from its patched copy as the
# frozen top is, as the reference of the change's netlist patch.
ECO_BUILD := $(BUILD)/eco
$(ECO_BUILD)/synth.v: $(BUILD)/eco/tree/design.json tools/synth.tcl $(TOP_SDC)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(ECO_BUILD) NUM_CORES=$(TOP_THREADS) SYNTH_TOP=mpd_top \
	SYNTH_SOURCES="$(addprefix $(BUILD)/eco/tree/,$(TOP_SOURCES))" SYNTH_SDC=$(TOP_SDC) \
	$(SYNTH_TOOL) -e "read_rtl -blackbox mpd_slice" "set_keep_hierarchy -all -across" "source tools/synth.tcl" \
	  'write_netlist -flat -paths $$::env(SYNTH_OUT)/synth.v' > $(ECO_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(ECO_BUILD)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth.v

# LAYOUT
# Every stage runs on four threads. Placement, the tree and the final stage
# leave a DEF and Verilog beside their databases.
TOP_STAGES := floorplan gp place cts grt route final gds
$(foreach stage,$(TOP_STAGES),$(TOP_BUILD)/$(stage).done) $(TOP_BUILD)/final.def: THREADS := $(TOP_THREADS)

# From the clock tree on, the top's stages free the delay cells, which the
# flow's list bars with every xp cell: one serves a scan link's hold where
# two to four buffers would, and these crowded the replay column. The
# router's crosstalk cures are turned off before the tree (top_parts.tcl).
TOP_LATE := DONT_USE_CELLS='$(LATE_DONT_USE)'

# The register pins get a clock slew limit of 90 ps at SS, of which the tree
# builder aims at four fifths, to stay under sign-off's 60 ps at TT.
TOP_CTS_ARGS := CTS_ARGS='-buf_list BUFx12f_ASAP7_75t_R -max_sink_slew 90'

# $(1) stage database, $(2) output prefix
define top_export
	RESULTS=$(TOP_RESULTS) STAGE=$(1) OUT=$(TOP_BUILD)/$(2) \
	  $(call run_router_script,flow/common/export.tcl,$(TOP_BUILD)/$(2)_export.log)
endef

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.inputs
	$(PYTHON) flow/mpd_top/floorplan.py --check $(SLICE_LEF)
	rm -rf $(TOP_LAYOUT)
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-yosys do-1_synth do-floorplan)
	touch $@

$(TOP_BUILD)/gp.done: $(TOP_BUILD)/gp.inputs $(TOP_BUILD)/floorplan.done
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call top_export,3_3_place_gp,gp)
	touch $@

# The clock tree starts from the placement that was repaired and given its
# scan enable tree, which the stock flow would leave aside.
$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.inputs $(TOP_BUILD)/gp.done
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call top_export,3_6_place_repair_timing,placed)
	touch $@

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.inputs $(TOP_BUILD)/place.done
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),$(TOP_LATE) $(TOP_CTS_ARGS) PRE_CTS_TCL=$(abspath tools/top_parts.tcl) do-4_1_cts do-4_cts)
	$(call top_export,4_cts,cts)
	touch $@

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/route.inputs $(TOP_BUILD)/cts.done
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),$(TOP_LATE) PRE_GLOBAL_ROUTE_TCL=$(abspath tools/hold_repair.tcl) do-5_1_grt)
	touch $@

$(TOP_BUILD)/route.done: $(TOP_BUILD)/grt.done
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),$(TOP_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	FIX_DB=$(TOP_RESULTS)/5_route.odb FIX_REPORT=$(TOP_BUILD)/chain_fix.txt \
	  $(call run_router_script,flow/mpd_top/chain_fix.tcl,$(TOP_BUILD)/chain_fix.log)
	grep -v '^routed again' $(TOP_BUILD)/chain_fix.txt
	DEF_DB=$(TOP_RESULTS)/5_route.odb DEF_OUT=$(TOP_BUILD)/route_fix.def \
	  $(call run_router_script,flow/common/db_to_def.tcl,$(TOP_BUILD)/route_fix_def.log)
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS=$(abspath $(TOP_SLICE_LEF)) EXTRACT_DEF=$(TOP_BUILD)/route_fix.def \
	  EXTRACT_SPEF=$(TOP_BUILD)/route_fix.spef openroad -no_splash -no_init -exit flow/common/extract.tcl \
	  > $(TOP_BUILD)/route_fix_extract.log 2>&1 || { tail -5 $(TOP_BUILD)/route_fix_extract.log; exit 1; }
	FIX_DB=$(TOP_RESULTS)/5_route.odb FIX_SPEF=$(TOP_BUILD)/route_fix.spef FIX_SDC=$(TOP_RESULTS)/5_route.sdc \
	  FIX_REPORT=$(TOP_BUILD)/route_fix.txt $(call run_router_script,flow/mpd_top/route_fix.tcl,$(TOP_BUILD)/route_fix.log)
	grep -v '^added\|^resized' $(TOP_BUILD)/route_fix.txt
	touch $@

# The final stage writes the database and DEF before extraction, which drops
# the router's patches. Sign-off reads the DEF.
$(TOP_BUILD)/final.def: $(TOP_BUILD)/route.done
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),$(TOP_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.def $@

# The slices' own GDS is merged in place of their abstracts, and the file is
# written again without the stream's dates, as the slice's is.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs $(TOP_BUILD)/final.def
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),$(TOP_LATE) do-gds)
	$(KLAYOUT_PYTHON) flow/common/gds_without_dates.py $(TOP_RESULTS)/6_final.gds $@

.PHONY: top-synth top-floorplan top-gp top-place top-cts top-grt top-route top-final top-gds
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.done
top-gp: $(TOP_BUILD)/gp.done
top-place: $(TOP_BUILD)/place.done
top-cts: $(TOP_BUILD)/cts.done
top-grt: $(TOP_BUILD)/grt.done
top-route: $(TOP_BUILD)/route.done
top-final: $(TOP_BUILD)/final.def
top-gds: $(TOP_BUILD)/final.gds

# REPORTS
$(TOP_BUILD)/placed_timing.log $(TOP_BUILD)/placed_triage.txt: THREADS := $(TOP_THREADS)

$(TOP_BUILD)/placed_timing.log: $(TOP_BUILD)/place.done
	RESULTS=$(TOP_RESULTS) STAGE=3_6_place_repair_timing SDC=$(TOP_SDC) VIEW_LIB=$(SLICE_LIB) SCRIPT=flow/common/timing.tcl \
	  $(call run_router_script,flow/mpd_top/with_slice.tcl,$@)
	grep -E '^worst slack|^tns' $@

# STAGE TIMING
# One corner a session with the slice's view of that corner: setup at SS,
# hold at FF.
$(TOP_BUILD)/%_timing_SS.log $(TOP_BUILD)/%_timing_FF.log: THREADS := $(TOP_THREADS)
TOP_STAGE_DB = $(if $(filter cts,$(1)),4_cts,$(if $(filter grt,$(1)),5_1_grt,$(if $(filter final,$(1)),6_final)))

$(TOP_BUILD)/%_timing_SS.log: $(TOP_BUILD)/%.done flow/common/timing.tcl
	RESULTS=$(TOP_RESULTS) STAGE=$(call TOP_STAGE_DB,$*) SDC=$(TOP_SDC) TIMING_CORNER=SS VIEW_LIB=$(SLICE_LIB) \
	  SCRIPT=flow/common/timing.tcl $(call run_router_script,flow/mpd_top/with_slice.tcl,$@)
	grep -E '^worst slack|^tns' $@

$(TOP_BUILD)/%_timing_FF.log: $(TOP_BUILD)/%.done flow/common/timing.tcl
	RESULTS=$(TOP_RESULTS) STAGE=$(call TOP_STAGE_DB,$*) SDC=$(TOP_SDC) TIMING_CORNER=FF VIEW_LIB=$(SLICE_LIB_FAST) \
	  SCRIPT=flow/common/timing.tcl $(call run_router_script,flow/mpd_top/with_slice.tcl,$@)
	grep -E '^worst slack|^tns' $@

.PHONY: top-cts-timing top-grt-timing
top-cts-timing: $(TOP_BUILD)/cts_timing_SS.log $(TOP_BUILD)/cts_timing_FF.log
top-grt-timing: $(TOP_BUILD)/grt_timing_SS.log $(TOP_BUILD)/grt_timing_FF.log

runs/mpd_top_placed.png: $(TOP_BUILD)/place.done flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_BUILD)/placed.def PICTURE=$@ WIDTH=800 \
	  VIEW_LEF=$(SLICE_LEF) SCRIPT=flow/common/picture.tcl openroad -exit flow/mpd_top/with_slice.tcl > $(TOP_BUILD)/picture.log 2>&1

runs/mpd_top_routed.png: $(TOP_BUILD)/final.def flow/common/picture.tcl scripts/png_palette.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(TOP_BUILD)/final.def \
	  PICTURE=$(abspath $(TOP_BUILD))/routed_full.png WIDTH=1000 VIEW_LEF=$(SLICE_LEF) SCRIPT=flow/common/picture.tcl \
	  openroad -exit flow/mpd_top/with_slice.tcl > $(TOP_BUILD)/routed_picture.log 2>&1
	$(PYTHON) scripts/png_palette.py $(TOP_BUILD)/routed_full.png $@ \
	  --note 'Generated by make top-routed-picture from the routed top; do not edit.'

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

.PHONY: top-timing top-triage top-picture top-routed-picture top-early top-check
top-routed-picture: runs/mpd_top_routed.png
top-timing: $(TOP_BUILD)/placed_timing.log
top-triage: $(TOP_BUILD)/placed_triage.txt
top-picture: runs/mpd_top_placed.png

top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/mpd_top.toml --early $(TOP_BUILD)/synth.v

# SIGN-OFF
# The whole run, on four jobs, with its log under the build folder. In the
# project's signoff target it follows the slice's run, whose verdict the
# top's levels check reads, and the flat timing follows it.
.PHONY: top-signoff top-signoff-after-slice
top-signoff: $(TOP_BUILD)/final.gds
	signoff run signoff/mpd_top.toml -j $(or $(SIGNOFF_JOBS),$(TOP_THREADS)) $(SIGNOFF_FLAGS) > $(TOP_BUILD)/signoff.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|SIGNOFF)' $(TOP_BUILD)/signoff.log; exit $$status

signoff: top-signoff-after-slice
top-signoff-after-slice: slice-signoff $(TOP_BUILD)/final.gds
	status=0; \
	$(MAKE) --no-print-directory top-signoff || status=1; \
	$(MAKE) --no-print-directory top-flat-timing || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The top's own checks on its placed and routed databases: floorplan and
# chains, the scan shift through the slices' and the top's chains, the
# SLVT share of each level and of the whole design, the clock arrivals and
# the scan enable timing flat with the slices.
.PHONY: top-own-checks slvt-share
top-own-checks: $(TOP_BUILD)/final.def
	$(MAKE) --no-print-directory top-check scan-shift-top slvt-share top-clock-arrivals
	$(MAKE) --no-print-directory scan-enable-timing SCAN_ENABLE_LEVELS=mpd_top

# Insertion delay and spread of each clock at the top's registers, port
# registers apart, with the slices' registers read flat beside them, from
# both levels' sign-off netlists and parasitics at SS and FF.
TOP_ARRIVALS := $(TOP_BUILD)/clock_arrivals
ARRIVAL_TOP_SIGNOFF := $(BUILD)/signoff/mpd_top
.PHONY: top-clock-arrivals
top-clock-arrivals:
	rm -rf $(TOP_ARRIVALS) && mkdir -p $(TOP_ARRIVALS)
	for corner in SS FF; do \
	  ARRIVAL_LEVEL=mpd_top ARRIVAL_CORNER=$$corner ARRIVAL_SLICE=$(BUILD)/signoff/mpd_slice \
	    ARRIVAL_TOP=$(ARRIVAL_TOP_SIGNOFF) ARRIVAL_REPORT=$(TOP_ARRIVALS)/$$corner.txt \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_TOOL) -threads $(TOP_THREADS) -exit scripts/clock_arrivals.tcl \
	    > $(TOP_ARRIVALS)/$$corner.log 2>&1 || { tail -30 $(TOP_ARRIVALS)/$$corner.log; exit 1; }; \
	  cat $(TOP_ARRIVALS)/$$corner.txt; \
	done

SLVT_TOP_DEF := $(TOP_BUILD)/final.def
slvt-share: $(BUILD)/mpd_slice/final.def $(SLVT_TOP_DEF)
	$(PYTHON) scripts/slvt_share.py --slice $(BUILD)/mpd_slice/final.def --top $(SLVT_TOP_DEF)

own-checks: top-own-checks

# FLAT TIMING
# The top and the eight slices as one netlist, from each level's final
# netlist and parasitics in its sign-off folder, both modes at SS and FF,
# one session each. Any session that fails fails the target.
TOP_FLAT := $(TOP_BUILD)/flat_timing
FLAT_TOP_SIGNOFF := $(BUILD)/signoff/mpd_top
.PHONY: top-flat-timing
top-flat-timing:
	rm -rf $(TOP_FLAT) && mkdir -p $(TOP_FLAT)
	status=0; for mode in func shift; do for corner in SS FF; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(FLAT_TOP_SIGNOFF) FLAT_SLICE=$(BUILD)/signoff/mpd_slice \
	    FLAT_REPORT=$(TOP_FLAT)/$${mode}_$${corner}.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_TOOL) -threads $(TOP_THREADS) -exit scripts/flat_timing.tcl > $(TOP_FLAT)/$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -h '^FLAT TIMING\|^mode ' $(TOP_FLAT)/$${mode}_$${corner}.log || { tail -5 $(TOP_FLAT)/$${mode}_$${corner}.log; status=1; }; \
	done; done; exit $$status
