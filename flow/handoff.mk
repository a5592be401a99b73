# Hand-off views of both levels

# Routed databases of each level before and after the egress drain ECO,
# each after its post-route stage
HANDOFF_SLICE_FROZEN ?= build/flow/slice_eco/results/asap7/mxs_slice/base
HANDOFF_TOP_FROZEN ?= build/top_eco/results/asap7/mxs_top/base
HANDOFF_SLICE_ECO ?= $(ECO_DIR)/slice/results/asap7/mxs_slice/base
HANDOFF_TOP_ECO ?= $(ECO_DIR)/top/results/asap7/mxs_top/base

# Slice models that each top was built on
HANDOFF_TOP_FROZEN_VIEWS ?= build/top/slice
HANDOFF_TOP_ECO_VIEWS ?= $(ECO_DIR)/top_views

HANDOFF_THREADS ?= 4

# Level, state, database folder and slice models of each part
HANDOFF_PART_handoff-slice = mxs_slice frozen HANDOFF_SLICE_FROZEN
HANDOFF_PART_handoff-top = mxs_top frozen HANDOFF_TOP_FROZEN HANDOFF_TOP_FROZEN_VIEWS
HANDOFF_PART_handoff-slice-eco = mxs_slice eco HANDOFF_SLICE_ECO
HANDOFF_PART_handoff-top-eco = mxs_top eco HANDOFF_TOP_ECO HANDOFF_TOP_ECO_VIEWS
HANDOFF_PARTS = handoff-slice handoff-top handoff-slice-eco handoff-top-eco

handoff_part = HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) \
	HANDOFF_VARIABLE=$(word 3,$(HANDOFF_PART_$(1))) flow/handoff/build.sh \
	$(wordlist 1,2,$(HANDOFF_PART_$(1))) $($(word 3,$(HANDOFF_PART_$(1)))) $($(word 4,$(HANDOFF_PART_$(1))))

.PHONY: handoff $(HANDOFF_PARTS)

$(HANDOFF_PARTS):
	$(call handoff_part,$@)

# Every part is built even when one before it fails, and the target fails
# if any part does
handoff:
	@mkdir -p build/handoff
	@rm -f build/handoff/parts.txt
	@$(foreach part,$(HANDOFF_PARTS),$(call handoff_part,$(part)); echo "$(part) $$?" >> build/handoff/parts.txt;)
	@cat build/handoff/parts.txt
	@if awk '$$2 != 0 { failed = 1 } END { exit failed }' build/handoff/parts.txt; then \
		echo "make handoff: every part built"; \
	else \
		echo "make handoff: some parts failed, see above"; exit 1; \
	fi
