# Own checks of the assembled core
#
# These cover what the sign-off command does not measure. CHECK_STAGE names
# the layout stage whose netlists and DEF files are checked (3_place until
# routing exists, then 6_final).

CHECK_STAGE ?= 3_place
CHECKS ?= build/checks
OWN_CORE_BUILD ?= $(CORE_BUILD)
CHECK_DIR := $(CHECKS)/$(CHECK_STAGE)
CHECK_SLICE_DEF := $(SLICE_BUILD)/$(CHECK_STAGE).def
CHECK_CORE_DEF := $(OWN_CORE_BUILD)/$(CHECK_STAGE).def
CHECK_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(call ss_libraries,$(vt)))
CHECK_ABSTRACT_LEF := $(SLICE_BUILD)/abstract/voq_slice.lef
CHECK_ABSTRACT_LIB := $(SLICE_BUILD)/abstract/voq_slice_SS.lib
CELL_MODELS := $(CHECKS)/cells/cells.v
CHECK_MODELS = $(CELL_MODELS) rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/fakeregfile_128x64.sv

# Copy the netlists
# Every check of one run reads the same copy, because the layout scripts may
# rewrite the originals meanwhile. The layout's files are never listed as
# prerequisites, so that no check starts a layout stage.
define copy_netlists
	@mkdir -p $(CHECK_DIR)
	@for pair in voq_slice:$(SLICE_BUILD) voq_core:$(OWN_CORE_BUILD); do \
	  level=$${pair%%:*}; source=$${pair#*:}/$(CHECK_STAGE).v; \
	  test -f $$source || { echo "checks: $$source is missing"; exit 1; }; \
	  cmp -s $$source $(CHECK_DIR)/$$level.v || cp $$source $(CHECK_DIR)/$$level.v; \
	done
endef

# Write cell models from Liberty
$(CELL_MODELS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	CELL_LIBRARIES='$(CHECK_LIBRARIES)' CELL_LEFS='$(CELL_LEF_LVT) $(CELL_LEF_RVT) $(CELL_LEF_SLVT)' \
	  CELL_MODELS=$@ TMPDIR=/tmp $(YOSYS) -q -c scripts/cell_models.tcl

# Scan shift through every chain
#
# $(call scan_shift,CORE_NETLIST,SLICE_NETLIST,FOLDER) traces the chains,
# then shifts a pattern through them. The simulation also runs when the trace
# finds a broken chain, so that both report it.
define scan_shift
	@mkdir -p $(3)
	@rm -f $(3)/trace.failed
	@echo "scan shift: tracing the chains of $(1) and $(2)"
	@CORE_NETLIST=$(1) SLICE_NETLIST=$(2) CHAIN_TABLE=$(3)/chains.svh \
	  $(PNR) scripts/scan_chains.tcl > $(3)/trace.log 2>&1 || touch $(3)/trace.failed
	@grep '^scan chains' $(3)/trace.log || { tail -20 $(3)/trace.log; exit 1; }
	@test -f $(3)/chains.svh
	@printf '%s\n' $(CHECK_MODELS) $(2) $(1) rtl/voq_pkg.sv tests/scan_shift_tb.sv > $(3)/files.f
	$(call simulate,scan_shift_tb,$(3)/files.f,$(3),$(3)/simulation.log)
	@grep -q '^scan shift: PASS' $(3)/simulation.log
	@test ! -f $(3)/trace.failed
endef

# Unknown control outputs after reset
# $(call xprop,CORE_NETLIST,SLICE_NETLIST,FOLDER)
define xprop
	@mkdir -p $(3)
	@printf '%s\n' $(CHECK_MODELS) $(2) $(1) rtl/voq_pkg.sv tests/xprop_tb.sv > $(3)/files.f
	$(call simulate,xprop_tb,$(3)/files.f,$(3),$(3)/simulation.log)
	@grep -q '^xprop: PASS' $(3)/simulation.log
endef

# $(call netlist_fault,NETLIST,TOP,EXTRA_LEFS,CASE,OUT)
define netlist_fault
	@mkdir -p $(dir $(5))
	@NETLIST=$(1) TOP=$(2) EXTRA_LEFS='$(3)' FAULT=$(4) OUT=$(5) \
	  $(PNR) scripts/netlist_fault.tcl > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }
	@grep '^fault:' $(5).log
endef

.PHONY: scan-sim scan-sim-broken xprop-sim xprop-sim-broken
scan-sim: $(CELL_MODELS)
	$(copy_netlists)
	$(call scan_shift,$(CHECK_DIR)/voq_core.v,$(CHECK_DIR)/voq_slice.v,$(CHECK_DIR)/scan)

# A slice netlist with one scan input cut, which must fail
scan-sim-broken: $(CELL_MODELS)
	$(copy_netlists)
	$(call netlist_fault,$(CHECK_DIR)/voq_slice.v,voq_slice,,tests/cases/scan_cut.tcl,$(CHECK_DIR)/scan_broken/voq_slice.v)
	$(call scan_shift,$(CHECK_DIR)/voq_core.v,$(CHECK_DIR)/scan_broken/voq_slice.v,$(CHECK_DIR)/scan_broken)

xprop-sim: $(CELL_MODELS)
	$(copy_netlists)
	$(call xprop,$(CHECK_DIR)/voq_core.v,$(CHECK_DIR)/voq_slice.v,$(CHECK_DIR)/xprop)

# A core netlist whose dequeue valid flop has lost its reset, which must fail
xprop-sim-broken: $(CELL_MODELS)
	$(copy_netlists)
	$(call netlist_fault,$(CHECK_DIR)/voq_core.v,voq_core,$(CHECK_ABSTRACT_LEF),tests/cases/reset_removed.tcl,$(CHECK_DIR)/xprop_broken/voq_core.v)
	$(call xprop,$(CHECK_DIR)/xprop_broken/voq_core.v,$(CHECK_DIR)/voq_slice.v,$(CHECK_DIR)/xprop_broken)

# Flat timing of both levels
#
# Before routing the parasitics are estimated from each level's placement,
# and clocks are ideal. Once routed, the sign-off command's extracted SPEF of
# each level is read, one file a corner, and clocks are propagated.
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_CASES := func:SS func:FF shift:SS shift:FF
ifneq ($(filter 1_% 2_% 3_%,$(CHECK_STAGE)),)
FLAT_CLOCKS := ideal
FLAT_PARASITICS := estimated from placement
flat_spef = $(FLAT_DIR)/$(1).spef
FLAT_SPEF_FILES = estimate
else
FLAT_CLOCKS := propagated
FLAT_PARASITICS := extracted by the sign-off command
SLICE_SPEF_DIR ?= build/signoff/voq_slice/parasitics
CORE_SPEF_DIR ?= build/signoff/voq_core/parasitics
flat_spef = $(if $(filter voq_slice,$(1)),$(SLICE_SPEF_DIR),$(CORE_SPEF_DIR))/$(2).spef
FLAT_SPEF_FILES :=
endif

# $(call estimate_spef,LEVEL,EXTRA_LIBS)
define estimate_spef
	@mkdir -p $(FLAT_DIR)
	@test -f build/$(1)/$(CHECK_STAGE).odb || { echo "flat timing: build/$(1)/$(CHECK_STAGE).odb is missing"; exit 1; }
	@DATABASE=build/$(1)/$(CHECK_STAGE).odb EXTRA_LIBS='$(2)' SPEF=$(FLAT_DIR)/$(1).spef \
	  $(PNR) scripts/estimate_spef.tcl > $(FLAT_DIR)/$(1).spef.log 2>&1 || { tail -20 $(FLAT_DIR)/$(1).spef.log; exit 1; }
	@grep '^estimate' $(FLAT_DIR)/$(1).spef.log
endef

.PHONY: flat-timing
flat-timing:
	$(copy_netlists)
	@mkdir -p $(FLAT_DIR)
	$(if $(FLAT_SPEF_FILES),$(call estimate_spef,voq_slice,))
	$(if $(FLAT_SPEF_FILES),$(call estimate_spef,voq_core,$(CHECK_ABSTRACT_LIB)))
	@failed=0; \
	for case in $(FLAT_CASES); do \
	  mode=$${case%:*}; corner=$${case#*:}; \
	  case $$mode in func) core_sdc=$(CORE_SDC);; shift) core_sdc=$(CORE_SHIFT_SDC);; esac; \
	  echo "flat timing: $$mode at $$corner"; \
	  if [ $$corner = SS ]; then \
	    slice_spef=$(call flat_spef,voq_slice,SS); core_spef=$(call flat_spef,voq_core,SS); \
	  else \
	    slice_spef=$(call flat_spef,voq_slice,FF); core_spef=$(call flat_spef,voq_core,FF); \
	  fi; \
	  MODE=$$mode CORNER=$$corner STAGE=$(CHECK_STAGE) REPORT=$(FLAT_DIR)/$${mode}_$$corner.rpt \
	    SLICE_NETLIST=$(CHECK_DIR)/voq_slice.v CORE_NETLIST=$(CHECK_DIR)/voq_core.v \
	    SLICE_SPEF=$$slice_spef CORE_SPEF=$$core_spef PARASITICS='$(FLAT_PARASITICS)' \
	    CORE_SDC=$$core_sdc SLICE_SDC=$(SLICE_SDC) CLOCKS=$(FLAT_CLOCKS) \
	    $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep '^flat timing: ' $(FLAT_DIR)/$${mode}_$$corner.log | grep -v 'timing: \(func\|shift\) mode' \
	    || { tail -20 $(FLAT_DIR)/$${mode}_$$corner.log; failed=1; }; \
	done; \
	exit $$failed

# Hold checks on the ring-clock scan ports
#
# Each level's layout at CHECK_STAGE is timed through the scan ports of its
# ring-clock chain in both modes, once under the present constraints (after)
# and once under those of SCAN_HOLD_BEFORE, read from git (before). The
# layout's own extracted SPEF is read where the stage has one. The target
# fails when a port has no hold check on ring_clk under the present
# constraints.
SCAN_HOLD_BEFORE ?= 2094455
SCAN_HOLD_LEVELS ?= voq_slice voq_core
SCAN_HOLD_DIR := $(CHECK_DIR)/scan_hold

.PHONY: scan-port-hold
scan-port-hold:
	@mkdir -p $(SCAN_HOLD_DIR)/before
	@failed=0; \
	for level in $(SCAN_HOLD_LEVELS); do \
	  case $$level in \
	    voq_slice) build=$(SLICE_BUILD); chains="7"; lefs=; libs=;; \
	    voq_core) build=$(OWN_CORE_BUILD); chains="7 15 23 31 39"; \
	      lefs=$(CHECK_ABSTRACT_LEF); libs=$(SLICE_ABSTRACT)/voq_slice_%s.lib;; \
	  esac; \
	  database=$$build/$(CHECK_STAGE).odb; spef=$$build/$(CHECK_STAGE).spef; \
	  test -f $$database || { echo "scan port hold: $$database is missing"; failed=1; continue; }; \
	  test -f $$spef || spef=; \
	  for mode in func shift; do \
	    git show $(SCAN_HOLD_BEFORE):constraints/$$level.$$mode.sdc > $(SCAN_HOLD_DIR)/before/$$level.$$mode.sdc || { failed=1; continue; }; \
	    for set in before after; do \
	      sdc=constraints/$$level.$$mode.sdc; \
	      if [ $$set = before ]; then sdc=$(SCAN_HOLD_DIR)/before/$$level.$$mode.sdc; fi; \
	      name=$(SCAN_HOLD_DIR)/$$level.$$mode.$$set; \
	      LEVEL=$$level MODE=$$mode SET=$$set SDC=$$sdc CHAINS="$$chains" DATABASE=$$database SPEF=$$spef \
	        EXTRA_LEFS="$$lefs" EXTRA_LIBS="$$libs" CLOCKS=$(FLAT_CLOCKS) REPORT=$$name.rpt \
	        $(PNR) scripts/scan_port_hold.tcl > $$name.log 2>&1 || failed=1; \
	      grep '^scan port hold: ' $$name.log || { tail -20 $$name.log; failed=1; }; \
	    done; \
	  done; \
	done; \
	exit $$failed

# Targets that the sign-off command does not measure
#
# Each level's DEF gives its threshold-voltage mix, and the slice's also its
# starting utilization and the core's the outline and channels. The flat
# run's functional report at SS gives the slice budgets in each context and
# the clock at the slices' port registers, so flat-timing runs first.
TARGETS_DIR := $(CHECK_DIR)/targets

.PHONY: check-targets
check-targets:
	@mkdir -p $(TARGETS_DIR)
	@for file in $(CHECK_SLICE_DEF) $(CHECK_CORE_DEF) $(SLICE_BUILD)/1_synth.v; do \
	  test -f $$file || { echo "targets: $$file is missing"; exit 1; }; \
	done
	@failed=0; \
	LEVEL=slice DEF=$(CHECK_SLICE_DEF) SYNTH_NETLIST=$(SLICE_BUILD)/1_synth.v EXTRA_LEFS= FIGURES=$(TARGETS_DIR)/slice.txt \
	  $(PNR) scripts/check_targets.tcl > $(TARGETS_DIR)/slice.log 2>&1 || failed=1; \
	grep '^targets:' $(TARGETS_DIR)/slice.log || { tail -20 $(TARGETS_DIR)/slice.log; failed=1; }; \
	LEVEL=core DEF=$(CHECK_CORE_DEF) EXTRA_LEFS=$(CHECK_ABSTRACT_LEF) FIGURES=$(TARGETS_DIR)/core.txt \
	  $(PNR) scripts/check_targets.tcl > $(TARGETS_DIR)/core.log 2>&1 || failed=1; \
	grep '^targets:' $(TARGETS_DIR)/core.log || { tail -20 $(TARGETS_DIR)/core.log; failed=1; }; \
	echo "targets: both levels and the flat run"; \
	tclsh scripts/targets_summary.tcl $(TARGETS_DIR)/slice.txt $(TARGETS_DIR)/core.txt $(FLAT_DIR)/func_SS.rpt || failed=1; \
	exit $$failed

# Synthesized area of the slice by unit and by cell class
.PHONY: area-report
area-report:
	@mkdir -p $(TARGETS_DIR)
	@test -f $(SLICE_BUILD)/1_synth.v || { echo "area: $(SLICE_BUILD)/1_synth.v is missing"; exit 1; }
	NETLIST=$(SLICE_BUILD)/1_synth.v TOP=voq_slice $(PNR) scripts/area_report.tcl > $(TARGETS_DIR)/area.log 2>&1 \
	  || { tail -20 $(TARGETS_DIR)/area.log; exit 1; }
	@sed -n '/^area report:/,$$p' $(TARGETS_DIR)/area.log | grep -v '^\[' | tee $(TARGETS_DIR)/area.rpt

# Every positive check, each run even when another fails
.PHONY: own-checks
own-checks:
	@failed=; \
	for target in scan-sim xprop-sim flat-timing check-targets ring-stage; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# Distances from each slice pin to the top's register at its other end
# The slice budget derivation takes these from the routed core.
.PHONY: station-distances
station-distances:
	@mkdir -p $(CHECK_DIR)
	@test -f $(CHECK_CORE_DEF) || { echo "stations: $(CHECK_CORE_DEF) is missing"; exit 1; }
	DEF=$(CHECK_CORE_DEF) SLICE_LEF=$(CHECK_ABSTRACT_LEF) REPORT=$(CHECK_DIR)/stations.rpt \
	  $(PNR) scripts/station_distances.tcl > $(CHECK_DIR)/stations.log 2>&1 || { tail -20 $(CHECK_DIR)/stations.log; exit 1; }
	@cat $(CHECK_DIR)/stations.rpt

# Stated figures on the final netlists
#
# The bench runs on the routed core, whose slice instances are bound to the
# routed slice, with the cell models and the SRAM model. Every register and
# memory starts from a random value, as on silicon, and the bench judges
# nothing before the first reset has acted. Each run must end in BENCH PASS.
FIGURES_DIR := $(CHECKS)/figures
FIGURE_RUNS := +test=workload;+test=latency;+test=loop
FIGURE_SEED ?= 1
FIGURE_SOURCES = $(CHECK_MODELS) $(FIGURES_DIR)/voq_slice.v $(FIGURES_DIR)/voq_core.v rtl/voq_pkg.sv
FIGURE_OPTIONS := --x-initial unique --x-assign unique -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -MAKEFLAGS OPT_FAST=-O1

.PHONY: netlist-figures
netlist-figures: $(CELL_MODELS)
	@mkdir -p $(FIGURES_DIR)
	@for pair in voq_slice:$(SLICE_BUILD) voq_core:$(OWN_CORE_BUILD); do \
	  level=$${pair%%:*}; source=$${pair#*:}/6_final.v; \
	  test -f $$source || { echo "netlist figures: $$source is missing"; exit 1; }; \
	  cmp -s $$source $(FIGURES_DIR)/$$level.v || cp $$source $(FIGURES_DIR)/$$level.v; \
	done
	BENCH_SOURCES='$(FIGURE_SOURCES)' BENCH_OPTIONS='$(FIGURE_OPTIONS)' BENCH_RUNS='$(FIGURE_RUNS)' \
	  BENCH_RUN_OPTIONS='+verilator+rand+reset+2 +verilator+seed+$(FIGURE_SEED)' \
	  tclsh scripts/bench.tcl $(BENCH_DESIGN) $(FIGURES_DIR) $(THREADS) ''
