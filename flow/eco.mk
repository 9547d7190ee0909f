# Core revision 2: functional ECO on the routed core of release 1.2
#
# The Makefile no longer includes this file, since rtl/ and tb/ now hold
# revision 2 and the core is laid out from them. It builds, with the ECO
# stages in flow/core, the patches in eco/ and signoff/voq_core_eco.toml, at
# the commit of release 1.3's build named in the README.
#
# The frozen RTL, testbench and layout scripts build release 1.2 as before.
# The patches in eco/ are applied to a copy of rtl/ and tb/ in the build
# folder, the copy is synthesized for the equivalence check, and the ECO
# script edits the routed core of release 1.2 into revision 2.

ECO_BUILD := build/voq_core_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_RTL_PATCH := eco/rev2-rtl.patch
ECO_TB_PATCH := eco/rev2-tb.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
SIGNOFF_ECO := signoff/voq_core_eco.toml
export ECO_BUILD

# Patched copy of the RTL and the testbench
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)) $(ECO_RTL_PATCH) $(ECO_TB_PATCH)

$(ECO_SOURCE)/source.key: FORCE
	$(call content_key,$(ECO_SOURCE_INPUTS),)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/source.key
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $@
	@mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_RTL_PATCH)
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_TB_PATCH)
	@touch $@

$(ECO_SOURCE)/rtl/%.sv $(ECO_SOURCE)/tb/%.sv: $(ECO_SOURCE)/patched
	@test -f $@

# Synthesis of the patched core, for the equivalence check of the ECO
# Only the top's registers change, so the slice stays the black box timed by
# the view of the release 1.2 slice.
$(ECO_BUILD)/1_synth.key: FORCE | $(ECO_SOURCE)/patched $(SLICE_BUILD)/abstract/voq_slice.lef
	$(call content_key,$(ECO_RTL_FILES) $(CORE_SDC) tools/synth.tcl tools/tools.mk $(SLICE_ABSTRACT_LIB),$(SYNTH_SETTINGS))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.key
	$(call synthesize,voq_core,$(ECO_RTL_FILES),$(CORE_SDC),$(ECO_BUILD),voq_slice,$(CORE_MACRO_LIBS))

# The ECO on the routed core, in three stages
# The patch and placement read the flow's own parasitics of the routed core,
# so that the ECO rebuilds from committed files without a sign-off run.
# Only the touched nets are then routed, with every other wire held, and
# their routes are spliced into the placed layout.
ECO_PLACE_INPUTS = $(CORE_BUILD)/6_final.odb $(CORE_BUILD)/6_final.spef $(CORE_SDC) $(SLICE_ABSTRACT)/voq_slice.lef \
  $(SLICE_ABSTRACT)/voq_slice_SS.lib $(SLICE_ABSTRACT)/voq_slice_FF.lib flow/core/eco_place.tcl flow/core/eco_reports.tcl \
  $(FLOW_COMMON)

$(ECO_BUILD)/5_eco_place.key: FORCE | $(CORE_BUILD)/6_final.odb
	$(call content_key,$(ECO_PLACE_INPUTS),$(FLOW_THREADS))

$(ECO_BUILD)/5_eco_place.odb: $(ECO_BUILD)/5_eco_place.key
	$(call run_stage,flow/core/eco_place.tcl,$(ECO_BUILD)/logs/5_eco_place.log)
	@grep -E '^  eco:|readers of the turn|fill cells put back' $(ECO_BUILD)/logs/5_eco_place.log

$(ECO_BUILD)/5_eco_place.def $(ECO_BUILD)/5_eco_nets.txt $(ECO_BUILD)/5_eco_cells.txt: $(ECO_BUILD)/5_eco_place.odb

ECO_ROUTE_INPUTS = $(ECO_BUILD)/5_eco_place.odb $(ECO_BUILD)/5_eco_nets.txt $(ECO_BUILD)/5_eco_cells.txt flow/core/eco_route.tcl $(FLOW_COMMON)

$(ECO_BUILD)/5_eco_route.key: FORCE | $(ECO_BUILD)/5_eco_place.odb
	$(call content_key,$(ECO_ROUTE_INPUTS),$(FLOW_THREADS) $(ROUTE_THREADS))

$(ECO_BUILD)/5_eco_route.odb: $(ECO_BUILD)/5_eco_route.key
	$(call run_stage,flow/core/eco_route.tcl,$(ECO_BUILD)/logs/5_eco_route.log)

ECO_FINAL_INPUTS = $(ECO_BUILD)/5_eco_route.odb $(CORE_SDC) flow/core/eco_final.tcl \
  flow/core/eco_reports.tcl $(FLOW_COMMON)

$(ECO_BUILD)/5_eco_free.txt: $(ECO_BUILD)/5_eco_route.odb

$(ECO_BUILD)/6_final.key: FORCE | $(ECO_BUILD)/5_eco_route.odb
	$(call content_key,$(ECO_FINAL_INPUTS),$(FLOW_THREADS))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.key
	$(call run_stage,flow/core/eco_final.tcl,$(ECO_BUILD)/logs/6_eco_final.log)
	$(call draw,$(ECO_BUILD)/6_final.def,$(ECO_BUILD)/reports,$(SLICE_ABSTRACT)/voq_slice.lef,routed)

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb

# GDS of the ECO core, with the slices' own GDS placed
ECO_GDS_INPUTS = $(ECO_BUILD)/6_final.def $(SLICE_BUILD)/6_final.gds $(SLICE_ABSTRACT)/voq_slice.lef flow/gds.py

$(ECO_BUILD)/gds.key: FORCE | $(ECO_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds
	$(call content_key,$(ECO_GDS_INPUTS),$(GDS_CELLS))

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/gds.key
	$(call merge_gds,voq_core,$(ECO_BUILD),$(GDS_LEFS) $(SLICE_ABSTRACT)/voq_slice.lef,$(GDS_CELLS),0,$(SLICE_BUILD)/6_final.gds)
	klayout -zz -r flow/gds_picture.py -rd gds_file=$(ECO_BUILD)/6_final.gds -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd out_file=$(ECO_BUILD)/reports/core_small.png -rd width=600 > $(ECO_BUILD)/logs/6_picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/6_picture.log; exit 1; }

# Abstract and timing views of the ECO core, one session a corner
ECO_ABSTRACT := $(ECO_BUILD)/abstract
ECO_ABSTRACT_INPUTS = $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(CORE_SDC) $(SLICE_ABSTRACT)/voq_slice.lef \
  $(foreach corner,SS FF TT,$(SLICE_ABSTRACT)/voq_slice_$(corner).lib) flow/core/abstract.tcl flow/abstract.tcl $(FLOW_COMMON)

$(ECO_ABSTRACT)/abstract.key: FORCE | $(ECO_BUILD)/6_final.odb
	$(call content_key,$(ECO_ABSTRACT_INPUTS),$(FLOW_THREADS))

$(ECO_ABSTRACT)/voq_core.lef: $(ECO_ABSTRACT)/abstract.key
	CORE_BUILD=$(ECO_BUILD); export CORE_BUILD; $(call write_views,flow/core/abstract.tcl,$(ECO_BUILD)/logs)

$(foreach corner,SS FF TT,$(ECO_ABSTRACT)/voq_core_$(corner).lib $(ECO_ABSTRACT)/voq_core_$(corner).latency): \
  $(ECO_ABSTRACT)/voq_core.lef

.PHONY: eco-source eco-synth eco-place eco-core eco-gds eco-abstract eco-bench-rev1
eco-source: $(ECO_SOURCE)/patched
eco-synth: $(ECO_BUILD)/1_synth.v
eco-place: $(ECO_BUILD)/5_eco_place.odb
eco-core: $(ECO_BUILD)/6_final.odb
eco-gds: $(ECO_BUILD)/6_final.gds
eco-abstract: $(ECO_ABSTRACT)/voq_core.lef

# The patched testbench's strict-priority run on the RTL of revision 1
# Revision 1 refuses a weight of 0 and has no strict priority, so the run
# must fail. The target passes only when it does.
ECO_PRIORITY_RUN ?= +test=errors +priority

eco-bench-rev1: $(ECO_SOURCE)/patched
	@echo "bench of revision 2 on the RTL of revision 1, run $(ECO_PRIORITY_RUN)"
	@mkdir -p $(ECO_BUILD)/bench-rev1
	@if BENCH_SOURCES='$(RTL_FILES) $(SIM_MODELS)' BENCH_RUNS='$(ECO_PRIORITY_RUN)' BENCH_OPTIONS='-MAKEFLAGS OPT_FAST=-O1' \
	  tclsh scripts/bench.tcl designs/voq_core_eco.json $(ECO_BUILD)/bench-rev1 $(THREADS) '' \
	  > $(ECO_BUILD)/bench-rev1/bench.log 2>&1; then \
	  cat $(ECO_BUILD)/bench-rev1/bench.log; echo "eco bench on revision 1: PASSED, but must fail"; exit 1; \
	fi
	@grep -q 'commands of the path of weight 0 while the other path was backlogged' $(ECO_BUILD)/bench-rev1/test-errors_priority.log \
	  || { tail -20 $(ECO_BUILD)/bench-rev1/bench.log; echo "eco bench on revision 1: failed, but not on strict priority"; exit 1; }
	@grep -E 'ERROR|FAIL' $(ECO_BUILD)/bench-rev1/test-errors_priority.log | head -20
	@echo "eco bench on revision 1: failed on strict priority, as it must"
