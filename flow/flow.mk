# Layout stages
#
# A stage reruns only when the content of its inputs changes, through its key
# file (content_key in the Makefile).

FLOW_COMMON := flow/platform.tcl flow/report.tcl flow/reroute.tcl
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract

# Detailed routing is pinned to eight threads, whatever THREADS says.
export ROUTE_THREADS := 8

# GDS merge: the platform's layer map, cells kept as instances
GDS_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(TECH_LEF) $(CELL_LEF_LVT) $(CELL_LEF_RVT) $(CELL_LEF_SLVT) $(SRAM_LEF)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call merge_gds,DESIGN,FOLDER,LEFS,CELLS,COPY_PINS[,BLOCKS])
# The SRAM model ships no layout, so its cells stay empty.
define merge_gds
	@mkdir -p $(2)/logs
	klayout -zz -r flow/gds.py -rd design=$(1) -rd def_file=$(2)/6_final.def -rd lefs='$(3)' \
	  -rd blocks='$(6)' -rd cells='$(4)' -rd technology=$(GDS_TECHNOLOGY) -rd out_file=$(2)/6_final.tmp.gds \
	  -rd allow_empty='fakeregfile_.*' -rd copy_pins=$(5) > $(2)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(2)/logs/6_gds.log; exit 1; }
	@mv $(2)/6_final.tmp.gds $(2)/6_final.gds
	@grep -E '^== |^  ' $(2)/logs/6_gds.log || true
endef

# $(call run_stage,SCRIPT,LOG)
define run_stage
	@mkdir -p $(dir $(2))
	$(PNR) $(1) > $(2).tmp 2>&1 || { tail -30 $(2).tmp; mv $(2).tmp $(2); exit 1; }
	@mv $(2).tmp $(2)
	@grep -E '^== |^  |^tns|^wns|^Design area|^Total  |GRT-9011' $(2) | tail -16 || true
endef

# $(call draw,DEF,FOLDER,LEFS[,STAGE])
define draw
	PICTURE_DEF=$(1) PICTURE_FOLDER=$(2) PICTURE_LEFS='$(3)' PICTURE_STAGE=$(or $(4),placed) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(2)/picture.log 2>&1 \
	  || { tail -20 $(2)/picture.log; exit 1; }
endef

# $(call write_views,SCRIPT,LOG_FOLDER): abstract and timing views, one session a corner
define write_views
	for corner in SS FF TT; do \
	  CORNER=$$corner DRIVER_FREE=1 $(PNR) $(1) > $(2)/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(2)/abstract_$$corner.log; exit 1; }; \
	done
endef

# Slice floorplan: outline, SRAMs, taps, pins and scan flops
SLICE_FLOORPLAN_INPUTS = $(SLICE_BUILD)/1_synth.v $(SLICE_SDC) flow/slice/floorplan.tcl flow/scan.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/2_floorplan.key: FORCE | $(SLICE_BUILD)/1_synth.v
	$(call content_key,$(SLICE_FLOORPLAN_INPUTS),$(FLOW_THREADS))

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.key
	$(call run_stage,flow/slice/floorplan.tcl,$(SLICE_BUILD)/logs/2_floorplan.log)

# Slice power grid
SLICE_PDN_INPUTS = $(SLICE_BUILD)/2_floorplan.odb flow/slice/pdn.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/2_pdn.key: FORCE | $(SLICE_BUILD)/2_floorplan.odb
	$(call content_key,$(SLICE_PDN_INPUTS),$(FLOW_THREADS))

$(SLICE_BUILD)/2_pdn.odb: $(SLICE_BUILD)/2_pdn.key
	$(call run_stage,flow/slice/pdn.tcl,$(SLICE_BUILD)/logs/2_pdn.log)

# Slice placement, scan chains, repair and the placed reports
SLICE_PLACE_INPUTS = $(SLICE_BUILD)/2_pdn.odb $(SLICE_SDC) flow/slice/place.tcl flow/place.tcl flow/scan.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/3_place.key: FORCE | $(SLICE_BUILD)/2_pdn.odb
	$(call content_key,$(SLICE_PLACE_INPUTS),$(FLOW_THREADS))

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/3_place.key
	$(call run_stage,flow/slice/place.tcl,$(SLICE_BUILD)/logs/3_place.log)
	$(call draw,$(SLICE_BUILD)/3_place.def,$(SLICE_BUILD)/reports)

$(SLICE_BUILD)/3_place.def $(SLICE_BUILD)/3_place.v: $(SLICE_BUILD)/3_place.odb

# Slice clock tree, timing repair and detailed placement
SLICE_CTS_INPUTS = $(SLICE_BUILD)/3_place.odb $(SLICE_SDC) flow/slice/cts.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/4_cts.key: FORCE | $(SLICE_BUILD)/3_place.odb
	$(call content_key,$(SLICE_CTS_INPUTS),$(FLOW_THREADS))

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/4_cts.key
	$(call run_stage,flow/slice/cts.tcl,$(SLICE_BUILD)/logs/4_cts.log)

# Slice routing, fill and the final views
SLICE_ROUTE_INPUTS = $(SLICE_BUILD)/4_cts.odb $(SLICE_SDC) flow/slice/route.tcl flow/route.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/6_final.key: FORCE | $(SLICE_BUILD)/4_cts.odb
	$(call content_key,$(SLICE_ROUTE_INPUTS),$(FLOW_THREADS) $(ROUTE_THREADS))

$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/6_final.key
	$(call run_stage,flow/slice/route.tcl,$(SLICE_BUILD)/logs/5_route.log)
	$(call draw,$(SLICE_BUILD)/6_final.def,$(SLICE_BUILD)/reports,,routed)

$(SLICE_BUILD)/5_route.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.spef: $(SLICE_BUILD)/6_final.odb

# Slice GDS
SLICE_GDS_INPUTS = $(SLICE_BUILD)/6_final.def flow/gds.py

$(SLICE_BUILD)/gds.key: FORCE | $(SLICE_BUILD)/6_final.odb
	$(call content_key,$(SLICE_GDS_INPUTS),$(GDS_CELLS))

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/gds.key
	$(call merge_gds,voq_slice,$(SLICE_BUILD),$(GDS_LEFS),$(GDS_CELLS),1)

# Slice ECO on the routed database, run only while it has violations
# It takes the routed database as it stands and rebuilds nothing, because
# the sign-off parasitics belong to that database. Its views go to eco/.
SLICE_ECO_SPEF ?= build/signoff/voq_slice/parasitics

.PHONY: eco-slice
eco-slice:
	@mkdir -p $(SLICE_BUILD)/logs
	SPEF_FOLDER=$(SLICE_ECO_SPEF) $(PNR) flow/slice/eco.tcl > $(SLICE_BUILD)/logs/eco.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/eco.log; exit 1; }
	@grep -E '^== |^  ' $(SLICE_BUILD)/logs/eco.log || true

# Slice abstract and timing views from the routed slice, one session a corner
SLICE_ABSTRACT_INPUTS = $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef $(SLICE_SDC) flow/slice/abstract.tcl flow/abstract.tcl \
  $(FLOW_COMMON)

$(SLICE_ABSTRACT)/abstract.key: FORCE | $(SLICE_BUILD)/6_final.odb
	$(call content_key,$(SLICE_ABSTRACT_INPUTS),$(FLOW_THREADS))

$(SLICE_ABSTRACT)/voq_slice.lef: $(SLICE_ABSTRACT)/abstract.key
	$(call write_views,flow/slice/abstract.tcl,$(SLICE_BUILD)/logs)

$(SLICE_ABSTRACT)/voq_slice_SS.lib $(SLICE_ABSTRACT)/voq_slice_FF.lib $(SLICE_ABSTRACT)/voq_slice_TT.lib \
  $(SLICE_ABSTRACT)/voq_slice_SS.latency: $(SLICE_ABSTRACT)/voq_slice.lef

# Slice checks through global placement, for continuous integration
SLICE_CHECK_INPUTS = $(SLICE_BUILD)/2_pdn.odb $(SLICE_SDC) flow/slice/check.tcl flow/checks.tcl flow/scan.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/check/check.key: FORCE | $(SLICE_BUILD)/2_pdn.odb
	$(call content_key,$(SLICE_CHECK_INPUTS),$(FLOW_THREADS))

$(SLICE_BUILD)/check/passed: $(SLICE_BUILD)/check/check.key
	@rm -f $@
	$(call run_stage,flow/slice/check.tcl,$(SLICE_BUILD)/logs/check.log)
	@touch $@

# Core floorplan: outline from the slices and the spine, slices, taps and pins
CORE_FLOORPLAN_INPUTS = $(CORE_BUILD)/1_synth.v $(CORE_SDC) $(SLICE_ABSTRACT)/voq_slice.lef $(SLICE_ABSTRACT)/voq_slice_SS.lib \
  flow/core/floorplan.tcl flow/scan.tcl $(FLOW_COMMON)

$(CORE_BUILD)/2_floorplan.key: FORCE | $(CORE_BUILD)/1_synth.v $(SLICE_ABSTRACT)/voq_slice.lef
	$(call content_key,$(CORE_FLOORPLAN_INPUTS),$(FLOW_THREADS))

$(CORE_BUILD)/2_floorplan.odb: $(CORE_BUILD)/2_floorplan.key
	$(call run_stage,flow/core/floorplan.tcl,$(CORE_BUILD)/logs/2_floorplan.log)

# Core power grid
CORE_PDN_INPUTS = $(CORE_BUILD)/2_floorplan.odb $(SLICE_ABSTRACT)/voq_slice.lef flow/core/pdn.tcl $(FLOW_COMMON)

$(CORE_BUILD)/2_pdn.key: FORCE | $(CORE_BUILD)/2_floorplan.odb
	$(call content_key,$(CORE_PDN_INPUTS),$(FLOW_THREADS))

$(CORE_BUILD)/2_pdn.odb: $(CORE_BUILD)/2_pdn.key
	$(call run_stage,flow/core/pdn.tcl,$(CORE_BUILD)/logs/2_pdn.log)

# Core placement of the spine logic
CORE_PLACE_INPUTS = $(CORE_BUILD)/2_pdn.odb $(CORE_SDC) $(SLICE_ABSTRACT)/voq_slice.lef $(SLICE_ABSTRACT)/voq_slice_SS.lib \
  flow/core/place.tcl flow/place.tcl flow/scan.tcl $(FLOW_COMMON)

$(CORE_BUILD)/3_place.key: FORCE | $(CORE_BUILD)/2_pdn.odb
	$(call content_key,$(CORE_PLACE_INPUTS),$(FLOW_THREADS))

$(CORE_BUILD)/3_place.odb: $(CORE_BUILD)/3_place.key
	$(call run_stage,flow/core/place.tcl,$(CORE_BUILD)/logs/3_place.log)
	$(call draw,$(CORE_BUILD)/3_place.def,$(CORE_BUILD)/reports,$(SLICE_ABSTRACT)/voq_slice.lef)

$(CORE_BUILD)/3_place.def $(CORE_BUILD)/3_place.v: $(CORE_BUILD)/3_place.odb

# Core clock trunk, branches and local trees, timing repair
CORE_CTS_INPUTS = $(CORE_BUILD)/3_place.odb $(CORE_SDC) $(SLICE_ABSTRACT)/voq_slice.lef $(SLICE_ABSTRACT)/voq_slice_SS.lib \
  $(SLICE_ABSTRACT)/voq_slice_FF.lib $(SLICE_ABSTRACT)/voq_slice_SS.latency flow/core/cts.tcl $(FLOW_COMMON)

$(CORE_BUILD)/4_cts.key: FORCE | $(CORE_BUILD)/3_place.odb
	$(call content_key,$(CORE_CTS_INPUTS),$(FLOW_THREADS))

$(CORE_BUILD)/4_cts.odb: $(CORE_BUILD)/4_cts.key
	$(call run_stage,flow/core/cts.tcl,$(CORE_BUILD)/logs/4_cts.log)

# Core routing, fill and the final views
CORE_ROUTE_INPUTS = $(CORE_BUILD)/4_cts.odb $(CORE_SDC) flow/core/route.tcl flow/route.tcl $(FLOW_COMMON)

$(CORE_BUILD)/6_final.key: FORCE | $(CORE_BUILD)/4_cts.odb
	$(call content_key,$(CORE_ROUTE_INPUTS),$(FLOW_THREADS) $(ROUTE_THREADS))

$(CORE_BUILD)/6_final.odb: $(CORE_BUILD)/6_final.key
	$(call run_stage,flow/core/route.tcl,$(CORE_BUILD)/logs/5_route.log)
	$(call draw,$(CORE_BUILD)/6_final.def,$(CORE_BUILD)/reports,$(SLICE_ABSTRACT)/voq_slice.lef,routed)
	klayout -zz -r flow/congestion_picture.py -rd def_file=$(CORE_BUILD)/6_final.def -rd lef_file=$(SLICE_ABSTRACT)/voq_slice.lef \
	  -rd report=$(CORE_BUILD)/reports/congestion_repaired.rpt -rd out_file=$(CORE_BUILD)/reports/route_overflow.png \
	  > $(CORE_BUILD)/logs/6_congestion.log 2>&1 || { tail -20 $(CORE_BUILD)/logs/6_congestion.log; exit 1; }

$(CORE_BUILD)/5_route.odb $(CORE_BUILD)/6_final.def $(CORE_BUILD)/6_final.v $(CORE_BUILD)/6_final.spef: $(CORE_BUILD)/6_final.odb

# Assembled core GDS, with the slices' own GDS placed, and its small picture
CORE_GDS_INPUTS = $(CORE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.gds $(SLICE_ABSTRACT)/voq_slice.lef flow/gds.py

$(CORE_BUILD)/gds.key: FORCE | $(CORE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds
	$(call content_key,$(CORE_GDS_INPUTS),$(GDS_CELLS))

$(CORE_BUILD)/6_final.gds: $(CORE_BUILD)/gds.key
	$(call merge_gds,voq_core,$(CORE_BUILD),$(GDS_LEFS) $(SLICE_ABSTRACT)/voq_slice.lef,$(GDS_CELLS),0,$(SLICE_BUILD)/6_final.gds)
	klayout -zz -r flow/gds_picture.py -rd gds_file=$(CORE_BUILD)/6_final.gds -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd out_file=$(CORE_BUILD)/reports/core_small.png -rd width=600 > $(CORE_BUILD)/logs/6_picture.log 2>&1 \
	  || { tail -20 $(CORE_BUILD)/logs/6_picture.log; exit 1; }

# Core abstract and timing views from the routed core, one session a corner
CORE_ABSTRACT := $(CORE_BUILD)/abstract
CORE_ABSTRACT_INPUTS = $(CORE_BUILD)/6_final.odb $(CORE_BUILD)/6_final.spef $(CORE_SDC) $(SLICE_ABSTRACT)/voq_slice.lef \
  $(foreach corner,SS FF TT,$(SLICE_ABSTRACT)/voq_slice_$(corner).lib) flow/core/abstract.tcl flow/abstract.tcl $(FLOW_COMMON)

$(CORE_ABSTRACT)/abstract.key: FORCE | $(CORE_BUILD)/6_final.odb
	$(call content_key,$(CORE_ABSTRACT_INPUTS),$(FLOW_THREADS))

$(CORE_ABSTRACT)/voq_core.lef: $(CORE_ABSTRACT)/abstract.key
	$(call write_views,flow/core/abstract.tcl,$(CORE_BUILD)/logs)

$(foreach corner,SS FF TT,$(CORE_ABSTRACT)/voq_core_$(corner).lib $(CORE_ABSTRACT)/voq_core_$(corner).latency): \
  $(CORE_ABSTRACT)/voq_core.lef

.PHONY: floorplan-slice pdn-slice place-slice cts-slice route-slice gds-slice abstract-slice ci-place-slice
.PHONY: floorplan-core pdn-core place-core cts-core route-core gds-core abstract-core
floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb
pdn-slice: $(SLICE_BUILD)/2_pdn.odb
place-slice: $(SLICE_BUILD)/3_place.odb
cts-slice: $(SLICE_BUILD)/4_cts.odb
route-slice: $(SLICE_BUILD)/6_final.odb
gds-slice: $(SLICE_BUILD)/6_final.gds
abstract-slice: $(SLICE_ABSTRACT)/voq_slice.lef
ci-place-slice: $(SLICE_BUILD)/check/passed
floorplan-core: $(CORE_BUILD)/2_floorplan.odb
pdn-core: $(CORE_BUILD)/2_pdn.odb
place-core: $(CORE_BUILD)/3_place.odb
cts-core: $(CORE_BUILD)/4_cts.odb
route-core: $(CORE_BUILD)/6_final.odb
gds-core: $(CORE_BUILD)/6_final.gds
abstract-core: $(CORE_ABSTRACT)/voq_core.lef
