# ----------------------------------------------------------------------------
# rules.mk: the grade's bench sources (VARIANT=g1300)
# ----------------------------------------------------------------------------

# The bench of record is the locked bench with the locked bench patch of
# release 1.6 applied, and the replay bench with it: a copy of tb/ and
# tests/bench/ in the build folder, patched. The locked files stay.
GRADE_SRC      = $(BUILD)/src
GRADE_PATCH    = eco/tb.patch
GRADE_BENCHES := $(wildcard tb/*.sv tests/bench/*.sv)

.PHONY: grade-src
grade-src: $(GRADE_SRC)/patched.sha256

$(GRADE_SRC)/inputs.sha256: FORCE
	$(call stamp,$(GRADE_BENCHES) $(GRADE_PATCH),)

$(GRADE_SRC)/patched.sha256: $(GRADE_SRC)/inputs.sha256
	rm -rf $(GRADE_SRC)/tb $(GRADE_SRC)/tests
	mkdir -p $(GRADE_SRC)/tests
	cp -r tb $(GRADE_SRC)/
	cp -r tests/bench $(GRADE_SRC)/tests/
	patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $(GRADE_PATCH)
	cat $(addprefix $(GRADE_SRC)/,$(GRADE_BENCHES)) | sha256sum > $@

# The function checks read the patched copy
function check-reset-rtl signoff: grade-src
