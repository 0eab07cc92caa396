# ----------------------------------------------------------------------------
# unit_equiv.mk: eqcheck proofs of grade units against release 1.6
# ----------------------------------------------------------------------------

UNIT_EQUIV_DIR     = build/checks/unit_equiv
UNIT_EQUIV_JOB     = tools/unit_equiv_job.yaml
UNIT_EQUIV_RELEASE = $(UNIT_EQUIV_DIR)/release_1.6
UNIT_EQUIV_THREADS = 4

# Both sides use the alignment buffer's 64x64 SRAM, whatever the layout
UNIT_EQUIV_LIBS    = $(patsubst %/$(MACRO).lib,%/fakeregfile_64x64.lib,$(LIB_FILES))

UNIT_EQUIV_GRADE_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_g1300.json"))["files"]))')
UNIT_EQUIV_RELEASE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Modules of each unit, its own last. The grade's niort_align takes a
# one-hot copy of each ingress tag, so it is proved behind a wrapper that
# decodes the binary tag and has release 1.6's ports.
UNIT_EQUIV_MODULES_align  = niort_clock_gate niort_sram niort_align
UNIT_EQUIV_TOP_align      = niort_align_binary_tag
UNIT_EQUIV_WRAPPER_align  = tests/equiv/niort_align_binary_tag.sv
UNIT_EQUIV_INSTANCE_align = u_align

UNIT_EQUIV_MODULES_encode = niort_gf niort_clock_gate niort_encode
UNIT_EQUIV_TOP_encode     = niort_encode

# Held inputs of each proof, for the job's constants. scan_en is 0 for
# functional mode.
UNIT_EQUIV_CONSTANTS_align  = scan_en: 0

# Assumption: niort_encode is proved with core_reset held at 0 in every
# cycle. Its only next-state differences from release 1.6 are the core reset
# term that the grade took off its input register gates (they open on
# host_wr_valid alone), and the gate taken off follow_inject_q, which
# release 1.6 closed only while the flag and its D were both 0. With the
# reset inactive the registers must therefore agree. Without the assumption
# the proof ends with no answer, because the input registers differ after a
# beat taken in during a core reset. Reset behaviour is left to the
# testbench's reset tests.
UNIT_EQUIV_CONSTANTS_encode = scan_en: 0, core_reset: 0

# Files of unit $(1) among the files $(2)
unit_equiv_files = $(foreach module,$(UNIT_EQUIV_MODULES_$(1)),$(filter %/$(module).sv,$(2)))

unit_equiv_golden    = $(addprefix $(UNIT_EQUIV_RELEASE)/,$(call unit_equiv_files,$(1),$(UNIT_EQUIV_RELEASE_FILES)))
unit_equiv_candidate = $(call unit_equiv_files,$(1),$(UNIT_EQUIV_GRADE_FILES)) $(UNIT_EQUIV_WRAPPER_$(1))

# ----------------------------------------------------------------------------
# Release 1.6 sources
# ----------------------------------------------------------------------------

# Release 1.3's RTL with the ECO's RTL patch, in a copy
$(UNIT_EQUIV_RELEASE)/patched.txt: eco/rtl.patch $(UNIT_EQUIV_RELEASE_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(UNIT_EQUIV_RELEASE_FILES) $(@D)
	patch -d $(@D) -p1 --no-backup-if-mismatch < eco/rtl.patch > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Proof of unit $(1), the grade's side built from files $(2), in folder $(3).
# It passes when eqcheck exits with $(4).
define unit_equiv_proof
	rm -rf $(3)
	mkdir -p $(3)/in $(3)/synth

# Release 1.6 as the reference
	$(SYNTH) ref --top $(lastword $(UNIT_EQUIV_MODULES_$(1))) $(addprefix --lib ,$(UNIT_EQUIV_LIBS)) \
	  --findings $(3)/in/findings.txt -o $(3)/in/reference.v $(call unit_equiv_golden,$(1))

# The grade's side, with the stages that guide the proof
	$(SYNTH) --top $(UNIT_EQUIV_TOP_$(1)) $(addprefix --lib ,$(UNIT_EQUIV_LIBS)) \
	  $(foreach pattern,$(SYNTH_DONT_USE_CELLS),--dont-use '$(pattern)') \
	  --same-polarity --registers keep --reset core_reset --threads $(UNIT_EQUIV_THREADS) \
	  --stages $(3)/synth/stages -o $(3)/synth/netlist.v $(2) 2>&1 | tee $(3)/synth/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The SRAM boxes pair by instance name, so the wrapper's instance is taken
# off the netlist's flattened names. Its nets are unnamed but for the ports,
# and a named one under the wrapper would stop the proof here. The stages
# keep the wrapper's names, because their nets would clash with the ports.
	$(if $(UNIT_EQUIV_INSTANCE_$(1)),! grep -E '^\s*(wire|input|output|assign)\b.*$(UNIT_EQUIV_INSTANCE_$(1))\.' $(3)/synth/netlist.v)
	sed '$(if $(UNIT_EQUIV_INSTANCE_$(1)),s/\\$(UNIT_EQUIV_INSTANCE_$(1))\./\\/g)' $(3)/synth/netlist.v > $(3)/in/netlist.v
	cp -r $(3)/synth/stages $(3)/in/stages

# Job and proof, in the real folder
	{ cat $(UNIT_EQUIV_JOB); \
	  echo "verilog_design1_top: '$(lastword $(UNIT_EQUIV_MODULES_$(1)))'"; \
	  echo "verilog_design2_top: '$(UNIT_EQUIV_TOP_$(1))'"; \
	  echo "constants:           {$(UNIT_EQUIV_CONSTANTS_$(1))}"; \
	  echo "liberty_files:"; printf "  - '%s'\n" $(UNIT_EQUIV_LIBS); } > $(3)/job.yaml
	cd -P $(3) && { $(EQUIVALENCE) --config job.yaml 2>&1 | tee eqcheck.out; test $${PIPESTATUS[0]} -eq $(4); }
endef

.PHONY: unit-equiv unit-equiv-align unit-equiv-encode

unit-equiv: unit-equiv-align unit-equiv-encode

unit-equiv-align unit-equiv-encode: unit-equiv-%: $(UNIT_EQUIV_RELEASE)/patched.txt
	$(call unit_equiv_proof,$*,$(call unit_equiv_candidate,$*),$(UNIT_EQUIV_DIR)/$*,0)

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

UNIT_EQUIV_FAULT_DIR = $(UNIT_EQUIV_DIR)/fault

.PHONY: unit-equiv-fault unit-equiv-fault-align unit-equiv-fault-encode

unit-equiv-fault: unit-equiv-fault-align unit-equiv-fault-encode

# The proof of niort_align must fail on a copy whose channel A read takes
# channel B's one-hot tag for the failed lookup, at the read enable of the
# group 0 SRAMs.
UNIT_EQUIV_FAULT_RTL = $(UNIT_EQUIV_FAULT_DIR)/rtl/niort_align.sv
UNIT_EQUIV_ALIGN_RTL = $(filter %/niort_align.sv,$(UNIT_EQUIV_GRADE_FILES))

unit-equiv-fault-align: $(UNIT_EQUIV_RELEASE)/patched.txt
	rm -f $(UNIT_EQUIV_FAULT_RTL)
	mkdir -p $(dir $(UNIT_EQUIV_FAULT_RTL))
	sed 's/^\(  assign read_a = .*ingress_tag_hot\)\[0\]/\1[1]/' $(UNIT_EQUIV_ALIGN_RTL) > $(UNIT_EQUIV_FAULT_RTL)
	test $$(diff $(UNIT_EQUIV_ALIGN_RTL) $(UNIT_EQUIV_FAULT_RTL) | grep -c '^>') -eq 1
	$(call unit_equiv_proof,align,$(patsubst $(UNIT_EQUIV_ALIGN_RTL),$(UNIT_EQUIV_FAULT_RTL),$(call unit_equiv_candidate,align)),$(UNIT_EQUIV_FAULT_DIR)/align,1)
	grep -F 'Found difference for PO: u_sram_0.u_macro.ren_in' $(UNIT_EQUIV_FAULT_DIR)/align/eqcheck.out
	grep -F 'Verdict: NOT-EQUIVALENT (exit 1)' $(UNIT_EQUIV_FAULT_DIR)/align/eqcheck.out

# The proof of niort_encode, with core_reset held at 0 as above, must fail
# on a copy that adds data bit 0 to the XOR tree of check bit 0 in
# codeword 0.
UNIT_EQUIV_FAULT_ENCODE_RTL = $(UNIT_EQUIV_FAULT_DIR)/rtl/niort_encode.sv
UNIT_EQUIV_ENCODE_RTL       = $(filter %/niort_encode.sv,$(UNIT_EQUIV_GRADE_FILES))

unit-equiv-fault-encode: $(UNIT_EQUIV_RELEASE)/patched.txt
	rm -f $(UNIT_EQUIV_FAULT_ENCODE_RTL)
	mkdir -p $(dir $(UNIT_EQUIV_FAULT_ENCODE_RTL))
# patch refuses to write through the build folder's link, so the copy goes
# to its standard output
	patch -s -o - $(UNIT_EQUIV_ENCODE_RTL) < tests/faults/encode_check_term.patch > $(UNIT_EQUIV_FAULT_ENCODE_RTL)
	test $$(diff $(UNIT_EQUIV_ENCODE_RTL) $(UNIT_EQUIV_FAULT_ENCODE_RTL) | grep -c '^>') -eq 1
	$(call unit_equiv_proof,encode,$(patsubst $(UNIT_EQUIV_ENCODE_RTL),$(UNIT_EQUIV_FAULT_ENCODE_RTL),$(call unit_equiv_candidate,encode)),$(UNIT_EQUIV_FAULT_DIR)/encode,1)
	grep -F "constants:           {scan_en: 0, core_reset: 0}" $(UNIT_EQUIV_FAULT_DIR)/encode/job.yaml
	grep -E 'Found difference for PO: phy_[ab]_wr_data' $(UNIT_EQUIV_FAULT_DIR)/encode/eqcheck.out
	grep -F 'Verdict: NOT-EQUIVALENT (exit 1)' $(UNIT_EQUIV_FAULT_DIR)/encode/eqcheck.out
