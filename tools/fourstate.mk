# ============================================================================
# fourstate.mk  Testbench runs in Poppy, four-state
# ============================================================================
# Included by the top Makefile after tb/bench.mk, or run alone:
#   make -f tools/fourstate.mk fourstate-bench

ifndef BENCH_RUNS
include tb/bench.mk
endif

POPPY_BUILD   ?= $(BENCH_BUILD)/poppy
POPPY_SEED    ?= 1
POPPY_THREADS ?= 4
POPPY_FILES   := $(POPPY_BUILD)/files.f

# Poppy exits 1 on $error, and the verdict is still the last line.
POPPY_FLAGS := --top mvr_tb --seed $(POPPY_SEED) --threads 1 --build-threads $(POPPY_THREADS) \
               --cache $(POPPY_BUILD)/cache

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

$(POPPY_FILES): $(BENCH_SOURCES)
	mkdir -p $(POPPY_BUILD)
	printf '%s\n' $(BENCH_SOURCES) > $@
	printf -- '-v %s\n' $(BENCH_CELLS) >> $@

# ----------------------------------------------------------------------------
# Run each and all
# ----------------------------------------------------------------------------

.PHONY: fourstate-bench $(addprefix fourstate-,$(BENCH_RUNS))

$(addprefix fourstate-,$(BENCH_RUNS)): fourstate-%: $(POPPY_FILES)
	@start=$$(date +%s%N); \
	poppy sim -f $(POPPY_FILES) $(POPPY_FLAGS) $(bench_args_$*) +period_ns=$(BENCH_PERIOD) \
	    > $(POPPY_BUILD)/$*.log 2>&1; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(tail -n 1 $(POPPY_BUILD)/$*.log); \
	printf '%-14s %-11s %6d ms  %s\n' $* "$$verdict" $$milliseconds \
	    "$$(grep '^FIGURE' $(POPPY_BUILD)/$*.log)"; \
	test "$$verdict" = "BENCH PASS"

fourstate-bench: $(POPPY_FILES)
	@failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fourstate-$$run || failed=$$((failed + 1)); \
	done; \
	printf 'fourstate-bench: %d of %d runs failed, %d ms in all\n' $$failed $(words $(BENCH_RUNS)) \
	    $$(( ($$(date +%s%N) - start) / 1000000 )); \
	test $$failed -eq 0
