# Cluster top post-route ECO

# The route takes most of the run, and the top's own route stage runs on 8
# threads too
TOP_ECO_WORK = build/top_eco
TOP_ECO_RESULTS = $(TOP_ECO_WORK)/results/asap7/mxs_top/base
TOP_ECO_THREADS ?= 8
TOP_ECO_DRC = $(subst /results/,/reports/,$(TOP_RESULTS))/5_route_drc.rpt
TOP_ECO_ORFS = cd $(TOP_ROOT_DIR) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_MAKE_DIR)/config.mk TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" SKIP_REPORT_METRICS=1
TOP_ECO = $(TOP_ECO_ORFS) WORK_HOME=$(TOP_ROOT_DIR)/$(TOP_ECO_WORK) NUM_CORES=$(TOP_ECO_THREADS)

# The ECO starts from the routed top, its parasitics and router report, and
# the slice views it was built on. It is redone when the content of any
# input changes, since a rebuilt top can keep its files' dates.
TOP_ECO_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/1_2_yosys.v \
	$(TOP_RESULTS)/scan_chains.txt $(TOP_ECO_DRC) $(TOP_VIEW_FILES) $(TOP_SLICE_VIEWS)/mxs_slice_fast_clock.txt \
	$(TOP_SLICE_VIEWS)/mxs_slice.gds \
	flow/mxs_top/eco.mk flow/mxs_top/eco.tcl flow/mxs_top/eco_procs.tcl flow/mxs_slice/eco_procs.tcl \
	flow/common/clock.tcl flow/mxs_top/config.mk flow/mxs_top/global_route.tcl flow/mxs_top/final_rc.tcl \
	constraints/mxs_top.func.sdc constraints/mxs_top.common.sdc

.PHONY: top-eco top-eco-trial

# The synthesized netlist and the chain list are the routed top's, since the
# ECO changes neither the logic nor the chain order
top-eco:
	@mkdir -p $(TOP_ECO_WORK)
	@sha256sum $(TOP_ECO_INPUTS) > $(TOP_ECO_WORK)/inputs.new
	@if cmp -s $(TOP_ECO_WORK)/inputs.new $(TOP_ECO_WORK)/inputs.sha256 \
	    && test -f $(TOP_ECO_RESULTS)/6_final.gds; then \
	  echo "top-eco: inputs unchanged since the last run"; exit 0; \
	fi; \
	rm -f $(TOP_ECO_WORK)/inputs.sha256 && \
	rm -rf $(TOP_ECO_WORK)/results $(TOP_ECO_WORK)/logs $(TOP_ECO_WORK)/reports $(TOP_ECO_WORK)/objects && \
	mkdir -p $(TOP_ECO_RESULTS) && \
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/scan_chains.txt $(TOP_ECO_RESULTS)/ && \
	echo "top-eco: ECO on $(TOP_RESULTS)/6_final.odb" && \
	$(TOP_ECO) run RUN_SCRIPT=flow/mxs_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(TOP_RESULTS) ECO_SOURCE_DRC=$(TOP_ECO_DRC) && \
	echo "top-eco: final report and GDS" && \
	$(TOP_ECO) do-6_report && \
	$(TOP_ECO) do-gds && \
	mv $(TOP_ECO_WORK)/inputs.new $(TOP_ECO_WORK)/inputs.sha256

# Trial of the clock balance and repairs on an unrouted stage, on placement
# parasitics and without routing: TOP_ECO_TRIAL_STAGE=4_cts or 5_1_grt
TOP_ECO_TRIAL_STAGE ?= 5_1_grt
TOP_ECO_TRIAL_WORK ?= build/top_eco_trial
top-eco-trial:
	$(TOP_ECO_ORFS) WORK_HOME=$(TOP_ROOT_DIR)/$(TOP_ECO_TRIAL_WORK) NUM_CORES=$(TOP_THREADS) \
	  run RUN_SCRIPT=flow/mxs_top/eco.tcl RUN_LOG_NAME_STEM=eco_trial_$(TOP_ECO_TRIAL_STAGE) \
	  ECO_SOURCE=$(TOP_RESULTS) ECO_TRIAL_STAGE=$(TOP_ECO_TRIAL_STAGE)
