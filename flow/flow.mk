# Layout stages
#
# A stage reruns only when the content of its inputs changes, through its key
# file (content_key in the Makefile).

FLOW_COMMON := flow/platform.tcl flow/report.tcl
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract

# $(call run_stage,SCRIPT,LOG)
define run_stage
	@mkdir -p $(dir $(2))
	$(PNR) $(1) > $(2).tmp 2>&1 || { tail -30 $(2).tmp; mv $(2).tmp $(2); exit 1; }
	@mv $(2).tmp $(2)
	@grep -E '^== |^  |^tns|^wns|^Design area|^Total  |GRT-9011' $(2) | tail -16 || true
endef

# $(call draw,DEF,FOLDER,LEFS)
define draw
	PICTURE_DEF=$(1) PICTURE_FOLDER=$(2) PICTURE_LEFS='$(3)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(2)/picture.log 2>&1 \
	  || { tail -20 $(2)/picture.log; exit 1; }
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
SLICE_PLACE_INPUTS = $(SLICE_BUILD)/2_pdn.odb $(SLICE_SDC) flow/slice/place.tcl flow/scan.tcl $(FLOW_COMMON)

$(SLICE_BUILD)/3_place.key: FORCE | $(SLICE_BUILD)/2_pdn.odb
	$(call content_key,$(SLICE_PLACE_INPUTS),$(FLOW_THREADS))

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/3_place.key
	$(call run_stage,flow/slice/place.tcl,$(SLICE_BUILD)/logs/3_place.log)
	$(call draw,$(SLICE_BUILD)/3_place.def,$(SLICE_BUILD)/reports)

$(SLICE_BUILD)/3_place.def $(SLICE_BUILD)/3_place.v: $(SLICE_BUILD)/3_place.odb

# Slice abstract and timing views, one session a corner
SLICE_ABSTRACT_INPUTS = $(SLICE_BUILD)/3_place.odb $(SLICE_SDC) flow/slice/abstract.tcl $(FLOW_COMMON)

$(SLICE_ABSTRACT)/abstract.key: FORCE | $(SLICE_BUILD)/3_place.odb
	$(call content_key,$(SLICE_ABSTRACT_INPUTS),$(FLOW_THREADS))

$(SLICE_ABSTRACT)/voq_slice.lef: $(SLICE_ABSTRACT)/abstract.key
	for corner in SS FF TT; do \
	  CORNER=$$corner DRIVER_FREE=1 $(PNR) flow/slice/abstract.tcl > $(SLICE_BUILD)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

$(SLICE_ABSTRACT)/voq_slice_SS.lib $(SLICE_ABSTRACT)/voq_slice_FF.lib $(SLICE_ABSTRACT)/voq_slice_TT.lib: $(SLICE_ABSTRACT)/voq_slice.lef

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
  flow/core/place.tcl flow/scan.tcl $(FLOW_COMMON)

$(CORE_BUILD)/3_place.key: FORCE | $(CORE_BUILD)/2_pdn.odb
	$(call content_key,$(CORE_PLACE_INPUTS),$(FLOW_THREADS))

$(CORE_BUILD)/3_place.odb: $(CORE_BUILD)/3_place.key
	$(call run_stage,flow/core/place.tcl,$(CORE_BUILD)/logs/3_place.log)
	$(call draw,$(CORE_BUILD)/3_place.def,$(CORE_BUILD)/reports,$(SLICE_ABSTRACT)/voq_slice.lef)

$(CORE_BUILD)/3_place.def $(CORE_BUILD)/3_place.v: $(CORE_BUILD)/3_place.odb

.PHONY: floorplan-slice pdn-slice place-slice abstract-slice ci-place-slice
.PHONY: floorplan-core pdn-core place-core
floorplan-slice: $(SLICE_BUILD)/2_floorplan.odb
pdn-slice: $(SLICE_BUILD)/2_pdn.odb
place-slice: $(SLICE_BUILD)/3_place.odb
abstract-slice: $(SLICE_ABSTRACT)/voq_slice.lef
ci-place-slice: $(SLICE_BUILD)/check/passed
floorplan-core: $(CORE_BUILD)/2_floorplan.odb
pdn-core: $(CORE_BUILD)/2_pdn.odb
place-core: $(CORE_BUILD)/3_place.odb
