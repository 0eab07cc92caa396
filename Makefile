# ----------------------------------------------------------------------------
# Makefile: synthesis and layout of niort_ecc
# ----------------------------------------------------------------------------

# Layout variant: empty for release 1.3's layout, or the name of a folder
# under flow/ whose config.mk sets the derivative's settings over the
# default ones (VARIANT=col: the column derivative, VARIANT=rf128: the
# register-file derivative). Each layout has its own build folder, sign-off
# configuration and hand-off set, and names its design description.
VARIANT ?=

FLOORPLAN_SCRIPT = flow/floorplan.tcl
FLOORPLAN_FILES  = flow/floorplan_lib.tcl flow/floorplan.tcl flow/east_pins.txt

include flow/config.mk
ifneq ($(VARIANT),)
include flow/$(VARIANT)/config.mk
endif
include tools/tools.mk

SHELL = /bin/bash

LAYOUT               = $(DESIGN_NAME)$(if $(VARIANT),_$(VARIANT))
BUILD                = build/$(LAYOUT)
SIGNOFF_NAME         = $(LAYOUT)
export RESULTS_DIR   = $(BUILD)
export REPORTS_DIR   = $(BUILD)/reports
export SYNTH_DIR     = $(BUILD)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
export RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

OPENROAD             = openroad -threads $(THREADS) -no_splash -exit

.PHONY: synth floorplan place cts route eco final gds early signoff FORCE
.PHONY: handoff lef liberty netlist spef sdc gds-copy power manifest

FINAL   = $(BUILD)/final/$(DESIGN_NAME)
HANDOFF = $(BUILD)/handoff

synth:     $(SYNTH_NETLIST)
floorplan: $(BUILD)/scan_swap.odb
place:     $(BUILD)/placed.def $(BUILD)/placed.png
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/routed.odb
eco:       $(BUILD)/eco.odb
final:     $(FINAL).def $(FINAL).png $(FINAL)_units.png
gds:       $(FINAL).gds

handoff:   lef liberty netlist spef sdc gds-copy power manifest
lef:       $(HANDOFF)/$(DESIGN_NAME).lef
liberty:   $(HANDOFF)/$(DESIGN_NAME)_ss.lib $(HANDOFF)/$(DESIGN_NAME)_ff.lib
netlist:   $(HANDOFF)/$(DESIGN_NAME).v
spef:      $(HANDOFF)/$(DESIGN_NAME)_ss.spef $(HANDOFF)/$(DESIGN_NAME)_ff.spef
sdc:       $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/clock_insertion.txt
gds-copy:  $(HANDOFF)/$(DESIGN_NAME).gds
power:     $(HANDOFF)/power_full.rpt $(HANDOFF)/power_quarter.rpt $(HANDOFF)/power_idle.rpt

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out build/signoff/$(LAYOUT)_early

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
                     TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V $(VARIANT_FLOORPLAN_SETTINGS)
PDN_SETTINGS       = MACRO_HALO_X MACRO_HALO_Y PDN_M8_PITCH PDN_M8_SPACING PDN_M9_PITCH PDN_M9_SPACING
PLACE_SETTINGS     = LIB_FILES DONT_USE_CELLS PLACE_DENSITY SPARE_COLUMNS SPARE_BANDS SPARE_HOLD SPARE_SKIP PLACE_GUIDES
CTS_SETTINGS       = LIB_FILES FAST_LIB_FILES DONT_USE_CELLS CTS_WIRE_LAYER CTS_ROOT_BUF CTS_BUF_LIST CTS_MAX_SKEW \
                     CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DELAY_BUF SRAM_CLOCK_LEAD SRAM_CLOCK_LEAD_TOLERANCE CLOCK_BUFFER_PAIR_REACH CTS_TREE_OPTIONS PORT_BUDGETS_AS_SIGNOFF SRAM_GATE_CELL HOLD_BUF_CELLS SETUP_SLACK_MARGIN \
                     PORT_HOLD_MARGIN PORT_SETUP_MARGIN
ROUTE_SETTINGS     = LIB_FILES FAST_LIB_FILES DONT_USE_CELLS HOLD_BUF_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT ROUTE_SLACK_LIMIT FILL_CELLS SLVT_MARGIN_ROUTE PORT_BUDGETS_AS_SIGNOFF
ECO_SETTINGS       = LIB_FILES FAST_LIB_FILES DONT_USE_CELLS HOLD_BUF_CELLS SETUP_SLACK_MARGIN HOLD_ECO_FLOOR HOLD_SETUP_RELEASE HOLD_ECO_SETUP_FLOOR PORT_BUDGETS_AS_SIGNOFF \
                     HOLD_TRIM_GUARD MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS
FINAL_SETTINGS     = LIB_FILES FAST_LIB_FILES PHYSICAL_CELLS PORT_BUDGETS_AS_SIGNOFF
GDS_SETTINGS       = KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY TECH_LEF SC_LEF ADDITIONAL_LEFS
VIEW_SETTINGS      = LIB_FILES FAST_LIB_FILES

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE),$(SYNTH_SETTINGS))

$(BUILD)/floorplan.sha256: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(FLOORPLAN_FILES) $(SDC_FILE),$(FLOORPLAN_SETTINGS))

$(BUILD)/pdn.sha256: FORCE | $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb flow/open.tcl flow/pdn.tcl,$(PDN_SETTINGS))

$(BUILD)/scan_swap.sha256: FORCE | $(BUILD)/pdn.odb
	$(call stamp,$(BUILD)/pdn.odb flow/open.tcl flow/scan_swap.tcl,)

$(BUILD)/picture.sha256: FORCE | $(BUILD)/placed.def
	$(call stamp,$(BUILD)/placed.def flow/picture.tcl,)

$(BUILD)/place.sha256: FORCE | $(BUILD)/scan_swap.odb $(PLACE_GUIDE_INPUTS)
	$(call stamp,$(BUILD)/scan_swap.odb flow/open.tcl flow/place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl \
	             flow/scan_nets.tcl $(PLACE_GUIDES) $(PLACE_GUIDE_INPUTS) $(SDC_FILE),$(PLACE_SETTINGS))

# Unit of each logic cell, for a layout's placement regions
$(BUILD)/units.sha256: FORCE | $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.def scripts/unit_cells.py flow/unit_picture.py,SC_LEF ADDITIONAL_LEFS)

$(BUILD)/units.txt: $(BUILD)/units.sha256
	python3 scripts/unit_cells.py --def $(BUILD)/floorplan.def --lef $(SC_LEF) $(ADDITIONAL_LEFS) --output $@

$(BUILD)/cts.sha256: FORCE | $(BUILD)/placed.def
	$(call stamp,$(BUILD)/placed.odb flow/open.tcl flow/port_reference.tcl flow/cts.tcl flow/clock_arrival.tcl flow/clock_report.tcl \
	             flow/scan_reorder.tcl flow/scan_nets.tcl flow/port_hold.tcl flow/stage_report.tcl scripts/setup_classes.tcl flow/clock_buffer_straps.tcl $(SDC_FILE),$(CTS_SETTINGS))

$(BUILD)/route.sha256: FORCE | $(BUILD)/cts.odb
	$(call stamp,$(BUILD)/cts.odb flow/open.tcl flow/port_reference.tcl flow/route.tcl flow/clock_arrival.tcl flow/clock_report.tcl \
	             flow/stage_report.tcl flow/slvt_assign.tcl $(SDC_FILE),$(ROUTE_SETTINGS))

$(BUILD)/eco.sha256: FORCE | $(BUILD)/routed.odb
	$(call stamp,$(BUILD)/routed.odb flow/open.tcl flow/port_reference.tcl flow/hold_eco.tcl flow/hold_cells.tcl $(SDC_FILE),$(ECO_SETTINGS))

$(BUILD)/final.sha256: FORCE | $(BUILD)/eco.odb
	$(call stamp,$(BUILD)/eco.odb flow/open.tcl flow/port_reference.tcl flow/final.tcl flow/clock_arrival.tcl flow/clock_report.tcl \
	             flow/stage_report.tcl $(SDC_FILE),$(FINAL_SETTINGS))

$(BUILD)/final_picture.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).def flow/final_picture.tcl,)

$(BUILD)/unit_picture.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).def flow/unit_picture.py,SC_LEF ADDITIONAL_LEFS)

$(BUILD)/gds.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).def,$(GDS_SETTINGS))

$(BUILD)/abstract.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).odb $(FINAL).def flow/abstract.tcl scripts/abstract_keepout.py,ASAP7_USE_VT)

.PRECIOUS: $(BUILD)/views_%.sha256
$(BUILD)/views_%.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).odb flow/open.tcl flow/views.tcl $(SDC_FILE),$(VIEW_SETTINGS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# An ECO layout (ECO_OF set) takes its netlist and its layout ahead of the
# final stage from eco.mk.
ifeq ($(ECO_OF),)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
endif

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha256
	$(PNR) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(BUILD)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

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

ifeq ($(ECO_OF),)
$(BUILD)/eco.odb: $(BUILD)/eco.sha256
	$(PNR) flow/hold_eco.tcl 2>&1 | tee $(BUILD)/eco.log; test $${PIPESTATUS[0]} -eq 0
else
include eco.mk
endif

$(FINAL).def: $(BUILD)/final.sha256
	$(PNR) flow/final.tcl 2>&1 | tee $(BUILD)/final.log; test $${PIPESTATUS[0]} -eq 0

$(FINAL).png: $(BUILD)/final_picture.sha256
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final_picture.tcl 2>&1 | tee $(BUILD)/final_picture.log

# Cells colored by unit, for the README
$(FINAL)_units.png: $(BUILD)/unit_picture.sha256
	python3 flow/unit_picture.py --def $(FINAL).def --lef $(SC_LEF) $(ADDITIONAL_LEFS) --output $@ \
	    --labels $(FINAL)_cell_units.txt 2>&1 | tee $(BUILD)/unit_picture.log; test $${PIPESTATUS[0]} -eq 0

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

# One explicit pair a corner: make runs a pattern rule's pair again whenever
# the stamp's recipe has run and both files are asked for.
define write_views
	@mkdir -p $(HANDOFF)
	LIB_FILES="$(VIEW_LIBS_$(1))" SDC_FILE=$(BUILD)/views.sdc VIEW_CORNER=$(1) HANDOFF_DIR=$(HANDOFF) \
	    $(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/views_$(1).log; test $${PIPESTATUS[0]} -eq 0
endef

$(HANDOFF)/$(DESIGN_NAME)_ss.lib $(HANDOFF)/$(DESIGN_NAME)_ss.spef &: $(BUILD)/views_ss.sha256 $(BUILD)/views.sdc
	$(call write_views,ss)

$(HANDOFF)/$(DESIGN_NAME)_ff.lib $(HANDOFF)/$(DESIGN_NAME)_ff.spef &: $(BUILD)/views_ff.sha256 $(BUILD)/views.sdc
	$(call write_views,ff)

# The abstract obstructs every layer over the whole outline. The implants of
# every threshold that the flow may place are obstructed too, so that the
# obstruction layers do not depend on the cells one layout holds. The
# keep-out is then opened on the layers that the block leaves free there, so
# that the top can place the monitor in it.
ABSTRACT_IMPLANTS = $(foreach vt,$(ASAP7_USE_VT),$(vt)N $(vt)P)

$(HANDOFF)/$(DESIGN_NAME).lef: $(BUILD)/abstract.sha256
	@mkdir -p $(HANDOFF)
	HANDOFF_DIR=$(HANDOFF) $(PNR) flow/abstract.tcl 2>&1 | tee $(BUILD)/abstract.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/abstract_keepout.py --def $(FINAL).def $@ --implants $(ABSTRACT_IMPLANTS) || { rm -f $@; exit 1; }

$(HANDOFF)/$(DESIGN_NAME).v: $(FINAL).def
	@mkdir -p $(HANDOFF)
	cp $(FINAL).v $@

$(HANDOFF)/$(DESIGN_NAME).gds: $(FINAL).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# Standalone constraints. A mode's port delays count from the clock arrival
# at a reference register, which is recorded once a mode and corner and
# then added to each delay. The arrival is taken from the final DEF in
# OpenROAD, as sign-off times it, because the router picks another
# reference register and removes clock pessimism from the output paths.
SDC_RECORDS   = $(BUILD)/handoff_sdc
HANDOFF_MODES = func shift
export MODE_SDC_func  = $(SDC_FILE)
export MODE_SDC_shift = constraints/shift.sdc
SIGNOFF_SDC   = /opt/signoff/sdc.tcl
RECORD_MODE   = $(firstword $(subst _, ,$(1)))
RECORD_CORNER = $(lastword $(subst _, ,$(1)))

.PRECIOUS: $(SDC_RECORDS)/%.sha256 $(SDC_RECORDS)/%.txt
$(SDC_RECORDS)/%.sha256: FORCE | $(FINAL).def
	$(call stamp,$(FINAL).def $(FINAL).spef $(MODE_SDC_$(call RECORD_MODE,$*)) $(SIGNOFF_SDC) \
	             scripts/load_final.tcl scripts/handoff_open.tcl scripts/handoff_sdc.tcl,VIEW_LIBS_$(call RECORD_CORNER,$*) \
	             TECH_LEF SC_LEF ADDITIONAL_LEFS)

$(SDC_RECORDS)/%.txt: $(SDC_RECORDS)/%.sha256
	REPORT_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" REPORT_LIBS="$(VIEW_LIBS_$(call RECORD_CORNER,$*))" \
	REPORT_DEF=$(FINAL).def REPORT_SPEF=$(FINAL).spef REPORT_SDC=$(MODE_SDC_$(call RECORD_MODE,$*)) HANDOFF_RECORD=$@ \
	    $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(SDC_RECORDS)/$*.log; test $${PIPESTATUS[0]} -eq 0

.SECONDEXPANSION:
$(HANDOFF)/%.sdc: $$(MODE_SDC_$$*) $(SDC_RECORDS)/%_ss.txt $(SDC_RECORDS)/%_ff.txt scripts/handoff_sdc_write.tcl
	@mkdir -p $(HANDOFF)
	tclsh scripts/handoff_sdc_write.tcl sdc $< $(SDC_RECORDS)/$*_ss.txt $(SDC_RECORDS)/$*_ff.txt $@

$(HANDOFF)/clock_insertion.txt: $(foreach mode,$(HANDOFF_MODES),$(SDC_RECORDS)/$(mode)_ss.txt $(SDC_RECORDS)/$(mode)_ff.txt) \
                                scripts/handoff_sdc_write.tcl
	@mkdir -p $(HANDOFF)
	tclsh scripts/handoff_sdc_write.tcl insertion $@ \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,$(mode):$(corner):$(SDC_RECORDS)/$(mode)_$(corner).txt))

# Workload power of the final netlist in three windows, with their activity
POWER_DIR    = $(BUILD)/power
POWER_CORNER = TT
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

$(BUILD)/power.sha256: FORCE | $(FINAL).def $(CELL_MODELS)
	$(call stamp,$(FINAL).v $(FINAL).spef $(BENCH_FILES) tb/icg_cell_model.sv $(MACRO_MODEL) $(CELL_MODELS) \
	             scripts/power_windows.sh scripts/power_windows.tcl scripts/power_libraries.tcl scripts/cell_classes.tcl $(SDC_FILE),POWER_CORNER)

# A missed power target (exit 1) is still handed off; the reports carry the
# FAIL line.
$(POWER_DIR)/power.log: $(BUILD)/power.sha256
	DESIGN_DESCRIPTION=$(DESIGN_JSON) POWER_SDC=$(SDC_FILE) \
	  scripts/power_windows.sh -m $(CELL_MODELS) -s $(FINAL).spef -c $(POWER_CORNER) $(addprefix -b ,$(BENCH_FILES)) -w $(POWER_DIR) \
	  $(FINAL).v; \
	[ $$? -le 1 ] || { rm -f $@; exit 1; }

POWER_FILES = $(foreach window,full quarter idle,$(HANDOFF)/power_$(window).rpt $(HANDOFF)/power_$(window).vcd.gz)

$(POWER_FILES) &: $(POWER_DIR)/power.log scripts/handoff_power.sh
	scripts/handoff_power.sh -p $(POWER_DIR) -o $(HANDOFF) -c $(POWER_CORNER) -n $(FINAL).v -s $(FINAL).spef

# Rewritten on every run, after the views, so that it names the commit
manifest: lef liberty netlist spef sdc gds-copy power
	scripts/handoff_manifest.sh -d $(DESIGN_NAME) -l $(LAYOUT) $(HANDOFF)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_ARGS passes options such as --record or --release to the command.
# The own checks run on the same layout after it.
signoff: $(FINAL).def $(FINAL).gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

include checks.mk

# A layout's own rules, if it has any
ifneq ($(wildcard flow/$(VARIANT)/rules.mk),)
include flow/$(VARIANT)/rules.mk
endif
