# ============================================================================
# released.mk  Released final DEFs against their committed sums
# ============================================================================

RELEASED_SUMS := signoff/released.sha256

# DEFs to compare, as their lines name them, and the checkout that those
# paths are read in
RELEASED_DEFS ?= $(shell awk '!/^#/ && NF { print $$2 }' $(RELEASED_SUMS))
RELEASED_ROOT ?=

.PHONY: check-released

# A DEF without a line, a missing DEF and a sum that differs all fail.
check-released:
	@for def in $(RELEASED_DEFS); do \
	    awk -v def=$$def '!/^#/ && $$2 == def { print; found = 1 } END { exit !found }' $(RELEASED_SUMS) \
	        || { echo "check-released: $$def has no line in $(RELEASED_SUMS)" >&2; exit 1; }; \
	done $(if $(RELEASED_ROOT),| sed 's|  |  $(RELEASED_ROOT)/|') | sha256sum --check --strict
