# Saltator-MXS build

FLOW_HOME ?= /opt/orfs/flow
# The slice builds alone, before the top, so it takes 12 of the 15 cores;
# its results repeat only at this count.
NUM_CORES ?= 12

# The platform overwrites DONT_USE_CELLS from a design's settings, so it is
# given here. DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

SLICE = $(ORFS) DESIGN_CONFIG=flow/mxs_slice/config.mk WORK_HOME=$(CURDIR)/build/flow/slice
SLICE_RESULTS = build/flow/slice/results/asap7/mxs_slice/base

# The routed slice after its post-route ECO stage, which the top and every
# later check read
SLICE_FINAL = build/flow/slice_eco/results/asap7/mxs_slice/base

.PHONY: slice-synth slice-floorplan slice-place slice-timing slice-image slice-check slice-early slice-clean
.PHONY: slice-cts slice-grt slice-route slice-final slice-report slice-picture slice-signoff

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

# From the clock tree on, each target runs its stage from the database that
# the stage before it wrote, without make's dependency check, so that a
# change to a hook reruns only its own stage and those after it. The stock
# metrics reports are skipped, since the clock tree's would show the tree
# before its top is built; slice-report covers them.
SLICE_LATE = $(SLICE) SKIP_REPORT_METRICS=1

slice-cts:
	$(SLICE_LATE) clean_cts
	$(SLICE_LATE) do-cts

slice-grt:
	$(SLICE_LATE) clean_route
	$(SLICE_LATE) do-5_1_grt

slice-route:
	$(SLICE_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice-final:
	$(SLICE_LATE) clean_finish
	$(SLICE_LATE) do-finish
	$(SLICE_LATE) do-gds

# Timing, clock and size report of a stage: REPORT_STAGE=4_cts, 5_1_grt or 6_final
REPORT_STAGE ?= 6_final
slice-report:
	$(SLICE) run RUN_SCRIPT=flow/mxs_slice/report_stage.tcl REPORT_STAGE=$(REPORT_STAGE) \
		RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)

slice-picture:
	SLICE_DATABASE=$(SLICE_FINAL)/6_final.odb SLICE_PICTURE=build/flow/slice_final.png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/mxs_slice/picture.tcl

slice-signoff:
	signoff run signoff/mxs_slice.toml --out build/signoff_slice

# The whole slice from the RTL to GDS, repaired after routing
.PHONY: slice-all
slice-all:
	$(SLICE) synth
	$(SLICE) floorplan
	$(SLICE) place
	$(MAKE) --no-print-directory slice-cts
	$(MAKE) --no-print-directory slice-grt
	$(MAKE) --no-print-directory slice-route
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory slice-eco
	@if grep -q "violation type" $(SLICE_ECO_WORK)/reports/asap7/mxs_slice/base/6_eco_route_drc.rpt; then \
	  $(MAKE) --no-print-directory slice-eco-window SLICE_WINDOW_MARGIN=2; \
	fi
	$(MAKE) --no-print-directory slice-eco-slew

slice-clean:
	$(SLICE) clean_all

include flow/mxs_top/top.mk
include flow/mxs_top/eco.mk
include flow/mxs_slice/eco.mk
include eco/eco.mk
include flow/handoff.mk

# Checks on every landing: both levels' function checks, the slice through
# placement with its floorplan check and early sign-off, and the top's
# early sign-off on its synthesized netlist
.PHONY: ci ci-slice-place ci-slice-check

ci:
	scripts/ci.sh

ci-slice-place:
	$(SLICE) synth
	$(SLICE) floorplan
	$(SLICE) place
	touch build/ci/slice_place.ok

# The check must pass on the placed slice and fail on a bad settings file
ci-slice-check: slice-check
	scripts/expect_finding.sh openroad -python -no_splash scripts/check_slice_floorplan.py \
		--floorplan $(SLICE_RESULTS)/2_floorplan.odb \
		--placed $(SLICE_RESULTS)/3_place.odb \
		--settings tests/cases/slice_settings_m7.mk

# Top synthesis for the early check, on views of the placed slice
.PHONY: ci-top-synth ci-top-early

ci-top-synth:
	$(MAKE) --no-print-directory top-abstract TOP_SLICE_DB=$(CURDIR)/$(SLICE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory top-synth
	touch build/ci/top_synth.ok

ci-top-early:
	signoff run signoff/mxs_top.toml --early build/top/results/asap7/mxs_top/base/1_2_yosys.v --out build/ci/early_top

# Project checks outside the signoff command. Each must pass on the design
# and fail on its bad case in tests/cases/, with status 1 for a finding,
# since status 2 means the check could not run.
.PHONY: check-four-state check-slvt

FOUR_STATE_FILES = $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/spine/*.sv) rtl/mxs_top.sv \
	$(wildcard tb/models/*.v)

check-four-state:
	scripts/four_state_sim.sh mxs_top $(FOUR_STATE_FILES)
	scripts/expect_finding.sh scripts/four_state_sim.sh mxs_top_unreset tests/cases/four_state_unreset.sv

# SLVT share of the cells at a stage: SLVT_STAGE=3_place or 6_final
SLVT_STAGE ?= 3_place
SLVT_SLICE_RESULTS = $(if $(filter 6_final,$(SLVT_STAGE)),$(SLICE_FINAL),$(SLICE_RESULTS))
check-slvt:
	openroad -python -no_splash scripts/slvt_share.py $(SLVT_SLICE_RESULTS)/$(SLVT_STAGE).odb \
		$(if $(filter 6_final,$(SLVT_STAGE)),$(TOP_FINAL),$(TOP_RESULTS))/$(SLVT_STAGE).odb
	scripts/expect_finding.sh python3 scripts/slvt_share.py tests/cases/slvt_share_heavy.v

# Scan shift through every chain of both levels, on the final netlists
SCAN_SLICE_NETLIST ?= $(SLICE_FINAL)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
.PHONY: check-scan-shift
check-scan-shift:
	scripts/scan_shift.py --level mxs_slice $(SCAN_SLICE_NETLIST) $(SLICE_FINAL)/scan_chains.txt
	scripts/scan_shift.py --level mxs_top $(SCAN_TOP_NETLIST) $(TOP_FINAL)/scan_chains.txt \
		--level mxs_slice $(SCAN_SLICE_NETLIST) $(SLICE_FINAL)/scan_chains.txt
	scripts/expect_finding.sh scripts/scan_shift.py --level scan_small tests/cases/scan_small.v \
		tests/cases/scan_small_swapped.txt --work build/scan_shift/scan_small_swapped
	scripts/expect_finding.sh scripts/scan_shift.py --level scan_small tests/cases/scan_small_open.v \
		tests/cases/scan_small_chains.txt --work build/scan_shift/scan_small_open
	scripts/expect_finding.sh scripts/scan_shift.py --level scan_small tests/cases/scan_small_open.v \
		tests/cases/scan_small_chains.txt --simulator icarus --work build/scan_shift/scan_small_open_icarus

# Scan shift through every chain of both levels after the egress drain ECO,
# each level against the chain file that the ECO's stage wrote beside its
# results, since the stage splices the new registers into the chains. The
# length of every chain before and after the ECO comes first. The small
# two-level case must pass with its block's spliced chain file and fail
# with the chain file from before the splice.
.PHONY: check-scan-shift-eco scan-chain-lengths-eco
scan-chain-lengths-eco:
	scripts/chain_lengths.py \
		--level mxs_top $(ECO_TOP_FROZEN)/scan_chains.txt $(ECO_TOP_RESULTS)/scan_chains.txt \
		--level mxs_slice $(ECO_SLICE_FROZEN)/scan_chains.txt $(ECO_SLICE_RESULTS)/scan_chains.txt

check-scan-shift-eco: scan-chain-lengths-eco
	scripts/scan_shift.py --level mxs_slice $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_RESULTS)/scan_chains.txt \
		--work $(ECO_DIR)/scan_shift/mxs_slice
	scripts/scan_shift.py --level mxs_top $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/scan_chains.txt \
		--level mxs_slice $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_RESULTS)/scan_chains.txt \
		--work $(ECO_DIR)/scan_shift/mxs_top
	scripts/scan_shift.py --level scan_pair tests/cases/scan_pair.v tests/cases/scan_pair_chains.txt \
		--level scan_small tests/cases/scan_small_spliced.v tests/cases/scan_small_spliced.txt \
		--work $(ECO_DIR)/scan_shift/scan_pair_spliced
	scripts/expect_finding.sh scripts/scan_shift.py --level scan_pair tests/cases/scan_pair.v \
		tests/cases/scan_pair_chains.txt --level scan_small tests/cases/scan_small_spliced.v \
		tests/cases/scan_small_chains.txt --work $(ECO_DIR)/scan_shift/scan_pair_unspliced

# Flat timing of both levels from each level's sign-off output, every mode
# and corner, with the insertion delay at the slow corner
FLAT_TOP_OUT ?= build/signoff_top
FLAT_SLICE_OUT ?= build/signoff_slice
# Sign-off names each corner's SPEF by its kit corner
FLAT_SPEF_slow = SS
FLAT_SPEF_fast = FF
FLAT_SPEF_typical = TT
FLAT_ARGS = --top-netlist $(FLAT_TOP_OUT)/layout/final.v --slice-netlist $(FLAT_SLICE_OUT)/layout/final.v \
	$(foreach corner,slow fast typical,--top-spef $(corner)=$(FLAT_TOP_OUT)/parasitics/$(FLAT_SPEF_$(corner)).spef \
	--slice-spef $(corner)=$(FLAT_SLICE_OUT)/parasitics/$(FLAT_SPEF_$(corner)).spef)
FLAT_BAD = --modes func --corners slow $(FLAT_ARGS)
# The parasitics join of the flat check on a two-slice case whose joined
# totals are known, and on a slice file that lacks the nets behind the pins
.PHONY: check-stitch
check-stitch:
	@mkdir -p build/stitch
	python3 scripts/spef_stitch.py --top tests/cases/stitch_top.spef --slice tests/cases/stitch_slice.spef \
		--cell tiny_slice --out build/stitch/joined.spef
	grep -qx '\*D_NET q_net 0.0135' build/stitch/joined.spef
	grep -qx '\*D_NET d_net 0.008' build/stitch/joined.spef
	grep -qx '3 u_a|u_out:Y q_net:3 30' build/stitch/joined.spef
	scripts/expect_finding.sh --status 2 python3 scripts/spef_stitch.py --top tests/cases/stitch_top.spef \
		--slice tests/cases/flat_slice_unextracted.spef --cell tiny_slice --out build/stitch/bad.spef

.PHONY: check-flat
check-flat: check-flat-design
	scripts/expect_finding.sh --status 2 scripts/flat_timing.sh --out build/flat/bad_missing $(FLAT_BAD) \
		--slice-spef slow=build/flat/absent.spef
	scripts/expect_finding.sh --status 2 scripts/flat_timing.sh --out build/flat/bad_unextracted $(FLAT_BAD) \
		--slice-spef slow=tests/cases/flat_slice_unextracted.spef
	scripts/expect_finding.sh scripts/flat_timing.sh --out build/flat/bad_insertion $(FLAT_BAD) \
		--extra-sdc tests/cases/insertion_source_latency.sdc

# Flat timing after the egress drain ECO, from both ECO sign-off runs
.PHONY: check-flat-eco
check-flat-eco:
	$(MAKE) --no-print-directory check-flat-design FLAT_OUT=$(ECO_DIR)/flat \
		FLAT_TOP_OUT=$(ECO_DIR)/signoff_top FLAT_SLICE_OUT=$(ECO_DIR)/signoff_slice

FLAT_OUT ?= build/flat/design
.PHONY: check-flat-design
check-flat-design:
	scripts/flat_timing.sh --out $(FLAT_OUT) $(FLAT_ARGS)

# Every level from the RTL to GDS, the sign-off command at each level, and
# the project's own checks, then the egress drain ECO at both levels, its
# sign-off, flat timing after it and the hand-off views. A failing check
# does not stop the ones after it; the summary at the end lists each step's
# status.
.PHONY: signoff
SIGNOFF_STEPS = slice-all slice-signoff top-all top-signoff check-slice check-slvt-final \
	check-four-state check-scan-shift check-stitch check-flat check-idle-power \
	eco-slice-closed eco-slice-check eco-slice-signoff eco-top eco-top-signoff check-scan-shift-eco \
	check-flat-eco handoff
signoff:
	@rm -f build/signoff_steps.txt
	@for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		$(MAKE) --no-print-directory $$step; \
		echo "$$step $$?" >> build/signoff_steps.txt; \
	done
	@cat build/signoff_steps.txt
	@if awk '$$2 != 0 { failed = 1 } END { exit failed }' build/signoff_steps.txt; then \
		echo "make signoff: every step passed"; \
	else \
		echo "make signoff: some steps failed, see above"; exit 1; \
	fi

.PHONY: check-slice check-slvt-final
check-slice: ci-slice-check
check-slvt-final:
	$(MAKE) --no-print-directory check-slvt SLVT_STAGE=6_final

# Idle standard-cell power against full load, from the workload's windows
.PHONY: check-idle-power
check-idle-power:
	scripts/idle_power.py
	scripts/expect_finding.sh scripts/idle_power.py --windows tests/cases/idle_power_busy_idle.txt
