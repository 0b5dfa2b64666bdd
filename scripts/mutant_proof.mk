#==============================================================================
# mutant_proof.mk  Model check of mutant 109 in the packet buffer
#==============================================================================

MUTANT_DIR      ?= build/mutant
MUTANT_FRONT    ?= rtl/smc_front.v
MUTANT_TIMEOUT  ?= 300
MUTANT_SCRIPTS   = scripts/mutant_proof/instrument.py scripts/mutant_proof/model.tcl scripts/mutant_proof/run.sh

mutant_run = bash scripts/mutant_proof/run.sh $(1) $(2) $(MUTANT_DIR) $(MUTANT_TIMEOUT)

#------------------------------------------------------------------------------
# Instrumented copies
#------------------------------------------------------------------------------
$(MUTANT_DIR)/smc_front_109.v: $(MUTANT_FRONT) $(MUTANT_SCRIPTS)
	@mkdir -p $(@D)
	python3 scripts/mutant_proof/instrument.py --rtl $< --out $@

$(MUTANT_DIR)/smc_front_planted.v: $(MUTANT_FRONT) $(MUTANT_SCRIPTS)
	@mkdir -p $(@D)
	python3 scripts/mutant_proof/instrument.py --rtl $< --out $@ --planted

#------------------------------------------------------------------------------
# Proof
#------------------------------------------------------------------------------
# No flagged slot may be read while a packet is applied. A counterexample,
# an undecided result or a time-out fails.
prove-mutant: $(MUTANT_DIR)/smc_front_109.v
	@$(call mutant_run,m109,$<)

# The check must fail on a copy whose check word flags the last data slot.
test-prove-mutant: $(MUTANT_DIR)/smc_front_planted.v
	@if $(call mutant_run,planted,$<) > $(MUTANT_DIR)/planted.out; then \
	    cat $(MUTANT_DIR)/planted.out; echo "test-prove-mutant: the planted fault passed"; exit 1; fi
	@cat $(MUTANT_DIR)/planted.out
	@grep -q '^mutant_proof: FAIL planted: counterexample in frame [0-9]' $(MUTANT_DIR)/planted.out \
	    || { echo "test-prove-mutant: the check failed without a counterexample"; exit 1; }
	@echo "test-prove-mutant: the check fails on the planted fault"

.PHONY: prove-mutant test-prove-mutant
