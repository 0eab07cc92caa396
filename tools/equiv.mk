# ----------------------------------------------------------------------------
# equiv.mk: eqcheck proofs of netlists against the RTL
# ----------------------------------------------------------------------------

# Included before the Makefile sets BUILD, so the prerequisite is spelled out
EQUIV_NETLIST = build/$(DESIGN_NAME)$(if $(VARIANT),_$(VARIANT))/placed.v
EQUIV_JOB     = tools/equiv_job.yaml

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real build folder with its inputs copied into in/.
EQUIV_DIR     = $(or $(realpath $(BUILD)),$(error no build folder $(BUILD)))/equiv

# Proof of netlist $(1) against RTL files $(2) in folder $(3), with the
# synthesis stages in $(4) as hints
define equiv_proof
	rm -rf $(3)
	mkdir -p $(3)/in

# Reference without scan_out, which the RTL ties low
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  --findings $(3)/in/findings.txt -o $(3)/in/reference.v $(2)

# Netlist copy with scan_out turned into a wire
	perl -0pe 's{^(module\s+\w+\s*\()(.*?)\);}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}sme;' \
	     -e 's{^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;}{$$1wire$$2 scan_out;}m' \
	  $(1) > $(3)/in/placed.v
	cp -r $(4) $(3)/in/stages

# Job and proof
	{ cat $(EQUIV_JOB); echo "liberty_files:"; printf "  - '%s'\n" $(LIB_FILES); } > $(3)/job.yaml
	cd $(3) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee eqcheck.out; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: equiv

equiv: $(EQUIV_NETLIST)
	$(call equiv_proof,$(EQUIV_NETLIST),$(RTL_FILES),$(EQUIV_DIR),$(SYNTH_DIR)/stages)

