# MUTANT PROOF
# A survivor of the mutants check that changes no output is proved equal to the
# design. The mutant is a patch applied to a copy of rtl/ in the build folder.
PROOF_DIR      := $(BUILD)/proof
PROOF_SLOT     := 9
PROOF_LIMIT_S  ?= 3600
PROOF_SURVIVOR := tests/cases/mutant_counting_one.patch
PROOF_BAD_CASE := tests/cases/mutant_counting_zero.patch

# proof_prepare NAME, PATCH
define proof_prepare
rm -rf $(PROOF_DIR)/$(1)
mkdir -p $(PROOF_DIR)/$(1)/copy/rtl
cp rtl/*.v $(PROOF_DIR)/$(1)/copy/rtl/
patch -s -d $(PROOF_DIR)/$(1)/copy -p1 < $(2) || { echo "$(2) does not apply to rtl/"; exit 2; }
PROOF_MUTANT=$(PROOF_DIR)/$(1)/copy/rtl PROOF_DIR=$(PROOF_DIR)/$(1) PROOF_SLOT=$(PROOF_SLOT) \
    yosys -q -l $(PROOF_DIR)/$(1)/miter.log -c scripts/mutant_proof.tcl > /dev/null 2>&1 \
    || { grep -m5 ERROR $(PROOF_DIR)/$(1)/miter.log; exit 2; }
endef

.PHONY: mutant-proof mutant-proof-case

# The bad case must end in a counterexample of the bounded run and must not pass the induction.
mutant-proof-case:
	$(call proof_prepare,bad_case,$(PROOF_BAD_CASE))
	@cd $(PROOF_DIR)/bad_case && timeout $(PROOF_LIMIT_S) sby -f proof.sby > sby.log 2>&1; \
	if grep -qx 'FAIL.*' proof_bounded/status 2>/dev/null && ! grep -qx 'PASS.*' proof_induction/status 2>/dev/null; then \
	  echo "proof failed on $(PROOF_BAD_CASE): $$(grep -m1 'failed assertion' sby.log | sed 's/.*summary: *//')"; \
	else \
	  echo "proof missed $(PROOF_BAD_CASE): bounded $$(cat proof_bounded/status 2>/dev/null || echo no status)"; exit 1; \
	fi

# Only a passed induction passes. A time-out or an unknown status fails.
mutant-proof: mutant-proof-case
	$(call proof_prepare,survivor,$(PROOF_SURVIVOR))
	@cd $(PROOF_DIR)/survivor && timeout $(PROOF_LIMIT_S) sby -f proof.sby induction > sby.log 2>&1; \
	echo "induction: $$(cat proof_induction/status 2>/dev/null || echo no status)"; \
	grep -qx 'PASS.*' proof_induction/status 2>/dev/null
