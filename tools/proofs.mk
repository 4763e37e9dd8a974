# ============================================================================
# proofs.mk  Equivalence proofs of release 1.3 against release 1.2
# ============================================================================

LP_PROOFS          := $(LP_BUILD)/proofs
LP_PROOF_GOLDEN    := $(METAL_SOURCE)/rtl
LP_PROOF_CANDIDATE := $(LP_SOURCE)/rtl
LP_PROOF_THREADS   := 4
LP_MUTANT          := $(LP_PROOFS)/mutant
LP_MUTANT_PATCH    := tests/cases/lp_override_bit.patch

LP_COPY_PARTS   := top output output-mask decide ring unread
LP_MEMORY_PARTS := memory-cand memory-msg memory-edge

.PHONY: lp-proofs lp-proof-copy lp-proof-wrappers lp-proof-mutant

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

# Runs the parts $(1) in turn, each into its own folder and log, and fails
# after the last one if any failed. $(2).txt gets the verdict and wall time
# of each.
define run_lp_proofs
	@mkdir -p $(LP_PROOFS)
	@rm -f $(LP_PROOFS)/$(2).txt
	@failed=; \
	for part in $(1); do \
	    start=$$(date +%s); \
	    if tools/eqcheck/lp_proof.sh $$part $(LP_PROOFS)/$$part $(LP_PROOF_GOLDEN) $(LP_PROOF_CANDIDATE) \
	           rtl/model $(LP_PROOF_THREADS) $(SLOW_LIBS) > $(LP_PROOFS)/$$part.log 2>&1; then \
	        verdict=pass; \
	    else \
	        verdict=FAIL; \
	        failed="$$failed $$part"; \
	    fi; \
	    printf '%-12s %-5s %4d s\n' $$part $$verdict $$(( $$(date +%s) - start )) | tee -a $(LP_PROOFS)/$(2).txt; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(LP_PROOFS))"; exit 1; fi
endef

lp-proof-copy: lp-source metal-source
	$(call run_lp_proofs,$(LP_COPY_PARTS),copy)

lp-proof-wrappers: lp-source metal-source
	$(call run_lp_proofs,$(LP_MEMORY_PARTS),wrappers)

lp-proofs: lp-proof-copy lp-proof-wrappers

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

# The copy proof on 1.3 with one bit of the override count changed passes
# only by failing.
lp-proof-mutant: lp-source metal-source
	rm -rf $(LP_MUTANT)
	mkdir -p $(LP_MUTANT)/src
	cp -r $(LP_SOURCE)/rtl $(LP_MUTANT)/src/
	patch -p1 -d $(LP_MUTANT)/src --quiet --no-backup-if-mismatch < $(LP_MUTANT_PATCH)
	@if $(MAKE) --no-print-directory lp-proof-copy LP_PROOFS=$(LP_MUTANT)/proofs \
	        LP_PROOF_CANDIDATE=$(LP_MUTANT)/src/rtl; then \
	    echo "lp-proof-mutant: the copy proof passed on the mutant"; \
	    exit 1; \
	fi
	@grep -h -e 'Verdict' -e 'Assert failed' -e 'DONE' $(LP_MUTANT)/proofs/*.log
