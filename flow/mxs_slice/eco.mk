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
	flow/mxs_slice/eco.mk flow/mxs_slice/eco.tcl flow/mxs_slice/eco_route.tcl flow/mxs_slice/eco_procs.tcl \
	flow/mxs_slice/eco_slew.tcl flow/mxs_slice/config.mk \
	flow/mxs_slice/global_route.tcl flow/mxs_slice/ingress_holds.tcl flow/common/clock.tcl flow/common/rename_clock_nets.tcl \
	flow/mxs_top/abstract.tcl constraints/mxs_slice.func.sdc constraints/mxs_slice.common.sdc

# Mean register clock latency at SS on the routed parasitics, measured as the
# top's slice views measure it, with the slow corner's Liberty alone
SLICE_ECO_LATENCY = mkdir -p $(SLICE_ECO_VIEWS) && \
	TOP_ABSTRACT_CORNER=slow TOP_SLICE_DB=$(CURDIR)/$(SLICE_ECO_RESULTS)/6_final.odb \
	TOP_SLICE_VIEWS=$(CURDIR)/$(SLICE_ECO_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -threads $(NUM_CORES) -exit flow/mxs_top/abstract.tcl \
	> $(SLICE_ECO_VIEWS)/abstract_slow.log 2>&1 && \
	cat $(SLICE_ECO_VIEWS)/mxs_slice_slow_clock.txt

.PHONY: slice-eco slice-eco-latency slice-eco-slew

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

# Route again every net with a wire within $(5) um of a marker of a routed
# result's report (eco/window_nets.tcl), in one route session that fills,
# extracts and times the result: $(1) the stage's make command, $(2) its
# results, $(3) its work folder, $(4) the stem under which the result, its
# report and the net list are kept, $(6) router settings. The route
# sessions take the wires off the marked nets alone, and at a memory's edge
# the router then takes the same way each time.
define window_route
	@test -f $(2)/6_1_fill.odb || { echo "$@: no routed result in $(2)"; exit 2; }
	cp $(2)/6_1_fill.odb $(4)_fill.odb
	cp $(3)/reports/asap7/mxs_slice/base/6_eco_route_drc.rpt $(4)_drc.rpt
	$(1) run RUN_SCRIPT=$(CURDIR)/eco/window_nets.tcl RUN_LOG_NAME_STEM=6_0_eco_window_nets \
	  ECO_WINDOW_DB=$(CURDIR)/$(4)_fill.odb ECO_WINDOW_REPORT=$(CURDIR)/$(4)_drc.rpt \
	  ECO_WINDOW_MARGIN=$(5) ECO_WINDOW_OUT=$(CURDIR)/$(4).odb ECO_WINDOW_LIST=$(CURDIR)/$(4)_nets.txt
	ECO_ROUTE_FROM=$(CURDIR)/$(4).odb ECO_ROUTE_UNROUTE=$(CURDIR)/$(4)_nets.txt ECO_ROUTE_LAST=1 \
	  $(1) $(6) run RUN_SCRIPT=$(CURDIR)/flow/mxs_slice/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_window
endef

# The stage's result routed again around the markers that its last session
# left, then the final report, GDS and latency
SLICE_WINDOW_MARGIN ?= 1
SLICE_WINDOW_KEPT = $(SLICE_ECO_WORK)/objects/asap7/mxs_slice/base/window
.PHONY: slice-eco-window
slice-eco-window:
	$(call window_route,$(SLICE_ECO),$(SLICE_ECO_RESULTS),$(SLICE_ECO_WORK),$(SLICE_WINDOW_KEPT),$(SLICE_WINDOW_MARGIN),)
	$(SLICE_ECO) do-6_report
	$(SLICE_ECO) do-gds
	$(SLICE_ECO_LATENCY)

# The slew pass on the result (flow/mxs_slice/eco_slew.tcl): each net over
# the slew target gets a larger driver and is routed again, then the final
# report, GDS and latency. Nothing changes when no net is over.
SLICE_SLEW_KEPT = $(SLICE_ECO_WORK)/objects/asap7/mxs_slice/base/slew_from
slice-eco-slew:
	@test -f $(SLICE_ECO_RESULTS)/6_1_fill.odb || { echo "$@: no routed result in $(SLICE_ECO_RESULTS)"; exit 2; }
	cp $(SLICE_ECO_RESULTS)/6_1_fill.odb $(SLICE_SLEW_KEPT).odb
	cp $(SLICE_ECO_WORK)/objects/asap7/mxs_slice/base/eco.spef $(SLICE_SLEW_KEPT).spef
	$(SLICE_ECO) run RUN_SCRIPT=$(CURDIR)/flow/mxs_slice/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew \
	  ECO_SLEW_FROM=$(CURDIR)/$(SLICE_SLEW_KEPT).odb ECO_SLEW_SPEF=$(CURDIR)/$(SLICE_SLEW_KEPT).spef \
	  ECO_SLEW_CHANGED=$(CURDIR)/$(SLICE_SLEW_KEPT).changed
	@if test -f $(SLICE_SLEW_KEPT).changed; then \
	  $(SLICE_ECO) do-6_report && $(SLICE_ECO) do-gds && $(SLICE_ECO_LATENCY); \
	fi
