# Salon-VOQ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth-slice

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF_LVT := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
CELL_LEF_RVT := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
CELL_LEF_SLVT := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
ss_libraries = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(1)_SS_nldm_2*.lib*))
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(call ss_libraries,$(vt))) $(SRAM_LIB)

include tools/tools.mk
YOSYS := yosys

# Sources
RTL_INCLUDE := rtl
RTL_FILES := rtl/voq_pkg.sv $(filter-out rtl/voq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_BUILD := build/voq_slice
CORE_BUILD := build/voq_core
SLICE_SDC := constraints/voq_slice.func.sdc
SLICE_SHIFT_SDC := constraints/voq_slice.shift.sdc
CORE_SDC := constraints/voq_core.func.sdc
CORE_SHIFT_SDC := constraints/voq_core.shift.sdc
SLICE_ABSTRACT_LIB ?= $(SLICE_BUILD)/abstract/voq_slice_SS.lib
SLICE_PLACED_DEF ?= $(SLICE_BUILD)/3_place.def
SLICE_CI_NETLIST ?= $(SLICE_BUILD)/check/global.v
SIGNOFF_SLICE := signoff/voq_slice.toml
SIGNOFF_CORE := signoff/voq_core.toml
export FLOW_THREADS := $(THREADS)
export SLICE_BUILD CORE_BUILD SLICE_SDC SLICE_SHIFT_SDC CORE_SDC CORE_SHIFT_SDC

# Content stamps
#
# A stage reruns when the content of its inputs or its settings change, not
# their dates. Each key file is rewritten only when the sum of its inputs
# differs, and the stage's output depends on the key.
define content_key
	@mkdir -p $(@D)
	@{ sha1sum $(1); echo '$(2)'; } | sha1sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis of the slice
SLICE_SYNTH_INPUTS = $(RTL_FILES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk

$(SLICE_BUILD)/1_synth.key: FORCE
	$(call content_key,$(SLICE_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.key
	$(call synthesize,voq_slice,$(RTL_FILES),$(SLICE_SDC),$(SLICE_BUILD),,$(SRAM_LIB))

# Synthesis of the core, with the slice as a black box timed by its view
# The view comes from the routed slice, which is built first, so that a
# clean checkout and an incremental build give one netlist.
CORE_MACRO_LIBS = $(SLICE_ABSTRACT_LIB) $(SRAM_LIB)
CORE_SYNTH_INPUTS = $(RTL_FILES) $(CORE_SDC) tools/synth.tcl tools/tools.mk $(SLICE_ABSTRACT_LIB)

$(CORE_BUILD)/1_synth.key: FORCE | $(SLICE_BUILD)/abstract/voq_slice.lef
	$(call content_key,$(CORE_SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(CORE_BUILD)/1_synth.v: $(CORE_BUILD)/1_synth.key
	$(call synthesize,voq_core,$(RTL_FILES),$(CORE_SDC),$(CORE_BUILD),voq_slice,$(CORE_MACRO_LIBS))

# Quick timing and cell counts of a netlist, without wires
$(SLICE_BUILD)/netlist_timing.rpt: $(SLICE_BUILD)/1_synth.v scripts/netlist_timing.tcl $(SLICE_SDC)
	@echo "netlist timing of $<"
	@NETLIST=$< TOP=voq_slice SDC=$(SLICE_SDC) MACRO_LIBS='$(SRAM_LIB)' \
	  $(PNR) scripts/netlist_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.log $@
	@grep -A4 '^cells' $@ || true
	@grep -m2 '^worst slack' $@ || true

$(CORE_BUILD)/netlist_timing.rpt: $(CORE_BUILD)/1_synth.v scripts/netlist_timing.tcl $(CORE_SDC)
	@echo "netlist timing of $<"
	@NETLIST=$< TOP=voq_core SDC=$(CORE_SDC) MACRO_LIBS='$(CORE_MACRO_LIBS)' \
	  $(PNR) scripts/netlist_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.log $@
	@grep -A4 '^cells' $@ || true
	@grep -m2 '^worst slack' $@ || true

.PHONY: synth-slice synth-core
synth-slice: $(SLICE_BUILD)/1_synth.v $(SLICE_BUILD)/netlist_timing.rpt
synth-core: $(CORE_BUILD)/1_synth.v $(CORE_BUILD)/netlist_timing.rpt

# Layout stages
#
# flow/flow.mk gives floorplan-slice, place-slice, abstract-slice,
# floorplan-core and place-core, reading the netlists and constraints named
# above and writing into SLICE_BUILD and CORE_BUILD.
-include flow/flow.mk
ifeq ($(wildcard flow/flow.mk),)
.PHONY: floorplan-slice place-slice abstract-slice floorplan-core place-core
floorplan-slice place-slice abstract-slice floorplan-core place-core:
	@echo "$@: flow/flow.mk is missing"; exit 1
endif

# Equivalence of the slice netlist against the RTL
#
# CI proves the netlist of its global placement, which holds the scan
# chains. By default the synthesized netlist is proved.
EQUIV_SLICE_NETLIST ?= $(SLICE_BUILD)/1_synth.v
SLICE_EQUIV_INPUTS = $(EQUIV_SLICE_NETLIST) $(RTL_FILES) tools/equiv.tcl tools/tools.mk

$(SLICE_BUILD)/equiv.key: FORCE
	$(call content_key,$(SLICE_EQUIV_INPUTS),$(EQUIV_SLICE_NETLIST) $(EQUIV_WALL_S))

$(SLICE_BUILD)/equiv.pass: $(EQUIV_SLICE_NETLIST) $(SLICE_BUILD)/equiv.key
	@rm -f $@
	$(call prove,voq_slice,$(EQUIV_SLICE_NETLIST),$(SLICE_BUILD)/hints,$(SLICE_BUILD)/equiv,core_clk ring_clk,core_reset 1 ring_reset 1,$(EQUIV_LIBS),$(RTL_FILES))
	@touch $@

.PHONY: equiv-slice
equiv-slice: $(SLICE_BUILD)/equiv.pass

# Equivalence of the core's own logic, with the slices as black boxes
CORE_EQUIV_INPUTS = $(CORE_BUILD)/1_synth.v $(RTL_FILES) tools/equiv.tcl tools/tools.mk

$(CORE_BUILD)/equiv.key: FORCE
	$(call content_key,$(CORE_EQUIV_INPUTS),$(EQUIV_WALL_S))

$(CORE_BUILD)/equiv.pass: $(CORE_BUILD)/1_synth.v $(CORE_BUILD)/equiv.key
	@rm -f $@
	$(call prove,voq_core,$<,$(CORE_BUILD)/hints,$(CORE_BUILD)/equiv,core_clk ring_clk,core_rst_n 0 ring_rst_n 0,$(EQUIV_LIBS),$(RTL_FILES),voq_slice)
	@touch $@

.PHONY: equiv-core
equiv-core: $(CORE_BUILD)/equiv.pass

# Testbench, in Verilator from the repository root
BENCH_BUILD := build/voq_core/bench
BENCH_DESIGN := designs/voq_core.json
SIM_MODELS = $(wildcard rtl/models/*.sv)
BENCH_INPUTS = $(RTL_FILES) $(SIM_MODELS) $(wildcard tb/*.sv tb/*.svh) $(BENCH_DESIGN) scripts/bench.tcl

$(BENCH_BUILD)/bench.key: FORCE
	$(call content_key,$(BENCH_INPUTS),$(THREADS))

$(BENCH_BUILD)/bench.pass: $(BENCH_BUILD)/bench.key
	@rm -f $@
	tclsh scripts/bench.tcl $(BENCH_DESIGN) $(BENCH_BUILD) $(THREADS) '$(SIM_MODELS)'
	@touch $@

.PHONY: bench
bench: $(BENCH_BUILD)/bench.pass

# Ring confirm against a late first synchroniser stage
#
# Both cases force a synchroniser stage inside slice 0's ring node, which the sign-off
# command's bench may not do, so it runs here on the RTL alone.
# RING_STAGE_RTL gives other RTL files, such as a copy of an older ring node.
RING_STAGE_BUILD ?= build/ring_stage
RING_STAGE_RTL ?= $(RTL_FILES)

.PHONY: ring-stage
ring-stage:
	@mkdir -p $(RING_STAGE_BUILD)
	@echo "ring stage: building in $(RING_STAGE_BUILD)"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module ring_stage_tb -Mdir $(RING_STAGE_BUILD)/obj \
	  $(RING_STAGE_RTL) $(SIM_MODELS) tests/ring_stage_tb.sv > $(RING_STAGE_BUILD)/build.log 2>&1 \
	  || { grep '^%Error' $(RING_STAGE_BUILD)/build.log | head -10; exit 1; }
	$(RING_STAGE_BUILD)/obj/Vring_stage_tb | tee $(RING_STAGE_BUILD)/run.log
	@grep -q '^ring stage: PASS' $(RING_STAGE_BUILD)/run.log

# Protocol models
-include models/models.mk
-include scripts/checks.mk
include scripts/handoff.mk
ifeq ($(wildcard models/models.mk),)
.PHONY: model
model:
	@echo "model: models/models.mk is missing"; exit 1
endif

# Floorplan and scan checks of the placed levels
$(SLICE_BUILD)/floorplan_checks.rpt: $(SLICE_PLACED_DEF) scripts/check_floorplan.tcl
	DEF=$< LEVEL=slice $(PNR) scripts/check_floorplan.tcl > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	mv $@.log $@

$(CORE_BUILD)/floorplan_checks.rpt: $(CORE_BUILD)/3_place.def scripts/check_floorplan.tcl
	DEF=$< LEVEL=core EXTRA_LEFS=$(SLICE_BUILD)/abstract/voq_slice.lef \
	  $(PNR) scripts/check_floorplan.tcl > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	mv $@.log $@

.PHONY: check-floorplan-slice check-floorplan-core
check-floorplan-slice: $(SLICE_BUILD)/floorplan_checks.rpt
check-floorplan-core: $(CORE_BUILD)/floorplan_checks.rpt

# Early sign-off of each level's constraints
.PHONY: early-slice early-core
early-slice: $(SLICE_PLACED_DEF)
	signoff run $(SIGNOFF_SLICE) --early $<

early-core: $(CORE_BUILD)/1_synth.v
	signoff run $(SIGNOFF_CORE) --early $<

# Continuous integration
#
# The bench runs under the sign-off command. The slice is taken through
# global placement, whose own checks stop it on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply. It is
# then held to its floorplan, its constraints and the RTL. The core's
# constraints are checked on its netlist, which is synthesized against the
# routed slice's timing view, so the core waits for the slice's steps.
.PHONY: ci ci-bench ci-slice ci-core
ci: ci-bench ci-slice ci-core

# The testbench, coverage and mutants run at the top, whose RTL holds the
# slice's; the slice's own configuration runs the same bench in place.
CI_SIGNOFF_CORES ?= 8

ci-bench:
	signoff run $(SIGNOFF_CORE) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out build/signoff/ci-core
	signoff run $(SIGNOFF_SLICE) --only lock,design,bench -j $(CI_SIGNOFF_CORES) --out build/signoff/ci-slice

ci-slice:
	$(MAKE) ci-place-slice place-slice
	$(MAKE) check-floorplan-slice early-slice equiv-slice EQUIV_SLICE_NETLIST=$(SLICE_CI_NETLIST)

ci-core: ci-slice
	$(MAKE) synth-core
	$(MAKE) early-core

# Full rebuild and sign-off of every level, one sign-off run at a time
# SIGNOFF_FLAGS passes options to both runs, such as --record or -j.
SIGNOFF_PREREQUISITES ?= $(SLICE_BUILD)/6_final.gds $(CORE_BUILD)/6_final.gds $(HANDOFF_VIEWS)
SIGNOFF_FLAGS ?=

.PHONY: signoff
# The slice is signed off first, since the core's levels checks read its run.
# Every step runs, and the target fails at the end if any of them failed.
signoff: $(SIGNOFF_PREREQUISITES)
	$(MAKE) check-floorplan-slice check-floorplan-core
	status=0; \
	signoff run $(SIGNOFF_SLICE) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_CORE) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks CHECK_STAGE=6_final || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(SLICE_BUILD) $(CORE_BUILD) $(BENCH_BUILD) $(RING_STAGE_BUILD) $(HANDOFF)
