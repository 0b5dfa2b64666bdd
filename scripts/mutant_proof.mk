#==============================================================================
# mutant_proof.mk  Model checks of surviving mutants
#==============================================================================

MUTANT_DIR      ?= build/mutant
MUTANT_FRONT    ?= rtl/smc_front.v
MUTANT_PACKER   ?= rtl/smc_packer.v
MUTANT_TIMEOUT  ?= 300
MUTANT_SCRIPTS   = scripts/mutant_proof/instrument.py scripts/mutant_proof/model.tcl scripts/mutant_proof/run.sh

# NAME, copy, top, property output, engine
mutant_run = bash scripts/mutant_proof/run.sh $(1) $(2) $(MUTANT_DIR) $(MUTANT_TIMEOUT) $(3) $(4) $(5)

# The check must fail with a counterexample on its planted fault.
define mutant_planted
	@if $(call mutant_run,$(1),$(2),$(3),$(4),$(5)) > $(MUTANT_DIR)/$(1).out; then \
	    cat $(MUTANT_DIR)/$(1).out; echo "$@: the planted fault passed"; exit 1; fi
	@cat $(MUTANT_DIR)/$(1).out
	@grep -q '^mutant_proof: FAIL $(1): counterexample in frame [0-9]' $(MUTANT_DIR)/$(1).out \
	    || { echo "$@: the check failed without a counterexample"; exit 1; }
	@echo "$@: the check fails on the planted fault"
endef

#------------------------------------------------------------------------------
# Instrumented copies
#------------------------------------------------------------------------------
$(MUTANT_DIR)/smc_front_109.v: $(MUTANT_FRONT) $(MUTANT_SCRIPTS)
	@mkdir -p $(@D)
	python3 scripts/mutant_proof/instrument.py --mutant 109 --rtl $< --out $@

$(MUTANT_DIR)/smc_front_planted.v: $(MUTANT_FRONT) $(MUTANT_SCRIPTS)
	@mkdir -p $(@D)
	python3 scripts/mutant_proof/instrument.py --mutant 109 --rtl $< --out $@ --planted

$(MUTANT_DIR)/smc_packer_111.v: $(MUTANT_PACKER) $(MUTANT_SCRIPTS)
	@mkdir -p $(@D)
	python3 scripts/mutant_proof/instrument.py --mutant 111 --rtl $< --out $@

$(MUTANT_DIR)/smc_packer_111_planted.v: $(MUTANT_PACKER) $(MUTANT_SCRIPTS)
	@mkdir -p $(@D)
	python3 scripts/mutant_proof/instrument.py --mutant 111 --rtl $< --out $@ --planted

#------------------------------------------------------------------------------
# Mutant 109, packet buffer write
#------------------------------------------------------------------------------
# No flagged slot may be read while a packet is applied. A counterexample,
# an undecided result or a time-out fails. The packet buffer was replaced by
# the pending registers after commit 3c1d7a4, so these two targets run at
# that commit only and prove-mutant leaves them out.
prove-mutant-109: $(MUTANT_DIR)/smc_front_109.v
	@$(call mutant_run,m109,$<,smc_front,stray_read,pdr)

# The planted fault is a flag that the check word sets on the last data slot.
test-prove-mutant-109: $(MUTANT_DIR)/smc_front_planted.v
	$(call mutant_planted,planted,$<,smc_front,stray_read,pdr)

#------------------------------------------------------------------------------
# Mutant 111, first staging slot
#------------------------------------------------------------------------------
# The copy shares all but the staging and bank_data with the design, which
# holds only while slot_first reaches no other output.
cone_111 = select -assert-count 1 w:slot_first %co* o:* %i; select -assert-count 1 w:slot_first %co* o:bank_data %i

$(MUTANT_DIR)/cone_111.log: $(MUTANT_PACKER)
	@mkdir -p $(@D)
	@yosys -q -l $@ -p 'read_slang --top smc_packer -G LANES=4 $<; proc; flatten; memory; opt_clean; $(cone_111)' \
	    > /dev/null || { tail -3 $@; rm -f $@; echo "mutant_proof: FAIL slot_first reaches more than bank_data"; exit 1; }
	@echo "mutant_proof: slot_first reaches bank_data alone"

# Data written to a bank never differs, and the staging invariant holds.
prove-mutant-111: $(MUTANT_DIR)/smc_packer_111.v $(MUTANT_DIR)/cone_111.log
	@$(call mutant_run,m111,$<,smc_packer,check_fails,induction)

# The planted fault clears the previous tile's bits in the extra writes.
test-prove-mutant-111: $(MUTANT_DIR)/smc_packer_111_planted.v
	$(call mutant_planted,planted111,$<,smc_packer,check_fails,induction)

prove-mutant: prove-mutant-111
test-prove-mutant: test-prove-mutant-111

.PHONY: prove-mutant prove-mutant-109 prove-mutant-111
.PHONY: test-prove-mutant test-prove-mutant-109 test-prove-mutant-111
