# ----------------------------------------------------------------------------
# equiv.mk: eqcheck proof of the placed netlist against the RTL
# ----------------------------------------------------------------------------

# Included before the Makefile sets BUILD, so the prerequisite is spelled out
EQUIV_NETLIST = build/$(DESIGN_NAME)$(if $(VARIANT),_$(VARIANT))/placed.v
EQUIV_JOB     = tools/equiv_job.yaml

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real build folder with its inputs copied into in/.
EQUIV_DIR     = $(or $(realpath $(BUILD)),$(error no build folder $(BUILD)))/equiv

.PHONY: equiv

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

# Reference without scan_out, which the RTL ties low
	$(SYNTH) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)

# Netlist copy with scan_out turned into a wire
	perl -0pe 's{^(module\s+\w+\s*\()(.*?)\);}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}sme;' \
	     -e 's{^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;}{$$1wire$$2 scan_out;}m' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

# Job and proof
	{ cat $(EQUIV_JOB); echo "liberty_files:"; printf "  - '%s'\n" $(LIB_FILES); } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee eqcheck.out; test $${PIPESTATUS[0]} -eq 0
