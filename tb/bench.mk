# ============================================================================
# bench.mk  Testbench build and runs in Verilator
# ============================================================================
# Included by the top Makefile, or run alone: make -f tb/bench.mk bench

BENCH_BUILD   ?= build/bench
BENCH_PERIOD  ?= 0.889
BENCH_THREADS ?= 4
BENCH_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL list comes from design.json, the SRAM models from rtl/model.
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := $(wildcard rtl/*.v)
endif
BENCH_RTL     += $(filter-out $(BENCH_RTL),$(wildcard rtl/model/*.v))
BENCH_SOURCES := tb/mvr_tb.sv $(BENCH_RTL)
BENCH_BINARY  := $(BENCH_BUILD)/verilator/Vmvr_tb

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

BENCH_RUNS := workload stalls_seed1 stalls_seed2 apb weights core_reset apb_reset \
              reset_sweep strip malformed extremes corners

bench_args_workload     := +test=workload
bench_args_stalls_seed1 := +test=stalls +seed=1
bench_args_stalls_seed2 := +test=stalls +seed=2
bench_args_apb          := +test=apb
bench_args_weights      := +test=weights
bench_args_core_reset   := +test=core_reset
bench_args_apb_reset    := +test=apb_reset
bench_args_reset_sweep  := +test=reset_sweep
bench_args_strip        := +test=strip
bench_args_malformed    := +test=malformed
bench_args_extremes     := +test=extremes
bench_args_corners      := +test=corners

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

BENCH_CANDIDATES ?= 8

.PHONY: bench-cases
bench-cases:
	python3 tests/gen_cases.py --candidates $(BENCH_CANDIDATES)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

.PHONY: bench-build
bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_CELLS)
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -j $(BENCH_THREADS) --top-module mvr_tb --Mdir $(BENCH_BUILD)/verilator \
	    $(BENCH_SOURCES) -v $(BENCH_CELLS) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	    || { tail -40 $(BENCH_BUILD)/verilator/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Run each and all
# ----------------------------------------------------------------------------

# Verilator's default stops a run at its first $error, before the bench can
# print its verdict, so the runs here raise the error limit.
BENCH_RUN_FLAGS := +verilator+quiet +verilator+error+limit+1000

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@start=$$(date +%s%N); \
	$(BENCH_BINARY) $(bench_args_$*) $(BENCH_RUN_FLAGS) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/$*.log 2>&1; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(tail -n 1 $(BENCH_BUILD)/$*.log); \
	printf '%-14s %-11s %6d ms  %s\n' $* "$$verdict" $$milliseconds \
	    "$$(grep '^FIGURE' $(BENCH_BUILD)/$*.log)"; \
	test "$$verdict" = "BENCH PASS"

bench: $(BENCH_BINARY)
	@failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=$$((failed + 1)); \
	done; \
	printf 'bench: %d of %d runs failed, %d ms in all\n' $$failed $(words $(BENCH_RUNS)) \
	    $$(( ($$(date +%s%N) - start) / 1000000 )); \
	test $$failed -eq 0
