# ----------------------------------------------------------------------------
# checks.mk: tests, own checks and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/$(LAYOUT).toml
CHECKS_DIR     = build/checks/$(LAYOUT)

# Each layout's own targets, and the settings files that its build reads
TARGETS        = tests/targets/$(LAYOUT).toml
LAYOUT_CONFIGS = flow/config.mk $(if $(VARIANT),flow/$(VARIANT)/config.mk)
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config $(LAYOUT_CONFIGS) --targets $(TARGETS) \
                  --lef $(SC_LEF) $(ADDITIONAL_LEFS)
SCAN_NETLIST   = $(BUILD)/placed.v

.PHONY: test-model function check-floorplan check-floorplan-fault check-spares check-spares-fault check-gating check-vt \
        check-reset-rtl check-scan check-scan-fault ci

# ----------------------------------------------------------------------------
# Placed netlist, for equivalence and the scan shift
# ----------------------------------------------------------------------------

$(BUILD)/write_netlist.sha256: FORCE | $(BUILD)/placed.def
	$(call stamp,$(BUILD)/placed.odb flow/open.tcl flow/write_netlist.tcl $(SDC_FILE),LIB_FILES DONT_USE_CELLS)

$(SCAN_NETLIST): $(BUILD)/write_netlist.sha256
	$(PNR) flow/write_netlist.tcl 2>&1 | tee $(BUILD)/write_netlist.log; test $${PIPESTATUS[0]} -eq 0

# ----------------------------------------------------------------------------
# Model and bench
# ----------------------------------------------------------------------------

test-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m unittest model/test_model.py

vectors:
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_vectors.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(LAYOUT)_function

# ----------------------------------------------------------------------------
# Floorplan, scan and targets that sign-off does not measure
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/placed.def
	$(FLOORPLAN_CHECK) --def $(BUILD)/placed.def --stage placed

# The same check must fail on a copy with one SRAM flipped, and on one with
# the die one site wider. Flipping u_sram_0 unmirrors it against its partner
# in a layout of SRAM pairs, and mirrors it in the register-file row.
FLIPPED_SRAM_FAIL_niort_ecc       = FAIL u_sram_0 mirrored
FLIPPED_SRAM_FAIL_niort_ecc_col   = FAIL u_sram_0 mirrored
FLIPPED_SRAM_FAIL_niort_ecc_rf128 = FAIL u_sram_0 unmirrored
FLIPPED_SRAM_FAIL_niort_ecc_g1300 = FAIL u_sram_0 mirrored

check-floorplan-fault: $(BUILD)/placed.def
	test -n "$(FLIPPED_SRAM_FAIL_$(LAYOUT))"
	mkdir -p $(CHECKS_DIR)
	cp $(BUILD)/placed.def $(CHECKS_DIR)/flipped_sram.def
	python3 tests/faults/flip_sram.py $(CHECKS_DIR)/flipped_sram.def
	! $(FLOORPLAN_CHECK) --def $(CHECKS_DIR)/flipped_sram.def --stage placed > $(CHECKS_DIR)/flipped_sram.log
	grep -q "$(FLIPPED_SRAM_FAIL_$(LAYOUT))" $(CHECKS_DIR)/flipped_sram.log
	cp $(BUILD)/placed.def $(CHECKS_DIR)/shifted_outline.def
	python3 tests/faults/shift_outline.py $(CHECKS_DIR)/shifted_outline.def
	! $(FLOORPLAN_CHECK) --def $(CHECKS_DIR)/shifted_outline.def --stage placed > $(CHECKS_DIR)/shifted_outline.log
	grep -q "FAIL die outline is the frozen" $(CHECKS_DIR)/shifted_outline.log

SPARES_CHECK = python3 scripts/check_spares.py --targets $(TARGETS) --lef $(SC_LEF) $(ADDITIONAL_LEFS)

check-spares: $(BUILD)/placed.def
	$(SPARES_CHECK) --def $(BUILD)/placed.def

# The same check must fail on a copy without the spare sets of the
# north-east sixth of the core, and on one with a spare input off its tie
# net while its output stays open.
check-spares-fault: $(BUILD)/placed.def
	mkdir -p $(CHECKS_DIR)
	cp $(BUILD)/placed.def $(CHECKS_DIR)/removed_spares.def
	python3 tests/faults/remove_spares.py $(CHECKS_DIR)/removed_spares.def
	! $(SPARES_CHECK) --def $(CHECKS_DIR)/removed_spares.def > $(CHECKS_DIR)/removed_spares.log
	grep -q "FAIL every core point within .* um of a spare set" $(CHECKS_DIR)/removed_spares.log
	cp $(BUILD)/placed.def $(CHECKS_DIR)/loose_spare.def
	python3 tests/faults/loose_spare.py $(CHECKS_DIR)/loose_spare.def
	! $(SPARES_CHECK) --def $(CHECKS_DIR)/loose_spare.def > $(CHECKS_DIR)/loose_spare.log
	grep -q "FAIL free spare gate inputs tied" $(CHECKS_DIR)/loose_spare.log

check-gating: $(SYNTH_NETLIST)
	python3 scripts/clock_gating.py $(SYNTH_NETLIST)

check-vt: $(BUILD)/placed.def
	python3 scripts/vt_mix.py $(BUILD)/placed.def

check-reset-rtl:
	scripts/reset_check.sh -w $(CHECKS_DIR)/reset_rtl $(RTL_FILES)

check-scan: $(SCAN_NETLIST) $(CELL_MODELS)
	scripts/scan_shift.sh -m $(CELL_MODELS) -w $(CHECKS_DIR)/scan $(SCAN_NETLIST)

# The same check must fail on a copy with one clock gate's SE tied low, as
# the flops behind it then hold during shift. The default is a slice gate
# of the delay line in the correction unit.
SCAN_FAULT_GATE ?= u_correct.g_slot[1].g_slice[0].u_clock_gate.u_icg

check-scan-fault: $(SCAN_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)
	python3 tests/faults/tie_scan_enable.py '$(SCAN_FAULT_GATE)' $(SCAN_NETLIST) $(CHECKS_DIR)/scan_enable_low.v
	scripts/scan_shift.sh -m $(CELL_MODELS) -w $(CHECKS_DIR)/scan_fault $(CHECKS_DIR)/scan_enable_low.v \
	  > $(CHECKS_DIR)/scan_fault.log 2>&1; test $$? -eq 1 || { cat $(CHECKS_DIR)/scan_fault.log; exit 1; }
	grep "^FAIL [1-9][0-9]* chains failed the shift" $(CHECKS_DIR)/scan_fault.log

# ----------------------------------------------------------------------------
# The same targets on the final layout, after sign-off
# ----------------------------------------------------------------------------

FINAL_CHECKS = check-final-floorplan check-final-spares check-final-gating check-final-vt check-final-reset \
               check-final-scan check-final-power check-final-ready check-final-ir check-handoff-sdc \
               check-handoff-lef check-release-1.3.1-def check-release-1.4.1-def \
               $(if $(ECO_OF),check-release-1.5.1-def check-eco-route-fault) \
               $(if $(filter g1300,$(VARIANT)),check-release-1.5.1-def check-release-1.6.1-def check-release-1.7-def check-final-ready-fault)

.PHONY: own-checks $(FINAL_CHECKS)

own-checks:
	@passed=0; failed=0; \
	for step in $(FINAL_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-final-floorplan: $(FINAL).def
	$(FLOORPLAN_CHECK) --def $(FINAL).def --stage routed

check-final-spares: $(FINAL).def
	$(SPARES_CHECK) --def $(FINAL).def

check-final-gating: $(FINAL).def
	python3 scripts/clock_gating.py $(FINAL).v

check-final-vt: $(FINAL).def
	python3 scripts/vt_mix.py $(FINAL).def

check-final-reset: $(FINAL).def $(CELL_MODELS)
	scripts/reset_check.sh -m $(CELL_MODELS) -w $(CHECKS_DIR)/reset $(FINAL).v

check-final-scan: $(FINAL).def $(CELL_MODELS)
	scripts/scan_shift.sh -m $(CELL_MODELS) -w $(CHECKS_DIR)/scan_final $(FINAL).v

# Full-load budget of the 1.2 GHz grade at TT: 65.4 pJ a line plus 8%, at one
# line every two cycles of 833 ps. A grade of its own sets its budget.
POWER_MAX_FULL_MW ?= 42.4

check-final-power: $(FINAL).def $(FINAL)_units.png $(CELL_MODELS)
	DESIGN_DESCRIPTION=$(DESIGN_JSON) POWER_SDC=$(SDC_FILE) POWER_CELL_UNITS=$(abspath $(FINAL)_cell_units.txt) scripts/power_windows.sh -m $(CELL_MODELS) -s $(FINAL).spef $(addprefix -b ,$(BENCH_FILES)) \
	  -x $(POWER_MAX_FULL_MW) $(if $(POWER_REFERENCE_MW),-r $(POWER_REFERENCE_MW)) -w $(CHECKS_DIR)/power $(FINAL).v

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------

# The standalone constraints must time every port as the mode's own do,
# setup at SS and hold at FF, within 1 ps. HANDOFF_SDC_DIR can name a
# folder of altered copies to see the check fail.
.PHONY: check-handoff-sdc

HANDOFF_SDC_DIR = $(HANDOFF)

check-handoff-sdc: $(FINAL).def $(HANDOFF_SDC_DIR)/func.sdc $(HANDOFF_SDC_DIR)/shift.sdc
	scripts/handoff_sdc_check.sh -d $(HANDOFF_SDC_DIR) -w $(CHECKS_DIR)/handoff_sdc $(HANDOFF_MODES)

# ----------------------------------------------------------------------------
# Hand-off abstract
# ----------------------------------------------------------------------------

# Release 1.3's abstract is a drop-in for release 1.2's: the same pins
# (name, direction, layer, shape) and obstructions, and only the implant
# layers of the added threshold may add obstructions. The reference, a
# digest of release 1.2's LEF, and the added layers are given in the
# layout's targets. A layout on another outline (compare = "edges" in its
# targets) is held to its pin edges and stretches, a layer along each edge,
# a keep-out open on every implant layer and on M1 to M5, and release 1.3's
# obstruction layers. check-handoff-lef-fault shows the check failing on a
# pin moved by one grid step (release 1.3) or moved to an edge that has no
# pins (an outline of its own).
LEF_CHECK = python3 scripts/lef_digest.py --targets $(TARGETS)

.PHONY: check-handoff-lef check-handoff-lef-fault

check-handoff-lef: $(HANDOFF)/$(DESIGN_NAME).lef
	$(LEF_CHECK) $<

check-handoff-lef-fault: $(HANDOFF)/$(DESIGN_NAME).lef
	mkdir -p $(CHECKS_DIR)
	python3 tests/faults/move_pin.py --targets $(TARGETS) $< $(CHECKS_DIR)/moved_pin.lef
	! $(LEF_CHECK) $(CHECKS_DIR)/moved_pin.lef > $(CHECKS_DIR)/moved_pin.log
	grep -q "^FAIL pin" $(CHECKS_DIR)/moved_pin.log

# ----------------------------------------------------------------------------
# Released layouts beside a derivative
# ----------------------------------------------------------------------------

# A setting shared by the layouts and changed for a derivative would move a
# released layout. Release 1.3.1's layout, the column derivative of release
# 1.4.1 and, in release 1.6.1's and the grade's own checks, the
# register-file derivative of release 1.5.1 (runs 36 and 37) are built from
# this checkout and their final DEFs compared with the released ones.
# check-release-1.3.1-def-fault shows the comparison failing on a copy with
# one coordinate changed.
RELEASE_1_3_1_DEF        = build/niort_ecc/final/niort_ecc.def
RELEASE_1_3_1_DEF_SHA256 = 27d5fa21851566ba1a38d6e63d9e9b6e6f8d9d25492bc014536cc062c9c8dd79
RELEASE_1_4_1_DEF        = build/niort_ecc_col/final/niort_ecc.def
RELEASE_1_4_1_DEF_SHA256 = f270d94379e2d23e273026649f5fced0a04efac6627f6479d8ad3ec2abcf14ba
RELEASE_1_5_1_DEF        = build/niort_ecc_rf128/final/niort_ecc.def
RELEASE_1_5_1_DEF_SHA256 = 9b9bc961443ad41fa886aecb282d1bfc2deab5d6aee0c7405c96c627fac9a603

.PHONY: check-release-1.3.1-def check-release-1.3.1-def-fault check-release-1.4.1-def check-release-1.5.1-def check-release-1.6.1-def \
        check-release-1.7-def \
        default-layout-checks \
        column-layout-checks

check-release-1.3.1-def:
	$(MAKE) --no-print-directory VARIANT= final
	echo "$(RELEASE_1_3_1_DEF_SHA256)  $(RELEASE_1_3_1_DEF)" | sha256sum --check --strict

check-release-1.4.1-def:
	$(MAKE) --no-print-directory VARIANT=col final
	echo "$(RELEASE_1_4_1_DEF_SHA256)  $(RELEASE_1_4_1_DEF)" | sha256sum --check --strict

check-release-1.5.1-def:
	$(MAKE) --no-print-directory VARIANT=rf128 final
	echo "$(RELEASE_1_5_1_DEF_SHA256)  $(RELEASE_1_5_1_DEF)" | sha256sum --check --strict

# Release 1.6.1's ECO (runs 36 and 37), in the grade's own checks
RELEASE_1_6_1_DEF        = build/niort_ecc_inject/final/niort_ecc.def
RELEASE_1_6_1_DEF_SHA256 = a350747258aadee9ef6bd5e7c1d8571fbb124e93e6787b8fd02bfb594d263ddb

check-release-1.6.1-def:
	$(MAKE) --no-print-directory VARIANT=inject final
	echo "$(RELEASE_1_6_1_DEF_SHA256)  $(RELEASE_1_6_1_DEF)" | sha256sum --check --strict

# Release 1.7 is the grade's own earlier layout, so it is built in a fresh
# clone of its release commit (runs 31 and 32, commit 8069173) in the build
# folder, with a clean environment so that no setting of this checkout
# reaches it.
RELEASE_1_7_COMMIT     = 8069173
RELEASE_1_7_DIR        = $(abspath build/release_1.7)
RELEASE_1_7_DEF        = $(RELEASE_1_7_DIR)/build/niort_ecc_g1300/final/niort_ecc.def
RELEASE_1_7_DEF_SHA256 = 510706cb6a9db888fe622b4e329ac28c47c10b7f262a531f814850d82769fdfb

check-release-1.7-def:
	rm -rf $(RELEASE_1_7_DIR)
	git clone --quiet --no-checkout $(CURDIR) $(RELEASE_1_7_DIR)/tree
	git -C $(RELEASE_1_7_DIR)/tree checkout --quiet $(RELEASE_1_7_COMMIT)
	mkdir -p $(RELEASE_1_7_DIR)/build
	ln -s $(RELEASE_1_7_DIR)/build $(RELEASE_1_7_DIR)/tree/build
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" \
	  $(MAKE) -C $(RELEASE_1_7_DIR)/tree --no-print-directory VARIANT=g1300 THREADS=$(THREADS) final \
	  > $(RELEASE_1_7_DIR)/final.log 2>&1 || { tail -20 $(RELEASE_1_7_DIR)/final.log; exit 1; }
	echo "$(RELEASE_1_7_DEF_SHA256)  $(RELEASE_1_7_DEF)" | sha256sum --check --strict

check-release-1.3.1-def-fault:
	mkdir -p $(CHECKS_DIR)
	sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' $(RELEASE_1_3_1_DEF) > $(CHECKS_DIR)/changed.def
	! echo "$(RELEASE_1_3_1_DEF_SHA256)  $(CHECKS_DIR)/changed.def" | sha256sum --check --strict

# Another layout's own checks in a derivative's release run: its final DEF
# and GDS, sign-off's power and drop on it (for the per-rail check) and
# every own check
default-layout-checks:
	$(MAKE) --no-print-directory VARIANT= final gds
	signoff run signoff/niort_ecc.toml --only power,ir
	$(MAKE) --no-print-directory VARIANT= own-checks

column-layout-checks:
	$(MAKE) --no-print-directory VARIANT=col final gds
	signoff run signoff/niort_ecc_col.toml --only power,ir
	$(MAKE) --no-print-directory VARIANT=col own-checks

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs even when an earlier one failed, and the closing line counts
# them with each step's time. The flow goes through placement on every
# layout, and early sign-off and equivalence take each placed netlist;
# release 1.6's ECO netlist is proved against its patched RTL. Release
# 1.6's function checks run on the patched copy, and the 1.3 GHz grade's on
# its own RTL with the patched bench.
CI_STEPS = test-model function place $(SCAN_NETLIST) early check-floorplan check-floorplan-fault check-spares \
           check-spares-fault check-gating check-vt check-reset-rtl check-scan equiv \
           col-place col-early col-check-floorplan col-check-floorplan-fault col-check-spares col-equiv \
           rf128-function collision fault-read-priority rf128-place rf128-early rf128-check-floorplan \
           rf128-check-floorplan-fault rf128-check-spares rf128-check-gating rf128-check-reset-rtl rf128-equiv \
           inject-function inject-eco-equiv inject-check-gating inject-check-reset-rtl \
           g1300-function grade-compare grade-compare-fault sram-reads sram-reads-fault g1300-place g1300-early \
           g1300-check-floorplan g1300-check-spares g1300-check-gating g1300-check-scan g1300-check-scan-fault \
           g1300-check-reset-rtl g1300-equiv unit-equiv unit-equiv-fault

# A step of a derivative: col-place is 'make VARIANT=col place'
col-%:
	$(MAKE) --no-print-directory VARIANT=col $*

rf128-%:
	$(MAKE) --no-print-directory VARIANT=rf128 $*

inject-%:
	$(MAKE) --no-print-directory VARIANT=inject $*

g1300-%:
	$(MAKE) --no-print-directory VARIANT=g1300 $*

ci:
	@passed=0; failed=0; failures=""; times=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  times="$$times $$step=$$(( $$(date +%s) - start ))s"; \
	done; \
	echo "step times:$$times"; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Cost of SLVT
# ----------------------------------------------------------------------------

# The power check's windows on the final layout with every SLVT cell taken
# back to its LVT twin; against check-final-power, the difference is what
# the SLVT cells cost at full load.
.PHONY: report-power-slvt
report-power-slvt: $(FINAL).def $(FINAL)_units.png $(CELL_MODELS)
	DESIGN_DESCRIPTION=$(DESIGN_JSON) POWER_SDC=$(SDC_FILE) POWER_CELL_UNITS=$(abspath $(FINAL)_cell_units.txt) POWER_SLVT_AS_LVT=1 \
	  scripts/power_windows.sh -m $(CELL_MODELS) -s $(FINAL).spef $(addprefix -b ,$(BENCH_FILES)) \
	  -w $(CHECKS_DIR)/power_slvt_as_lvt $(FINAL).v

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# The power check's three windows on the final layout by unit and class,
# the clock tree by level, register groups with their clock edges and data
# changes a line, each clock gate with its enable's duty and its tree, and
# the flops behind no gate. Reads the windows that check-final-power cut.
POWER_BREAKDOWN = $(REPORTS_DIR)/power_breakdown.txt
POWER_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))

.PHONY: report-power-breakdown
report-power-breakdown: $(FINAL).def $(FINAL)_units.png
	@mkdir -p $(REPORTS_DIR)
	for window in full quarter idle; do test -f $(CHECKS_DIR)/power/$$window.vcd || \
	  { echo "report-power-breakdown: no $$window window; run check-final-power first"; exit 1; }; done
	POWER_CORNER=$(POWER_CORNER) POWER_WINDOWS=$(abspath $(CHECKS_DIR)/power) POWER_PERIOD_NS=$(POWER_PERIOD_NS) \
	  POWER_DEF=$(FINAL).def POWER_SDC=$(SDC_FILE) POWER_SPEF=$(FINAL).spef POWER_CELL_UNITS=$(FINAL)_cell_units.txt \
	  POWER_SCOPE=niort_power_top/bench/dut BREAKDOWN_OUT=$(POWER_BREAKDOWN) \
	  $(OPENROAD) scripts/power_breakdown.tcl > $(REPORTS_DIR)/power_breakdown.log 2>&1 \
	  || { tail -20 $(REPORTS_DIR)/power_breakdown.log; exit 1; }
	sed -n '/^== full/,/^$$/p' $(POWER_BREAKDOWN)

# ----------------------------------------------------------------------------
# Collision bench
# ----------------------------------------------------------------------------

# The collision bench on the register-file derivative and on release 1.3's
# RTL: both must pass their own rules, and every line whose response
# differs must meet a rule of the interface document, section 3.6.
.PHONY: collision
collision:
	scripts/collision_compare.sh -w $(abspath build/checks/collision)

# ----------------------------------------------------------------------------
# Read priority of the register-file derivative
# ----------------------------------------------------------------------------

# A copy of the checkout with the derivative's read priority swapped (the
# new line's group 0 read wins over group 1 of the line before) must fail
# the derivative's benches.
FAULT_DIR = $(abspath build/checks/read_priority_fault)

.PHONY: fault-read-priority
fault-read-priority:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)/tree
	git ls-files -z | xargs -0 cp --parents -t $(FAULT_DIR)/tree
	patch -d $(FAULT_DIR)/tree -p1 < tests/faults/rf128_read_priority.patch
	cd $(FAULT_DIR)/tree && ! signoff run signoff/niort_ecc_rf128.toml --only bench --out $(FAULT_DIR)/signoff \
	  > $(FAULT_DIR)/bench.log 2>&1
	grep '^FAIL  bench' $(FAULT_DIR)/bench.log
.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Reports on the final layout
# ----------------------------------------------------------------------------

.PHONY: report-hold report-figures report-paths

REPORT_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# The sign-off run's extraction of a corner where there is one, else the flow's
REPORT_SPEF = $(firstword $(wildcard build/signoff/$(SIGNOFF_NAME)/parasitics/$(1).spef) $(FINAL).spef)

# Hold buffers by the class of endpoint they serve, at FF
report-hold: $(FINAL).def
	@mkdir -p $(REPORTS_DIR)
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(FAST_LIB_FILES)" REPORT_DEF=$(FINAL).def REPORT_SPEF=$(call REPORT_SPEF,FF) \
	  REPORT_SDC=$(SDC_FILE) HOLD_OUT=$(REPORTS_DIR)/hold_buffers.txt \
	  $(OPENROAD) scripts/hold_classes.tcl > $(REPORTS_DIR)/hold_classes.txt 2>&1
	sed -n '/^Class/,$$p' $(REPORTS_DIR)/hold_classes.txt

# The layout that report-delay-cells and report-slvt-slack read, with its
# extraction and their output folder. A saved copy of a release's final
# folder can stand in (REPORT_FINAL=FOLDER/niort_ecc, REPORT_PARASITICS
# naming the sign-off run on it), and is then read as it is.
REPORT_FINAL      ?= $(FINAL)
REPORT_PARASITICS ?= build/signoff/$(SIGNOFF_NAME)/parasitics
REPORT_OUT        ?= $(REPORTS_DIR)
LAYOUT_SPEF        = $(firstword $(wildcard $(REPORT_PARASITICS)/$(1).spef) $(REPORT_FINAL).spef)

# Sign-off goals of the grade: hold at FF and SS, setup at SS, with the
# margin that setup repair aims at
HOLD_GOAL_PS    = 2.7
SETUP_GOAL_PS   = 20
SETUP_MARGIN_PS = 25

# Delay cells by the class of endpoint they serve, with the hold slack that
# each one's paths keep when it is taken out alone and that each class's
# endpoints keep without all of its cells. A port buffer sized for hold is
# taken back to the plain port buffer instead.
PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

define delay_cells_corner
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(2)" REPORT_DEF=$(REPORT_FINAL).def REPORT_SPEF=$(call LAYOUT_SPEF,$(1)) \
	  REPORT_SDC=$(SDC_FILE) DELAY_TARGET=$(HOLD_GOAL_PS) DELAY_PORT_BUFFER=$(PORT_BUFFER_CELL) \
	  DELAY_OUT=$(REPORT_OUT)/delay_cells_$(1).txt \
	  $(OPENROAD) scripts/delay_cells.tcl > $(REPORT_OUT)/delay_cells_$(1).log 2>&1 \
	  || { tail -20 $(REPORT_OUT)/delay_cells_$(1).log; exit 1; }
	sed -n '/^Delay cells by class/,$$p' $(REPORT_OUT)/delay_cells_$(1).log

endef

.PHONY: report-delay-cells report-slvt-slack
report-delay-cells: THREADS = 4
report-delay-cells: $(REPORT_FINAL).def
	@mkdir -p $(REPORT_OUT)
	$(call delay_cells_corner,FF,$(FAST_LIB_FILES))
	$(call delay_cells_corner,SS,$(LIB_FILES))

# Setup slack at SS through each SLVT cell as built, with every SLVT cell
# taken back to its LVT twin, and with only its own unit's cells taken back
report-slvt-slack: THREADS = 4
report-slvt-slack: $(REPORT_FINAL).def
	@mkdir -p $(REPORT_OUT)
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(LIB_FILES)" REPORT_DEF=$(REPORT_FINAL).def REPORT_SPEF=$(call LAYOUT_SPEF,SS) \
	  REPORT_SDC=$(SDC_FILE) SLVT_GOAL=$(SETUP_GOAL_PS) SLVT_MARGIN=$(SETUP_MARGIN_PS) \
	  SLVT_CELL_UNITS=$(REPORT_FINAL)_cell_units.txt SLVT_OUT=$(REPORT_OUT)/slvt_slack.txt \
	  $(OPENROAD) scripts/slvt_slack.tcl > $(REPORT_OUT)/slvt_slack.log 2>&1 \
	  || { tail -20 $(REPORT_OUT)/slvt_slack.log; exit 1; }
	sed -n '/^SLVT cells by unit/,$$p' $(REPORT_OUT)/slvt_slack.log

# Static drop of each rail, from the pin voltages of the sign-off run's IR
# analysis, against release 1.2's figures, on which the chip's shares in the
# integration notes rest. Sign-off's own goal holds the worse rail only.
IR_VDD_MAX_PCT = 2.12
IR_VSS_MAX_PCT = 1.79

.PHONY: check-final-ir
check-final-ir:
	python3 scripts/ir_rails.py build/signoff/$(SIGNOFF_NAME)/ir --vdd-max $(IR_VDD_MAX_PCT) --vss-max $(IR_VSS_MAX_PCT)

# Every endpoint that the late host inputs reach, at SS, by endpoint class
# and register group. It fails if host_rd_ready reaches a clock gate enable
# (on release 1.2's layout timed at 833 ps it found 41), if host_wr_valid or
# host_wr_last reaches one other than the encoder's eight input gates, or if
# a gate enable in a port's fan-out has no timed path from it.
# check-final-ready-fault puts the enable of the first gate that matches
# READY_FAULT_GATE (a regular expression) on the host_wr_valid net of a copy
# of the final DEF, and the check must fail on that gate alone.
READY_CHECK       = REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(LIB_FILES)" REPORT_SPEF=$(call REPORT_SPEF,SS) \
                    REPORT_SDC=$(SDC_FILE) $(OPENROAD) scripts/ready_endpoints.tcl
READY_FAULT_GATE ?= u_correct\..*u_clock_gate\.u_icg
READY_FAULT_DIR   = $(CHECKS_DIR)/ready_fault

.PHONY: report-ready check-final-ready check-final-ready-fault
check-final-ready: report-ready

report-ready: $(FINAL).def
	@mkdir -p $(REPORTS_DIR)
	REPORT_DEF=$(FINAL).def $(READY_CHECK) > $(REPORTS_DIR)/ready_endpoints.txt 2>&1; \
	status=$$?; sed -n '/^Endpoints reached/,$$p' $(REPORTS_DIR)/ready_endpoints.txt; exit $$status

check-final-ready-fault: $(FINAL).def
	mkdir -p $(READY_FAULT_DIR)
	python3 tests/faults/enable_from_port.py --gate '$(READY_FAULT_GATE)' --port host_wr_valid $(FINAL).def \
	  $(READY_FAULT_DIR)/$(DESIGN_NAME).def > $(READY_FAULT_DIR)/gate.txt
	REPORT_DEF=$(READY_FAULT_DIR)/$(DESIGN_NAME).def $(READY_CHECK) > $(READY_FAULT_DIR)/ready_endpoints.txt 2>&1; \
	  test $$? -eq 1 || { tail -20 $(READY_FAULT_DIR)/ready_endpoints.txt; exit 1; }
	grep -Fx "FAIL host_wr_valid reaches clock gate $$(cat $(READY_FAULT_DIR)/gate.txt)/ENA" $(READY_FAULT_DIR)/ready_endpoints.txt
	test $$(grep -c '^FAIL' $(READY_FAULT_DIR)/ready_endpoints.txt) -eq 1

# Cell counts and areas, wire length and hold repair by endpoint class at FF.
# The old report is removed first, so that a failed run leaves none.
report-figures: $(FINAL).def
	@mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/layout_figures.txt
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(FAST_LIB_FILES)" REPORT_DEF=$(FINAL).def REPORT_SPEF=$(call REPORT_SPEF,FF) \
	  REPORT_SDC=$(SDC_FILE) SIGNOFF_REPORT=build/signoff/$(SIGNOFF_NAME)/report.json \
	  FIGURES_OUT=$(REPORTS_DIR)/layout_figures.txt \
	  $(OPENROAD) scripts/layout_figures.tcl > $(REPORTS_DIR)/layout_figures.log 2>&1 \
	  || { tail -20 $(REPORTS_DIR)/layout_figures.log; exit 1; }
	cat $(REPORTS_DIR)/layout_figures.txt

# Worst register and SRAM paths, setup at SS and hold at FF
report-paths: $(FINAL).def
	@mkdir -p $(REPORTS_DIR)
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(LIB_FILES)" REPORT_DEF=$(FINAL).def REPORT_SPEF=$(call REPORT_SPEF,SS) \
	  REPORT_SDC=$(SDC_FILE) $(OPENROAD) scripts/worst_paths.tcl > $(REPORTS_DIR)/worst_paths_ss.txt 2>&1
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(FAST_LIB_FILES)" REPORT_DEF=$(FINAL).def REPORT_SPEF=$(call REPORT_SPEF,FF) \
	  REPORT_SDC=$(SDC_FILE) $(OPENROAD) scripts/worst_paths.tcl > $(REPORTS_DIR)/worst_paths_ff.txt 2>&1
	sed -n '/^Worst slack of each SRAM/,$$p' $(REPORTS_DIR)/worst_paths_ss.txt $(REPORTS_DIR)/worst_paths_ff.txt

# ----------------------------------------------------------------------------
# Hold slack at the repair stages against sign-off
# ----------------------------------------------------------------------------

.PHONY: report-hold-gap

HOLD_GAP_DIR      = $(REPORTS_DIR)/hold_gap
HOLD_GAP_SPEF     = build/signoff/$(SIGNOFF_NAME)/parasitics/$(1).spef
HOLD_GAP_LIBS_SS  = $(LIB_FILES)
HOLD_GAP_LIBS_FF  = $(FAST_LIB_FILES)

# The global route, both corners in one session, as its repair saw them
define hold_gap_stage
	SDC_FILE=constraints/$(2).sdc HOLD_GAP_STAGE=$(1) HOLD_GAP_OUT=$(HOLD_GAP_DIR)/$(1)_$(2).txt \
	  $(PNR) scripts/hold_gap.tcl > $(HOLD_GAP_DIR)/$(1)_$(2).log 2>&1
	grep '^hold_gap:' $(HOLD_GAP_DIR)/$(1)_$(2).log

endef

# The final layout with a given extraction, one corner a session
define hold_gap_final
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(HOLD_GAP_LIBS_$(1))" REPORT_DEF=$(FINAL).def \
	  REPORT_SPEF=$(4) REPORT_SDC=constraints/$(2).sdc HOLD_GAP_STAGE=$(3) HOLD_GAP_CORNER=$(1) \
	  HOLD_GAP_OUT=$(HOLD_GAP_DIR)/$(3)_$(1)_$(2).txt \
	  $(OPENROAD) scripts/hold_gap.tcl > $(HOLD_GAP_DIR)/$(3)_$(1)_$(2).log 2>&1
	grep '^hold_gap:' $(HOLD_GAP_DIR)/$(3)_$(1)_$(2).log

endef

# Mode func only: with the kit's clock gate model, the timer passes no clock
# through a gate held open, so that shift mode times almost no register.
# Reads the saved databases as they stand and never rebuilds them, so a
# missing one fails the session.
report-hold-gap: THREADS = 4
report-hold-gap:
	@mkdir -p $(HOLD_GAP_DIR)
	rm -f $(HOLD_GAP_DIR)/*.txt
	$(call hold_gap_stage,global_route,func)
	$(foreach corner,FF SS,$(call hold_gap_final,$(corner),func,extracted,$(FINAL).spef))
	$(foreach corner,FF SS,$(call hold_gap_final,$(corner),func,final,$(call HOLD_GAP_SPEF,$(corner))))
	python3 scripts/hold_gap.py $(HOLD_GAP_DIR) --output $(REPORTS_DIR)/hold_gap.txt

# ----------------------------------------------------------------------------
# Placed trial: setup classes on global routes
# ----------------------------------------------------------------------------

# Class tables at the route stage's global route, before repair, after the
# repair with LVT alone and after the SLVT swap (reports/trial_global_route_*)
.PHONY: trial-route-classes
trial-route-classes: $(BUILD)/cts.odb
	$(PNR) scripts/trial_route_classes.tcl 2>&1 | tee $(BUILD)/trial_route_classes.log; test $${PIPESTATUS[0]} -eq 0
	@for table in unrepaired lvt slvt_table; do cat $(REPORTS_DIR)/trial_global_route_$$table.txt; echo; done

# A script of one's own on a layout's databases, with the flow's settings
# (make pnr-script SCRIPT=FILE)
.PHONY: pnr-script
pnr-script:
	$(PNR) $(SCRIPT)

# ----------------------------------------------------------------------------
# A routed layout timed under another grade's constraints
# ----------------------------------------------------------------------------

# make report-grade-classes VARIANT=inject GRADE_SDC=constraints/g1300/func.sdc:
# failing SS setup endpoints by clock, unit and class, and the worst hold, on
# the sign-off run's extraction where there is one
GRADE_SDC ?= $(SDC_FILE)
GRADE_SPEF_SS ?= $(call REPORT_SPEF,SS)
GRADE_SPEF_FF ?= $(call REPORT_SPEF,FF)
GRADE_OUT ?= $(REPORTS_DIR)/grade_classes_$(notdir $(basename $(GRADE_SDC)))_$(subst /,_,$(dir $(GRADE_SDC))).txt

.PHONY: report-grade-classes
report-grade-classes: $(FINAL).def
	@mkdir -p $(REPORTS_DIR)
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(LIB_FILES)" REPORT_DEF=$(FINAL).def REPORT_SPEF=$(GRADE_SPEF_SS) \
	  REPORT_SDC=$(GRADE_SDC) REPORT_CORNER=SS CLASS_OUT=$(GRADE_OUT) \
	  $(PNR) scripts/layout_classes.tcl > $(GRADE_OUT:.txt=_ss.log) 2>&1 || { tail -20 $(GRADE_OUT:.txt=_ss.log); exit 1; }
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(FAST_LIB_FILES)" REPORT_DEF=$(FINAL).def REPORT_SPEF=$(GRADE_SPEF_FF) \
	  REPORT_SDC=$(GRADE_SDC) REPORT_CORNER=FF \
	  $(PNR) scripts/layout_classes.tcl > $(GRADE_OUT:.txt=_ff.log) 2>&1 || { tail -20 $(GRADE_OUT:.txt=_ff.log); exit 1; }
	cat $(GRADE_OUT); grep -h "^worst " $(GRADE_OUT:.txt=_ss.log) $(GRADE_OUT:.txt=_ff.log)

# ----------------------------------------------------------------------------
# Alignment SRAM reads
# ----------------------------------------------------------------------------

# Every alignment SRAM must read and write exactly where the traffic calls
# for it, and never while idle or shifting. sram-reads-fault repeats the run
# with the read enable pin of u_sram_7's macro stuck at 1 (the clock gate
# keeps the true enable), which must fail in the shift phase alone.
SRAM_READS_DIR = build/checks/sram_reads

.PHONY: sram-reads sram-reads-fault

sram-reads:
	scripts/sram_reads.sh -w $(SRAM_READS_DIR)/design

sram-reads-fault:
	mkdir -p $(SRAM_READS_DIR)
	scripts/sram_reads.sh -m u_sram_7 -w $(SRAM_READS_DIR)/fault > $(SRAM_READS_DIR)/fault.log 2>&1; \
	  test $$? -eq 1 || { cat $(SRAM_READS_DIR)/fault.log; exit 1; }
	grep -x "FAIL u_sram_7 shift: 64 reads, expected 0" $(SRAM_READS_DIR)/fault.log
	test $$(grep -c "^FAIL u_sram_" $(SRAM_READS_DIR)/fault.log) -eq 1

# ----------------------------------------------------------------------------
# The 1.3 GHz grade against release 1.7
# ----------------------------------------------------------------------------

# Release 1.7's RTL, assembled from the files and hashes of its release
# commit with the replay send rule of interface section 4.4 patched in, and
# the grade's RTL take one random stimulus, and every output is
# compared at every clk edge with scan_en at 0 (the RTL has no scan chains).
# The compare fails when a file of release 1.7 is missing or altered, or
# when the grade's RTL is still release 1.7's. grade-compare-fault must see
# the compare fail on a copy of the grade whose return queue admits a line
# with a backlog of three beats on a stall.
GRADE_COMPARE_DIR = $(abspath build/checks/compare)
RELEASE_1_7_RTL   = tests/compare/release_1_7_rtl.sha256
RETURN_MEND       = tests/compare/return_mend.patch

.PHONY: grade-compare grade-compare-fault
grade-compare:
	scripts/grade_compare.sh -m $(RELEASE_1_7_RTL) -p $(RETURN_MEND) -w $(GRADE_COMPARE_DIR)

grade-compare-fault:
	mkdir -p $(GRADE_COMPARE_DIR)
	! scripts/grade_compare.sh -f -m $(RELEASE_1_7_RTL) -p $(RETURN_MEND) -w $(GRADE_COMPARE_DIR) > $(GRADE_COMPARE_DIR)/fault.log 2>&1
	grep '^COMPARE FAIL: outputs differ' $(GRADE_COMPARE_DIR)/fault.log
