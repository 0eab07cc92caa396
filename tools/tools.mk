# ----------------------------------------------------------------------------
# tools.mk: team tools and their options
# ----------------------------------------------------------------------------

THREADS ?= 8

# Synthesis
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
export SYNTH_THREADS = $(THREADS)

# Place and route, on OpenROAD's command line and Tcl
PNR           = laypnr -threads $(THREADS) -no_splash -exit

# Simulation
SIMULATOR     = poppy

# Equivalence
EQUIVALENCE   = eqcheck

# Simulation of netlists: cell models written from the typical Liberty of
# every Vt flavour (clock gates come from tb/icg_cell_model.sv)
export SIM    = $(SIMULATOR) sim --threads 4
CELL_MODELS   = build/models/asap7_cells.v
MODEL_LIBS    = $(foreach vt,LVT RVT SLVT SRAM,$(foreach group,SIMPLE INVBUF AO OA SEQ,\
                  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

$(CELL_MODELS):
	mkdir -p $(dir $@)
	$(SYNTH) models $(addprefix --lib ,$(MODEL_LIBS)) -o $@

# Every tool the build and the checks call
tools-check:
	@for tool in $(SYNTH) $(firstword $(PNR)) $(SIMULATOR) $(EQUIVALENCE) signoff openroad klayout python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done

include tools/equiv.mk
include tools/unit_equiv.mk
