# Egress drain ECO: patched sources and their bench runs

ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_FOLDERS = rtl model tb designs signoff constraints doc flow scripts tests
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch)
ECO_THREADS ?= 3

# Name the stamp after the patches' content, so that the copy is made again
# when a patch's content changes and not when it is only touched
ECO_SUM := $(shell cat $(ECO_PATCHES) /dev/null | sha1sum | cut -c1-16)
ECO_STAMP = $(ECO_SOURCE)/.patched-$(ECO_SUM)
ECO_BASE := $(shell find $(ECO_FOLDERS) -type f 2>/dev/null)

.PHONY: eco-source eco-bench eco-model eco-four-state

eco-source: $(ECO_STAMP)

# Copy the frozen sources and apply the patches in order
$(ECO_STAMP): $(ECO_BASE)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -R $(ECO_FOLDERS) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		echo "eco-source: applying $$patch"; \
		patch -p1 --batch --forward --quiet -d $(ECO_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

# Run the bench of both levels on the patched copy. Both levels run even
# when the first fails, and the target fails if either does.
eco-bench: eco-source
	@failed=0; \
	for level in mxs_slice mxs_top; do \
		echo "eco-bench: $$level"; \
		(cd $(ECO_SOURCE) && signoff run signoff/$$level.toml --only bench -j $(ECO_THREADS) \
			--out $(CURDIR)/$(ECO_DIR)/bench_$$level) || failed=1; \
	done; \
	exit $$failed

# Self-test of the patched model
eco-model: eco-source
	cd $(ECO_SOURCE) && python3 -m model.selftest

# Four-state reset simulation of the patched RTL, and its bad case
eco-four-state: eco-source
	cd $(ECO_SOURCE) && scripts/four_state_sim.sh mxs_top $(FOUR_STATE_FILES)
	cd $(ECO_SOURCE) && scripts/expect_finding.sh scripts/four_state_sim.sh mxs_top_unreset \
		tests/cases/four_state_unreset.sv
