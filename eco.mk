# ----------------------------------------------------------------------------
# eco.mk: release 1.6.1, error injection as an ECO on release 1.3.1
# ----------------------------------------------------------------------------

# Included by the Makefile for VARIANT=inject in place of synthesis and the
# stages before the final one. Release 1.3.1 is rebuilt from its frozen RTL
# and scripts in its own build folder and must be release 1.3.1 itself.
INJECT_BASE            = build/$(ECO_OF)
INJECT_BASE_FINAL      = $(INJECT_BASE)/final/$(DESIGN_NAME)
INJECT_BASE_SYNTH      = $(INJECT_BASE)/synth/$(DESIGN_NAME).v
INJECT_BASE_DEF_SHA256 = 27d5fa21851566ba1a38d6e63d9e9b6e6f8d9d25492bc014536cc062c9c8dd79
INJECT_SRC             = $(BUILD)/src
INJECT_PATCHES         = eco/rtl.patch eco/tb.patch
INJECT_FROZEN_TB      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
INJECT_FROZEN_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
INJECT_FROZEN_BENCHES  = $(wildcard tests/bench/*.sv)

.PHONY: eco-src eco-base eco-patch eco-route eco-equiv

eco-src:   $(INJECT_SRC)/patched.sha256
eco-base:  $(BUILD)/base.sha256
eco-patch: $(BUILD)/patched.def
eco-route: $(BUILD)/eco_first.def

signoff: eco-src $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of rtl/, tb/ and the extra benches with the patches applied; the
# frozen files stay
$(INJECT_SRC)/inputs.sha256: FORCE
	$(call stamp,$(INJECT_FROZEN_RTL) $(INJECT_FROZEN_TB) $(INJECT_FROZEN_BENCHES) $(INJECT_PATCHES),)

$(INJECT_SRC)/patched.sha256: $(INJECT_SRC)/inputs.sha256
	rm -rf $(INJECT_SRC)/rtl $(INJECT_SRC)/tb $(INJECT_SRC)/tests
	mkdir -p $(INJECT_SRC)/tests
	cp -r rtl tb $(INJECT_SRC)/
	cp -r tests/bench $(INJECT_SRC)/tests/
	for patch in $(INJECT_PATCHES); do patch -d $(INJECT_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cat $(RTL_FILES) $(BENCH_FILES) $(addprefix $(INJECT_SRC)/,$(INJECT_FROZEN_BENCHES)) | sha256sum > $@

# The function checks and the RTL's reset check read the patched copy
function check-reset-rtl: eco-src

# ----------------------------------------------------------------------------
# Base layout
# ----------------------------------------------------------------------------

# The netlist patch needs only release 1.3.1's synthesized netlist, so that CI
# proves the ECO netlist without the base's layout
$(BUILD)/base_synth.sha256: FORCE
	$(MAKE) --no-print-directory VARIANT= synth
	$(call stamp,$(INJECT_BASE_SYNTH),)

$(BUILD)/base.sha256: FORCE
	$(MAKE) --no-print-directory VARIANT= final
	@echo "$(INJECT_BASE_DEF_SHA256)  $(INJECT_BASE_FINAL).def" | sha256sum --check --strict \
	  || { echo "the base is not release 1.3.1's layout"; exit 1; }
	$(call stamp,$(INJECT_BASE_FINAL).def $(INJECT_BASE_FINAL).odb $(INJECT_BASE_SYNTH),)

# ----------------------------------------------------------------------------
# Netlist patch and the ECO netlist
# ----------------------------------------------------------------------------

# The committed patch must be the generator's output
$(BUILD)/netlist.patch: eco/netlist_patch.py eco/netlist.patch
	@mkdir -p $(@D)
	python3 eco/netlist_patch.py --output $@
	diff eco/netlist.patch $@

# Release 1.3's synthesized netlist with the patch: files.synth of sign-off
$(SYNTH_NETLIST): $(BUILD)/base_synth.sha256 $(BUILD)/netlist.patch eco/apply_netlist.py
	@mkdir -p $(@D)
	python3 eco/apply_netlist.py --netlist $(INJECT_BASE_SYNTH) --patch eco/netlist.patch --output $@

# Proof of the ECO netlist against the patched RTL, with release 1.3.1's
# synthesis stages as hints
eco-equiv: $(SYNTH_NETLIST) $(INJECT_SRC)/patched.sha256
	$(call equiv_proof,$(SYNTH_NETLIST),$(RTL_FILES),$(EQUIV_DIR),$(INJECT_BASE)/synth/stages)

# ----------------------------------------------------------------------------
# Patch on the routed layout of release 1.3.1
# ----------------------------------------------------------------------------

INJECT_PATCH_SETTINGS = LIB_FILES FAST_LIB_FILES DONT_USE_CELLS FILL_CELLS

$(BUILD)/eco_patch.sha256: FORCE | $(BUILD)/base.sha256
	$(call stamp,$(BUILD)/base.sha256 eco/netlist.patch flow/open.tcl flow/scan_nets.tcl flow/inject_lib.tcl flow/inject_eco.tcl \
	             $(SDC_FILE),$(INJECT_PATCH_SETTINGS))

$(BUILD)/patched.def: $(BUILD)/eco_patch.sha256 | $(BUILD)/netlist.patch
	@mkdir -p $(REPORTS_DIR)
	cp $(INJECT_BASE_FINAL).odb $(BUILD)/base.odb
	INJECT_PATCH=eco/netlist.patch $(PNR) flow/inject_eco.tcl 2>&1 | tee $(BUILD)/patch.log; \
	test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Routing of the new and changed nets alone
# ----------------------------------------------------------------------------

# Every other net is held as special wiring while these are routed, and only
# their wiring is spliced into the patched DEF. Held nets over a new cell's
# pins are routed again too (flow/eco_route.tcl), and the route list of
# each session is written beside it. Arguments: the patched DEF, the nets
# and the cells of the change, the session's folder and the routed DEF.
define eco_route
	@mkdir -p $(4)
	ECO_DEF=$(1) ECO_NETS=$(2) ECO_CELLS=$(3) ECO_ROUTED_NETS=$(4)/nets.txt ECO_ROUTED_DEF=$(4)/routed.def \
	ECO_THREADS=$(THREADS) $(PNR) flow/eco_route.tcl 2>&1 | tee $(4)/route.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/eco_splice.py --patched $(1) --routed $(4)/routed.def --nets $(4)/nets.txt --output $(5)
endef

# The check holds every net that no session routed to release 1.3.1's text
define eco_route_check
	sort -u $(1) > $(BUILD)/routed_nets.txt
	python3 scripts/eco_route_check.py --base $(INJECT_BASE_FINAL).def --eco $(2) --nets $(BUILD)/routed_nets.txt \
	  | tee $(BUILD)/route_check.txt; test $${PIPESTATUS[0]} -eq 0
endef

INJECT_ROUTE_FILES = flow/eco_route.tcl scripts/eco_splice.py scripts/eco_route_check.py scripts/def_nets.py
INJECT_ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER

$(BUILD)/eco_route.sha256: FORCE | $(BUILD)/patched.def
	$(call stamp,$(BUILD)/patched.def $(BUILD)/inject_nets.txt $(BUILD)/inject_cells.txt $(INJECT_ROUTE_FILES),$(INJECT_ROUTE_SETTINGS))

$(BUILD)/eco_first.def: $(BUILD)/eco_route.sha256
	$(call eco_route,$(BUILD)/patched.def,$(BUILD)/inject_nets.txt,$(BUILD)/inject_cells.txt,$(BUILD)/eco_route1,$@.new)
	$(call eco_route_check,$(BUILD)/eco_route1/nets.txt,$@.new)
	mv $@.new $@

$(BUILD)/eco_first.odb: $(BUILD)/eco_first.def flow/eco_load.tcl
	ECO_ROUTED_DEF=$< ECO_ODB=$@ $(PNR) flow/eco_load.tcl 2>&1 | tee $(BUILD)/load_first.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Setup and hold repair on the routed ECO, and the second routing
# ----------------------------------------------------------------------------

# Setup is repaired to 25 ps at SS, which leaves room for sign-off's 20 ps
# goal; hold to the flow's floor at FF.
export INJECT_SETUP_MARGIN = 25
# Hold of the ECO's endpoints is repaired to 12 ps on the flow's extraction
# of the first routing, ahead of the second: with the flow's 7 ps floor,
# sign-off found 0.1 ps on a path from the register file into the held
# flops.
export INJECT_HOLD_FLOOR = 12
INJECT_REPAIR_SETTINGS = LIB_FILES FAST_LIB_FILES DONT_USE_CELLS HOLD_BUF_CELLS INJECT_HOLD_FLOOR INJECT_SETUP_MARGIN FILL_CELLS

$(BUILD)/eco_repair.sha256: FORCE | $(BUILD)/eco_first.odb
	$(call stamp,$(BUILD)/eco_first.odb flow/open.tcl flow/scan_nets.tcl flow/hold_cells.tcl flow/inject_lib.tcl \
	             flow/inject_repair.tcl $(SDC_FILE),$(INJECT_REPAIR_SETTINGS))

# Setup at SS, then hold at FF, one corner a session
$(BUILD)/repair_setup.odb: $(BUILD)/eco_repair.sha256
	INJECT_REPAIR_SIDE=setup $(PNR) flow/inject_repair.tcl 2>&1 | tee $(BUILD)/repair_setup.log; \
	test $${PIPESTATUS[0]} -eq 0

$(BUILD)/repaired.def: $(BUILD)/repair_setup.odb
	INJECT_REPAIR_SIDE=hold LIB_FILES="$(FAST_LIB_FILES)" $(PNR) flow/inject_repair.tcl 2>&1 | tee $(BUILD)/repair_hold.log; \
	test $${PIPESTATUS[0]} -eq 0

$(BUILD)/eco_route2.sha256: FORCE | $(BUILD)/repaired.def
	$(call stamp,$(BUILD)/repaired.def $(BUILD)/repair_nets.txt $(BUILD)/repair_cells.txt $(INJECT_ROUTE_FILES),$(INJECT_ROUTE_SETTINGS))

$(BUILD)/eco_second.def: $(BUILD)/eco_route2.sha256
	$(call eco_route,$(BUILD)/repaired.def,$(BUILD)/repair_nets.txt,$(BUILD)/repair_cells.txt,$(BUILD)/eco_route2,$@.new)
	$(call eco_route_check,$(BUILD)/eco_route1/nets.txt $(BUILD)/eco_route2/nets.txt,$@.new)
	mv $@.new $@

$(BUILD)/eco.odb: $(BUILD)/eco_second.def flow/eco_load.tcl
	ECO_ROUTED_DEF=$< ECO_ODB=$@ $(PNR) flow/eco_load.tcl 2>&1 | tee $(BUILD)/load.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Reports on the ECO
# ----------------------------------------------------------------------------

.PHONY: eco-picture eco-report-layers eco-report-paths eco-report-hold-moved eco-report-gds check-eco-route-fault

ECO_REPORTS = $(REPORTS_DIR)/eco
ECO_CELLS   = $(ECO_REPORTS)/cells.txt

$(ECO_CELLS): $(FINAL).def
	@mkdir -p $(@D)
	cat $(BUILD)/inject_cells.txt $(BUILD)/repair_cells.txt | awk '{print $$1}' | sort -u > $@

# The final layout with the ECO's cells marked
eco-picture: $(FINAL)_eco.png

$(FINAL)_eco.png: $(FINAL).def $(ECO_CELLS) flow/unit_picture.py
	python3 flow/unit_picture.py --def $(FINAL).def --lef $(SC_LEF) $(ADDITIONAL_LEFS) --mark $(ECO_CELLS) --output $@

# Wiring of the rerouted and new nets by layer, and the sign-off DRC windows
# that it crosses
eco-report-layers: $(FINAL).def
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_layers.py --base $(INJECT_BASE_FINAL).def --eco $(FINAL).def --nets $(BUILD)/routed_nets.txt \
	  | tee $(ECO_REPORTS)/layers.txt; test $${PIPESTATUS[0]} -eq 0

# Worst setup at SS and hold at FF through each new cell, mode func, on the
# sign-off run's extraction
eco-report-paths: $(FINAL).def $(ECO_CELLS)
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(LIB_FILES)" REPORT_DEF=$(FINAL).def REPORT_SPEF=$(call REPORT_SPEF,SS) \
	  REPORT_SDC=$(SDC_FILE) ECO_PATH_DELAY=max ECO_CELLS=$(ECO_CELLS) \
	  $(PNR) scripts/eco_paths.tcl > $(ECO_REPORTS)/paths_ss.txt 2>&1 || { tail $(ECO_REPORTS)/paths_ss.txt; exit 1; }
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(FAST_LIB_FILES)" REPORT_DEF=$(FINAL).def REPORT_SPEF=$(call REPORT_SPEF,FF) \
	  REPORT_SDC=$(SDC_FILE) ECO_PATH_DELAY=min ECO_CELLS=$(ECO_CELLS) \
	  $(PNR) scripts/eco_paths.tcl > $(ECO_REPORTS)/paths_ff.txt 2>&1 || { tail $(ECO_REPORTS)/paths_ff.txt; exit 1; }
	sed -n '/^Worst .* slack through/,$$p' $(ECO_REPORTS)/paths_ss.txt $(ECO_REPORTS)/paths_ff.txt

# Hold of every endpoint on release 1.3.1's final layout and on the ECO's,
# both with the flow's extraction, a corner a session
ECO_HOLD_DIR = $(ECO_REPORTS)/hold_moved

define eco_hold_table
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(HOLD_GAP_LIBS_$(2))" REPORT_DEF=$(1).def REPORT_SPEF=$(1).spef \
	  REPORT_SDC=$(SDC_FILE) HOLD_GAP_STAGE=final HOLD_GAP_CORNER=$(2) HOLD_GAP_OUT=$(ECO_HOLD_DIR)/$(3)_$(2).txt \
	  $(OPENROAD) scripts/hold_gap.tcl > $(ECO_HOLD_DIR)/$(3)_$(2).log 2>&1 || { tail $(ECO_HOLD_DIR)/$(3)_$(2).log; exit 1; }

endef

eco-report-hold-moved: THREADS = 4
eco-report-hold-moved: $(FINAL).def
	@mkdir -p $(ECO_HOLD_DIR)
	rm -f $(ECO_HOLD_DIR)/*.txt
	$(foreach corner,FF SS,$(call eco_hold_table,$(INJECT_BASE_FINAL),$(corner),base)$(call eco_hold_table,$(FINAL),$(corner),eco))
	set -o pipefail; for corner in FF SS; do \
	  python3 scripts/hold_moved.py --base $(ECO_HOLD_DIR)/base_$$corner.txt --changed $(ECO_HOLD_DIR)/eco_$$corner.txt \
	    --corner $$corner || exit 1; \
	done | tee $(ECO_REPORTS)/hold_moved.txt

# Merged GDS of release 1.3.1 against the ECO's, layer by layer
# The script exits 1 where the library cells differ, as they must here
eco-report-gds: $(FINAL).gds
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/gds_layer_diff.py --before $(INJECT_BASE_FINAL).gds --after $(FINAL).gds | tee $(ECO_REPORTS)/gds_layers.txt; \
	test $${PIPESTATUS[0]} -le 1

# The route check must fail on a copy of the ECO's DEF with one held wire
# moved by 36 nm
check-eco-route-fault: $(FINAL).def
	@mkdir -p $(CHECKS_DIR)
	cp $(BUILD)/eco_second.def $(CHECKS_DIR)/moved_held_wire.def
	python3 tests/faults/move_held_wire.py $(CHECKS_DIR)/moved_held_wire.def $(BUILD)/routed_nets.txt
	! python3 scripts/eco_route_check.py --base $(INJECT_BASE_FINAL).def --eco $(CHECKS_DIR)/moved_held_wire.def \
	    --nets $(BUILD)/routed_nets.txt > $(CHECKS_DIR)/moved_held_wire.log
	grep -q 'wiring differs' $(CHECKS_DIR)/moved_held_wire.log
