# Tool commands and settings

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_VTS ?= LVT
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*

# The slice maps off-critical logic to the fractional drive strengths, so that
# its rows start at the specification's utilization. Layout repair still adds
# none of them.
SYNTH_EFFORT_voq_slice ?= high
SYNTH_DONT_USE_voq_slice := DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*
SYNTH_LEFS = $(TECH_LEF) $(foreach vt,$(SYNTH_VTS),$(CELL_LEF_$(vt))) $(SRAM_LEF)
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(call ss_libraries,$(vt)))
SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_VTS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT_voq_slice) $(SYNTH_DONT_USE_voq_slice)

# $(call synthesize,TOP,FILES,SDC,FOLDER,BLACKBOXES,MACRO_LIBS)
define synthesize
	@mkdir -p $(4)
	@echo "synthesis of $(1) in $(4)"
	@SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_BLACKBOX='$(5)' \
	SYNTH_MACRO_LIBS='$(6)' SYNTH_INCLUDE='$(RTL_INCLUDE)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(or $(SYNTH_DONT_USE_$(1)),$(SYNTH_DONT_USE))' \
	SYNTH_EFFORT='$(or $(SYNTH_EFFORT_$(1)),$(SYNTH_EFFORT))' SYNTH_THREADS='$(THREADS)' \
	SYNTH_OUT='$(4)/1_synth.v.tmp' SYNTH_REPORTS='$(4)/synth_reports' SYNTH_HINTS='$(4)/hints' \
	$(SYNTH) --run-record $(4)/synth_record.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -30 $(4)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-046' $(4)/synth.log || true
	@mv $(4)/1_synth.v.tmp $(4)/1_synth.v
endef

# Place and route: $(PNR) SCRIPT runs an OpenROAD Tcl script
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -no_splash -threads $(THREADS) -exit

# Four-state simulation: $(call simulate,FILE_LIST,TOP,SEED,LOG)
SIM := poppy
define simulate
	$(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# Equivalence: $(call prove,TOP,NETLIST,HINTS,FOLDER,CLOCKS,RESETS,LIBS,FILES,BLACKBOXES)
# RESETS lists each reset input and its active level.
EQUIV_WALL_S ?= 600
define prove
	@tclsh tools/equiv.tcl '$(1)' '$(2)' '$(3)' '$(4)' '$(EQUIV_WALL_S)' '$(THREADS)' \
	  '$(5)' '$(6)' '$(7)' '$(8)' '$(RTL_INCLUDE)' '$(9)'
endef

# $(call simulate,TOP,FILE_LIST,INCLUDE_DIR,LOG): four-state run, fails on $error or $fatal
define simulate
	@echo "simulation of $(1), log in $(4)"
	@$(SIM) sim --threads $(THREADS) --timescale 1ns/1ps --top $(1) -I$(3) -f $(2) 2>&1 | tee $(4)
endef
