# ============================================================================
# mutants.mk : unit proofs of the surviving mutants
# ============================================================================
BUILD          ?= build
MUTANT_DIR      = $(BUILD)/mutants
MUTANT_SECONDS ?= 1200

# Sequential units, one combinational gate row, one known difference and
# one false invariant
MUTANT_SEQUENTIAL    = 08_transform_enable_reset 31_slot_reference_reset \
                       90_pbch_enable_wait_combine 97_pbch_product_load \
                       101_pbch_input_shift
MUTANT_COMBINATIONAL = 30_scan_gate_select
MUTANT_DIFFERENT     = 96_peak_bank_enable
MUTANT_FALSE         = 31_slot_reference_wrong

MUTANT_RESULTS = $(foreach name,$(MUTANT_SEQUENTIAL) $(MUTANT_COMBINATIONAL) $(MUTANT_DIFFERENT) $(MUTANT_FALSE),$(MUTANT_DIR)/$(name).result)
MUTANT_PROVER  = python3 scripts/prove_mutant.py

# A mutant with an invariant in tests/mutants is proved with it first, and
# bounded model checking gives the clean depth if that proof does not end.
# The others go through the general engines.
MUTANT_ENGINES = $(if $(wildcard tests/mutants/$*.sv),--invariant tests/mutants/$*.sv --engines invariant$(comma)bmc,--engines bmc$(comma)dprove$(comma)pdr$(comma)induction)
comma := ,

# The broadcast-channel reset lasts two cycles or more in functional mode
# (specification, section 2.3), which the proof of mutant 90 needs.
MUTANT_OPTIONS_90_pbch_enable_wait_combine = --held-reset

.PHONY: prove-mutants
prove-mutants: $(MUTANT_RESULTS)
	@cat $(MUTANT_RESULTS)
	@! grep -q '^FAIL' $(MUTANT_RESULTS)

# Each result is remade on every call, and a run that ends without an
# answer writes FAIL, so the summary never passes on a stale or missing proof.
.PHONY: $(MUTANT_RESULTS)

$(foreach name,$(MUTANT_SEQUENTIAL),$(MUTANT_DIR)/$(name).result): $(MUTANT_DIR)/%.result:
	@mkdir -p $(MUTANT_DIR)
	@$(MUTANT_PROVER) tests/mutants/$*.patch $(MUTANT_DIR)/$* --seconds $(MUTANT_SECONDS) \
	  --induction-depth 2 $(MUTANT_ENGINES) $(MUTANT_OPTIONS_$*) > $(MUTANT_DIR)/$*.out 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ]; then word=PASS; else word=FAIL; fi; \
	  echo "$$word $* $$(grep '^prove_mutant' $(MUTANT_DIR)/$*.out | tail -n 1 | sed 's/^prove_mutant [^:]*: //')" > $@

$(MUTANT_DIR)/$(MUTANT_COMBINATIONAL).result: $(MUTANT_DIR)/%.result:
	@mkdir -p $(MUTANT_DIR)
	@$(MUTANT_PROVER) tests/mutants/$*.patch $(MUTANT_DIR)/$* --engines equiv \
	  > $(MUTANT_DIR)/$*.out 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ]; then word=PASS; else word=FAIL; fi; \
	  echo "$$word $* $$(grep '^prove_mutant' $(MUTANT_DIR)/$*.out | tail -n 1 | sed 's/^prove_mutant [^:]*: //')" > $@

# The known difference passes only when the proof reports it
$(MUTANT_DIR)/$(MUTANT_DIFFERENT).result: $(MUTANT_DIR)/%.result:
	@mkdir -p $(MUTANT_DIR)
	@$(MUTANT_PROVER) tests/mutants/$*.patch $(MUTANT_DIR)/$* --seconds $(MUTANT_SECONDS) \
	  --engines bmc > $(MUTANT_DIR)/$*.out 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ]; then word=PASS; else word=FAIL; fi; \
	  echo "$$word $* (difference expected) $$(grep '^prove_mutant' $(MUTANT_DIR)/$*.out | tail -n 1 | sed 's/^prove_mutant [^:]*: //')" > $@

# The false invariant of mutant 31 passes only when its base case fails
$(MUTANT_DIR)/$(MUTANT_FALSE).result: $(MUTANT_DIR)/%.result:
	@mkdir -p $(MUTANT_DIR)
	@$(MUTANT_PROVER) tests/mutants/31_slot_reference_reset.patch $(MUTANT_DIR)/$* \
	  --seconds $(MUTANT_SECONDS) --induction-depth 2 --invariant tests/mutants/$*.sv \
	  --engines invariant > $(MUTANT_DIR)/$*.out 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 3 ]; then word=PASS; else word=FAIL; fi; \
	  echo "$$word $* (false invariant expected) $$(grep '^prove_mutant' $(MUTANT_DIR)/$*.out | tail -n 1 | sed 's/^prove_mutant [^:]*: //')" > $@
