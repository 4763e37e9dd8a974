# ============================================================================
# source.mk  Patched sources, bench and RTL checks of releases 1.1 and 1.2
# ============================================================================
# Included by the top Makefile after tb/bench.mk and tools/fourstate.mk.

ECO_BUILD  := build/mvr_eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH  := eco/overrides.patch

METAL_BUILD  := build/mvr_metal
METAL_SOURCE := $(METAL_BUILD)/src
METAL_PATCH  := eco/saturate.patch

.PHONY: eco-source eco-bench ci-sim-eco metal-source metal-bench ci-sim-metal

# ----------------------------------------------------------------------------
# Copy and stamp recipes
# ----------------------------------------------------------------------------

# Content stamp of the inputs $(2) in build folder $(1)
define source_stamp
	@mkdir -p $(1)
	@sha256sum $(2) > $@.next.$$$$; \
	    if cmp -s $@.next.$$$$ $@; then rm $@.next.$$$$; else mv $@.next.$$$$ $@; fi
endef

# Copy in source folder $(2) of build folder $(1), with the patches $(3)
# applied in order. The copy's design.json is written last and marks a
# complete copy. Its paths lead into the copy from the project root, where
# sign-off runs the bench, and the patched bench reads its cases from the
# copy.
define patched_copy
	rm -rf $(2)
	mkdir -p $(2)
	cp -r rtl model tb tests $(2)/
	rm -rf $(2)/tests/cases
	find $(2) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(3); do \
	    patch -p1 -d $(2) --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	PYTHONDONTWRITEBYTECODE=1 python3 $(2)/tests/gen_cases.py \
	    --candidates $(BENCH_CANDIDATES) | tee $(1)/cases.log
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
	    open(sys.argv[2], "a").write("\n")' $(2) $@.next
	mv $@.next $@
endef

# ============================================================================
# Release 1.1
# ============================================================================

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Cases are written again by the copy's own generator, so the 1.0 cases and
# bytecode left by earlier runs are not inputs.
ECO_INPUTS := $(sort $(shell find rtl model tb tests -type f \
                  -not -path 'tests/cases/*' -not -path '*/__pycache__/*')) \
              design.json $(ECO_PATCH) eco/source.mk

$(ECO_BUILD)/source.stamp: FORCE
	$(call source_stamp,$(ECO_BUILD),$(ECO_INPUTS))

$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.stamp
	$(call patched_copy,$(ECO_BUILD),$(ECO_SOURCE),$(ECO_PATCH))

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

# ============================================================================
# Release 1.2
# ============================================================================

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The 1.2 patch applies to the 1.1 copy, so both patches are inputs.
METAL_INPUTS := $(ECO_INPUTS) $(METAL_PATCH)

$(METAL_BUILD)/source.stamp: FORCE
	$(call source_stamp,$(METAL_BUILD),$(METAL_INPUTS))

$(METAL_SOURCE)/design.json: $(METAL_BUILD)/source.stamp
	$(call patched_copy,$(METAL_BUILD),$(METAL_SOURCE),$(ECO_PATCH) $(METAL_PATCH))

metal-source: $(METAL_SOURCE)/design.json

# Patched RTL in the order of $(RTL). Neither patch adds or removes a file.
METAL_RTL := $(addprefix $(METAL_SOURCE)/,$(sort $(wildcard rtl/*.v rtl/*.sv)))

$(METAL_RTL): $(METAL_SOURCE)/design.json ;

# ----------------------------------------------------------------------------
# Bench and RTL checks
# ----------------------------------------------------------------------------

METAL_BENCH_SOURCES := $(METAL_SOURCE)/tb/mvr_tb.sv $(METAL_RTL) $(sort $(wildcard rtl/model/*.v))

metal-bench: metal-source
	$(MAKE) --no-print-directory -f tb/bench.mk bench \
	    BENCH_BUILD=$(METAL_BUILD)/bench BENCH_SOURCES="$(METAL_BENCH_SOURCES)"

ci-sim-metal: metal-source
	signoff run signoff/mvr_metal.toml -j $(THREADS) --out $(METAL_BUILD)/signoff-ci --only lock,design,bench,coverage,mutants
