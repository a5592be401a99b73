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

The design is not signed off as a whole, since the flat targets below
still miss. On the machine that built them, each level was signed off:
slice build D (`make slice-all`, its route from commit b0d0ffd and its
post-route ECO stage from commit d9adc46; setup +5.8 ps, hold +2.2 ps,
0.447% static IR drop against the slice's 0.6%, `runs/slice_route_3.rst`)
and top run 6 on it (`make top-all` at d9adc46, then the last and swap
passes of its post-route stage at a593de6 and 15279c3; `make top-signoff`
at 672e4e2: 31 checks passed, setup +3.3 ps, hold +2.0 ps,
`runs/top_route_4.rst`). That machine was replaced, and both levels were
built again from commit c40f35a (`runs/top_route_5.rst`): slice build E
gives SIGNOFF PASS again (setup +5.5 ps, hold +2.3 ps, IR 0.447%), but top
run 7 on it did not close, since its last two post-route passes, written
against run 6's figures, left setup -4.8 ps at SS and hold -4.8 ps at FF
at slice `ingress_valid` pins. The passes now choose each delay buffer's
threshold voltage, and its port buffer's where one cell is not enough, by
setup and hold together (commits 1533fcf to 8512388). Run 7b, the same
top with those two passes run again, gives SIGNOFF FAIL with 28 checks
passed (setup +2.9 ps, hold +1.0 ps, DRC, LVS, IR drop 1.644% among them;
mutants, whose bench did not start beside other runs, passes run again
alone): it misses only the slew limit on two crossbar clock gate pins
(323.4 and 320.7 ps at SS against 320 ps). Flat timing on run 7b and
build E (`make check-flat` at 7c397c3) meets setup and hold in every mode
and corner (setup +4.3 ps, hold +3.8 ps at FF; run 6 and build D missed
setup by 2.7 ps and scan-shift hold by 2.4 ps) and the request skew (28.0
ps against 30 ps), and misses the grant skew by 8.1 ps and the insertion
delay limit by 59.7 ps (654.7 ps); idle power is 17.95% against 15%
(`make check-idle-power` on run 7b and build E; run 6 and build D: 18.01%,
`runs/idle_power_2.rst`).

The egress drain ECO is specified, reviewed, modelled and tested on the
patched RTL. On the slice, runs 10 to 10d (`runs/eco_slice_1.rst` to
`eco_slice_4.rst`, on build D) kept every frozen register in place, and
the copied fanout counter cones packed the rows beside the counters past
routing: run 10d, the best, kept 13 router markers, 2 DRC findings, a
short and setup -2.1 ps. Run 11 on build E (`runs/eco_slice_5.rst`) places
the 512 counter registers again with their new cones and the numbered
gates around them (`ECO_SPREAD_WINDOW`, `ECO_SPREAD_REGISTERS`, now the
defaults), for 0.4% more wire: its route of the whole slice ended with 5
markers (run 10: 350). Its mend, run 11b (`make eco-slice-mend
ECO_MEND_EDITS=eco/mend_paths.tcl`, which first moves the cells that
detour on the failing setup paths), meets setup (+3.3 ps) and hold (+9.1
ps) with 7 router markers left at two buffer memories' edges; run 11c
routes every net within 1 um of them again (`make eco-slice-window`) and
leaves 3, at one memory's corner. Run 11c's sign-off gives SIGNOFF OPEN
with 27 checks passed, frozen, slack (setup +3.4 ps, hold +9.0 ps), DRC,
LVS, electrical, bench (`drain_left_cells` 0), gate-level simulation,
mutants and IR drop among them; routing (3 markers), the CRC equivalence
`tool:` row and the record stay open. `make eco-slice-closed` strings the
stage, the mend and the route around the last markers together. The top's ECO on run 11c (run 6, `runs/eco_top_5.rst`) routed its patch with no marker, and its repair left setup at -43.6 ps at a slice's `ingress_valid` pin, since run 11c keeps that port's hold buffers on the segment that both of its branches share (run 10d had moved them); it was not finished. Its last finished run, run 5
on slice run 10d (`runs/eco_top_4.rst`, sign-off at e6fb596), routed with
no marker and met setup (+2.3 ps) and hold (+10.2 ps), with the slice's
DRC findings and the levels row open, and flat timing after it
(`make check-flat-eco ECO_DIR=build/eco_f`) missed setup by 2.1 ps,
scan-shift hold by 3.0 ps, skew and insertion delay; those databases went
with the replaced machine. The hand-off views of both levels after the
ECO were built from runs 10d and 5 (`make handoff-slice-eco
handoff-top-eco ECO_DIR=build/eco_f`, 12 views each pass their checks);
on the new machine, those of slice build E, top run 7b and slice ECO run
11c (`make handoff-slice handoff-top`, `make handoff-slice-eco
ECO_DIR=build/eco_11c` at 7c397c3's scripts) pass their checks, 12 views
each.
Release 1.0 has not been made.

## Targets

Each figure names the run and commit that made it. "Not run" in the
drain ECO's column means that no run of that level with the ECO has
measured it.

| Target | Limit | Frozen design | After the drain ECO | Run |
|---|---|---|---|---|
| Workload throughput (lowest of 16 ports) | at least 99% | 100.00% (bench in the sign-off of slice build D, d9adc46, and of top run 6, 672e4e2) | slice 100% (ECO runs 11b and 11c sign-off bench; run 10d's, da4ac82); top 100% (top ECO run 5 sign-off bench, e6fb596) | bench `workload`, runs/slice_route_3.rst, runs/top_route_4.rst |
| Idle latency, last ingress beat to first egress beat | at most 25 cycles | 20 (13 to 20 by slot phase; bench in the sign-off of slice build D and of top run 6) | slice 20 (ECO runs 11b and 11c sign-off bench; run 10d's, da4ac82); top 20 (top ECO run 5 sign-off bench, e6fb596) | bench `idle_latency`, runs/slice_route_3.rst, runs/top_route_4.rst |
| Buffer cells left after a disabled port drains | at most 0 | - | 0 (`FIGURE drain_left_cells`, both levels, RTL, `make eco-bench` at ef4d7fd); 0 in the sign-off bench of slice ECO runs 10d (da4ac82), 11b and 11c (819b181) and top ECO run 5 (e6fb596) | `make eco-bench`, commit ef4d7fd |
| Setup at 900 MHz, SS with 5% OCV | slack at least 0 | slice +5.8 ps (build D sign-off, d9adc46), +5.5 ps (build E, rebuilt at c40f35a, SIGNOFF PASS); top +3.3 ps (run 6 after its swap pass, SIGNOFF PASS at 672e4e2); flat -2.7 ps on 1 endpoint (run 6 and build D, cc640f7); top run 7b on build E +2.9 ps (sign-off of 8512388's passes; run 7, make top-all at c40f35a: -4.8 ps); flat +4.3 ps (run 7b and build E, 7c397c3) | slice +3.4 ps (ECO run 11c on build E, sign-off at 819b181), +3.3 ps (run 11b); run 10d -2.1 ps on 1 endpoint (sign-off at da4ac82; run 10c -13.8 ps on 7, run 10 -62.2 ps on 548); top +2.3 ps (top ECO run 5 on slice run 10d, sign-off at e6fb596; run 4 on run 10b: -17.5 ps at the slices' `ingress_valid` pins); flat -2.1 ps on 8 endpoints, slice run 10d's own path in each slice (top ECO run 5 with slice run 10d, `make check-flat-eco ECO_DIR=build/eco_f` at e6fb596) | runs/slice_route_3.rst, runs/top_route_4.rst, `make check-flat` |
| Hold, SS and FF | slack at least 0 | slice +2.2 ps (build D sign-off), +2.3 ps (build E); top +2.0 ps at worst over SS, TT and FF (run 6 after its swap pass, SIGNOFF PASS at 672e4e2); flat in func +15.7 ps at SS, +2.7 ps at FF, +5.6 ps at TT, in scan shift -2.4 ps at FF on 1 endpoint (run 6 and build D, cc640f7); top run 7b on build E +1.0 ps (run 7: -4.8 ps at FF); flat on run 7b and build E +3.8 ps at FF in func, +19.0 ps in scan shift (7c397c3) | slice +9.0 ps (ECO run 11c sign-off), +9.1 ps (run 11b), +10.7 ps at FF (run 10d); top +10.2 ps at FF, +35.6 ps at SS, +18.7 ps at TT (top ECO run 5 sign-off, e6fb596); flat in func +23.0 / +8.9 / +14.6 ps at SS / FF / TT, in scan shift -3.0 ps at FF on 1 endpoint (`make check-flat-eco ECO_DIR=build/eco_f` at e6fb596) | runs/slice_route_3.rst, runs/top_route_4.rst, `make check-flat` |
| Request and grant skew, flat at SS | within 30 ps | request up to 41.2 ps, grant down to -39.7 ps (run 6 and build D, cc640f7); request -3.6 to 28.0 ps, grant down to -38.1 ps (run 7b and build E, 7c397c3) | request up to 37.4 ps, grant down to -36.6 ps (top ECO run 5 with slice ECO run 10d, `make check-flat-eco ECO_DIR=build/eco_f` at e6fb596; run 4 with run 10b: 43.4 and -42.6 ps) | `make check-flat`, runs/top_route_4.rst |
| Starting slice utilization | 53% | 53.0% (slice v3; the outline is unchanged since, and the die area goal of 16,490 um2 passes in build D's sign-off at 16,482 um2) | kept by the ECO's frozen outline | `make check-slice`, run v3 |
| Widest plain channel in the slice | at most 10 um | 9.7 um (slice v3; the macro placement is unchanged since) | kept | `make check-slice`, run v3 |
| SLVT share of cells | at most 25% | 11.12% slice, 1.43% top, 9.71% in all (slice build D and top run 6, `make check-slvt-final` at 47a671f) | 16.1% on slice ECO run 11b, 16.8% on runs 10d and 10c (the stage's count), 14.51% on run 10 (`scripts/slvt_share.py` at 47a671f); top 2.4% (top ECO run 5, the stage's count) | `make check-slvt-final` |
| Insertion delay, `clk` to registers, SS with OCV | at most 595 ps | 614.4 ps (a spine register); spine 540.7 to 614.4 ps, slices' registers 505.2 to 593.0 ps (run 6 and build D, cc640f7); 654.7 ps, spine 561.1 to 654.7 ps (run 7b and build E, 7c397c3) | 663.1 ps (a slice register; top ECO run 5 with slice ECO run 10d, `make check-flat-eco ECO_DIR=build/eco_f` at e6fb596; run 4 with run 10b: 646.9 ps) | `make check-flat`, runs/top_route_4.rst |
| Idle standard-cell power, share of full load | at most 15% | 18.01% on the routed netlists of top run 6 (swap pass) and slice build D (cc640f7); 17.95% on top run 7b and slice build E (7c397c3) | not run | `make check-idle-power`, runs/idle_power_2.rst |
| Static IR drop, per rail | at most 3% (slice 0.6%, top 2.4%) | slice 0.447% (build D sign-off, and build E); top 1.41% VDD, 1.64% VSS (run 6, SIGNOFF PASS at 672e4e2), 1.644% (run 7b sign-off) | slice 0.449% (ECO run 11c sign-off), 0.448% (run 11b), 0.447% (run 10d, da4ac82); top 1.65% (top ECO run 5 sign-off, e6fb596) | runs/slice_route_3.rst, runs/top_route_4.rst |

Closed against their limits: the slice, signed off (build D, and build E
rebuilt at c40f35a); the top, signed off (run 6, on the replaced
machine); flat setup and hold (run 7b and build E); the throughput,
latency, utilization, channel and SLVT rows above, and the drain's buffer
cells left (0 in the bench of both levels' ECO sign-off runs, with their
other checks not passed). Open: the top rebuilt on build E (run 7b: two
clock pins over the slew limit); the flat grant skew and insertion delay
and idle power, each listed in `signoff/pending` with its cause; the
egress drain ECO at both levels (the slice's 3 router markers at one
memory's corner and its CRC equivalence `tool:` row; the top's ECO on
slice run 11c, not finished; flat timing after it), and release 1.0.

## Using the repository

You need the installed tools only: OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 and the `signoff` command, which is the project's
sign-off and whose checks are not duplicated here.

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
| `make slice-all` | Port slice from the RTL to GDS, in `build/flow/slice`, then its post-route ECO stage (clock tree to SLVT, slew, hold) in `build/flow/slice_eco`, whose result the top and sign-off read, and, when that stage's route leaves a marker, a route of every net within 2 um of it (`slice-eco-window`); `slice-synth` to `slice-final` and `slice-eco` run one stage each |
| `make top-eco` | Post-route stage of the routed top (clock balance on sign-off's parasitics, port registers, port wires, slew, setup, hold), in two passes: `top-eco-1` on the routed top in `build/top_eco_1`, `top-eco-2` on that in `build/top_eco` |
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
