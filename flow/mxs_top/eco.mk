# Cluster top post-route ECO

# The route takes most of the run, and the top's own route stage runs on 8
# threads too
TOP_ECO_WORK ?= build/top_eco
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/mxs_top/base
TOP_ECO_THREADS ?= 8
TOP_ECO_DRC = $(subst /results/,/reports/,$(TOP_RESULTS))/5_route_drc.rpt
TOP_ECO_ORFS = cd $(TOP_ROOT_DIR) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_MAKE_DIR)/config.mk TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" SKIP_REPORT_METRICS=1

# The stage runs twice. Its first pass starts from the routed top, its
# parasitics and router report, and the slice views it was built on; its
# second pass repeats the balance and repairs on the first pass's routed and
# extracted result, whose new wires the first pass timed without
# parasitics (run 5: hold went from +10 ps before the reroute to -41.9 ps
# after it). A pass is redone when the content of any of its inputs
# changes, since a rebuilt top can keep its files' dates.
TOP_ECO_1_WORK ?= build/top_eco_1
TOP_ECO_1_RESULTS = $(TOP_ECO_1_WORK)/results/asap7/mxs_top/base
TOP_ECO_1_DRC = $(subst /results/,/reports/,$(TOP_ECO_1_RESULTS))/6_eco_route_drc.rpt
# The second pass's result, which the last pass (flow/mxs_top/eco_last.tcl)
# mends without changing the clock tree: run 6's second pass left setup
# -10.5 ps at SS on one clock gate enable and hold -8.1 ps at FF on seven
# slice pins
TOP_ECO_2_WORK ?= build/top_eco_2
TOP_ECO_2_RESULTS = $(TOP_ECO_2_WORK)/results/asap7/mxs_top/base
TOP_ECO_2_DRC = $(subst /results/,/reports/,$(TOP_ECO_2_RESULTS))/6_eco_route_drc.rpt
# The last pass's result, whose delay buffers the swap pass
# (flow/mxs_top/eco_swap.tcl) takes to SLVT where setup needs it
TOP_ECO_3_WORK ?= build/top_eco_3
TOP_ECO_3_RESULTS = $(TOP_ECO_3_WORK)/results/asap7/mxs_top/base
TOP_ECO_3_DRC = $(subst /results/,/reports/,$(TOP_ECO_3_RESULTS))/6_eco_route_drc.rpt
TOP_ECO_SCRIPTS = $(TOP_VIEW_FILES) $(TOP_SLICE_VIEWS)/mxs_slice_fast_clock.txt $(TOP_SLICE_VIEWS)/mxs_slice.gds \
	flow/mxs_top/eco.mk flow/mxs_top/eco.tcl flow/mxs_top/eco_route.tcl flow/mxs_top/eco_procs.tcl flow/mxs_slice/eco_procs.tcl \
	flow/common/clock.tcl flow/mxs_top/config.mk flow/mxs_top/global_route.tcl flow/mxs_top/final_rc.tcl \
	constraints/mxs_top.func.sdc constraints/mxs_top.common.sdc
top_eco_inputs = $(1)/6_final.odb $(1)/6_final.spef $(1)/1_2_yosys.v $(1)/scan_chains.txt $(2) $(TOP_ECO_SCRIPTS)

.PHONY: top-eco top-eco-1 top-eco-2 top-eco-3 top-eco-4 top-eco-trial

# Setup margin of each pass's repair. On run 5 the second pass's route took
# back 27.5 ps of a 10 ps margin on the long nets from the spine to the
# slices; with 35 ps the repair reached only +20.5 ps, and the route left
# -21.3 ps of setup and -8.3 ps of hold at FF, both worse, so both passes
# keep 10 ps.
TOP_ECO_1_SETUP_MARGIN ?= 10
TOP_ECO_2_SETUP_MARGIN ?= 10

# One pass: $(1) its folder, $(2) the results it starts from, $(3) their
# router report, $(4) its setup margin, $(5) its script (default
# flow/mxs_top/eco.tcl). The synthesized netlist and the
# chain list are the routed top's, since the stage changes neither the
# logic nor the chain order.
define top_eco_pass
	@mkdir -p $(1)
	@sha256sum $(call top_eco_inputs,$(2),$(3)) $(5) > $(1)/inputs.new
	@if cmp -s $(1)/inputs.new $(1)/inputs.sha256 \
	    && test -f $(1)/results/asap7/mxs_top/base/6_final.gds; then \
	  echo "top-eco: inputs of $(1) unchanged since its last run"; exit 0; \
	fi; \
	rm -f $(1)/inputs.sha256 && \
	rm -rf $(1)/results $(1)/logs $(1)/reports $(1)/objects && \
	mkdir -p $(1)/results/asap7/mxs_top/base && \
	cp $(2)/1_2_yosys.v $(2)/scan_chains.txt $(1)/results/asap7/mxs_top/base/ && \
	echo "top-eco: ECO on $(2)/6_final.odb" && \
	$(TOP_ECO_ORFS) WORK_HOME=$(TOP_ROOT_DIR)/$(1) NUM_CORES=$(TOP_ECO_THREADS) \
	  run RUN_SCRIPT=$(or $(5),flow/mxs_top/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(2) ECO_SOURCE_DRC=$(3) ECO_SETUP_MARGIN=$(4) && \
	echo "top-eco: final report and GDS of $(1)" && \
	$(TOP_ECO_ORFS) WORK_HOME=$(TOP_ROOT_DIR)/$(1) NUM_CORES=$(TOP_ECO_THREADS) do-6_report && \
	$(TOP_ECO_ORFS) WORK_HOME=$(TOP_ROOT_DIR)/$(1) NUM_CORES=$(TOP_ECO_THREADS) do-gds && \
	mv $(1)/inputs.new $(1)/inputs.sha256
endef

top-eco-1:
	$(call top_eco_pass,$(TOP_ECO_1_WORK),$(TOP_RESULTS),$(TOP_ECO_DRC),$(TOP_ECO_1_SETUP_MARGIN))

top-eco-2:
	$(call top_eco_pass,$(TOP_ECO_2_WORK),$(TOP_ROOT_DIR)/$(TOP_ECO_1_RESULTS),$(TOP_ROOT_DIR)/$(TOP_ECO_1_DRC),$(TOP_ECO_2_SETUP_MARGIN))

top-eco-3:
	$(call top_eco_pass,$(TOP_ECO_3_WORK),$(TOP_ROOT_DIR)/$(TOP_ECO_2_RESULTS),$(TOP_ROOT_DIR)/$(TOP_ECO_2_DRC),10,flow/mxs_top/eco_last.tcl)

top-eco-4:
	$(call top_eco_pass,$(TOP_ECO_WORK),$(TOP_ROOT_DIR)/$(TOP_ECO_3_RESULTS),$(TOP_ROOT_DIR)/$(TOP_ECO_3_DRC),10,flow/mxs_top/eco_swap.tcl)

top-eco:
	$(MAKE) --no-print-directory top-eco-1
	$(MAKE) --no-print-directory top-eco-2
	$(MAKE) --no-print-directory top-eco-3
	$(MAKE) --no-print-directory top-eco-4

# Trial of the clock balance and repairs on an unrouted stage, on placement
# parasitics and without routing: TOP_ECO_TRIAL_STAGE=4_cts or 5_1_grt
TOP_ECO_TRIAL_STAGE ?= 5_1_grt
TOP_ECO_TRIAL_WORK ?= build/top_eco_trial
top-eco-trial:
	$(TOP_ECO_ORFS) WORK_HOME=$(TOP_ROOT_DIR)/$(TOP_ECO_TRIAL_WORK) NUM_CORES=$(TOP_THREADS) \
	  run RUN_SCRIPT=flow/mxs_top/eco.tcl RUN_LOG_NAME_STEM=eco_trial_$(TOP_ECO_TRIAL_STAGE) \
	  ECO_SOURCE=$(TOP_RESULTS) ECO_TRIAL_STAGE=$(TOP_ECO_TRIAL_STAGE)
