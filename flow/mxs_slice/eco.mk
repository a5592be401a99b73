# Port slice post-route ECO

SLICE_ECO_WORK = build/flow/slice_eco
SLICE_ECO_RESULTS = $(SLICE_ECO_WORK)/results/asap7/mxs_slice/base
SLICE_ECO_VIEWS = $(SLICE_ECO_WORK)/views
SLICE_ECO = $(ORFS) DESIGN_CONFIG=flow/mxs_slice/config.mk WORK_HOME=$(CURDIR)/$(SLICE_ECO_WORK) \
	SKIP_REPORT_METRICS=1

# The ECO starts from the routed slice and its router report. It is redone
# when the content of any input changes, since a rebuilt slice can keep its
# files' dates.
SLICE_ECO_DRC = $(subst /results/,/reports/,$(SLICE_RESULTS))/5_route_drc.rpt
SLICE_ECO_INPUTS = $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/1_2_yosys.v \
	$(SLICE_RESULTS)/scan_chains.txt $(SLICE_ECO_DRC) \
	flow/mxs_slice/eco.mk flow/mxs_slice/eco.tcl flow/mxs_slice/eco_route.tcl flow/mxs_slice/eco_procs.tcl flow/mxs_slice/config.mk \
	flow/mxs_slice/global_route.tcl flow/common/clock.tcl flow/common/rename_clock_nets.tcl \
	flow/mxs_top/abstract.tcl constraints/mxs_slice.func.sdc constraints/mxs_slice.common.sdc

# Mean register clock latency at SS on the routed parasitics, measured as the
# top's slice views measure it, with the slow corner's Liberty alone
SLICE_ECO_LATENCY = mkdir -p $(SLICE_ECO_VIEWS) && \
	TOP_ABSTRACT_CORNER=slow TOP_SLICE_DB=$(CURDIR)/$(SLICE_ECO_RESULTS)/6_final.odb \
	TOP_SLICE_VIEWS=$(CURDIR)/$(SLICE_ECO_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -threads $(NUM_CORES) -exit flow/mxs_top/abstract.tcl \
	> $(SLICE_ECO_VIEWS)/abstract_slow.log 2>&1 && \
	cat $(SLICE_ECO_VIEWS)/mxs_slice_slow_clock.txt

.PHONY: slice-eco slice-eco-latency

# The synthesized netlist and the chain list are the routed slice's, since the
# ECO changes neither the logic nor the chain order
slice-eco:
	@mkdir -p $(SLICE_ECO_WORK)
	@sha256sum $(SLICE_ECO_INPUTS) > $(SLICE_ECO_WORK)/inputs.new
	@if cmp -s $(SLICE_ECO_WORK)/inputs.new $(SLICE_ECO_WORK)/inputs.sha256 \
	    && test -f $(SLICE_ECO_RESULTS)/6_final.gds; then \
	  echo "slice-eco: inputs unchanged since the last run"; exit 0; \
	fi; \
	rm -f $(SLICE_ECO_WORK)/inputs.sha256 && \
	rm -rf $(SLICE_ECO_WORK)/results $(SLICE_ECO_WORK)/logs $(SLICE_ECO_WORK)/reports \
	  $(SLICE_ECO_WORK)/objects $(SLICE_ECO_VIEWS) && \
	mkdir -p $(SLICE_ECO_RESULTS) && \
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/scan_chains.txt $(SLICE_ECO_RESULTS)/ && \
	echo "slice-eco: ECO on $(SLICE_RESULTS)/6_final.odb" && \
	$(SLICE_ECO) run RUN_SCRIPT=flow/mxs_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(CURDIR)/$(SLICE_RESULTS) ECO_SOURCE_DRC=$(CURDIR)/$(SLICE_ECO_DRC) && \
	echo "slice-eco: final report and GDS" && \
	$(SLICE_ECO) do-6_report && \
	$(SLICE_ECO) do-gds && \
	echo "slice-eco: clock latency" && \
	$(SLICE_ECO_LATENCY) && \
	mv $(SLICE_ECO_WORK)/inputs.new $(SLICE_ECO_WORK)/inputs.sha256

slice-eco-latency:
	$(SLICE_ECO_LATENCY)

# Route again every net within SLICE_WINDOW_MARGIN um of the markers that
# the stage's last route session left, in one more session, then the final
# report, GDS and latency. The sessions route the marked nets alone, and
# at a memory's pin edge the router then takes the same way each time.
SLICE_WINDOW_MARGIN ?= 1
SLICE_WINDOW_KEPT = $(SLICE_ECO_WORK)/objects/asap7/mxs_slice/base/window
.PHONY: slice-eco-window
slice-eco-window:
	@test -f $(SLICE_ECO_RESULTS)/6_1_fill.odb || { echo "slice-eco-window: no routed result in $(SLICE_ECO_RESULTS)"; exit 2; }
	cp $(SLICE_ECO_RESULTS)/6_1_fill.odb $(SLICE_WINDOW_KEPT)_fill.odb
	cp $(SLICE_ECO_WORK)/reports/asap7/mxs_slice/base/6_eco_route_drc.rpt $(SLICE_WINDOW_KEPT)_drc.rpt
	$(SLICE_ECO) run RUN_SCRIPT=$(CURDIR)/eco/window_nets.tcl RUN_LOG_NAME_STEM=6_0_eco_window_nets \
	  ECO_WINDOW_DB=$(CURDIR)/$(SLICE_WINDOW_KEPT)_fill.odb ECO_WINDOW_REPORT=$(CURDIR)/$(SLICE_WINDOW_KEPT)_drc.rpt \
	  ECO_WINDOW_MARGIN=$(SLICE_WINDOW_MARGIN) ECO_WINDOW_OUT=$(CURDIR)/$(SLICE_WINDOW_KEPT).odb \
	  ECO_WINDOW_LIST=$(CURDIR)/$(SLICE_WINDOW_KEPT)_nets.txt
	ECO_ROUTE_FROM=$(CURDIR)/$(SLICE_WINDOW_KEPT).odb ECO_ROUTE_UNROUTE=$(CURDIR)/$(SLICE_WINDOW_KEPT)_nets.txt \
	  ECO_ROUTE_LAST=1 $(SLICE_ECO) run RUN_SCRIPT=flow/mxs_slice/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_window
	$(SLICE_ECO) do-6_report
	$(SLICE_ECO) do-gds
	$(SLICE_ECO_LATENCY)
