# Saltator-MXS build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6

# The platform overwrites DONT_USE_CELLS from a design's settings, so it is
# given here. DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

SLICE = $(ORFS) DESIGN_CONFIG=flow/mxs_slice/config.mk WORK_HOME=$(CURDIR)/build/flow/slice
SLICE_RESULTS = build/flow/slice/results/asap7/mxs_slice/base

.PHONY: slice-synth slice-floorplan slice-place slice-timing slice-image slice-check slice-early slice-clean

# Port slice. Each stage target reruns its stage, so that a change to its
# hooks takes effect. Synthesis follows the RTL by itself.
slice-synth:
	$(SLICE) synth

slice-floorplan:
	$(SLICE) clean_floorplan clean_place
	$(SLICE) floorplan

slice-place:
	$(SLICE) clean_place
	$(SLICE) place

slice-timing:
	$(SLICE) run RUN_SCRIPT=flow/mxs_slice/report_timing.tcl REPORT_STAGE=3_place

slice-image:
	openroad -python -no_splash flow/mxs_slice/image.py $(SLICE_RESULTS)/3_place.odb build/flow/slice_place.png

slice-check:
	openroad -python -no_splash scripts/check_slice_floorplan.py \
		--floorplan $(SLICE_RESULTS)/2_floorplan.odb \
		--placed $(SLICE_RESULTS)/3_place.odb \
		--settings flow/mxs_slice/config.mk

slice-early:
	signoff run signoff/mxs_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff_early_slice

slice-clean:
	$(SLICE) clean_all
