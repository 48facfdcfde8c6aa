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

# PROOF OF THE FIRST-ERROR REGISTER
# The register unit beside a reference of ERR_FIRST, with the clock gates
# held open. An event in the cycle of a clear cannot be told from one a cycle
# later at the ports, so this rule rests on the proof. The bad case, whose
# clear drops such an event, must fail it.
ERR_FIRST_PROOF := $(PROOF_DIR)/err_first
ERR_FIRST_BAD := tests/cases/err_first_clear_late.patch
ERR_FIRST_LIMIT_S ?= 900

# err_first_proof NAME, FOLDER OF rcu_regs.v
define err_first_proof
rm -rf $(ERR_FIRST_PROOF)/$(1)
mkdir -p $(ERR_FIRST_PROOF)/$(1)
printf '%s\n' "[options]" "mode prove" "" "[engines]" "abc pdr" "" "[script]" \
    "read_verilog -sv proof_clock_gate.v" "read_verilog -sv rcu_regs.v" \
    "read_verilog -sv -formal proof_err_first.sv" "prep -flatten -top proof_err_first" "" "[files]" \
    $(abspath scripts/proof_clock_gate.v) $(abspath $(2)/rcu_regs.v) $(abspath scripts/proof_err_first.sv) \
    > $(ERR_FIRST_PROOF)/$(1)/proof.sby
cd $(ERR_FIRST_PROOF)/$(1) && timeout $(ERR_FIRST_LIMIT_S) sby -f proof.sby > sby.log 2>&1; \
    echo "$(1): $$(cat proof/status 2>/dev/null || echo no status)"
endef

.PHONY: err-first-proof err-first-proof-case
err-first-proof-case:
	rm -rf $(ERR_FIRST_PROOF)/bad_copy
	mkdir -p $(ERR_FIRST_PROOF)/bad_copy/rtl
	cp rtl/rcu_regs.v $(ERR_FIRST_PROOF)/bad_copy/rtl/
	patch -s -d $(ERR_FIRST_PROOF)/bad_copy -p1 < $(ERR_FIRST_BAD) || { echo "$(ERR_FIRST_BAD) does not apply"; exit 2; }
	$(call err_first_proof,bad_case,$(ERR_FIRST_PROOF)/bad_copy/rtl)
	grep -qx 'FAIL.*' $(ERR_FIRST_PROOF)/bad_case/proof/status

err-first-proof: err-first-proof-case
	$(call err_first_proof,design,rtl)
	grep -qx 'PASS.*' $(ERR_FIRST_PROOF)/design/proof/status
