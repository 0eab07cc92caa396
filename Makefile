# ----------------------------------------------------------------------------
# Makefile: synthesis and layout of niort_ecc
# ----------------------------------------------------------------------------

include flow/config.mk
include tools/tools.mk

SHELL = /bin/bash

BUILD                = build/$(DESIGN_NAME)
export RESULTS_DIR   = $(BUILD)
export REPORTS_DIR   = $(BUILD)/reports
export SYNTH_DIR     = $(BUILD)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
export RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

OPENROAD             = openroad -threads $(THREADS) -no_splash -exit

.PHONY: synth floorplan place cts route final gds early signoff FORCE
.PHONY: handoff lef liberty netlist spef sdc

FINAL   = $(BUILD)/final/$(DESIGN_NAME)
HANDOFF = $(BUILD)/handoff

synth:     $(SYNTH_NETLIST)
floorplan: $(BUILD)/scan_swap.odb
place:     $(BUILD)/placed.def $(BUILD)/placed.png
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/routed.odb
final:     $(FINAL).def $(FINAL).png $(FINAL)_units.png
gds:       $(FINAL).gds

handoff:   lef liberty netlist spef sdc
lef:       $(HANDOFF)/$(DESIGN_NAME).lef
liberty:   $(HANDOFF)/$(DESIGN_NAME)_ss.lib $(HANDOFF)/$(DESIGN_NAME)_ff.lib
netlist:   $(HANDOFF)/$(DESIGN_NAME).v
spef:      $(HANDOFF)/$(DESIGN_NAME)_ss.spef $(HANDOFF)/$(DESIGN_NAME)_ff.spef
sdc:       $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc

early: $(BUILD)/placed.def
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD)/placed.def

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hash of its input files and settings, and is
# rewritten only when that changes, so a stage reruns on content, not dates.
# The stage before is an order-only prerequisite of the stamp for that reason.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_SETTINGS     = DESIGN_NAME ASAP7_USE_VT LIB_FILES SYNTH_DONT_USE_CELLS
FLOORPLAN_SETTINGS = LIB_FILES CORE_WIDTH CORE_HEIGHT CORE_MARGIN KEEPOUT_WIDTH KEEPOUT_HEIGHT \
                     KEEPOUT_CENTRE_X KEEPOUT_CENTRE_Y SRAM_CHANNEL SRAM_ROW_GAP MACRO_HALO_X MACRO_HALO_Y TAP_CELL_NAME \
                     TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
PDN_SETTINGS       = MACRO_HALO_X MACRO_HALO_Y
PLACE_SETTINGS     = LIB_FILES DONT_USE_CELLS PLACE_DENSITY
CTS_SETTINGS       = LIB_FILES FAST_LIB_FILES DONT_USE_CELLS CTS_WIRE_LAYER CTS_ROOT_BUF CTS_BUF_LIST CTS_MAX_SKEW \
                     CTS_DELAY_BUF SRAM_CLOCK_LEAD SRAM_GATE_CELL HOLD_BUF_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
ROUTE_SETTINGS     = LIB_FILES FAST_LIB_FILES DONT_USE_CELLS HOLD_BUF_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT ROUTE_SLACK_LIMIT FILL_CELLS
FINAL_SETTINGS     = LIB_FILES FAST_LIB_FILES PHYSICAL_CELLS
GDS_SETTINGS       = KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY TECH_LEF SC_LEF ADDITIONAL_LEFS
VIEW_SETTINGS      = LIB_FILES FAST_LIB_FILES

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE),$(SYNTH_SETTINGS))

$(BUILD)/floorplan.sha256: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(SDC_FILE),$(FLOORPLAN_SETTINGS))

$(BUILD)/pdn.sha256: FORCE | $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb flow/open.tcl flow/pdn.tcl,$(PDN_SETTINGS))

$(BUILD)/scan_swap.sha256: FORCE | $(BUILD)/pdn.odb
	$(call stamp,$(BUILD)/pdn.odb flow/open.tcl flow/scan_swap.tcl,)

$(BUILD)/picture.sha256: FORCE | $(BUILD)/placed.def
	$(call stamp,$(BUILD)/placed.def flow/picture.tcl,)

$(BUILD)/place.sha256: FORCE | $(BUILD)/scan_swap.odb
	$(call stamp,$(BUILD)/scan_swap.odb flow/open.tcl flow/place.tcl flow/scan_stitch.tcl $(SDC_FILE),$(PLACE_SETTINGS))

$(BUILD)/cts.sha256: FORCE | $(BUILD)/placed.def
	$(call stamp,$(BUILD)/placed.odb flow/open.tcl flow/cts.tcl flow/clock_arrival.tcl flow/clock_report.tcl \
	             flow/stage_report.tcl $(SDC_FILE),$(CTS_SETTINGS))

$(BUILD)/route.sha256: FORCE | $(BUILD)/cts.odb
	$(call stamp,$(BUILD)/cts.odb flow/open.tcl flow/route.tcl flow/clock_arrival.tcl flow/clock_report.tcl \
	             flow/stage_report.tcl $(SDC_FILE),$(ROUTE_SETTINGS))

$(BUILD)/final.sha256: FORCE | $(BUILD)/routed.odb
	$(call stamp,$(BUILD)/routed.odb flow/open.tcl flow/final.tcl flow/clock_arrival.tcl flow/clock_report.tcl \
	             flow/stage_report.tcl $(SDC_FILE),$(FINAL_SETTINGS))

$(BUILD)/final_picture.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).def flow/final_picture.tcl,)

$(BUILD)/unit_picture.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).def flow/unit_picture.py,SC_LEF ADDITIONAL_LEFS)

$(BUILD)/gds.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).def,$(GDS_SETTINGS))

$(BUILD)/abstract.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).odb flow/abstract.tcl,)

.PRECIOUS: $(BUILD)/views_%.sha256
$(BUILD)/views_%.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).odb flow/open.tcl flow/views.tcl $(SDC_FILE),$(VIEW_SETTINGS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha256
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/pdn.odb: $(BUILD)/pdn.sha256
	$(PNR) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/scan_swap.odb: $(BUILD)/scan_swap.sha256
	$(PNR) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/scan_swap.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/placed.def: $(BUILD)/place.sha256
	@mkdir -p $(REPORTS_DIR)
	$(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/placed.png: $(BUILD)/picture.sha256
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 | tee $(BUILD)/picture.log

$(BUILD)/cts.odb: $(BUILD)/cts.sha256
	$(PNR) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/routed.odb: $(BUILD)/route.sha256
	$(PNR) flow/route.tcl 2>&1 | tee $(BUILD)/route.log; test $${PIPESTATUS[0]} -eq 0

$(FINAL).def: $(BUILD)/final.sha256
	$(PNR) flow/final.tcl 2>&1 | tee $(BUILD)/final.log; test $${PIPESTATUS[0]} -eq 0

$(FINAL).png: $(BUILD)/final_picture.sha256
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final_picture.tcl 2>&1 | tee $(BUILD)/final_picture.log

# Cells colored by unit, for the README
$(FINAL)_units.png: $(BUILD)/unit_picture.sha256
	python3 flow/unit_picture.py --def $(FINAL).def --lef $(SC_LEF) $(ADDITIONAL_LEFS) --output $@ \
	    2>&1 | tee $(BUILD)/unit_picture.log; test $${PIPESTATUS[0]} -eq 0

# The technology file's LEF paths count from the DEF's folder, so a run-time
# copy names them in full; without them the GDS loses its vias.
$(BUILD)/final/klayout.lyt: $(KLAYOUT_TECH)
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $< > $@

$(FINAL).gds: $(BUILD)/gds.sha256 $(BUILD)/final/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz \
	    -rd design_name=$(DESIGN_NAME) -rd in_def=$(FINAL).def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/gds.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Timing views are written one corner a session, from constraints without
# set_driving_cell, which write_timing_model would count into every arc.
VIEW_LIBS_ss = $(LIB_FILES)
VIEW_LIBS_ff = $(FAST_LIB_FILES)

$(BUILD)/views.sdc: $(SDC_FILE)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(DESIGN_NAME)_%.lib $(HANDOFF)/$(DESIGN_NAME)_%.spef: $(BUILD)/views_%.sha256 $(BUILD)/views.sdc
	@mkdir -p $(HANDOFF)
	LIB_FILES="$(VIEW_LIBS_$*)" SDC_FILE=$(BUILD)/views.sdc VIEW_CORNER=$* HANDOFF_DIR=$(HANDOFF) \
	    $(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/$(DESIGN_NAME).lef: $(BUILD)/abstract.sha256
	@mkdir -p $(HANDOFF)
	HANDOFF_DIR=$(HANDOFF) $(PNR) flow/abstract.tcl 2>&1 | tee $(BUILD)/abstract.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/$(DESIGN_NAME).v: $(FINAL).def
	@mkdir -p $(HANDOFF)
	cp $(FINAL).v $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_ARGS passes options such as --record or --release to the command.
signoff: $(FINAL).def $(FINAL).gds
	signoff run signoff/$(DESIGN_NAME).toml $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

include checks.mk
