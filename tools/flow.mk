# PROGRAMS
SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
EQUIV_TOOL := eqcheck
THREADS := 6

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SS_LIBS := $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
             OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz, \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# $(1) top, $(2) build folder, $(3) sources, $(4) SDC
define run_synthesis
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(2) NUM_CORES=$(THREADS) SYNTH_TOP=$(1) \
	SYNTH_SOURCES="$(3)" SYNTH_SDC=$(4) \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(2)/synth.log
endef

# Cells, registers and area of a synthesis run, on one line.
# $(1) build folder
define synthesis_summary
grep -h -E '^(cells|registers|area) ' $(1)/synth_results.txt | paste -sd ' '
endef

# LAYOUT
# The stock flow runs on the router's own executable. Each stage is called by
# its do- target, since the stamps of the Makefile decide what to redo.
# DONT_USE_CELLS stands on the command line because the platform overwrites it.
# The do- targets must run in the order given, so the stock flow's make takes
# one job even when this one runs under make -j.
# $(1) config, $(2) work folder, $(3) targets
define run_layout
	mkdir -p $(2)
	$(MAKE) -j1 --no-print-directory -C $(2) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
	  WORK_HOME=$(abspath $(2)) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*' \
	  $(3)
endef

# From the clock tree on, hold repair may take the delay cells (HB*xp67),
# which the list above bars with every xp cell, and the slice's repair at
# global route pads only the ends that miss hold (hold_repair.tcl).
LATE_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
SLICE_LATE := DONT_USE_CELLS='$(LATE_DONT_USE)' PRE_GLOBAL_ROUTE_TCL=$(abspath tools/hold_repair.tcl)
SLICE_LATE_FILES := tools/hold_repair.tcl

# A script run in the router's shell, with the platform's views read.
# $(1) script, $(2) log, further settings in the environment
define run_router_script
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# EQUIVALENCE
# The reference is the RTL with the scan outputs taken off; the netlist copy
# has them taken off too. The checker refuses links and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
# $(1) top, $(2) folder, $(3) sources, $(4) netlist without scan outputs
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SS_LIBS) $(SRAM_LIB),--lib $(lib)) --remove-port scan_out \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	cp $(4) $(2)/in/net.v
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SS_LIBS) $(SRAM_LIB),'$(lib)'))|' \
	  tools/equivalence.yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; exit $$status
endef
comma := ,

# PLACEMENT GATE
# Any warning while the constraints are read counts as an error.
# $(1) results folder, $(2) stage, $(3) output prefix, $(4) SDC
define run_placement_gate
	RESULTS=$(1) STAGE=$(2) OUT=$(3) SDC=$(4) \
	  $(call run_router_script,flow/common/ci_checks.tcl,$(3).gate.log)
	awk '/^CONSTRAINTS BEGIN/ {on = 1; next} /^CONSTRAINTS END/ {on = 0} on && /WARNING|Warning|ERROR|Error/' \
	  $(3).gate.log > $(3).sdc_warnings.txt
	if [ -s $(3).sdc_warnings.txt ]; then cat $(3).sdc_warnings.txt; echo "constraint warnings count as errors"; exit 1; fi
	grep 'Placement gate:' $(3).gate.log
endef

# TIMING REPORT
# $(1) results folder, $(2) stage, $(3) report, $(4) SDC, $(5) corner (SS if empty)
define run_timing_report
	RESULTS=$(1) STAGE=$(2) SDC=$(4) TIMING_CORNER=$(or $(5),SS) $(call run_router_script,flow/common/timing.tcl,$(3))
	grep -E '^worst slack|^tns' $(3)
endef
