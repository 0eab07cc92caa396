# ----------------------------------------------------------------------------
# eco.mk: release 1.2, the saturation flag as a metal-only ECO
# ----------------------------------------------------------------------------

# The base layout is release 1.1, rebuilt from the frozen RTL and scripts.
# The ECO build keeps the base build's layout of folders, so that the final,
# hand-off and own-check rules run on it with BUILD pointed there.
ECO_NAME     = $(DESIGN_NAME)_eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_SYNTH    = $(ECO_BUILD)/synth/$(DESIGN_NAME).v
ECO_BASE     = build/$(DESIGN_NAME)/final/$(DESIGN_NAME)
ECO_FINAL    = $(ECO_BUILD)/final/$(DESIGN_NAME)
ECO_PATCHES  = eco/rtl.patch eco/tb.patch
ECO_TB_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH    = $(addprefix $(ECO_SRC)/,$(ECO_TB_FILES))
ECO_BASE_DEF_SHA256 = 9ec0837778c2a9b5

# Make run again on the ECO build (ECO_BUILD is set in the Makefile, whose
# synthesis and routing stages stay out of that build). Full-load power of
# release 1.1 (run 11) is the ECO's reference, to be kept within 1%.
ECO_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) SIGNOFF_NAME=$(ECO_NAME) CHECKS_DIR=$(ECO_BUILD)/checks \
               BENCH_FILES="$(ECO_BENCH)" POWER_REFERENCE_MW=36.78

.PHONY: eco-src eco-synth eco-taps eco-patch eco-route eco-layout eco-equiv eco-final eco-signoff eco-handoff eco-own-checks \
        eco-function

eco-src:    $(ECO_SRC)/patched.sha256
eco-synth:  $(ECO_SYNTH)
eco-taps:   $(ECO_BUILD)/taps.tsv
eco-patch:  $(ECO_BUILD)/patched.def
eco-route:  $(ECO_BUILD)/routed.def
eco-layout: $(ECO_BUILD)/eco.odb

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of rtl/ and tb/ with the patches applied; the frozen files stay
$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_TB_FILES) $(ECO_PATCHES),)

$(ECO_SRC)/patched.sha256: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cat $(ECO_RTL) $(ECO_BENCH) | sha256sum > $@

# The patched design and bench, as CI runs them beside the base's
eco-function: $(ECO_SRC)/patched.sha256
	signoff run signoff/$(ECO_NAME).toml --only design,bench --out build/signoff/$(ECO_NAME)_function

# ----------------------------------------------------------------------------
# Patched RTL, synthesized again for the equivalence checks
# ----------------------------------------------------------------------------

$(ECO_BUILD)/synth/inputs.sha256: FORCE | $(ECO_SRC)/patched.sha256
	$(call stamp,$(ECO_SRC)/patched.sha256 $(SYNTH_SCRIPT) $(SDC_FILE),$(SYNTH_SETTINGS))

$(ECO_SYNTH): $(ECO_BUILD)/synth/inputs.sha256
	RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_BUILD)/synth $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(ECO_BUILD)/synth/synth.log; \
	test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Patch on the routed database of release 1.1
# ----------------------------------------------------------------------------

# The base must be the layout of release 1.1 itself
$(ECO_BUILD)/base.sha256: FORCE | $(ECO_BASE).def
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE).def | cut -c1-16 | grep -qx $(ECO_BASE_DEF_SHA256) \
	  || { echo "base DEF is not release 1.1's ($(ECO_BASE_DEF_SHA256)...)"; exit 1; }
	$(call stamp,$(ECO_BASE).def $(ECO_BASE).v,)

# Nets found by function; the committed table must match the rebuilt one
TAP_LIBS = $(foreach group,SIMPLE_LVT_TT_nldm_211120.lib.gz INVBUF_LVT_TT_nldm_220122.lib.gz AO_LVT_TT_nldm_211120.lib.gz \
             OA_LVT_TT_nldm_211120.lib.gz SEQ_LVT_TT_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

$(ECO_BUILD)/taps.tsv: $(ECO_BUILD)/base.sha256 eco/find_taps.py eco/netlist_sim.py
	PYTHONDONTWRITEBYTECODE=1 python3 eco/find_taps.py --netlist $(ECO_BASE).v --lib $(TAP_LIBS) --output $@
	diff eco/taps.tsv $@

$(ECO_BUILD)/patch.sha256: FORCE | $(ECO_BUILD)/taps.tsv
	$(call stamp,$(ECO_BUILD)/base.sha256 $(ECO_BUILD)/taps.tsv flow/eco_saturate.tcl,LIB_FILES PHYSICAL_CELLS)

$(ECO_BUILD)/patched.def: $(ECO_BUILD)/patch.sha256
	ECO_BASE_ODB=$(ECO_BASE).odb ECO_TAPS=$(ECO_BUILD)/taps.tsv ECO_DIR=$(ECO_BUILD) \
	  $(PNR) flow/eco_saturate.tcl 2>&1 | tee $(ECO_BUILD)/patch.log; test $${PIPESTATUS[0]} -eq 0

# Equivalence of the rewired netlist before routing, by the sign-off checks
eco-equiv: $(ECO_BUILD)/patched.def $(ECO_SYNTH) $(ECO_SRC)/patched.sha256
	signoff run signoff/$(ECO_NAME).toml --only equiv,rtl -D layout=$(ECO_BUILD)/patched.def --out build/signoff/$(ECO_NAME)_patched

# ----------------------------------------------------------------------------
# Routing of the patch nets alone
# ----------------------------------------------------------------------------

# The patch nets stay below M7, where release 1.1 has one segment of a tap
# net and no other patch wiring.
ECO_TOP_LAYER      = M6
ECO_ROUTE_SETTINGS = MIN_ROUTING_LAYER ECO_TOP_LAYER

# Every other net is held as special wiring while the patch nets are routed,
# and only their new wiring is spliced into the patched DEF.
$(ECO_BUILD)/eco_route.sha256: FORCE | $(ECO_BUILD)/patched.def
	$(call stamp,$(ECO_BUILD)/patched.def $(ECO_BUILD)/patch_nets.txt flow/eco_route.tcl scripts/eco_splice.py \
	             scripts/eco_route_check.py scripts/def_nets.py,$(ECO_ROUTE_SETTINGS))

$(ECO_BUILD)/routed.def: $(ECO_BUILD)/eco_route.sha256
	@mkdir -p $(ECO_BUILD)/eco_route
	ECO_DEF=$(ECO_BUILD)/patched.def ECO_NETS=$(ECO_BUILD)/patch_nets.txt ECO_ROUTED_DEF=$(ECO_BUILD)/eco_route/routed.def \
	ECO_THREADS=$(THREADS) MAX_ROUTING_LAYER=$(ECO_TOP_LAYER) $(PNR) flow/eco_route.tcl 2>&1 | tee $(ECO_BUILD)/eco_route.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/eco_splice.py --patched $(ECO_BUILD)/patched.def --routed $(ECO_BUILD)/eco_route/routed.def \
	  --nets $(ECO_BUILD)/patch_nets.txt --output $@.new
	python3 scripts/eco_route_check.py --base $(ECO_BASE).def --eco $@.new --nets $(ECO_BUILD)/patch_nets.txt \
	  | tee $(ECO_BUILD)/route_check.txt; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/routed.def flow/eco_load.tcl
	@mkdir -p $(ECO_BUILD)/reports
	ECO_ROUTED_DEF=$< RESULTS_DIR=$(ECO_BUILD) $(PNR) flow/eco_load.tcl 2>&1 | tee $(ECO_BUILD)/load.log; \
	test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Final layout, sign-off and hand-off of the ECO
# ----------------------------------------------------------------------------

eco-final: $(ECO_BUILD)/eco.odb
	$(ECO_MAKE) final gds

eco-signoff: eco-final eco-src $(ECO_SYNTH)
	signoff run signoff/$(ECO_NAME).toml $(SIGNOFF_ARGS); status=$$?; \
	$(ECO_MAKE) own-checks || status=1; \
	exit $$status

eco-own-checks: eco-final
	$(ECO_MAKE) own-checks

eco-handoff: eco-final
	$(ECO_MAKE) handoff

# Worst paths through the spares in use, setup at SS and hold at FF, on the
# sign-off run's extraction
.PHONY: eco-report-paths

ECO_REPORTS = $(ECO_BUILD)/reports

eco-report-paths: eco-final
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(LIB_FILES)" REPORT_DEF=$(ECO_FINAL).def \
	  REPORT_SPEF=build/signoff/$(ECO_NAME)/parasitics/SS.spef REPORT_SDC=constraints/func.sdc ECO_PATH_DELAY=max \
	  $(OPENROAD) scripts/eco_paths.tcl > $(ECO_REPORTS)/eco_paths_ss.txt 2>&1 || { tail $(ECO_REPORTS)/eco_paths_ss.txt; exit 1; }
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(FAST_LIB_FILES)" REPORT_DEF=$(ECO_FINAL).def \
	  REPORT_SPEF=build/signoff/$(ECO_NAME)/parasitics/FF.spef REPORT_SDC=constraints/func.sdc ECO_PATH_DELAY=min \
	  $(OPENROAD) scripts/eco_paths.tcl > $(ECO_REPORTS)/eco_paths_ff.txt 2>&1 || { tail $(ECO_REPORTS)/eco_paths_ff.txt; exit 1; }
	sed -n '/^Worst .* slack through/,$$p' $(ECO_REPORTS)/eco_paths_ss.txt $(ECO_REPORTS)/eco_paths_ff.txt

# Hold slack of every endpoint on the ECO layout against release 1.1, both
# with the flow's own extraction of the final layout, a corner a session
.PHONY: eco-report-hold-moved

ECO_HOLD_DIR = $(ECO_REPORTS)/hold_moved

define eco_hold_table
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(HOLD_GAP_LIBS_$(2))" REPORT_DEF=$(1).def REPORT_SPEF=$(1).spef \
	  REPORT_SDC=constraints/func.sdc HOLD_GAP_STAGE=final HOLD_GAP_CORNER=$(2) HOLD_GAP_OUT=$(ECO_HOLD_DIR)/$(3)_$(2).txt \
	  $(OPENROAD) scripts/hold_gap.tcl > $(ECO_HOLD_DIR)/$(3)_$(2).log 2>&1 || { tail $(ECO_HOLD_DIR)/$(3)_$(2).log; exit 1; }

endef

eco-report-hold-moved: THREADS = 4
eco-report-hold-moved: eco-final
	@mkdir -p $(ECO_HOLD_DIR)
	rm -f $(ECO_HOLD_DIR)/*.txt
	$(foreach corner,FF SS,$(call eco_hold_table,$(ECO_BASE),$(corner),base)$(call eco_hold_table,$(ECO_FINAL),$(corner),eco))
	set -o pipefail; for corner in FF SS; do \
	  python3 scripts/hold_moved.py --base $(ECO_HOLD_DIR)/base_$$corner.txt --changed $(ECO_HOLD_DIR)/eco_$$corner.txt \
	    --corner $$corner || exit 1; \
	done | tee $(ECO_REPORTS)/hold_moved.txt
