# Saltator-MXS

Saltator-MXS is an 8-port multicast cell scheduler and ingress buffer for
ASAP7 at 900 MHz. Each input port has a hardened port slice (`mxs_slice`)
that checks arriving 128-byte cells, stores each once in four 256 x 128
SRAM banks and queues an address cell in one of eight virtual output queues
per destination. A central spine (`mxs_spine`, flat in `mxs_top`) grants
outputs by the FIFO multicast rule (oldest timestamp first, four
request-grant iterations per 8-cycle slot) and copies each cell through an
8 x 8, 128-bit crossbar to every granted output. The cluster has eight
slices of about 16,000 cells and 12 SRAMs each, around a spine of about
12,500 cells.

![Routed port slice](runs/slice_final.png) ![Routed top](runs/top_final.png)

The design is not signed off. The RTL changed at commit c2caa8c (ingress
ready during a reset, line rate beside a full VOQ, assertions in scan
shift), so both levels are being laid out again from it. The slice now
closes its ingress control ports (`ingress_valid`, `ingress_last` and the
bitmap bits `ingress_data[7:0]`) against the cluster's arrival, from 680 ps
at SS and 60 ps before its mean register arrival at FF, and puts their
hold delay on the short branches alone (`flow/mxs_slice/ingress_holds.tcl`,
`runs/slice_route_5.rst`). Slice build I (`make slice-floorplan` to
`make slice-eco-slew` at 346e855's flow) is signed off: SIGNOFF PASS,
setup +17.4 ps, hold +7.1 ps, IR drop 0.403%. Top run 10 on it (`make
top-cts` to `make top-eco` at f6f0e0f, `runs/top_route_7.rst`) meets
slack in every mode and corner (setup +4.7 ps, hold +2.0 ps) and fails
sign-off on clocks alone: one port register 0.3 ps over the port skew
limit at SS (SIGNOFF FAIL, 28 passed; `drc` not run on it). Flat timing
of run 10 and build I misses between spine and slices (setup -8.9 ps,
hold -2.0 ps, skew up to 98.5 ps, insertion delay 739.9 ps), where the
spine's registers are clocked about 53 ps after the slices'; no path from
the ingress ports misses. The drain ECO's last finished
layouts are slice ECO run 14 and top ECO run 7 on build G (7d73b7f,
`runs/eco_slice_6.rst`, `runs/eco_top_6.rst`): the slice's fails routing
on 6 router markers and the CRC equivalence `tool:` row, the top's fails
slack and the hold goal alone among its own checks (hold -37.7 ps at FF
at the slices' ingress pins; SIGNOFF FAIL, 28 passed, with the levels
check reading the slice ECO's FAIL). Build G's and run 9's databases are
no longer at hand. Their state is in `signoff/pending`. Figures marked
"RTL before c2caa8c" below are from slice build E and top run 7b, whose
layouts are of the earlier RTL and no longer at hand.

## Targets

Each figure names the run and commit that made it.

| Target | Limit | Frozen design | After the drain ECO | Run |
|---|---|---|---|---|
| Workload throughput (lowest of 16 ports) | at least 99% | 100.00% (sign-off bench of slice build I, 346e855) | 100% (`make eco-bench` at df21611, both levels, RTL; sign-off bench of slice ECO run 14, 7d73b7f) | bench `workload`, runs/slice_route_5.rst |
| Idle latency, last ingress beat to first egress beat | at most 25 cycles | 20 (sign-off bench of slice build I, 346e855, and of top run 10, f6f0e0f) | 20 (`make eco-bench`, RTL; sign-off bench of slice ECO run 14) | bench `idle_latency` |
| Buffer cells left after a disabled port drains | at most 0 | - | 0 (`FIGURE drain_left_cells`, both levels, RTL, `make eco-bench` at df21611; slice ECO run 14's sign-off bench) | `make eco-bench` |
| Setup at 900 MHz, SS with 5% OCV | slack at least 0 | slice +17.4 ps (build I sign-off, 346e855); top run 10 +4.7 ps on the slice views with their 40 ps margin (its sign-off, f6f0e0f), flat -8.9 ps (u_spine/u_slot_timer/phase[0] to the slices' free_q[2]) | slice ECO run 14 on build G +1.1 ps (its sign-off, 7d73b7f); top ECO run 7 on it +9.7 ps (its sign-off, 7d73b7f), flat -8.3 ps (ingress_data[129] and ingress_last[0] into the slices) | runs/slice_route_5.rst, runs/top_route_7.rst, runs/eco_slice_6.rst, runs/eco_top_6.rst |
| Hold, SS and FF | slack at least 0 | slice +7.1 ps (build I sign-off, 346e855); top run 10 +2.0 ps at FF on the slice views with their 20 ps margin (its sign-off, f6f0e0f), flat -2.0 ps at FF (u_slice_2 xbar_tx_data[127] to the crossbar) in func, scan shift passes | slice ECO run 14 on build G +2.8 ps at FF (its sign-off, 7d73b7f); top ECO run 7 on it -37.7 ps at FF (its sign-off: ingress_valid[2] to u_slice_2/ingress_valid, 33 endpoints), flat -2.4 ps at FF (ingress_valid[2] to beat_valid) | runs/slice_route_5.rst, runs/top_route_7.rst, runs/eco_slice_6.rst, runs/eco_top_6.rst |
| Request and grant skew, flat at SS | within 30 ps | request +73.0 to +98.4 ps, grant -98.5 to -18.6 ps (top run 10 and build I, flat, f6f0e0f) | request -29.2 to 19.4 ps, grant -19.4 to 35.7 ps (top ECO run 7 and slice ECO run 14 on build G, flat, `make check-flat-eco` at 7d73b7f) | `make check-flat`, runs/top_route_7.rst, runs/eco_top_6.rst |
| Starting slice utilization | 53% | 53.0% (slice v3; the outline is unchanged, and build I's sign-off gives 16,482 um2 against the die area goal of 16,490 um2) | kept by the ECO's frozen outline | `make check-slice`, run v3 |
| Widest plain channel in the slice | at most 10 um | 9.7 um (slice v3; the macro placement is unchanged) | kept | `make check-slice`, run v3 |
| SLVT share of cells | at most 25% | not run on build I and top run 10; slice 9.40%, top 1.46%, 8.24% in all on build G and top run 9 (`make check-slvt-final`, ec4ff8e) | not measured on c2caa8c | `make check-slvt-final` |
| Insertion delay, `clk` to registers, SS with OCV | at most 595 ps | 739.9 ps (top run 10 and build I, flat at f6f0e0f: spine 546.1 to 739.9 ps, slices up to 600.5 ps) | 694.1 ps (top ECO run 7 and slice ECO run 14 on build G, flat at 7d73b7f: spine up to 670.0 ps, slices up to 694.1 ps) | `make check-flat`, runs/top_route_7.rst, runs/eco_top_6.rst |
| Idle standard-cell power, share of full load | at most 15% | not run on top run 10 and build I; 19.60% on top run 9 and build G (clock switching 14.0 of 19.8 idle mW) | not run | `make check-idle-power`, runs/top_route_6.rst |
| Static IR drop, per rail | at most 3% (slice 0.6%, top 2.4%) | slice 0.376% VDD, 0.403% VSS (build I sign-off, 346e855); top 1.366% VDD, 1.568% VSS (run 10 sign-off, f6f0e0f) | slice ECO run 14 0.396% VDD, 0.441% VSS; top ECO run 7 1.408% VDD, 1.639% VSS (their sign-offs on build G, 7d73b7f) | runs/slice_route_5.rst, runs/top_route_7.rst, runs/eco_slice_6.rst, runs/eco_top_6.rst |

Closed against their limits on c2caa8c: every target of the slice
(build I's SIGNOFF PASS); the top's slack in every mode and corner and
its IR drop (run 10's sign-off); the throughput, latency, utilization and
channel rows above, and the drain's buffer cells left in the patched
RTL's bench and in slice ECO run 14's sign-off bench. Top run 10 fails
clocks (port skew 55.9 ps against 55.55 ps at the spine's reset
synchronizer). Slice ECO run 14 on build G passes slack, DRC, LVS, IR
drop, the bench and the shift through its chains, and fails routing (6
router markers at memory edges) and the CRC equivalence `tool:` row.
Open: run 10's clocks and DRC, flat timing, skew and insertion delay of
run 10 and build I (worse than run 9's, as the spine's tree now arrives
after the slices'), idle power and the SLVT share on them, the scan shift
and hand-off views of run 10 and build I; the drain ECO on build I and
run 10 (the slice's, run 15 in `runs/eco_slice_7.rst`, is routed with one router marker and has no sign-off yet) with
its sign-off, flat timing, scan shift and hand-off views; release 1.0. `signoff/pending` lists each miss with its figure.

## Using the repository

You need the installed tools only: OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 and the `signoff` command, which is the project's
sign-off and whose checks are not duplicated here. One of its checks
cannot serve the design: after the drain ECO its equivalence proof leaves
the next states of the slice's 32 CRC registers undecided (the `tool:` row
`mxs_slice_eco:equiv` in `signoff/pending`). The ECO stage's own cone
proof (`eco/cones.py`) and `make eco-slice-check`, which compares every
endpoint of the ECO'd slice with the new netlist by random patterns and
must find the frozen slice different, stand in for it.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the reference model's self-checks, the four-state check, the
parasitics join (`make check-stitch`), the slice
flow through placement with the floorplan and scan check
(`scripts/check_slice_floorplan.py`, which must also fail on
`tests/cases/slice_settings_m7.mk`) and `signoff run --early` on the
placed slice, and the top's synthesis with `signoff run --early` on its
netlist. Mutant survivors and the reasons that no port reaches them are in
`runs/mutants_1.rst`.

    make signoff

rebuilds both levels from the RTL to GDS, runs the sign-off command on
each (`build/signoff_slice`, `build/signoff_top`) and then the project's
own checks below, then the egress drain ECO at both levels with its
sign-off, flat timing after it and the hand-off views, and prints each
step's status. It takes well over ten hours.
A step that fails does not stop the ones after it.

| Command | Does |
|---|---|
| `make slice-all` | Port slice from the RTL to GDS, in `build/flow/slice`, with the ingress control ports' hold delay put on their short branches ahead of each hold repair (`flow/mxs_slice/ingress_holds.tcl`), then its post-route ECO stage (clock tree to SLVT, slew, hold) in `build/flow/slice_eco`, whose result the top and sign-off read, and, when that stage's route leaves a marker, a route of every net within 2 um of it (`slice-eco-window`), then the slew pass (`slice-eco-slew`: a larger driver for each net over the stage's slew target, and a buffer at the corner toward the far loads of a net whose global route still runs round a memory); `slice-synth` to `slice-final`, `slice-eco` and `slice-eco-slew` run one stage each |
| `make top-eco` | Post-route stage of the routed top (clock balance on sign-off's parasitics, port registers, port wires, slew, setup, hold), in four passes, each on the last one's result: `top-eco-1` on the routed top in `build/top_eco_1`, `top-eco-2` in `build/top_eco_2`, `top-eco-3` in `build/top_eco_3` (sizing for setup, hold repair, then a delay buffer in front of each endpoint that still misses hold, `flow/mxs_top/eco_last.tcl`) and `top-eco-4` (threshold swap pass, `flow/mxs_top/eco_swap.tcl`), the last in `build/top_eco`; the first three route their changed nets in OpenROAD sessions of their own (`flow/mxs_top/eco_route.tcl`), since the router ends a session on DRT-1231, and a session so stopped hands that pin's net to the next; a pass whose inputs' content is unchanged is skipped |
| `make eco-slice`, `make eco-top` | The egress drain ECO on the routed slice and top: the patched RTL resynthesized, its changed cones copied into the frozen database, placed, repaired and routed (`eco/stage.tcl`), in `build/eco/slice` and `build/eco/top`; the slice's stage places the fanout counter registers and the numbered gates around them again with the patch (`ECO_SPREAD_WINDOW`, `ECO_SPREAD_REGISTERS`), `eco-slice-closed` runs the slice's stage, its mend with `eco/mend_paths.tcl` and `eco-slice-window` (every net near the last route's markers routed again), as run 11 did; `eco-slice-place-trial` judges a placement of the patch at global route and `eco-slice-resume ECO_SLICE_FROM=patched_raw` places it again from the patched database, `ECO_SLICE_FROM=placed` starts again from the repaired database, `eco-slice-finish ECO_SLICE_CONTINUE=N` finishes from a saved route session's database, routing on N rounds, `eco-slice-mend` repairs a routed result on its own parasitics and routes the changed nets in one session that keeps every wire (with `ECO_MEND_EDITS=eco/mend_paths.tcl` it first puts the cells that detour on the failing setup paths between their neighbours on the path; with `ECO_MEND_EDITS=eco/mend.tcl`, written for run 10c, it moves two of `ingress_valid`'s hold buffers to the branch that needs them and, by `ECO_MEND_SPREAD=bins` or `markers`, pads and spreads the cells of the packed window), `ECO_DIR=build/eco_b` (or another folder) runs any of these, the sign-off, `check-flat-eco` and the ECO hand-off views on another ECO folder, `eco-slice-swap` and `eco-top-swap` run the threshold swap pass, report and GDS alone, `eco-slice-check` compares the result with the new netlist, `eco-slice-signoff` and `eco-top-signoff` run the sign-off command on `signoff/mxs_slice_eco.toml` and `signoff/mxs_top_eco.toml` |
| `make eco-source eco-bench eco-model eco-four-state` | The egress drain ECO's patches (`eco/`) applied to a copy in `build/eco/src`, and its bench runs, model self-test and four-state check |
| `make handoff` | Hand-off views of both levels before and after the egress drain ECO, in `build/handoff` |
| `make top-all` | Slice views from the routed slice, then the top from the RTL to GDS, in `build/top`, then its post-route stage in `build/top_eco`, whose result sign-off, the checks and the hand-off read; `top-cts` to `top-final` and `top-eco` run one stage each |
| `make slice-signoff top-signoff` | The sign-off command at each level |
| `make slice-report REPORT_STAGE=...`, `make top-stage-report TOP_STAGE=...` | Timing, clock and size report of a stage |
| `python3 -m model.figures` | Expected figures from the reference model |

The project's own checks cover what the sign-off command does not
measure. Each ends with status 0 on a pass, 1 on a finding and 2 when it
cannot run, and each make target also runs it on a bad input in
`tests/cases/` and requires the finding there.

| Command | Checks | Bad input |
|---|---|---|
| `make check-slice` | Starting utilization (53%), widest plain channel (10 um), keep-outs, pin sides, macro orientation, chains, routing layers of the placed slice | `slice_settings_m7.mk` |
| `make check-slvt SLVT_STAGE=6_final` | SLVT share of the cells per level and in total (25%) | `slvt_share_heavy.v` |
| `make check-four-state` | No control output unknown after reset, in Icarus | `four_state_unreset.sv` |
| `make check-scan-shift` | A shift through every chain of both levels' final netlists, against `scan_chains.txt` | `scan_small_swapped.txt`, `scan_small_open.v` |
| `make check-scan-shift-eco` | The same through every chain of both levels' netlists after the drain ECO, against the ECO's own `scan_chains.txt`, with each chain's length before and after (`make scan-chain-lengths-eco`) | `scan_pair.v` with `scan_small_chains.txt` |
| `make check-flat` | Flat timing of the top with all eight slices from the sign-off runs' netlists and parasitics, joined across the slice pins (`scripts/spef_stitch.py`), every mode and corner, and the insertion delay from `clk` (595 ps); `check-flat-eco` does the same from the ECO's sign-off runs | `flat_slice_unextracted.spef`, `insertion_source_latency.sdc` |
| `make check-stitch` | The join of the two levels' parasitics on a two-slice case with known totals | `flat_slice_unextracted.spef` |
| `make check-idle-power` | Idle standard-cell power as a share of full load, from the workload's two windows (15%) | `idle_power_busy_idle.txt` |

## RTL freeze

The RTL was frozen at commit 35b4b40 (`rtl/`, with the testbench and the
design descriptions that match it) and changed once since, at commit
c2caa8c, for review findings S6 to S8 (`doc/design_review.rst`), each
with a bench run that fails before it. Both levels were laid out again
from that commit. An RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Scripts written for the layouts before c2caa8c stay in the tree and are
not run by the build or CI: `eco/mend.tcl` names cells of slice ECO run
10c on build D and runs at commit 03520d6 (`make eco-slice-mend
ECO_MEND_EDITS=eco/mend.tcl`); `eco/port_holds.tcl` is its general form
on the current build.

## Layout of the repository

| Path | Holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `spine/`, `mxs_top.sv` |
| `tb/` | Self-checking testbench of `mxs_top`, and simulation models of the SRAM macros and the clock gate cell |
| `model/` | Python reference model |
| `constraints/` | SDC of each level and mode (`func`, `scan_shift`) |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of both levels |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `designs/` | Design descriptions that the sign-off reads |
| `doc/` | Plan and specification, interface, review table, integration notes |
| `runs/` | Run records and the pictures they show |
| `scripts/` | CI and the project's own checks |
