# Cluster top flow targets

TOP_MAKE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT_DIR := $(abspath $(TOP_MAKE_DIR)/../..)
TOP_WORK := $(TOP_ROOT_DIR)/build/top
TOP_SLICE_VIEWS ?= $(TOP_WORK)/slice
TOP_SLICE_DB ?= $(TOP_ROOT_DIR)/build/flow/slice_eco/results/asap7/mxs_slice/base/6_final.odb
TOP_RESULTS := $(TOP_WORK)/results/asap7/mxs_top/base
# The routed top after its post-route stage (flow/mxs_top/eco.mk), which
# sign-off, the checks and the hand-off read
TOP_FINAL := $(TOP_ROOT_DIR)/build/top_eco/results/asap7/mxs_top/base
TOP_THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT only. The resizer may still take SLVT where
# timing needs it, which keeps SLVT well under a quarter of the cells.
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL

# The SDC sources its neighbours by relative path, so ORFS runs from the root
TOP_ORFS = cd $(TOP_ROOT_DIR) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_MAKE_DIR)/config.mk WORK_HOME=$(TOP_WORK) \
  TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) NUM_CORES=$(TOP_THREADS)

TOP_VIEW_FILES := $(TOP_SLICE_VIEWS)/mxs_slice.lef \
                  $(TOP_SLICE_VIEWS)/mxs_slice_slow_clock.txt \
                  $(TOP_SLICE_VIEWS)/mxs_slice_slow.lib \
                  $(TOP_SLICE_VIEWS)/mxs_slice_typical.lib \
                  $(TOP_SLICE_VIEWS)/mxs_slice_fast.lib

.PHONY: top-abstract top-synth top-floorplan top-place top-report top-clean
.PHONY: top-cts top-grt top-route top-final top-stage-report top-picture

top-abstract:
	@test -f $(TOP_SLICE_DB) || { echo "top-abstract: no slice database $(TOP_SLICE_DB)"; exit 1; }
	@mkdir -p $(TOP_SLICE_VIEWS)/source
	@test $(TOP_SLICE_DB) -ef $(TOP_SLICE_VIEWS)/source/$(notdir $(TOP_SLICE_DB)) \
	  || cp -p $(TOP_SLICE_DB) $(basename $(TOP_SLICE_DB)).sdc $(wildcard $(basename $(TOP_SLICE_DB)).spef) \
	    $(TOP_SLICE_VIEWS)/source/
	@rm -f $(TOP_SLICE_VIEWS)/mxs_slice.gds
	@if [ -f $(basename $(TOP_SLICE_DB)).gds ]; then cp -p $(basename $(TOP_SLICE_DB)).gds $(TOP_SLICE_VIEWS)/mxs_slice.gds; fi
	@for corner in slow typical fast; do \
	  echo "top-abstract: $$corner corner from $(TOP_SLICE_DB)"; \
	  TOP_ABSTRACT_CORNER=$$corner TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	  TOP_SLICE_DB=$(TOP_SLICE_VIEWS)/source/$(notdir $(TOP_SLICE_DB)) \
	    openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_MAKE_DIR)/abstract.tcl \
	    > $(TOP_SLICE_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_SLICE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	@ls -l $(TOP_VIEW_FILES)

$(TOP_VIEW_FILES):
	@echo "Missing slice view $@: run make top-abstract TOP_SLICE_DB=<slice database>"
	@exit 1

top-synth: $(TOP_VIEW_FILES)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth
	@awk '/=== design hierarchy ===/ { found = 1 } \
	  found && $$3 == "mxs_top" && !total { total = $$1 } \
	  $$3 == "mxs_slice" && !slices { slices = $$1 } \
	  END { printf "top-synth: %d cells, %d slices, %d cells in the spine\n", total, slices, total - slices }' \
	  $(TOP_WORK)/reports/asap7/mxs_top/base/synth_stat.txt

top-floorplan: top-synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" floorplan

top-place: top-floorplan
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" place

top-report: top-place
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(TOP_MAKE_DIR)/report.tcl REPORT_STAGE=3_place \
	  TOP_SDC=$(TOP_ROOT_DIR)/constraints/mxs_top.func.sdc RUN_LOG_NAME_STEM=3_place_timing
	TOP_DATABASE=$(TOP_RESULTS)/3_place.odb TOP_PICTURE=$(TOP_WORK)/mxs_top_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_MAKE_DIR)/picture.tcl

# From the clock tree on, each target runs its stage from the database that
# the stage before it wrote, so that a change to a hook reruns only its own
# stage and those after it. The stock metrics reports are skipped; the
# stage report covers them.
TOP_LATE = $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" SKIP_REPORT_METRICS=1

top-cts:
	$(TOP_LATE) clean_cts
	$(TOP_LATE) do-cts

top-grt:
	$(TOP_LATE) clean_route
	$(TOP_LATE) do-5_1_grt

top-route:
	$(TOP_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	@test -f $(TOP_SLICE_VIEWS)/mxs_slice.gds || { echo "top-final: no slice GDS among the views"; exit 1; }
	$(TOP_LATE) clean_finish
	$(TOP_LATE) do-finish
	$(TOP_LATE) do-gds

# Timing, clock and size report of a stage: TOP_STAGE=4_cts, 5_1_grt or 6_final
TOP_STAGE ?= 6_final
top-stage-report:
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(TOP_MAKE_DIR)/report.tcl REPORT_STAGE=$(TOP_STAGE) \
	  TOP_SDC=$(TOP_ROOT_DIR)/constraints/mxs_top.func.sdc RUN_LOG_NAME_STEM=report_$(TOP_STAGE)

top-picture:
	TOP_DATABASE=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_PICTURE=$(TOP_WORK)/mxs_top_$(TOP_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_MAKE_DIR)/picture.tcl

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports

# The top from the RTL to GDS on the final slice's views, repaired after
# routing, and its sign-off
.PHONY: top-all top-signoff
top-all:
	$(MAKE) --no-print-directory top-abstract TOP_SLICE_DB=$(TOP_SLICE_DB)
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-grt
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-eco

top-signoff:
	signoff run signoff/mxs_top.toml --out build/signoff_top

# Bump feed points for sign-off, written with the floorplan
.PHONY: top-power-sources
top-power-sources:
	cp $(TOP_RESULTS)/power_sources.toml signoff/mxs_top.power.toml
