# ============================================================================
# source.mk  Patched sources, bench and RTL checks of release 1.1
# ============================================================================
# Included by the top Makefile after tb/bench.mk and tools/fourstate.mk.

ECO_BUILD  := build/mvr_eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH  := eco/overrides.patch

.PHONY: eco-source eco-bench ci-sim-eco

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Cases are written again by the copy's own generator, so the 1.0 cases and
# bytecode left by earlier runs are not inputs.
ECO_INPUTS := $(sort $(shell find rtl model tb tests -type f \
                  -not -path 'tests/cases/*' -not -path '*/__pycache__/*')) \
              design.json $(ECO_PATCH) eco/source.mk

$(ECO_BUILD)/source.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_INPUTS) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# The copy's design.json is written last and marks a complete copy. Its
# paths lead into the copy from the project root, where sign-off runs the
# bench, and the patched bench reads its cases from the copy.
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb tests $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE)/tests/cases
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -d $(ECO_SOURCE) --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SOURCE)/tests/gen_cases.py \
	    --candidates $(BENCH_CANDIDATES) | tee $(ECO_BUILD)/cases.log
	python3 -c 'import json, sys; \
	    source = sys.argv[1]; \
	    design = json.load(open("design.json")); \
	    inside = lambda path: source + "/" + path; \
	    design["files"] = [inside(path) for path in design["files"]]; \
	    design["model"] = inside(design["model"]); \
	    bench = design["bench"]; \
	    bench["files"] = [inside(path) for path in bench["files"]]; \
	    bench["data"] = [inside(path) for path in bench["data"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2); \
	    open(sys.argv[2], "a").write("\n")' $(ECO_SOURCE) $@.next
	mv $@.next $@

eco-source: $(ECO_SOURCE)/design.json

# Patched RTL in the order of $(RTL). The patch adds and removes no file,
# so the list follows from the 1.0 sources before the copy exists.
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.v rtl/*.sv)))

$(ECO_RTL): $(ECO_SOURCE)/design.json ;

# ----------------------------------------------------------------------------
# Bench and RTL checks
# ----------------------------------------------------------------------------

ECO_BENCH_SOURCES := $(ECO_SOURCE)/tb/mvr_tb.sv $(ECO_RTL) $(sort $(wildcard rtl/model/*.v))

eco-bench: eco-source
	$(MAKE) --no-print-directory -f tb/bench.mk bench \
	    BENCH_BUILD=$(ECO_BUILD)/bench BENCH_SOURCES="$(ECO_BENCH_SOURCES)"

ci-sim-eco: eco-source
	signoff run signoff/mvr_eco.toml -j $(THREADS) --out $(ECO_BUILD)/signoff-ci --only lock,design,bench,coverage,mutants
