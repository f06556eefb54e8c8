FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PYTHON ?= python3
export FLOW_HOME

.PHONY: all synth floorplan place ci ci-slice FORCE
all:

include tools/flow.mk
-include tools/top.mk
-include tools/verify.mk

# A macro that the tool include lacks would expand to nothing and skip its
# step without a word, so a missing one stops make at once.
TOOL_STEPS := run_synthesis synthesis_summary run_layout run_router_script run_equivalence run_placement_gate run_timing_report
$(foreach step,$(TOOL_STEPS),$(if $(value $(step)),,$(error tools/flow.mk defines no $(step))))

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so stages are redone on content, not on dates.
# $(1) stamp, $(2) input files
define content_stamp
$(1): FORCE $(2)
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $$(notdir $$(basename $$@)) changed"; fi
endef

# SLICE
SLICE_BUILD := $(BUILD)/mpd_slice
SLICE_LAYOUT := $(SLICE_BUILD)/layout
SLICE_RESULTS := $(SLICE_LAYOUT)/results/asap7/mpd_slice/base
SLICE_SOURCES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/mpd_slice.json"))["files"]))')
SLICE_SDC := constraints/mpd_slice_func.sdc
SLICE_CONFIG := flow/mpd_slice/config.mk
SLICE_FLOORPLAN_SCRIPTS := $(SLICE_CONFIG) flow/mpd_slice/outline.tcl flow/mpd_slice/macros.tcl flow/mpd_slice/pdn.tcl flow/common/scan_swap.tcl
SLICE_PLACE_SCRIPTS := $(SLICE_CONFIG) flow/mpd_slice/pins.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl
SLICE_CTS_SCRIPTS := flow/mpd_slice/clock.mk flow/common/wire_rc.tcl flow/common/sram_clock_detach.tcl flow/common/spare_release.tcl flow/common/post_cts.tcl \
  flow/common/scan_stitch.tcl flow/common/hold_classes.tcl $(SLICE_LATE_FILES)
SLICE_ROUTE_SCRIPTS := flow/mpd_slice/route.mk

$(eval $(call content_stamp,$(SLICE_BUILD)/synth.inputs,$(SLICE_SOURCES) tools/synth.tcl tools/flow.mk $(SLICE_SDC)))
$(eval $(call content_stamp,$(SLICE_BUILD)/floorplan.inputs,$(SLICE_BUILD)/synth.v $(SLICE_SDC) tools/flow.mk $(SLICE_FLOORPLAN_SCRIPTS)))
$(eval $(call content_stamp,$(SLICE_BUILD)/gp.inputs,$(SLICE_BUILD)/floorplan.inputs $(SLICE_PLACE_SCRIPTS)))
$(eval $(call content_stamp,$(SLICE_BUILD)/place.inputs,$(SLICE_BUILD)/gp.inputs))
$(eval $(call content_stamp,$(SLICE_BUILD)/cts.inputs,$(SLICE_BUILD)/place.inputs $(SLICE_CTS_SCRIPTS)))
$(eval $(call content_stamp,$(SLICE_BUILD)/route.inputs,$(SLICE_BUILD)/cts.inputs $(SLICE_ROUTE_SCRIPTS)))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.inputs
	$(call run_synthesis,mpd_slice,$(SLICE_BUILD),$(SLICE_SOURCES),$(SLICE_SDC))

$(SLICE_BUILD)/floorplan.done: $(SLICE_BUILD)/floorplan.inputs
	rm -rf $(SLICE_LAYOUT)
	$(call run_layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),do-yosys do-1_synth do-floorplan)
	touch $@

$(SLICE_BUILD)/gp.done: $(SLICE_BUILD)/gp.inputs $(SLICE_BUILD)/floorplan.done
	$(call run_layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	RESULTS=$(SLICE_RESULTS) STAGE=3_3_place_gp OUT=$(SLICE_BUILD)/gp \
	  $(call run_router_script,flow/common/export.tcl,$(SLICE_BUILD)/gp_export.log)
	touch $@

$(SLICE_BUILD)/place.done: $(SLICE_BUILD)/place.inputs $(SLICE_BUILD)/gp.done
	$(call run_layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	RESULTS=$(SLICE_RESULTS) STAGE=3_place OUT=$(SLICE_BUILD)/placed \
	  $(call run_router_script,flow/common/export.tcl,$(SLICE_BUILD)/placed_export.log)
	touch $@

$(SLICE_BUILD)/cts.done: $(SLICE_BUILD)/cts.inputs $(SLICE_BUILD)/place.done
	$(call run_layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),$(SLICE_LATE) do-4_1_cts do-4_cts)
	RESULTS=$(SLICE_RESULTS) STAGE=4_cts OUT=$(SLICE_BUILD)/cts \
	  $(call run_router_script,flow/common/export.tcl,$(SLICE_BUILD)/cts_export.log)
	touch $@

$(SLICE_BUILD)/grt.done: $(SLICE_BUILD)/route.inputs $(SLICE_BUILD)/cts.done
	$(call run_layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),$(SLICE_LATE) do-5_1_grt)
	touch $@

$(SLICE_BUILD)/route.done: $(SLICE_BUILD)/grt.done
	$(call run_layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),$(SLICE_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# The final stage writes the database and DEF before extraction, since
# extraction drops the router's patches. Sign-off reads the DEF.
$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/route.done
	$(call run_layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_BUILD)/final.v
	cp $(SLICE_RESULTS)/6_final.def $@

# The stream format stamps dates on every cell, so the GDS is written again
# without them and a rebuild gives the same file as the sign-off run read.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def flow/common/gds_without_dates.py
	$(call run_layout,$(SLICE_CONFIG),$(SLICE_LAYOUT),do-gds)
	$(KLAYOUT_PYTHON) flow/common/gds_without_dates.py $(SLICE_RESULTS)/6_final.gds $@

# VIEWS FOR THE TOP
# LEF and one Liberty file a corner, each written in a session of its own,
# into a new folder that is moved into place whole. The views time the
# slice on sign-off's own extraction of it, so that the top's sign-off, its
# flow and the hand-off see the slice as the slice's sign-off and flat
# timing do. The sign-off command's parasitics step alone writes that
# extraction, the same as its whole run does, and the top need not wait for
# the slice's whole run.
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_EXTRACTION := $(BUILD)/signoff/slice_extraction

$(SLICE_EXTRACTION)/parasitics/SS.spef: $(SLICE_BUILD)/final.gds
	mkdir -p $(dir $(SLICE_EXTRACTION))
	signoff run signoff/mpd_slice.toml --only parasitics -j $(THREADS) --out $(SLICE_EXTRACTION) \
	  > $(SLICE_EXTRACTION).log 2>&1 || { tail -5 $(SLICE_EXTRACTION).log; exit 1; }
	for corner in SS TT FF; do test -s $(SLICE_EXTRACTION)/parasitics/$$corner.spef || exit 1; done

# $(1) role, $(2) corner
define slice_view
	VIEW_ROLE=$(1) VIEW_CORNER=$(2) VIEW_DB=$(SLICE_RESULTS)/6_final.odb VIEW_SDC=$(SLICE_SDC) VIEW_OUT=$(SLICE_VIEWS).new \
	  VIEW_SPEF=$(SLICE_EXTRACTION)/parasitics/$(2).spef \
	  $(call run_router_script,flow/common/views.tcl,$(SLICE_VIEWS).new/$(1).log)
endef

$(SLICE_VIEWS)/mpd_slice.lef: $(SLICE_BUILD)/final.def $(SLICE_EXTRACTION)/parasitics/SS.spef flow/common/views.tcl \
    flow/common/clock_insertion.tcl $(SLICE_SDC)
	rm -rf $(SLICE_VIEWS).new && mkdir -p $(SLICE_VIEWS).new
	$(call slice_view,slow,SS)
	$(call slice_view,typical,TT)
	$(call slice_view,fast,FF)
	rm -rf $(SLICE_VIEWS) && mv $(SLICE_VIEWS).new $(SLICE_VIEWS)

.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-grt slice-route slice-final slice-gds slice-views
slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.done
slice-gp: $(SLICE_BUILD)/gp.done
slice-place: $(SLICE_BUILD)/place.done
slice-cts: $(SLICE_BUILD)/cts.done
slice-grt: $(SLICE_BUILD)/grt.done
slice-route: $(SLICE_BUILD)/route.done
slice-final: $(SLICE_BUILD)/final.def
slice-gds: $(SLICE_BUILD)/final.gds
slice-views: $(SLICE_VIEWS)/mpd_slice.lef

# The slice's Liberty views are written with its LEF, and the top's stages
# wait for them under make -j.
$(foreach role,slow typical fast,$(SLICE_VIEWS)/mpd_slice_$(role).lib $(SLICE_VIEWS)/mpd_slice_$(role).insertion): $(SLICE_VIEWS)/mpd_slice.lef ;

all: slice-place slice-timing slice-picture slice-placed-check slice-gds
TOP_ALL ?= $(if $(wildcard tools/top.mk),top-place top-timing top-picture top-gds eco-gds)
all: $(TOP_ALL)
synth: slice-synth
floorplan: slice-floorplan
place: slice-place

$(SLICE_BUILD)/placed_timing.log: $(SLICE_BUILD)/place.done
	$(call run_timing_report,$(SLICE_RESULTS),3_place,$@,$(SLICE_SDC))

# Behind the tree, setup at the slow corner and hold at the fast one.
$(SLICE_BUILD)/cts_timing_%.log: $(SLICE_BUILD)/cts.done flow/common/timing.tcl
	$(call run_timing_report,$(SLICE_RESULTS),4_cts,$@,$(SLICE_SDC),$*)

runs/mpd_slice_placed.png: $(SLICE_BUILD)/place.done flow/common/picture.tcl scripts/png_palette.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(SLICE_BUILD)/placed.def \
	  PICTURE=$(abspath $(SLICE_BUILD))/placed_full.png WIDTH=900 \
	  openroad -exit flow/common/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1
	$(PYTHON) scripts/png_palette.py $(SLICE_BUILD)/placed_full.png $@ \
	  --note 'Generated by make slice-picture from the placed slice; do not edit.'

runs/mpd_slice_routed.png: $(SLICE_BUILD)/final.def flow/common/picture.tcl scripts/png_palette.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(SLICE_BUILD)/final.def \
	  PICTURE=$(abspath $(SLICE_BUILD))/routed_full.png WIDTH=900 \
	  openroad -exit flow/common/picture.tcl > $(SLICE_BUILD)/routed_picture.log 2>&1
	$(PYTHON) scripts/png_palette.py $(SLICE_BUILD)/routed_full.png $@ \
	  --note 'Generated by make slice-routed-picture from the routed slice; do not edit.'

.PHONY: slice-timing slice-cts-timing slice-picture slice-routed-picture slice-floorplan-check slice-placed-check slice-equivalence slice-early
slice-timing: $(SLICE_BUILD)/placed_timing.log
slice-cts-timing: $(SLICE_BUILD)/cts_timing_SS.log $(SLICE_BUILD)/cts_timing_FF.log
slice-picture: runs/mpd_slice_placed.png
slice-routed-picture: runs/mpd_slice_routed.png

# SLICE CHECKS
slice-floorplan-check: $(SLICE_BUILD)/gp.done
	$(PYTHON) scripts/check_floorplan.py --def $(SLICE_BUILD)/gp.def --config $(SLICE_CONFIG) --global-placement

slice-placed-check: $(SLICE_BUILD)/place.done
	$(PYTHON) scripts/check_floorplan.py --def $(SLICE_BUILD)/placed.def --config $(SLICE_CONFIG)

slice-equivalence: $(SLICE_BUILD)/gp.done
	$(call run_equivalence,mpd_slice,$(SLICE_BUILD)/equivalence,$(SLICE_SOURCES),$(SLICE_BUILD)/gp.noscan.v)

slice-early: $(SLICE_BUILD)/gp.done
	signoff run signoff/mpd_slice.toml --early $(SLICE_BUILD)/gp.def

ci-slice: $(SLICE_BUILD)/gp.done
	$(call run_placement_gate,$(SLICE_RESULTS),3_3_place_gp,$(SLICE_BUILD)/gp,$(SLICE_SDC))
	$(MAKE) --no-print-directory slice-floorplan-check slice-equivalence slice-early

# SIGN-OFF
# The slice's whole run, with its views built for the top. The top's make
# include can add its own run to the signoff target, after this one.
.PHONY: signoff slice-signoff
slice-signoff: $(SLICE_BUILD)/final.gds $(SLICE_VIEWS)/mpd_slice.lef
	signoff run signoff/mpd_slice.toml -j $(or $(SIGNOFF_JOBS),$(THREADS)) $(SIGNOFF_FLAGS) > $(SLICE_BUILD)/signoff.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|SIGNOFF)' $(SLICE_BUILD)/signoff.log; exit $$status

signoff: slice-signoff

# OWN CHECKS
# The project's checks on each routed level, run by the signoff target after
# the sign-off command: the placed floorplan, the scan shift through every
# chain, the four-state reset run, the clock arrivals and the scan enable
# timing. The top's make include adds its own.
.PHONY: own-checks slice-own-checks
slice-own-checks: $(SLICE_BUILD)/final.def
	$(MAKE) --no-print-directory slice-placed-check scan-shift four-state slice-clock-arrivals
	$(MAKE) --no-print-directory scan-enable-timing SCAN_ENABLE_LEVELS=mpd_slice

# Insertion delay and spread of each clock at the registers, port registers
# apart, from the slice's sign-off netlist and parasitics at SS and FF.
SLICE_ARRIVALS := $(SLICE_BUILD)/clock_arrivals
.PHONY: slice-clock-arrivals
slice-clock-arrivals:
	rm -rf $(SLICE_ARRIVALS) && mkdir -p $(SLICE_ARRIVALS)
	for corner in SS FF; do \
	  ARRIVAL_LEVEL=mpd_slice ARRIVAL_CORNER=$$corner ARRIVAL_SLICE=$(BUILD)/signoff/mpd_slice \
	    ARRIVAL_REPORT=$(SLICE_ARRIVALS)/$$corner.txt \
	    $(call run_router_script,scripts/clock_arrivals.tcl,$(SLICE_ARRIVALS)/$$corner.log); \
	  cat $(SLICE_ARRIVALS)/$$corner.txt; \
	done

# Hold slack by endpoint at FF, from the estimate that the repair at global
# route uses and from sign-off's extraction of the routed slice. The largest
# loss between them sets the slice's hold margin (flow/mpd_slice/clock.mk).
SLICE_HOLD_GAP := $(SLICE_BUILD)/hold_gap
.PHONY: slice-hold-gap
slice-hold-gap:
	rm -rf $(SLICE_HOLD_GAP) && mkdir -p $(SLICE_HOLD_GAP)
	GAP_SOURCE=estimate GAP_DB=$(SLICE_RESULTS)/5_1_grt.odb GAP_SDC=$(SLICE_SDC) GAP_OUT=$(SLICE_HOLD_GAP)/estimate.txt \
	  $(call run_router_script,scripts/hold_gap.tcl,$(SLICE_HOLD_GAP)/estimate.log)
	GAP_SOURCE=spef GAP_DB=$(SLICE_RESULTS)/6_final.odb GAP_SDC=$(SLICE_SDC) GAP_SPEF=$(BUILD)/signoff/mpd_slice/parasitics/FF.spef \
	  GAP_OUT=$(SLICE_HOLD_GAP)/signoff.txt $(call run_router_script,scripts/hold_gap.tcl,$(SLICE_HOLD_GAP)/signoff.log)
	$(PYTHON) scripts/hold_gap.py --estimate $(SLICE_HOLD_GAP)/estimate.txt --signoff $(SLICE_HOLD_GAP)/signoff.txt

own-checks: slice-own-checks

# SPARE CELLS
# Clusters, ties, clocks, chains and reach of each routed level's spares
# (doc/spares.rst). The reach limit is that of the plan plus 10 um for the
# cells that the tree and the repairs add after the spares are placed. A
# revision names the spares that it connects.
SPARE_LEFS := $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(1) level, $(2) DEF, $(3) reach in um, $(4) spares in use
define spare_check
	$(PYTHON) scripts/spare_cells.py --def $(2) $(SPARE_LEFS) --level $(1) --max-reach $(3) --used '$(4)' \
	  > $(BUILD)/spares_$(1).txt; status=$$?; cat $(BUILD)/spares_$(1).txt; exit $$status
endef

.PHONY: slice-spare-check top-spare-check eco-spare-check
slice-spare-check: $(SLICE_BUILD)/final.def scripts/spare_cells.py
	$(call spare_check,mpd_slice,$<,50,)

top-spare-check: $(BUILD)/mpd_top/final.def scripts/spare_cells.py
	$(call spare_check,mpd_top,$<,60,)

eco-spare-check: $(BUILD)/eco/final.def scripts/spare_cells.py
	$(call spare_check,mpd_top_eco,$<,60,)

# The metal-only revision connects the spares that its patch report lists.
.PHONY: metal-spare-check
metal-spare-check: $(BUILD)/metal/final.def scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py --def $< $(SPARE_LEFS) --level mpd_top_metal --max-reach 60 \
	  --used "$$(grep '^spare ' $(BUILD)/metal/patch.txt | cut -d' ' -f2 | tr '\n' ' ')" \
	  > $(BUILD)/spares_mpd_top_metal.txt; status=$$?; cat $(BUILD)/spares_mpd_top_metal.txt; exit $$status

own-checks: slice-spare-check top-spare-check

# SCAN ENABLE TIMING
# Sign-off holds scan_en in both modes, so its change between shift and
# capture is timed here, at SS and FF, from the port to the SE pins of each
# shift clock's registers and clock gates, with the budgets of the
# integration notes (section Test). The top and the ECO top are timed flat
# and also check that the enable reaches every slice pin no sooner than the
# slice's budget assumes. Each level's own checks run it for that level.
# The router's shell times it, since the top took 41 s a corner there and
# 362 s in OpenROAD, on one thread each.
SCAN_ENABLE := $(BUILD)/scan_enable
SCAN_ENABLE_SIGNOFF := $(BUILD)/signoff
SCAN_ENABLE_LEVELS := mpd_slice mpd_top mpd_top_eco
SCAN_ENABLE_CORNERS := SS FF
SCAN_ENABLE_SCRIPT := scripts/scan_enable_timing.tcl

.PHONY: scan-enable-timing
scan-enable-timing: $(SCAN_ENABLE_SCRIPT)
	mkdir -p $(SCAN_ENABLE)
	for level in $(SCAN_ENABLE_LEVELS); do for corner in $(SCAN_ENABLE_CORNERS); do \
	  rm -f $(SCAN_ENABLE)/$${level}_$$corner.*; \
	  ENABLE_LEVEL=$$level ENABLE_CORNER=$$corner ENABLE_SLICE=$(SCAN_ENABLE_SIGNOFF)/mpd_slice \
	    ENABLE_TOP=$(SCAN_ENABLE_SIGNOFF)/$$level ENABLE_REPORT=$(SCAN_ENABLE)/$${level}_$$corner.txt \
	    $(call run_router_script,$(SCAN_ENABLE_SCRIPT),$(SCAN_ENABLE)/$${level}_$$corner.log); \
	  cat $(SCAN_ENABLE)/$${level}_$$corner.txt; \
	done; done

# HAND-OFF VIEWS
# Each level's GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist
# and stand-alone constraints of both modes, in build/handoff/<level>, with a
# list of their hashes. The LEF comes from the flow's views, which the top's
# layout and sign-off read and which stay as they are.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_CORNERS := SS TT FF

# Every top revision is handed off as mpd_top, from its routed build folder
# and the flow variant that holds its database. A build that lacks one
# revision's layout takes HANDOFF_TOPS without it.
HANDOFF_TOPS := mpd_top mpd_top_eco mpd_top_metal
handoff_build_mpd_top := $(TOP_BUILD)
handoff_build_mpd_top_eco := $(BUILD)/eco
handoff_build_mpd_top_metal := $(BUILD)/metal
handoff_variant_mpd_top := base
handoff_variant_mpd_top_eco := eco
handoff_variant_mpd_top_metal := metal
handoff_build = $(handoff_build_$(1))
TOP_HANDOFF_VIEWS := $(TOP_BUILD)/views
ECO_HANDOFF_VIEWS := $(BUILD)/eco/views

define newline


endef

# $(1) role, $(2) corner, $(3) database, $(4) views folder
define top_view
	VIEW_ROLE=$(1) VIEW_CORNER=$(2) VIEW_DB=$(3) VIEW_SDC=$(TOP_SDC) VIEW_OUT=$(4).new \
	  VIEW_MACRO_LIBS=$(SLICE_VIEWS)/mpd_slice_$(1).lib \
	  $(call run_router_script,flow/common/views.tcl,$(4).new/$(1).log)
endef

# $(1) database, $(2) views folder
define top_views
	rm -rf $(2).new && mkdir -p $(2).new
	$(call top_view,slow,SS,$(1),$(2))
	$(call top_view,typical,TT,$(1),$(2))
	$(call top_view,fast,FF,$(1),$(2))
	rm -rf $(2) && mv $(2).new $(2)
endef

define top_views_rule
$(call handoff_build,$(1))/views/mpd_top.lef: THREADS := $(TOP_THREADS)
$(call handoff_build,$(1))/views/mpd_top.lef: $(call handoff_build,$(1))/final.def $(SLICE_VIEWS)/mpd_slice.lef \
	  flow/common/views.tcl $(TOP_SDC)
	$$(call top_views,$(TOP_LAYOUT)/results/asap7/mpd_top/$(handoff_variant_$(1))/6_final.odb,$(call handoff_build,$(1))/views)
endef
$(foreach top,$(HANDOFF_TOPS),$(eval $(call top_views_rule,$(top))))

# STAND-ALONE CONSTRAINTS
# The flow's constraints count each port budget from the register nearest
# the mean clock arrival, which the sign-off command's at_mean_arrival
# finds, and a chip's timer has no such procedure. Each mode is therefore
# read on the routed level with sign-off's parasitics of every corner, and
# written out again with that register's clock pin named. A fresh session
# of the timer then reads the file alone and must hold exactly its commands.
# $(1) level, $(2) netlist, $(3) sign-off parasitics with @CORNER@ for the
# corner, $(4) the flow's SDC, $(5) the stand-alone SDC, $(6) LEF and
# $(7) Liberty (with @CORNER@) of the hardened blocks inside the level
define standalone_sdc
	STANDALONE_DESIGN=$(1) STANDALONE_NETLIST=$(2) STANDALONE_SPEF=$(3) STANDALONE_SDC=$(4) STANDALONE_OUT=$(5) \
	  STANDALONE_CORNERS='$(HANDOFF_CORNERS)' STANDALONE_MACRO_LEFS='$(6)' STANDALONE_MACRO_LIBS='$(7)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -no_init -threads 1 -exit scripts/standalone_sdc.tcl \
	  > $(HANDOFF_LOGS)/$(subst /,_,$(5)).log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(subst /,_,$(5)).log; exit 1; }
	HANDOFF_DESIGN=$(1) HANDOFF_NETLIST=$(2) HANDOFF_SDC=$(5) HANDOFF_CORNER=SS HANDOFF_MACRO_LIBS='$(subst @CORNER@,SS,$(7))' \
	  HANDOFF_CHECK=$(HANDOFF_LOGS)/$(subst /,_,$(5)).check PLATFORM_DIR=$(PLATFORM_DIR) \
	  sta -no_splash -threads 1 -exit scripts/handoff_timing.tcl > $(HANDOFF_LOGS)/$(subst /,_,$(5)).check.log 2>&1 \
	  || { rm -f $(5); tail -5 $(HANDOFF_LOGS)/$(subst /,_,$(5)).check.log; exit 1; }
	grep -h 'STANDALONE SDC DONE' $(HANDOFF_LOGS)/$(subst /,_,$(5)).log
endef

handoff_spef = $(BUILD)/signoff/$(1)/parasitics/@CORNER@.spef
handoff_spef_files = $(foreach corner,$(HANDOFF_CORNERS),$(subst @CORNER@,$(corner),$(call handoff_spef,$(1))))

# The parasitics handed off are sign-off's extraction of each corner, the
# same that the stand-alone constraints were checked with and the Liberty
# views were written from.
# $(1) level, $(2) its build folder, $(3) the flow's views, for the LEF,
# $(4) its sign-off parasitics with @CORNER@, $(5) LEF and $(6) Liberty (with
# @CORNER@) of the hardened blocks inside it, $(7) the revision's folder
define handoff_level
	mkdir -p $(HANDOFF)/$(7)
	cp $(2)/final.gds $(HANDOFF)/$(7)/$(1).gds
	cp $(2)/final.v $(HANDOFF)/$(7)/$(1).v
	cp $(3)/$(1).lef $(HANDOFF)/$(7)/$(1).lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_VIEWS)/$(7)/$(1)_$$corner.lib $(HANDOFF)/$(7)/$(1)_$$corner.lib; \
	  cp $(HANDOFF_VIEWS)/$(7)/$(1)_$${corner}_early.lib $(HANDOFF)/$(7)/$(1)_$${corner}_early.lib; \
	  cp $(subst @CORNER@,$$corner,$(4)) $(HANDOFF)/$(7)/$(1)_$$corner.spef; \
	done
	$(call standalone_sdc,$(1),$(2)/final.v,$(4),constraints/$(1)_func.sdc,$(HANDOFF)/$(7)/$(1)_func.sdc,$(5),$(6))
	$(call standalone_sdc,$(1),$(2)/final.v,$(4),constraints/$(1)_shift.sdc,$(HANDOFF)/$(7)/$(1)_shift.sdc,$(5),$(6))
endef

# HAND-OFF LIBERTY
# Each level's Liberty is written from sign-off's netlist, parasitics and
# Liberty files, one corner a session, in build/handoff_views/<revision>.
# The top's take the slice's hand-off view of the same corner for its eight
# macros. The view keeps the mode's case analysis, which removes only the
# arcs of scan_en, so each corner is written in both modes and the two views
# must agree. The functional one is kept and serves both modes. The clock
# gates see scan_en too, so the latest clock tree path of a view may differ
# between the modes by a fraction of a picosecond (0.19 ps at FF on the slice
# of release 1.1): the views must agree within 0.5 ps.
# The timer's model holds one value for each check, taken at an input with no
# slew, and counts an output's load at its last driver only. Every check and
# clock-to-output arc of the model is therefore replaced by a table over input
# transition or load, characterized on the level's own netlists and sign-off
# parasitics, the top's with its eight slices, in a session of its own for each
# mode and corner.
# The chip's timer lumps an input pin's capacitance at its driver, where the
# real wire's resistance shields most of it. Each data input's capacitance
# is therefore the lumped load at which the budget's BUFx2 gives the pin the
# delay and, through the pin's check table, the slew that it gives through the
# wire in flat timing, on each edge for the late and the early view, from a
# session of each corner. INPUT_CAPACITANCE_FIT=delay fits the delay alone.
HANDOFF_VIEWS := $(BUILD)/handoff_views
HANDOFF_VIEW_SCRIPTS := scripts/handoff_view.tcl scripts/same_view.py scripts/view_tables.py
HANDOFF_REVISIONS := mpd_slice $(HANDOFF_TOPS)
INPUT_CAPACITANCE_FIT := check
PORT_TABLE_SCRIPTS := scripts/port_tables.tcl scripts/flat_design.tcl
PORT_TRANSITIONS := 1 2 4 8 16 32 64 128 256
PORT_LOADS := 1 2 4 8 16 32
handoff_cell = $(if $(filter mpd_slice,$(1)),mpd_slice,mpd_top)
flat_inputs = $(BUILD)/signoff/$(1)/layout/final.v $(call handoff_spef_files,$(1)) \
  $(if $(filter mpd_slice,$(1)),,$(BUILD)/signoff/mpd_slice/layout/final.v $(call handoff_spef_files,mpd_slice))

# $(1) revision, $(2) mode, $(3) corner, $(4) tables
define port_tables
	TABLE_LEVEL=$(call handoff_cell,$(1)) TABLE_SIGNOFF=$(BUILD)/signoff/$(1) TABLE_SLICE=$(BUILD)/signoff/mpd_slice \
	  TABLE_MODE=$(2) TABLE_CORNER=$(3) TABLE_SDC=constraints/$(call handoff_cell,$(1))_$(2).sdc \
	  TABLE_SLICE_SDC=constraints/mpd_slice_$(2).sdc TABLE_TRANSITIONS='$(PORT_TRANSITIONS)' TABLE_LOADS='$(PORT_LOADS)' \
	  TABLE_OUT=$(4) sta -no_splash -threads 1 -exit scripts/port_tables.tcl > $(4).log 2>&1 \
	  || { tail -5 $(4).log; exit 1; }
	grep -h 'PORT TABLES DONE' $(4).log
endef

# Tables of one mode and corner, named <cell>_<corner>.<mode>.tables.
define port_table_rule
$(HANDOFF_VIEWS)/$(1)/$(call handoff_cell,$(1))_%.tables: $(call flat_inputs,$(1)) $(PORT_TABLE_SCRIPTS) \
	  constraints/$(call handoff_cell,$(1))_func.sdc constraints/$(call handoff_cell,$(1))_shift.sdc
	mkdir -p $$(dir $$@)
	$$(call port_tables,$(1),$$(word 2,$$(subst ., ,$$*)),$$(word 1,$$(subst ., ,$$*)),$$@)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call port_table_rule,$(revision))))

# Capacitance figures of one corner, named <cell>_<corner>.capacitance. The
# port nets lie in the level's own extraction, so the slices' parasitics are
# not read, and the functional mode serves both.
define input_capacitance_rule
$(HANDOFF_VIEWS)/$(1)/$(call handoff_cell,$(1))_%.capacitance: $(call flat_inputs,$(1)) scripts/input_capacitance.tcl \
	  scripts/flat_design.tcl constraints/$(call handoff_cell,$(1))_func.sdc
	mkdir -p $$(dir $$@)
	CAP_LEVEL=$(call handoff_cell,$(1)) CAP_CORNER=$$* CAP_SIGNOFF=$(BUILD)/signoff/$(1) CAP_SLICE=$(BUILD)/signoff/mpd_slice \
	  CAP_SDC=constraints/$(call handoff_cell,$(1))_func.sdc CAP_TRANSITIONS='$(PORT_TRANSITIONS)' CAP_OUT=$$@ \
	  sta -no_splash -threads 1 -exit scripts/input_capacitance.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	grep -h 'INPUT CAPACITANCE DONE' $$@.log
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call input_capacitance_rule,$(revision))))
.SECONDARY: $(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_VIEWS)/$(revision)/$(call handoff_cell,$(revision))_$(corner).func.tables \
  $(HANDOFF_VIEWS)/$(revision)/$(call handoff_cell,$(revision))_$(corner).shift.tables \
  $(HANDOFF_VIEWS)/$(revision)/$(call handoff_cell,$(revision))_$(corner).capacitance))

# $(1) level, $(2) mode, $(3) corner, $(4) netlist, $(5) sign-off folder,
# $(6) view, $(7) LEF and $(8) Liberty of the hardened block inside
define handoff_view_session
	HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_NETLIST=$(4) HANDOFF_SIGNOFF=$(5) \
	  HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_OUT=$(6) HANDOFF_MACRO_LEF=$(7) HANDOFF_MACRO_LIB=$(8) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -no_init -threads 1 -exit scripts/handoff_view.tcl \
	  > $(basename $(6)).log 2>&1 || { tail -5 $(basename $(6)).log; exit 1; }
	grep -h 'HANDOFF VIEW DONE' $(basename $(6)).log
	$(PYTHON) scripts/view_tables.py --model $(6) --tables $(basename $(6)).tables \
	  --capacitance $(basename $(basename $(6))).capacitance --fit $(INPUT_CAPACITANCE_FIT) \
	  --out $(6) --early-out $(basename $(6))_early.lib
endef

# Each session also writes the early view beside the view and the clock
# arrivals at sign-off's reference pins, which the comparison with sign-off
# reads.
# $(1) level, $(2) corner, $(3) netlist, $(4) sign-off folder, $(5) view,
# $(6) LEF and $(7) Liberty of the hardened block inside
define handoff_view
	mkdir -p $(dir $(5))
	$(call handoff_view_session,$(1),func,$(2),$(3),$(4),$(basename $(5)).func.lib,$(6),$(7))
	$(call handoff_view_session,$(1),shift,$(2),$(3),$(4),$(basename $(5)).shift.lib,$(6),$(7))
	$(PYTHON) scripts/same_view.py --tolerance 0.5 $(basename $(5)).func.lib $(basename $(5)).shift.lib
	$(PYTHON) scripts/same_view.py --tolerance 0.5 $(basename $(5)).func_early.lib $(basename $(5)).shift_early.lib
	mv $(basename $(5)).func_early.lib $(basename $(5))_early.lib
	mv $(basename $(5)).func.lib $(5)
	rm $(basename $(5)).shift.lib $(basename $(5)).shift_early.lib
endef

$(HANDOFF_VIEWS)/mpd_slice/mpd_slice_%.lib: $(SLICE_BUILD)/final.v $(BUILD)/signoff/mpd_slice/parasitics/%.spef \
	  $(HANDOFF_VIEWS)/mpd_slice/mpd_slice_%.func.tables $(HANDOFF_VIEWS)/mpd_slice/mpd_slice_%.shift.tables \
	  $(HANDOFF_VIEWS)/mpd_slice/mpd_slice_%.capacitance constraints/mpd_slice_func.sdc constraints/mpd_slice_shift.sdc \
	  $(HANDOFF_VIEW_SCRIPTS)
	$(call handoff_view,mpd_slice,$*,$<,$(BUILD)/signoff/mpd_slice,$@,,)

define top_lib_rule
$(HANDOFF_VIEWS)/$(1)/mpd_top_%.lib: $(call handoff_build,$(1))/final.v $(BUILD)/signoff/$(1)/parasitics/%.spef \
	  $(HANDOFF_VIEWS)/$(1)/mpd_top_%.func.tables $(HANDOFF_VIEWS)/$(1)/mpd_top_%.shift.tables \
	  $(HANDOFF_VIEWS)/$(1)/mpd_top_%.capacitance $(HANDOFF_VIEWS)/mpd_slice/mpd_slice_%.lib $(SLICE_VIEWS)/mpd_slice.lef \
	  constraints/mpd_top_func.sdc constraints/mpd_top_shift.sdc $(HANDOFF_VIEW_SCRIPTS)
	$$(call handoff_view,mpd_top,$$*,$$<,$(BUILD)/signoff/$(1),$$@,$(SLICE_VIEWS)/mpd_slice.lef,$(HANDOFF_VIEWS)/mpd_slice/mpd_slice_$$*.lib)
endef
$(foreach top,$(HANDOFF_TOPS),$(eval $(call top_lib_rule,$(top))))

handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(1)/$(2)_$(corner).lib)
HANDOFF_LIBS := $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_libs,$(revision),$(call handoff_cell,$(revision))))

# VIEWS AGAINST SIGN-OFF
# Every port slack of each hand-off view in a wrapper that holds one instance
# of it, timed with sign-off's constraints of each mode and corner, against
# the level's sign-off run. Besides the budget's BUFx2 driver and 5 fF loads,
# each session times the view with half and with twice the input transition
# that the driver gives at the level's median data input in flat timing
# (11, 7 and 5 ps at SS, TT and FF in the slice, 54, 36 and 27 ps at the top,
# whose inputs have longer wires), and with half and twice the load.
HANDOFF_SLACKS := $(BUILD)/handoff_slacks
VIEW_SLACK_SCRIPTS := scripts/view_port_slacks.py scripts/view_port_slacks.tcl
HANDOFF_CONDITIONS_mpd_slice_SS := half:5.5:2.5 double:22:10
HANDOFF_CONDITIONS_mpd_slice_TT := half:3.5:2.5 double:14:10
HANDOFF_CONDITIONS_mpd_slice_FF := half:2.5:2.5 double:10:10
HANDOFF_CONDITIONS_mpd_top_SS := half:27:2.5 double:108:10
HANDOFF_CONDITIONS_mpd_top_TT := half:18:2.5 double:72:10
HANDOFF_CONDITIONS_mpd_top_FF := half:13.5:2.5 double:54:10
HANDOFF_MODES := func shift
HANDOFF_SESSIONS := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(revision)/$(mode)_$(corner))))
handoff_apart = $(if $(filter mpd_slice,$(1)),,--apart 'rst_n fe_rst_n')

# One mode and corner of one revision, named <mode>_<corner>.txt, with the
# reports of every condition beside it.
define view_slack_rule
$(HANDOFF_SLACKS)/$(1)/%.txt: $(call handoff_libs,$(1),$(call handoff_cell,$(1))) $(VIEW_SLACK_SCRIPTS)
	mkdir -p $$(dir $$@)
	$(PYTHON) scripts/view_port_slacks.py --level $(1) --design $(call handoff_cell,$(1)) \
	  --view $(HANDOFF_VIEWS)/$(1)/$(call handoff_cell,$(1))_@CORNER@.lib \
	  --early-view $(HANDOFF_VIEWS)/$(1)/$(call handoff_cell,$(1))_@CORNER@_early.lib \
	  --arrivals $(HANDOFF_VIEWS)/$(1)/$(call handoff_cell,$(1))_@CORNER@.@MODE@.reference $(call handoff_apart,$(1)) \
	  --signoff $(BUILD)/signoff/$(1) --work $$(dir $$@) --platform $(PLATFORM_DIR) \
	  --modes $$(word 1,$$(subst _, ,$$*)) --corners $$(word 2,$$(subst _, ,$$*)) \
	  --conditions '$$(HANDOFF_CONDITIONS_$(call handoff_cell,$(1))_$$(word 2,$$(subst _, ,$$*)))' > $$@.draft || { cat $$@.draft; exit 1; }
	mv $$@.draft $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call view_slack_rule,$(revision))))

HANDOFF_SLACK_REPORTS := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_SLACKS)/$(session).txt)

.PHONY: handoff-libs handoff-slacks
handoff-libs: $(HANDOFF_LIBS)

handoff-slacks: $(HANDOFF_SLACK_REPORTS)
	cat $(HANDOFF_SLACK_REPORTS)

# FLAT TIMING OF THE PORTS
# Each port's worst slack in flat timing, with sign-off's port budgets, in
# both modes at SS, TT and FF, with the budget's drive and loads and in the
# conditions of the views' comparison. The slice is timed with its own
# parasitics, and each top with its eight slices. The comparison reads the
# views' reports of make handoff-slacks. OpenSTA times it: it takes an
# output's hold budget from the reference pin's early clock arrival, as
# sign-off does, and it joins the two halves of each net at a slice pin,
# which OpenROAD's hierarchical link left without wire (tools/README.rst).
FLAT_PORTS := $(BUILD)/flat_ports
FLAT_PORT_SCRIPTS := scripts/flat_port_slacks.tcl scripts/flat_design.tcl

define flat_port_rule
$(FLAT_PORTS)/$(1)/%.tsv: $(call flat_inputs,$(1)) $(FLAT_PORT_SCRIPTS) \
	  constraints/$(call handoff_cell,$(1))_func.sdc constraints/$(call handoff_cell,$(1))_shift.sdc
	mkdir -p $$(dir $$@)
	FLAT_LEVEL=$(call handoff_cell,$(1)) FLAT_MODE=$$(word 1,$$(subst _, ,$$*)) FLAT_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  FLAT_SIGNOFF=$(BUILD)/signoff/$(1) FLAT_SLICE=$(BUILD)/signoff/mpd_slice \
	  FLAT_SLICE_SDC=constraints/mpd_slice_$$(word 1,$$(subst _, ,$$*)).sdc \
	  FLAT_CONDITIONS='$$(HANDOFF_CONDITIONS_$(call handoff_cell,$(1))_$$(word 2,$$(subst _, ,$$*)))' \
	  PORTS_SIGNOFF=$(BUILD)/signoff/$(1)/timing/$$(word 1,$$(subst _, ,$$*))/$$(word 2,$$(subst _, ,$$*))/sta.tsv \
	  PORTS_OUT=$$@ sta -no_splash -threads 1 -exit scripts/flat_port_slacks.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -5 $$(basename $$@).log; exit 1; }
	grep -h '^FLAT PORTS' $$(basename $$@).log
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call flat_port_rule,$(revision))))

FLAT_PORT_TABLES := $(foreach session,$(HANDOFF_SESSIONS),$(FLAT_PORTS)/$(session).tsv)

.PHONY: flat-port-slacks
flat-port-slacks: $(FLAT_PORT_TABLES) $(HANDOFF_SLACK_REPORTS) scripts/flat_port_compare.py
	status=0; for session in $(HANDOFF_SESSIONS); do \
	  revision=$${session%/*}; name=$${session#*/}; mode=$${name%_*}; corner=$${name#*_}; \
	  apart=$$(test $$revision = mpd_slice || echo 'rst_n fe_rst_n'); \
	  $(PYTHON) scripts/flat_port_compare.py --label "$$revision $$mode $$corner" --apart "$$apart" \
	    --signoff $(BUILD)/signoff/$$revision/timing/$$mode/$$corner/sta.tsv \
	    --view $(HANDOFF_SLACKS)/$$session.tsv --flat $(FLAT_PORTS)/$$session.tsv || status=1; \
	done; exit $$status

# VIEWS AGAINST FLAT TIMING
# Every port of every view must lie within 5 ps of flat timing with the
# budget's drive and loads, and read no more than 5 ps more slack than flat
# timing in the other conditions.
HANDOFF_BOUNDS := $(BUILD)/handoff_bounds
session_revision = $(patsubst %/,%,$(dir $(1)))
session_mode = $(word 1,$(subst _, ,$(notdir $(1))))
session_corner = $(word 2,$(subst _, ,$(notdir $(1))))
bounds_session = $(call session_revision,$(1)):$(call session_mode,$(1)):$(call session_corner,$(1)):$(strip \
  )$(BUILD)/signoff/$(call session_revision,$(1))/timing/$(call session_mode,$(1))/$(call session_corner,$(1))/sta.tsv:$(strip \
  )$(HANDOFF_SLACKS)/$(1).tsv:$(FLAT_PORTS)/$(1).tsv

.PHONY: handoff-bounds
handoff-bounds: $(HANDOFF_SLACK_REPORTS) $(FLAT_PORT_TABLES) scripts/handoff_bounds.py
	mkdir -p $(HANDOFF_BOUNDS)
	$(PYTHON) scripts/handoff_bounds.py --conditions 'half double' --tolerance 5 \
	  --ports $(HANDOFF_BOUNDS)/ports.tsv --summary $(HANDOFF_BOUNDS)/summary.tsv --groups $(HANDOFF_BOUNDS)/groups.tsv \
	  $(foreach session,$(HANDOFF_SESSIONS),--session $(call bounds_session,$(session)))

.PHONY: handoff top-views eco-views
top-views: $(TOP_HANDOFF_VIEWS)/mpd_top.lef
eco-views: $(ECO_HANDOFF_VIEWS)/mpd_top.lef

# The slice and every top revision of HANDOFF_TOPS: the base top, the top
# with the hysteresis change in mpd_top_eco and the metal-only revision in
# mpd_top_metal, whose slices are the same. Sign-off's parasitics have no
# rule here, so make stops where a level has not been through sign-off.
handoff: $(SLICE_BUILD)/final.gds $(SLICE_VIEWS)/mpd_slice.lef $(HANDOFF_LIBS) $(call handoff_spef_files,mpd_slice) \
	  $(foreach top,$(HANDOFF_TOPS),$(call handoff_build,$(top))/final.gds $(call handoff_build,$(top))/views/mpd_top.lef \
	    $(call handoff_spef_files,$(top))) \
	  scripts/standalone_sdc.tcl scripts/handoff_timing.tcl
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(call handoff_level,mpd_slice,$(SLICE_BUILD),$(SLICE_VIEWS),$(call handoff_spef,mpd_slice),,,mpd_slice)
	$(foreach top,$(HANDOFF_TOPS),$(call handoff_level,mpd_top,$(call handoff_build,$(top)),$(call handoff_build,$(top))/views,$(call handoff_spef,$(top)),$(HANDOFF)/mpd_slice/mpd_slice.lef,$(HANDOFF)/mpd_slice/mpd_slice_@CORNER@.lib,$(top))$(newline))
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

# HYSTERESIS CHANGE
# The change is made after RTL freeze, so rtl/ and the tests stay as they
# are. Its patches in eco/ apply to a copy in build/eco/tree, where every
# case is generated again from the changed model, and the bench runs there.
# A base case that writes CTRL[2:1] expects other replies and indications
# under the change.
ECO_TREE := $(BUILD)/eco/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TESTS := $(patsubst +test=%,%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')) hysteresis

$(ECO_TREE)/design.json: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.py tests/cases/README.rst) design.json
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r rtl model tb tests design.json $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	cd $(ECO_TREE) && $(PYTHON) model/make_cases.py > cases.log

# The change's sign-off reads the copy's design file with paths from the
# project's root, and the bench finds the copy's cases through +cases=.
$(BUILD)/eco/design.json: $(ECO_TREE)/design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(ECO_TREE) $@

.PHONY: eco-tree eco-tests eco-bench
eco-tree: $(ECO_TREE)/design.json $(BUILD)/eco/design.json

eco-tests: $(ECO_TREE)/design.json
	cd $(ECO_TREE) && $(PYTHON) -m pytest -q tests/test_model.py

eco-bench: $(ECO_TREE)/design.json
	@mkdir -p $(ECO_TREE)/logs
	status=0; for test in $(ECO_TESTS); do \
	  echo "bench $$test"; \
	  ( $(call run_tree_bench,$(ECO_TREE),$$test,logs/$$test.log) ) || status=1; \
	done; exit $$status

# The logic that the netlist patch adds between nets of the routed top,
# synthesized on its own.
ECO_LOGIC := $(BUILD)/eco/logic
$(eval $(call content_stamp,$(ECO_LOGIC).inputs,eco/mpd_hysteresis_eco.sv eco/mpd_hysteresis_eco.sdc tools/synth.tcl tools/flow.mk))

$(ECO_LOGIC)/synth.v: $(ECO_LOGIC).inputs
	$(call run_synthesis,mpd_hysteresis_eco,$(ECO_LOGIC),eco/mpd_hysteresis_eco.sv,eco/mpd_hysteresis_eco.sdc)

.PHONY: eco-logic
eco-logic: $(ECO_LOGIC)/synth.v

# The netlist patch on a copy of the routed top's database. The report
# lists the cells added and placed, and the slack at SS after routing.
ECO_CELLS := $(BUILD)/eco/cells.tcl
$(ECO_CELLS): $(ECO_LOGIC)/synth.v
	$(PYTHON) flow/mpd_top/eco_netlist.py $< $@

$(eval $(call content_stamp,$(BUILD)/eco/patch.inputs,$(ECO_CELLS) flow/mpd_top/eco.tcl flow/mpd_top/eco_netlist.py flow/common/wire_rc.tcl $(TOP_BUILD)/final.def))

$(BUILD)/eco/patched.odb: THREADS := $(TOP_THREADS)
$(BUILD)/eco/patched.odb: $(BUILD)/eco/patch.inputs
	ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_CELLS=$(ECO_CELLS) ECO_SDC=$(TOP_RESULTS)/6_final.sdc ECO_OUT=$@ \
	  ECO_REPORT=$(BUILD)/eco/patch.txt $(call run_router_script,flow/mpd_top/eco.tcl,$(BUILD)/eco/patch.log)
	grep -v '^placed\|^removed' $(BUILD)/eco/patch.txt

.PHONY: eco-patch
eco-patch: $(BUILD)/eco/patched.odb

# The patched database stands as the filled database of the flow's eco
# variant, whose final stage writes the DEF, netlist and parasitics, and
# whose GDS stage merges the slices' GDS as the base does.
ECO_RESULTS := $(TOP_LAYOUT)/results/asap7/mpd_top/eco
$(BUILD)/eco/final.def: THREADS := $(TOP_THREADS)
$(BUILD)/eco/final.def: $(BUILD)/eco/patched.odb
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),$(TOP_LATE) FLOW_VARIANT=eco do-6_final.sdc do-6_report)
	cp $(ECO_RESULTS)/6_final.v $(BUILD)/eco/final.v
	cp $(ECO_RESULTS)/6_final.def $@

$(BUILD)/eco/final.gds: THREADS := $(TOP_THREADS)
$(BUILD)/eco/final.gds: $(BUILD)/eco/final.def $(TOP_BUILD)/final.gds
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),$(TOP_LATE) FLOW_VARIANT=eco do-gds)
	$(KLAYOUT_PYTHON) flow/common/gds_without_dates.py $(ECO_RESULTS)/6_final.gds $@

.PHONY: eco-final eco-gds
eco-final: $(BUILD)/eco/final.def
eco-gds: $(BUILD)/eco/final.gds

# The sequencer fence and the strip around it with only the patch's cells
# and their wires.
runs/mpd_top_eco_patch.png: $(BUILD)/eco/final.def flow/mpd_top/eco_picture.tcl scripts/png_palette.py
	grep '^placed ' $(BUILD)/eco/patch.txt | cut -d' ' -f2 > $(BUILD)/eco/new_cells.txt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/eco/final.def NEW_CELLS=$(BUILD)/eco/new_cells.txt \
	  AREA='380 200 475 246.78' WIDTH=1000 PICTURE=$(abspath $(BUILD))/eco/patch_area.png VIEW_LEF=$(SLICE_LEF) \
	  SCRIPT=flow/mpd_top/eco_picture.tcl openroad -exit flow/mpd_top/with_slice.tcl > $(BUILD)/eco/picture.log 2>&1
	$(PYTHON) scripts/png_palette.py $(BUILD)/eco/patch_area.png $@ \
	  --note 'Generated by make eco-picture from the patched top; do not edit.'

.PHONY: eco-picture
eco-picture: runs/mpd_top_eco_patch.png

# The change's whole sign-off run, after the slice's, whose verdict its
# levels check reads, then flat timing of the patched top with the slices,
# the scan shift through every chain and the four-state reset run on the
# patched netlist, its SLVT share, its clock arrivals and its scan enable
# timing. SIGNOFF_FLAGS reaches every whole run (--release), and
# SIGNOFF_JOBS sets their cores in place of the layout's thread counts, so
# that the top's two runs can go side by side under make -j2. Each chain
# names what it builds, so that the layouts are made once, before either.
ECO_SIGNOFF := $(BUILD)/signoff/mpd_top_eco
.PHONY: eco-signoff eco-signoff-after-slice eco-flat-timing eco-own-checks
eco-signoff: $(BUILD)/eco/final.gds $(BUILD)/eco/synth.v $(BUILD)/eco/design.json
	signoff run signoff/mpd_top_eco.toml -j $(or $(SIGNOFF_JOBS),$(TOP_THREADS)) $(SIGNOFF_FLAGS) > $(BUILD)/eco/signoff.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|SIGNOFF)' $(BUILD)/eco/signoff.log; exit $$status

eco-flat-timing:
	$(MAKE) --no-print-directory top-flat-timing TOP_FLAT=$(BUILD)/eco/flat_timing FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF)

eco-own-checks: $(BUILD)/eco/final.def
	$(MAKE) --no-print-directory eco-scan-shift eco-four-state
	$(MAKE) --no-print-directory slvt-share SLVT_TOP_DEF=$(BUILD)/eco/final.def
	$(MAKE) --no-print-directory top-clock-arrivals TOP_ARRIVALS=$(BUILD)/eco/clock_arrivals ARRIVAL_TOP_SIGNOFF=$(ECO_SIGNOFF)
	$(MAKE) --no-print-directory scan-enable-timing SCAN_ENABLE_LEVELS=mpd_top_eco
	$(MAKE) --no-print-directory eco-spare-check

signoff: eco-signoff-after-slice
eco-signoff-after-slice: slice-signoff $(BUILD)/eco/final.gds $(BUILD)/eco/synth.v $(BUILD)/eco/design.json
	status=0; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory eco-flat-timing || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# DETECTED CHANGE
# STATUS[4] comes later as a metal-only revision of the base's routed top, so
# rtl/ and the tests stay as they are here too. Its patches in eco/detected
# apply to the base alone, not on top of the hysteresis change, in a copy in
# build/metal/tree where every case is generated again. A base case that
# reads STATUS after an indication expects bit 4 set under the change.
METAL_BUILD := $(BUILD)/metal
METAL_TREE := $(METAL_BUILD)/tree
METAL_PATCHES := $(sort $(wildcard eco/detected/*.patch))
METAL_TESTS := $(patsubst +test=%,%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')) detected

$(METAL_TREE)/design.json: $(METAL_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.py tests/cases/README.rst) design.json
	rm -rf $(METAL_TREE) && mkdir -p $(METAL_TREE)
	cp -r rtl model tb tests design.json $(METAL_TREE)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_TREE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	cd $(METAL_TREE) && $(PYTHON) model/make_cases.py > cases.log

# The design file of the change's sign-off, with paths from the project's
# root, as the hysteresis change's.
$(METAL_BUILD)/design.json: $(METAL_TREE)/design.json scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(METAL_TREE) $@

include tools/metal.mk

.PHONY: metal-tree metal-tests metal-bench metal-base-bench metal-netlist-bench metal-base-netlist-bench
metal-tree: $(METAL_TREE)/design.json $(METAL_BUILD)/design.json

metal-tests: $(METAL_TREE)/design.json
	cd $(METAL_TREE) && $(PYTHON) -m pytest -q tests/test_model.py

metal-bench: $(METAL_TREE)/design.json
	@mkdir -p $(METAL_TREE)/logs
	status=0; for test in $(METAL_TESTS); do \
	  echo "bench $$test"; \
	  ( $(call run_tree_bench,$(METAL_TREE),$$test,logs/$$test.log) ) || status=1; \
	done; exit $$status

# The detected run must fail on the frozen revision. A target below passes
# only when the bench ran to its end and refused a STATUS reply, so a run
# that crashed or found no case does not count as the expected failure.
# $(1) log
define metal_status_refused
	grep -q '^BENCH FAIL: [0-9]* errors' $(1) && grep -q '^BENCH FAIL: reply [0-9]* (read on line [0-9]*): 84' $(1)
endef

# The frozen RTL takes the place of the copy's rtl/ in a second copy.
METAL_BASE := $(METAL_BUILD)/base
metal-base-bench: $(METAL_TREE)/design.json
	rm -rf $(METAL_BASE) && mkdir -p $(METAL_BASE)/tests/cases $(METAL_BASE)/logs
	cp -r rtl $(METAL_TREE)/tb $(METAL_TREE)/design.json $(METAL_BASE)/
	cp -r tests/models $(METAL_BASE)/tests/
	cp -r $(METAL_TREE)/tests/cases/detected $(METAL_BASE)/tests/cases/
	! ( $(call run_tree_bench,$(METAL_BASE),detected,logs/detected.log) )
	$(call metal_status_refused,$(METAL_BASE)/logs/detected.log)

# The detected run on the synthesized tops of the change and of the frozen
# revision, whose slices are the frozen RTL.
metal-netlist-bench: $(METAL_BUILD)/synth.v $(METAL_TREE)/design.json
	$(call run_top_netlist_bench,$(METAL_BUILD)/synth.v,detected,$(METAL_BUILD)/netlist/detected.log)

metal-base-netlist-bench: $(TOP_BUILD)/synth.v $(METAL_TREE)/design.json
	! ( $(call run_top_netlist_bench,$(TOP_BUILD)/synth.v,detected,$(METAL_BUILD)/base_netlist/detected.log) )
	$(call metal_status_refused,$(METAL_BUILD)/base_netlist/detected.log)

# CI builds the copy and plays the detected run on the change and on the
# frozen RTL, in under a minute. The copy's model tests and its other runs
# stay with metal-tests and metal-bench.
.PHONY: ci-metal
ci-metal: $(METAL_BUILD)/design.json
	$(MAKE) --no-print-directory metal-bench METAL_TESTS=detected
	$(MAKE) --no-print-directory metal-base-bench

# METAL-ONLY REVISION
# STATUS[4] made on the base's routed top with spare cells alone. Their pins
# are reconnected to the functional nets and only the nets whose pins changed
# are routed again, so every cell and all fill keep their places. The report
# lists each connection, the spares used and the nets routed again.
$(eval $(call content_stamp,$(METAL_BUILD)/patch.inputs,flow/mpd_top/metal_eco.tcl $(TOP_BUILD)/final.def))

$(METAL_BUILD)/patched.odb: THREADS := $(TOP_THREADS)
$(METAL_BUILD)/patched.odb: $(METAL_BUILD)/patch.inputs
	METAL_DB=$(TOP_RESULTS)/6_final.odb METAL_SDC=$(TOP_RESULTS)/6_final.sdc METAL_OUT=$@ \
	  METAL_REPORT=$(METAL_BUILD)/patch.txt $(call run_router_script,flow/mpd_top/metal_eco.tcl,$(METAL_BUILD)/patch.log)
	grep -v '^connect\|^rerouted' $(METAL_BUILD)/patch.txt

.PHONY: metal-patch
metal-patch: $(METAL_BUILD)/patched.odb

# The patched database stands as the filled database of the flow's metal
# variant, as the hysteresis change's does in the eco variant.
METAL_RESULTS := $(TOP_LAYOUT)/results/asap7/mpd_top/metal
$(METAL_BUILD)/final.def: THREADS := $(TOP_THREADS)
$(METAL_BUILD)/final.def: $(METAL_BUILD)/patched.odb
	rm -rf $(METAL_RESULTS) && mkdir -p $(METAL_RESULTS)
	cp $< $(METAL_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),$(TOP_LATE) FLOW_VARIANT=metal do-6_final.sdc do-6_report)
	cp $(METAL_RESULTS)/6_final.v $(METAL_BUILD)/final.v
	cp $(METAL_RESULTS)/6_final.def $@

$(METAL_BUILD)/final.gds: THREADS := $(TOP_THREADS)
$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.def $(TOP_BUILD)/final.gds
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),$(TOP_LATE) FLOW_VARIANT=metal do-gds)
	$(KLAYOUT_PYTHON) flow/common/gds_without_dates.py $(METAL_RESULTS)/6_final.gds $@

.PHONY: metal-final metal-gds
metal-final: $(METAL_BUILD)/final.def
metal-gds: $(METAL_BUILD)/final.gds

# Every component of the revision's DEF, fill included, must match the
# base's in name, cell, place and orientation. The nets whose pins or wiring
# changed are listed with the layers and vias of their old and new wiring.
.PHONY: metal-layout-diff
metal-layout-diff: $(METAL_BUILD)/final.def $(TOP_BUILD)/final.def scripts/metal_diff.py
	$(PYTHON) scripts/metal_diff.py --base $(TOP_BUILD)/final.def --revision $(METAL_BUILD)/final.def > $(METAL_BUILD)/layout_diff.txt; \
	  status=$$?; cat $(METAL_BUILD)/layout_diff.txt; exit $$status

# The two clusters and the strip between them, with only the spares used and
# the wires of their nets.
runs/mpd_top_metal_patch.png: $(METAL_BUILD)/final.def flow/mpd_top/eco_picture.tcl scripts/png_palette.py
	grep '^spare ' $(METAL_BUILD)/patch.txt | cut -d' ' -f2 > $(METAL_BUILD)/spare_cells.txt
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(METAL_BUILD)/final.def NEW_CELLS=$(METAL_BUILD)/spare_cells.txt \
	  AREA='540 222 690 246.78' WIDTH=1000 PICTURE=$(abspath $(METAL_BUILD))/patch_area.png VIEW_LEF=$(SLICE_LEF) \
	  SCRIPT=flow/mpd_top/eco_picture.tcl openroad -exit flow/mpd_top/with_slice.tcl > $(METAL_BUILD)/picture.log 2>&1
	$(PYTHON) scripts/png_palette.py $(METAL_BUILD)/patch_area.png $@ \
	  --note 'Generated by make metal-picture from the metal-only top; do not edit.'

.PHONY: metal-picture
metal-picture: runs/mpd_top_metal_patch.png

# The revision's whole sign-off run, after the slice's, then flat timing with
# the slices and the own checks of the other revisions on its netlist.
METAL_SIGNOFF := $(BUILD)/signoff/mpd_top_metal
.PHONY: metal-signoff metal-signoff-after-slice metal-flat-timing metal-scan-enable-timing metal-own-checks
metal-signoff: $(METAL_BUILD)/final.gds $(METAL_BUILD)/synth.v $(METAL_BUILD)/design.json
	signoff run signoff/mpd_top_metal.toml -j $(or $(SIGNOFF_JOBS),$(TOP_THREADS)) $(SIGNOFF_FLAGS) > $(METAL_BUILD)/signoff.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|SIGNOFF)' $(METAL_BUILD)/signoff.log; exit $$status

metal-flat-timing:
	$(MAKE) --no-print-directory top-flat-timing TOP_FLAT=$(METAL_BUILD)/flat_timing FLAT_TOP_SIGNOFF=$(METAL_SIGNOFF)

# The scan enable tree is the base's, so the revision is timed as the top
# level with the top's budgets, from its own sign-off folder.
metal-scan-enable-timing: THREADS := $(TOP_THREADS)
metal-scan-enable-timing: $(SCAN_ENABLE_SCRIPT)
	rm -rf $(METAL_BUILD)/scan_enable && mkdir -p $(METAL_BUILD)/scan_enable
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  ENABLE_LEVEL=mpd_top ENABLE_CORNER=$$corner ENABLE_SLICE=$(SCAN_ENABLE_SIGNOFF)/mpd_slice ENABLE_TOP=$(METAL_SIGNOFF) \
	    ENABLE_REPORT=$(METAL_BUILD)/scan_enable/$$corner.txt \
	    $(call run_router_script,$(SCAN_ENABLE_SCRIPT),$(METAL_BUILD)/scan_enable/$$corner.log); \
	  cat $(METAL_BUILD)/scan_enable/$$corner.txt; \
	done

metal-own-checks: $(METAL_BUILD)/final.def
	$(MAKE) --no-print-directory metal-layout-diff metal-scan-shift metal-four-state
	$(MAKE) --no-print-directory slvt-share SLVT_TOP_DEF=$(METAL_BUILD)/final.def
	$(MAKE) --no-print-directory top-clock-arrivals TOP_ARRIVALS=$(METAL_BUILD)/clock_arrivals ARRIVAL_TOP_SIGNOFF=$(METAL_SIGNOFF)
	$(MAKE) --no-print-directory metal-scan-enable-timing
	$(MAKE) --no-print-directory metal-spare-check

signoff: metal-signoff-after-slice
metal-signoff-after-slice: slice-signoff $(METAL_BUILD)/final.gds $(METAL_BUILD)/synth.v $(METAL_BUILD)/design.json
	status=0; \
	$(MAKE) --no-print-directory metal-signoff || status=1; \
	$(MAKE) --no-print-directory metal-flat-timing || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	exit $$status

# SIZING STUDY
# Cell counts of the slice at each accepted MUL_PIPES, from a copy of the
# package with the value changed.
SLICE_PIPES := 1 2 3
$(foreach pipes,$(SLICE_PIPES),$(eval $(SLICE_BUILD)/pipes_$(pipes)/synth.v: $(SLICE_SOURCES) tools/synth.tcl $(SLICE_SDC) ; \
	mkdir -p $$(dir $$@) && sed 's/MUL_PIPES = [0-9]*;/MUL_PIPES = $(pipes);/' rtl/mpd_pkg.sv > $$(dir $$@)mpd_pkg.sv && \
	$$(call run_synthesis,mpd_slice,$$(dir $$@),$$(dir $$@)mpd_pkg.sv $(filter-out rtl/mpd_pkg.sv,$(SLICE_SOURCES)),$(SLICE_SDC))))

.PHONY: slice-pipes
slice-pipes: $(foreach pipes,$(SLICE_PIPES),$(SLICE_BUILD)/pipes_$(pipes)/synth.v)
	@$(foreach pipes,$(SLICE_PIPES),printf 'MUL_PIPES $(pipes): '; $(call synthesis_summary,$(SLICE_BUILD)/pipes_$(pipes));)

# CONTINUOUS INTEGRATION
# Each level's lock, design and bench checks, the project's tests, the slice
# through global placement with its gates, and the top's early run.
LEVEL_CONFIGS := $(wildcard signoff/mpd_slice.toml signoff/mpd_top.toml)
TOP_CI ?= $(if $(wildcard tools/top.mk),top-early)

.PHONY: ci-tests ci-bench
ci-tests:
	$(PYTHON) -m pytest -q tests

# Both levels run side by side, each on half the machine. Mutants and
# coverage ride along, since the bench passes.
CI_CHECKS := lock,design,bench,coverage,mutants
CI_CORES := 7

# The hysteresis change's lock, design and bench checks run beside them, on
# the patched copy.
CI_ECO_CHECKS := lock,design,bench
CI_ECO_CORES := 2

ci-bench: $(BUILD)/eco/design.json
	@mkdir -p $(BUILD)/signoff
	status=0; pids=""; \
	for config in $(LEVEL_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --only $(CI_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff/ci_$$name > $(BUILD)/signoff/ci_$$name.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	signoff run signoff/mpd_top_eco.toml --only $(CI_ECO_CHECKS) -j $(CI_ECO_CORES) --out $(BUILD)/signoff/ci_mpd_top_eco \
	  > $(BUILD)/signoff/ci_mpd_top_eco.log 2>&1 & \
	pids="$$pids $$!"; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(LEVEL_CONFIGS) signoff/mpd_top_eco.toml; do cat $(BUILD)/signoff/ci_$$(basename $$config .toml).log; done; \
	exit $$status

ci: ci-tests unit-benches ci-slice $(TOP_CI) ci-bench ci-metal
