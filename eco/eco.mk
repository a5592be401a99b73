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

# Slice ECO on the frozen routed slice. The patched RTL is synthesized with
# the slice's own settings, and the stage copies the changed registers'
# cones into the frozen database. It is redone when the content of any
# input changes.
ECO_SLICE_FROZEN ?= build/flow/slice_eco/results/asap7/mxs_slice/base
ECO_SLICE_COPY ?= $(ECO_SOURCE)
ECO_SLICE_RTL = $(ECO_SLICE_COPY)/rtl
ECO_SLICE_SYNTH = $(ECO_DIR)/slice_synth
ECO_SLICE_NEW = $(ECO_SLICE_SYNTH)/results/asap7/mxs_slice/base
ECO_SLICE_WORK ?= $(ECO_DIR)/slice
ECO_SLICE_RESULTS = $(ECO_SLICE_WORK)/results/asap7/mxs_slice/base
ECO_SLICE_THREADS ?= 6
# Routing of the patch (eco/stage.tcl): incremental, full or all, where all
# takes every wire off and repairs on estimated parasitics before routing.
# The slice's patch of some 5,000 cells did not route the other two ways in
# time (runs/eco_slice_1.rst).
ECO_SLICE_ROUTE ?= all
ECO_REPAIR ?= 1
# Density target of the new cells' global placement among the frozen ones.
# On the slice's patch 0.75 left 23 bins of 5 x 5 um over 80% full (4 in
# the frozen slice), and the route of the whole slice stood at 6,703
# markers after its fourth round; 0.6 leaves 7, for 1% more wire
# (156,196 um against 154,797).
ECO_PLACE_DENSITY ?= 0.6
# Cells of the frozen slice placed again with the patch's (eco/stage.tcl):
# inside the window (x0 y0 x1 y1 in um), the numbered gates, hold and
# placement buffers, and the registers that the patterns name. Empty, the
# frozen cells all stay. The slice's window holds the fanout counters and
# their cones above VOQ memory 7 (run 11, runs/eco_slice_5.rst).
ECO_SPREAD_WINDOW ?= 10 95 65 139.5
ECO_SPREAD_REGISTERS ?= u_fanout.count_q*
# ECO_RECTIFY=1 lets the patch change routed gates in place where they
# match new ones (eco/cones.py --rectify)
ECO_RECTIFY ?= 0
ECO_PLACE_SETTINGS = ECO_PLACE_DENSITY="$(ECO_PLACE_DENSITY)" ECO_SPREAD_WINDOW="$(ECO_SPREAD_WINDOW)" \
	ECO_SPREAD_REGISTERS="$(ECO_SPREAD_REGISTERS)" ECO_RECTIFY=$(ECO_RECTIFY)
ECO_SLICE_FILES = $(sort $(wildcard $(ECO_SLICE_RTL)/common/*.sv)) $(sort $(wildcard $(ECO_SLICE_RTL)/slice/*.sv))
ECO_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_SLICE_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" DESIGN_CONFIG=flow/mxs_slice/config.mk
ECO_SLICE_STAGE = $(ECO_SLICE_ORFS) WORK_HOME=$(CURDIR)/$(ECO_SLICE_WORK) SKIP_REPORT_METRICS=1
# The repair route, which make starts once the stage's session has ended
# (eco/route.tcl); without the repair the stage routes and writes its
# result itself
ECO_ROUTE_STEP = $(if $(filter 0,$(ECO_REPAIR)),true,$(1) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=6_0_eco_route)
# The threshold swap pass on the routed result (eco/swap.tcl), which keeps
# every footprint and wire
ECO_SWAP_STEP = $(1) run RUN_SCRIPT=$(CURDIR)/eco/swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap
ECO_SLICE_INPUTS = $(ECO_SLICE_FROZEN)/6_final.odb $(ECO_SLICE_FROZEN)/6_final.spef \
	$(ECO_SLICE_FROZEN)/scan_chains.txt $(ECO_SLICE_FILES) \
	eco/eco.mk eco/stage.tcl eco/bins.tcl eco/window_nets.tcl eco/mend_paths.tcl eco/patch.tcl eco/cones.py eco/dump.tcl eco/extract.tcl eco/design.py eco/finish.tcl eco/route.tcl eco/swap.tcl \
	flow/mxs_slice/config.mk flow/mxs_slice/eco_procs.tcl flow/mxs_slice/eco_route.tcl flow/mxs_slice/global_route.tcl \
	flow/mxs_slice/grt_stage.tcl flow/mxs_slice/ingress_holds.tcl flow/common/clock.tcl \
	flow/common/rename_clock_nets.tcl constraints/mxs_slice.func.sdc constraints/mxs_slice.common.sdc

# The inputs' content and the placement settings, which decide whether the
# stage runs again
ECO_SLICE_HASH = sha256sum $(ECO_SLICE_INPUTS) && echo '$(ECO_PLACE_SETTINGS) ECO_SLICE_ROUTE=$(ECO_SLICE_ROUTE)'

.PHONY: eco-slice eco-slice-stage eco-slice-synth eco-slice-signoff

# Resynthesize the patched slice RTL, and dump the netlist for the patch
eco-slice-synth:
	@test -n "$(ECO_SLICE_FILES)" || { echo "eco-slice-synth: no RTL in $(ECO_SLICE_RTL)"; exit 2; }
	rm -rf $(ECO_SLICE_SYNTH)
	$(ECO_SLICE_ORFS) WORK_HOME=$(CURDIR)/$(ECO_SLICE_SYNTH) VERILOG_FILES="$(ECO_SLICE_FILES)" synth
	ECO_DUMP_DB=$(ECO_SLICE_NEW)/1_synth.odb ECO_DUMP_OUT=$(ECO_SLICE_NEW)/netlist.txt \
		openroad -no_init -threads 1 -exit eco/dump.tcl

# The default RTL is the patched copy, which is made first
eco-slice: $(if $(filter $(ECO_SOURCE),$(ECO_SLICE_COPY)),eco-source)
	@$(MAKE) --no-print-directory eco-slice-stage

eco-slice-stage:
	@mkdir -p $(ECO_SLICE_WORK)
	@{ $(ECO_SLICE_HASH); } > $(ECO_SLICE_WORK)/inputs.new
	@if cmp -s $(ECO_SLICE_WORK)/inputs.new $(ECO_SLICE_WORK)/inputs.sha256 \
	    && test -f $(ECO_SLICE_RESULTS)/6_final.gds; then \
	  echo "eco-slice: inputs unchanged since the last run"; exit 0; \
	fi; \
	rm -f $(ECO_SLICE_WORK)/inputs.sha256 && \
	$(MAKE) --no-print-directory eco-slice-synth && \
	rm -rf $(ECO_SLICE_WORK)/results $(ECO_SLICE_WORK)/logs $(ECO_SLICE_WORK)/reports $(ECO_SLICE_WORK)/objects && \
	mkdir -p $(ECO_SLICE_RESULTS) && \
	cp $(ECO_SLICE_NEW)/1_2_yosys.v $(ECO_SLICE_RESULTS)/ && \
	python3 eco/design.py $(ECO_SLICE_COPY) mxs_slice $(ECO_SLICE_WORK)/mxs_slice.json && \
	echo "eco-slice: patch of $(ECO_SLICE_FROZEN)/6_final.odb" && \
	$(ECO_SLICE_STAGE) run RUN_SCRIPT=eco/stage.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_FROZEN=$(CURDIR)/$(ECO_SLICE_FROZEN) ECO_NEW_NETLIST=$(CURDIR)/$(ECO_SLICE_NEW)/netlist.txt \
	  ECO_THREADS=$(ECO_SLICE_THREADS) ECO_ROUTE=$(ECO_SLICE_ROUTE) ECO_REPAIR=$(ECO_REPAIR) \
	  $(ECO_PLACE_SETTINGS) && \
	echo "eco-slice: repair route" && \
	$(call ECO_ROUTE_STEP,$(ECO_SLICE_STAGE)) && \
	echo "eco-slice: threshold swap pass" && \
	$(call ECO_SWAP_STEP,$(ECO_SLICE_STAGE)) && \
	echo "eco-slice: final report and GDS" && \
	$(ECO_SLICE_STAGE) do-6_report && \
	$(ECO_SLICE_STAGE) do-gds && \
	mv $(ECO_SLICE_WORK)/inputs.new $(ECO_SLICE_WORK)/inputs.sha256

# Start the stage again from a database that an earlier run kept:
# ECO_SLICE_FROM=patched_raw (patched, before its placement), placed
# (patched and repaired on estimates, before the route of the whole slice)
# or patched (routed, before the repair on extracted wires)
ECO_SLICE_FROM ?= patched
ECO_SLICE_KEPT = $(ECO_SLICE_WORK)/objects/asap7/mxs_slice/base/$(ECO_SLICE_FROM).odb
ECO_RESUME_VARIABLE_patched_raw = ECO_RESUME_RAW
ECO_RESUME_VARIABLE_placed = ECO_RESUME_PLACED
ECO_RESUME_VARIABLE_patched = ECO_RESUME
.PHONY: eco-slice-resume
eco-slice-resume:
	@test -n "$(ECO_RESUME_VARIABLE_$(ECO_SLICE_FROM))" || { echo "eco-slice-resume: ECO_SLICE_FROM is placed or patched"; exit 2; }
	@test -f $(ECO_SLICE_KEPT) || { echo "eco-slice-resume: no database $(ECO_SLICE_KEPT)"; exit 2; }
	$(ECO_SLICE_STAGE) run RUN_SCRIPT=eco/stage.tcl RUN_LOG_NAME_STEM=6_0_eco_from_$(ECO_SLICE_FROM) \
	  $(ECO_RESUME_VARIABLE_$(ECO_SLICE_FROM))=$(CURDIR)/$(ECO_SLICE_KEPT) \
	  ECO_THREADS=$(ECO_SLICE_THREADS) ECO_REPAIR=$(ECO_REPAIR) ECO_FROZEN=$(CURDIR)/$(ECO_SLICE_FROZEN) \
	  ECO_ROUTE=$(ECO_SLICE_ROUTE) $(ECO_PLACE_SETTINGS)
	$(call ECO_ROUTE_STEP,$(ECO_SLICE_STAGE))
	$(call ECO_SWAP_STEP,$(ECO_SLICE_STAGE))
	$(ECO_SLICE_STAGE) do-6_report
	$(ECO_SLICE_STAGE) do-gds
	{ $(ECO_SLICE_HASH); } > $(ECO_SLICE_WORK)/inputs.sha256

# A placement of the patch judged at global route (ECO_PLACE_ONLY in
# eco/stage.tcl), from the patched database before placement that a run of
# make eco-slice kept, with the settings above; ECO_TRIAL_NAME names its
# log and database
ECO_TRIAL_NAME ?= spread_trial
.PHONY: eco-slice-place-trial
eco-slice-place-trial:
	@test -f $(ECO_SLICE_WORK)/objects/asap7/mxs_slice/base/patched_raw.odb || \
	  { echo "eco-slice-place-trial: no patched_raw.odb in $(ECO_SLICE_WORK)"; exit 2; }
	$(ECO_SLICE_STAGE) run RUN_SCRIPT=eco/stage.tcl RUN_LOG_NAME_STEM=6_0_eco_$(ECO_TRIAL_NAME) \
	  ECO_RESUME_RAW=$(CURDIR)/$(ECO_SLICE_WORK)/objects/asap7/mxs_slice/base/patched_raw.odb \
	  ECO_FROZEN=$(CURDIR)/$(ECO_SLICE_FROZEN) ECO_ROUTE=$(ECO_SLICE_ROUTE) ECO_PLACE_ONLY=1 \
	  ECO_TRIAL_NAME=$(ECO_TRIAL_NAME) $(ECO_PLACE_SETTINGS)

# Finish the slice's stage without a further route, from the database that
# a route session saved with markers left (eco/finish.tcl), when the route
# is stopped for time; ECO_SLICE_ROUTED names that database. Sign-off's
# routing and DRC checks judge what is left.
# ECO_SLICE_CONTINUE=N routes on from that database first, in one session
# of N rounds that keeps every wire and starts from the markers that it has
# (flow/mxs_slice/eco_route.tcl with nothing listed to take off), where the
# sessions that took the marked nets' wires off started again from
# thousands.
ECO_SLICE_ROUTED ?= $(ECO_SLICE_WORK)/objects/asap7/mxs_slice/base/eco_route_from_1.odb
ECO_SLICE_CONTINUE ?= 0
ECO_CONTINUE_LIST = $(CURDIR)/$(ECO_SLICE_WORK)/objects/asap7/mxs_slice/base/eco_continue_unroute.txt
.PHONY: eco-slice-finish
eco-slice-finish:
	@test -f $(ECO_SLICE_ROUTED) || { echo "eco-slice-finish: no database $(ECO_SLICE_ROUTED)"; exit 2; }
ifeq ($(ECO_SLICE_CONTINUE),0)
	$(ECO_SLICE_STAGE) run RUN_SCRIPT=eco/finish.tcl RUN_LOG_NAME_STEM=6_0_eco_finish \
	  ECO_FINISH_FROM=$(CURDIR)/$(ECO_SLICE_ROUTED)
else
	@mkdir -p $(dir $(ECO_CONTINUE_LIST)) && : > $(ECO_CONTINUE_LIST)
	ECO_ROUTE_FROM=$(CURDIR)/$(ECO_SLICE_ROUTED) ECO_ROUTE_UNROUTE=$(ECO_CONTINUE_LIST) ECO_ROUTE_LAST=1 \
	  $(ECO_SLICE_STAGE) DETAILED_ROUTE_END_ITERATION=$(ECO_SLICE_CONTINUE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/mxs_slice/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_continue
endif
	$(call ECO_SWAP_STEP,$(ECO_SLICE_STAGE))
	$(ECO_SLICE_STAGE) do-6_report
	$(ECO_SLICE_STAGE) do-gds
	{ $(ECO_SLICE_HASH); } > $(ECO_SLICE_WORK)/inputs.sha256

# Route again around the last route's markers: every net with a wire within
# ECO_WINDOW_MARGIN um of a marker of the stage's route report loses its
# wires (eco/window_nets.tcl), and one route session of ECO_WINDOW_ROUNDS
# rounds routes them, fills, extracts and times the result; then the swap
# pass, report and GDS. The result it starts from is kept as
# window_from_fill.odb and its report as window_from_drc.rpt.
ECO_WINDOW_MARGIN ?= 1.0
ECO_WINDOW_ROUNDS ?= 20
ECO_WINDOW_KEPT = $(ECO_SLICE_WORK)/objects/asap7/mxs_slice/base/window_from
.PHONY: eco-slice-window
eco-slice-window:
	$(call window_route,$(ECO_SLICE_STAGE),$(ECO_SLICE_RESULTS),$(ECO_SLICE_WORK),$(ECO_WINDOW_KEPT),$(ECO_WINDOW_MARGIN),DETAILED_ROUTE_END_ITERATION=$(ECO_WINDOW_ROUNDS))
	$(call ECO_SWAP_STEP,$(ECO_SLICE_STAGE))
	$(ECO_SLICE_STAGE) do-6_report
	$(ECO_SLICE_STAGE) do-gds

# Mend the stage's routed and filled result in place: the repair on its
# extracted parasitics (slew, then setup by sizing, then hold), one route
# session that keeps every wire and starts from the markers that the
# database has, then the swap pass, report and GDS. The result it starts
# from is kept as mend_from.odb and mend_from.spef.
ECO_MEND_ROUNDS ?= 30
ECO_MEND_KEPT = $(ECO_SLICE_WORK)/objects/asap7/mxs_slice/base/mend_from
# Edits of the mend's own, sourced after its snapshot (eco/mend.tcl), with
# their settings: ECO_MEND_SPREAD (bins, markers or none), and the route
# report whose markers the markers spread reads, kept before the route
ECO_MEND_EDITS ?=
ECO_MEND_SPREAD ?= none
ECO_MEND_MARKERS = $(ECO_MEND_KEPT)_drc.rpt
.PHONY: eco-slice-mend
eco-slice-mend:
	@test -f $(ECO_SLICE_RESULTS)/6_1_fill.odb || { echo "eco-slice-mend: no routed result in $(ECO_SLICE_RESULTS)"; exit 2; }
	cp $(ECO_SLICE_RESULTS)/6_1_fill.odb $(ECO_MEND_KEPT).odb
	cp $(ECO_SLICE_WORK)/objects/asap7/mxs_slice/base/eco.spef $(ECO_MEND_KEPT).spef
	cp $(ECO_SLICE_WORK)/reports/asap7/mxs_slice/base/6_eco_route_drc.rpt $(ECO_MEND_MARKERS)
	$(ECO_SLICE_STAGE) run RUN_SCRIPT=eco/stage.tcl RUN_LOG_NAME_STEM=6_0_eco_mend \
	  ECO_MEND=$(CURDIR)/$(ECO_MEND_KEPT).odb ECO_MEND_SPEF=$(CURDIR)/$(ECO_MEND_KEPT).spef \
	  ECO_MEND_EDITS="$(abspath $(ECO_MEND_EDITS))" ECO_MEND_SPREAD=$(ECO_MEND_SPREAD) \
	  ECO_MEND_MARKERS=$(CURDIR)/$(ECO_MEND_MARKERS) \
	  ECO_THREADS=$(ECO_SLICE_THREADS) ECO_REPAIR=1
	ECO_ROUTE_SESSIONS=1 $(call ECO_ROUTE_STEP,$(ECO_SLICE_STAGE) DETAILED_ROUTE_END_ITERATION=$(ECO_MEND_ROUNDS))
	$(call ECO_SWAP_STEP,$(ECO_SLICE_STAGE))
	$(ECO_SLICE_STAGE) do-6_report
	$(ECO_SLICE_STAGE) do-gds

# The slice's ECO as run 11 closed it (runs/eco_slice_5.rst): the stage on
# 6 threads, the mend that straightens the failing setup paths
# (eco/mend_paths.tcl) and moves port hold chains to their short branch
# (eco/port_holds.tcl) with 20 rounds of routing, and the route around the
# last markers, each on 7 threads
.PHONY: eco-slice-closed
eco-slice-closed:
	$(MAKE) --no-print-directory eco-slice ECO_SLICE_THREADS=6
	@if cmp -s $(ECO_SLICE_WORK)/inputs.sha256 $(ECO_SLICE_WORK)/closed.sha256; then \
	  echo "eco-slice-closed: mended and routed again since the stage's last run"; \
	else \
	  rm -f $(ECO_SLICE_WORK)/closed.sha256 && \
	  $(MAKE) --no-print-directory eco-slice-mend ECO_SLICE_THREADS=7 ECO_MEND_EDITS="eco/mend_paths.tcl eco/port_holds.tcl" ECO_MEND_ROUNDS=20 && \
	  $(MAKE) --no-print-directory eco-slice-window ECO_SLICE_THREADS=7 && \
	  cp $(ECO_SLICE_WORK)/inputs.sha256 $(ECO_SLICE_WORK)/closed.sha256; \
	fi

eco-slice-signoff:
	signoff run signoff/mxs_slice_eco.toml -D eco=$(ECO_DIR) --out $(ECO_DIR)/signoff_slice

# Top ECO on the routed top, prepared for its database: the spine's stop
# sequence by the same cone copy, and the top reading the ECO'd slice's
# views. It starts from the top after its own post-route stage.
ECO_TOP_FROZEN ?= build/top_eco/results/asap7/mxs_top/base
ECO_TOP_COPY ?= $(ECO_SOURCE)
ECO_TOP_RTL = $(ECO_TOP_COPY)/rtl
ECO_TOP_SLICE_DB ?= $(ECO_SLICE_RESULTS)/6_final.odb
ECO_TOP_VIEWS = $(CURDIR)/$(ECO_DIR)/top_views
ECO_TOP_SYNTH = $(ECO_DIR)/top_synth
ECO_TOP_NEW = $(ECO_TOP_SYNTH)/results/asap7/mxs_top/base
ECO_TOP_WORK ?= $(ECO_DIR)/top
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/mxs_top/base
ECO_TOP_THREADS ?= 6
# The spine's patch is a few cells, which the incremental global route takes
ECO_TOP_ROUTE ?= incremental
ECO_TOP_FILES = $(ECO_TOP_RTL)/common/mxs_clock_gate.sv $(ECO_TOP_RTL)/common/mxs_sync.sv \
	$(sort $(wildcard $(ECO_TOP_RTL)/spine/*.sv)) $(ECO_TOP_RTL)/mxs_top.sv
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(ECO_TOP_THREADS) \
	DESIGN_CONFIG=$(CURDIR)/flow/mxs_top/config.mk TOP_SLICE_VIEWS=$(ECO_TOP_VIEWS)
ECO_TOP_STAGE = TMPDIR=/tmp $(ECO_TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	WORK_HOME=$(CURDIR)/$(ECO_TOP_WORK) SKIP_REPORT_METRICS=1
ECO_TOP_INPUTS = $(ECO_TOP_FROZEN)/6_final.odb $(ECO_TOP_FROZEN)/6_final.spef $(ECO_TOP_FROZEN)/scan_chains.txt \
	$(ECO_TOP_SLICE_DB) $(ECO_TOP_FILES) eco/eco.mk eco/stage.tcl eco/bins.tcl eco/patch.tcl eco/cones.py eco/dump.tcl eco/extract.tcl \
	eco/design.py eco/route.tcl eco/swap.tcl flow/mxs_top/config.mk flow/mxs_top/abstract.tcl flow/mxs_slice/eco_procs.tcl flow/mxs_slice/eco_route.tcl \
	flow/mxs_slice/ingress_holds.tcl \
	flow/mxs_top/global_route.tcl flow/common/clock.tcl constraints/mxs_top.func.sdc constraints/mxs_top.common.sdc

.PHONY: eco-top eco-top-stage eco-top-views eco-top-synth eco-top-signoff

# Views of the ECO'd slice, one corner a session, as top-abstract writes them
eco-top-views:
	$(MAKE) --no-print-directory top-abstract TOP_SLICE_DB=$(CURDIR)/$(ECO_TOP_SLICE_DB) \
		TOP_SLICE_VIEWS=$(ECO_TOP_VIEWS)

# Resynthesize the patched top RTL on those views, with the top's settings
eco-top-synth: eco-top-views
	@test -f $(ECO_TOP_RTL)/mxs_top.sv || { echo "eco-top-synth: no RTL in $(ECO_TOP_RTL)"; exit 2; }
	rm -rf $(ECO_TOP_SYNTH)
	TMPDIR=/tmp $(ECO_TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" WORK_HOME=$(CURDIR)/$(ECO_TOP_SYNTH) \
		VERILOG_FILES="$(abspath $(ECO_TOP_FILES))" synth
	ECO_DUMP_DB=$(ECO_TOP_NEW)/1_synth.odb ECO_DUMP_OUT=$(ECO_TOP_NEW)/netlist.txt \
		openroad -no_init -threads 1 -exit eco/dump.tcl

eco-top: $(if $(filter $(ECO_SOURCE),$(ECO_TOP_COPY)),eco-source)
	@test -f $(ECO_TOP_FROZEN)/6_final.odb || { echo "eco-top: no routed top in $(ECO_TOP_FROZEN)"; exit 2; }
	@$(MAKE) --no-print-directory eco-top-stage

eco-top-stage:
	@mkdir -p $(ECO_TOP_WORK)
	@sha256sum $(ECO_TOP_INPUTS) > $(ECO_TOP_WORK)/inputs.new
	@if cmp -s $(ECO_TOP_WORK)/inputs.new $(ECO_TOP_WORK)/inputs.sha256 \
	    && test -f $(ECO_TOP_RESULTS)/6_final.gds; then \
	  echo "eco-top: inputs unchanged since the last run"; exit 0; \
	fi; \
	rm -f $(ECO_TOP_WORK)/inputs.sha256 && \
	$(MAKE) --no-print-directory eco-top-synth && \
	rm -rf $(ECO_TOP_WORK)/results $(ECO_TOP_WORK)/logs $(ECO_TOP_WORK)/reports $(ECO_TOP_WORK)/objects && \
	mkdir -p $(ECO_TOP_RESULTS) && \
	cp $(ECO_TOP_NEW)/1_2_yosys.v $(ECO_TOP_RESULTS)/ && \
	python3 eco/design.py $(ECO_TOP_COPY) mxs_top $(ECO_TOP_WORK)/mxs_top.json && \
	echo "eco-top: patch of $(ECO_TOP_FROZEN)/6_final.odb" && \
	$(ECO_TOP_STAGE) run RUN_SCRIPT=$(CURDIR)/eco/stage.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_FROZEN=$(CURDIR)/$(ECO_TOP_FROZEN) ECO_NEW_NETLIST=$(CURDIR)/$(ECO_TOP_NEW)/netlist.txt \
	  ECO_RELINK_LEFS=$(ECO_TOP_VIEWS)/mxs_slice.lef \
	  ECO_THREADS=$(ECO_TOP_THREADS) ECO_ROUTE=$(ECO_TOP_ROUTE) ECO_REPAIR=$(ECO_REPAIR) \
	  ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) && \
	echo "eco-top: repair route" && \
	$(call ECO_ROUTE_STEP,$(ECO_TOP_STAGE)) && \
	echo "eco-top: threshold swap pass" && \
	$(call ECO_SWAP_STEP,$(ECO_TOP_STAGE)) && \
	echo "eco-top: final report and GDS" && \
	$(ECO_TOP_STAGE) do-6_report && \
	$(ECO_TOP_STAGE) do-gds && \
	mv $(ECO_TOP_WORK)/inputs.new $(ECO_TOP_WORK)/inputs.sha256

eco-top-signoff:
	signoff run signoff/mxs_top_eco.toml -D eco=$(ECO_DIR) --out $(ECO_DIR)/signoff_top

# The threshold swap pass, report and GDS alone, on a stage's routed result
# (for a result routed before the pass was part of the stage)
.PHONY: eco-slice-swap eco-top-swap
eco-slice-swap:
	@test -f $(ECO_SLICE_RESULTS)/6_1_fill.odb || { echo "eco-slice-swap: no routed result in $(ECO_SLICE_RESULTS)"; exit 2; }
	$(call ECO_SWAP_STEP,$(ECO_SLICE_STAGE))
	$(ECO_SLICE_STAGE) do-6_report
	$(ECO_SLICE_STAGE) do-gds
eco-top-swap:
	@test -f $(ECO_TOP_RESULTS)/6_1_fill.odb || { echo "eco-top-swap: no routed result in $(ECO_TOP_RESULTS)"; exit 2; }
	$(call ECO_SWAP_STEP,$(ECO_TOP_STAGE))
	$(ECO_TOP_STAGE) do-6_report
	$(ECO_TOP_STAGE) do-gds

# Every endpoint of the ECO'd slice against the resynthesized netlist, by
# random patterns; the frozen slice must differ
ECO_SLICE_CHECK = $(ECO_DIR)/slice_check
ECO_LIBERTY = $(filter-out %SRAM%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_*.lib*))
.PHONY: eco-slice-check
eco-slice-check:
	@mkdir -p $(ECO_SLICE_CHECK)
	ECO_DUMP_DB=$(ECO_SLICE_RESULTS)/6_final.odb ECO_DUMP_OUT=$(ECO_SLICE_CHECK)/eco.txt \
		openroad -no_init -threads 1 -exit eco/dump.tcl
	ECO_DUMP_DB=$(ECO_SLICE_FROZEN)/6_final.odb ECO_DUMP_OUT=$(ECO_SLICE_CHECK)/frozen.txt \
		openroad -no_init -threads 1 -exit eco/dump.tcl
	python3 eco/cones.py $(ECO_SLICE_CHECK)/eco.txt $(ECO_SLICE_NEW)/netlist.txt --check --seed 11 \
		--skip-outputs 'scan_out*' --liberty $(ECO_LIBERTY)
	scripts/expect_finding.sh python3 eco/cones.py $(ECO_SLICE_CHECK)/frozen.txt $(ECO_SLICE_NEW)/netlist.txt \
		--check --seed 11 --skip-outputs 'scan_out*' --liberty $(ECO_LIBERTY)
