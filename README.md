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
still miss, but each level is. The slice is: build D (`make
slice-all`, its route from commit b0d0ffd and its post-route ECO stage from
commit d9adc46) routes with no marker and gives SIGNOFF PASS at its level,
with setup +5.8 ps, hold +2.2 ps, no pin over the slew limit and 0.447%
static IR drop against the slice's 0.6% (`runs/slice_route_3.rst`). The
top on build D (run 6, `make top-all` at d9adc46, then the last and swap
passes of its post-route stage at a593de6 and 15279c3) routes with no
marker and gives SIGNOFF PASS at its level (`make top-signoff` at commit
672e4e2: 31 checks passed, DRC, LVS, IR drop, slack with setup +3.3 ps
and hold +2.0 ps, electrical, clocks and routing among them;
`runs/top_route_4.rst`). Flat timing on run 6 and build D misses setup by 2.7 ps on one grant path
and scan-shift hold by 2.4 ps on one scan input, the 30 ps request and
grant skew target by up to 11.2 ps and the insertion delay limit by
19.4 ps; idle power is 18.01% against 15% (`runs/idle_power_2.rst`). The
egress drain ECO is specified, reviewed, modelled and tested on the
patched RTL. On the slice (run 10, `runs/eco_slice_1.rst`) its route was
stopped for time after one session of the repair route and the stage
finished from there: the result matches the new netlist at every endpoint
and keeps outline, pins and every named cell's place, but its sign-off
fails on 373 router markers, the DRC and LVS shorts that they make and
setup at -62.2 ps, all from one window where the copied fanout counter
cones pack the rows. Run 10b (`runs/eco_slice_2.rst`) routed on from
there to 61 markers and took setup to -12.9 ps with a threshold swap
pass. Run 10c (`runs/eco_slice_3.rst`, `make eco-slice-mend
ECO_DIR=build/eco_c` at b12a8a0) mended 10b on its own parasitics: 34
markers, 9 DRC findings, 2 LVS shorts, setup -13.8 ps on 7 endpoints.
Run 10d (`runs/eco_slice_4.rst`, `make eco-slice-mend ECO_DIR=build/eco_f
ECO_MEND_EDITS=eco/mend.tcl ECO_MEND_SPREAD=none ECO_MEND_ROUNDS=20` at
48b090f) mended 10c again and moved two of `ingress_valid`'s hold buffers
off the path to the ingress stamp gate's enable: 13 markers, 2 DRC
findings, 1 short, setup -2.1 ps on 1 endpoint, no slew pin; SIGNOFF
OPEN with 23 checks passed (sign-off at da4ac82), the open ones listed in
`signoff/pending`. The top's ECO run 5 on run 10d's views (`make eco-top
ECO_DIR=build/eco_f` at 48b090f, sign-off at e6fb596, `runs/eco_top_4.rst`)
routes with no marker and meets setup and hold in its sign-off (+2.3 ps
at SS, +10.2 ps at FF): that sign-off gave SIGNOFF FAIL with 27
passed, failing only on run 4's two timing rows in `signoff/pending`,
which are now removed; open are the slice's two DRC findings, seen
inside two slices, the levels row (the slice is OPEN) and the record. Flat timing after the ECO (`make check-flat-eco
ECO_DIR=build/eco_f`) misses setup by 2.1 ps (slice run 10d's own path
in each slice), scan-shift hold by 3.0 ps, skew and insertion delay. The
hand-off views of the slice after the ECO are built from run 10d (`make
handoff-slice-eco ECO_DIR=build/eco_f`, 12 views pass their checks);
so are the top's, from run 5 (`make handoff-top-eco ECO_DIR=build/eco_f`,
12 views pass their checks).
Release 1.0 has not been made.

## Targets

Each figure names the run and commit that made it. "Not run" in the
drain ECO's column means that no run of that level with the ECO has
measured it.

| Target | Limit | Frozen design | After the drain ECO | Run |
|---|---|---|---|---|
| Workload throughput (lowest of 16 ports) | at least 99% | 100.00% (bench in the sign-off of slice build D, d9adc46, and of top run 6, 672e4e2) | slice 100% (ECO run 10d sign-off bench, da4ac82); top 100% (top ECO run 5 sign-off bench, e6fb596) | bench `workload`, runs/slice_route_3.rst, runs/top_route_4.rst |
| Idle latency, last ingress beat to first egress beat | at most 25 cycles | 20 (13 to 20 by slot phase; bench in the sign-off of slice build D and of top run 6) | slice 20 (ECO run 10d sign-off bench, da4ac82); top 20 (top ECO run 5 sign-off bench, e6fb596) | bench `idle_latency`, runs/slice_route_3.rst, runs/top_route_4.rst |
| Buffer cells left after a disabled port drains | at most 0 | - | 0 (`FIGURE drain_left_cells`, both levels, RTL, `make eco-bench` at ef4d7fd); 0 in the sign-off bench of slice ECO run 10d (da4ac82) and top ECO run 5 (e6fb596) | `make eco-bench`, commit ef4d7fd |
| Setup at 900 MHz, SS with 5% OCV | slack at least 0 | slice +5.8 ps (build D sign-off, d9adc46); top +3.3 ps (run 6 after its swap pass, SIGNOFF PASS at 672e4e2); flat -2.7 ps on 1 endpoint (run 6 and build D, cc640f7) | slice -2.1 ps on 1 endpoint (ECO run 10d, sign-off at da4ac82; run 10c -13.8 ps on 7, run 10 -62.2 ps on 548); top +2.3 ps (top ECO run 5 on slice run 10d, sign-off at e6fb596; run 4 on run 10b: -17.5 ps at the slices' `ingress_valid` pins); flat -2.1 ps on 8 endpoints, slice run 10d's own path in each slice (top ECO run 5 with slice run 10d, `make check-flat-eco ECO_DIR=build/eco_f` at e6fb596) | runs/slice_route_3.rst, runs/top_route_4.rst, `make check-flat` |
| Hold, SS and FF | slack at least 0 | slice +2.2 ps (build D sign-off); top +2.0 ps at worst over SS, TT and FF (run 6 after its swap pass, SIGNOFF PASS at 672e4e2); flat in func +15.7 ps at SS, +2.7 ps at FF, +5.6 ps at TT, in scan shift -2.4 ps at FF on 1 endpoint (run 6 and build D, cc640f7) | slice +10.7 ps at FF (ECO run 10d sign-off); top +10.2 ps at FF, +35.6 ps at SS, +18.7 ps at TT (top ECO run 5 sign-off, e6fb596); flat in func +23.0 / +8.9 / +14.6 ps at SS / FF / TT, in scan shift -3.0 ps at FF on 1 endpoint (`make check-flat-eco ECO_DIR=build/eco_f` at e6fb596) | runs/slice_route_3.rst, runs/top_route_4.rst, `make check-flat` |
| Request and grant skew, flat at SS | within 30 ps | request up to 41.2 ps, grant down to -39.7 ps (run 6 and build D, cc640f7) | request up to 37.4 ps, grant down to -36.6 ps (top ECO run 5 with slice ECO run 10d, `make check-flat-eco ECO_DIR=build/eco_f` at e6fb596; run 4 with run 10b: 43.4 and -42.6 ps) | `make check-flat`, runs/top_route_4.rst |
| Starting slice utilization | 53% | 53.0% (slice v3; the outline is unchanged since, and the die area goal of 16,490 um2 passes in build D's sign-off at 16,482 um2) | kept by the ECO's frozen outline | `make check-slice`, run v3 |
| Widest plain channel in the slice | at most 10 um | 9.7 um (slice v3; the macro placement is unchanged since) | kept | `make check-slice`, run v3 |
| SLVT share of cells | at most 25% | 11.12% slice, 1.43% top, 9.71% in all (slice build D and top run 6, `make check-slvt-final` at 47a671f) | 16.8% on slice ECO run 10d and 10c (the stage's count), 14.51% on run 10 (`scripts/slvt_share.py` at 47a671f); top 2.4% (top ECO run 5, the stage's count) | `make check-slvt-final` |
| Insertion delay, `clk` to registers, SS with OCV | at most 595 ps | 614.4 ps (a spine register); spine 540.7 to 614.4 ps, slices' registers 505.2 to 593.0 ps (run 6 and build D, cc640f7) | 663.1 ps (a slice register; top ECO run 5 with slice ECO run 10d, `make check-flat-eco ECO_DIR=build/eco_f` at e6fb596; run 4 with run 10b: 646.9 ps) | `make check-flat`, runs/top_route_4.rst |
| Idle standard-cell power, share of full load | at most 15% | 18.01% on the routed netlists of top run 6 (swap pass) and slice build D (cc640f7) | not run | `make check-idle-power`, runs/idle_power_2.rst |
| Static IR drop, per rail | at most 3% (slice 0.6%, top 2.4%) | slice 0.447% (build D sign-off); top 1.41% VDD, 1.64% VSS (run 6, SIGNOFF PASS at 672e4e2) | slice 0.447% (ECO run 10d sign-off, da4ac82); top 1.65% (top ECO run 5 sign-off, e6fb596) | runs/slice_route_3.rst, runs/top_route_4.rst |

Closed against their limits: the slice, signed off (build D); the top,
signed off (run 6); the throughput, latency, utilization, channel and
SLVT rows above, and the drain's buffer cells left (0 in the bench of both
levels' ECO sign-off runs, with their other checks not passed). Open: the flat rows that miss above (flat setup and scan-shift
hold, request and grant skew, insertion delay) and idle power, each listed
in `signoff/pending` with its cause; the egress drain ECO at both levels
(the slice's routing, DRC, LVS short and setup in its packed window,
and its CRC equivalence tool: row; the top's levels row and the slice's DRC findings inside it; flat timing after
it), and release 1.0.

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
| `make slice-all` | Port slice from the RTL to GDS, in `build/flow/slice`, then its post-route ECO stage (clock tree to SLVT, slew, hold) in `build/flow/slice_eco`, whose result the top and sign-off read; `slice-synth` to `slice-final` and `slice-eco` run one stage each |
| `make top-eco` | Post-route stage of the routed top (clock balance on sign-off's parasitics, port registers, port wires, slew, setup, hold), in two passes: `top-eco-1` on the routed top in `build/top_eco_1`, `top-eco-2` on that in `build/top_eco` |
| `make eco-slice`, `make eco-top` | The egress drain ECO on the routed slice and top: the patched RTL resynthesized, its changed cones copied into the frozen database, placed, repaired and routed (`eco/stage.tcl`), in `build/eco/slice` and `build/eco/top`; `eco-slice-resume ECO_SLICE_FROM=placed` starts again from the repaired database, `eco-slice-finish ECO_SLICE_CONTINUE=N` finishes from a saved route session's database, routing on N rounds, `eco-slice-mend` repairs a routed result on its own parasitics and routes the changed nets in one session that keeps every wire (with `ECO_MEND_EDITS=eco/mend.tcl` it first moves two of `ingress_valid`'s hold buffers to the branch that needs them and, by `ECO_MEND_SPREAD=bins` or `markers`, pads and spreads the cells of the packed window), `ECO_DIR=build/eco_b` (or another folder) runs any of these, the sign-off, `check-flat-eco` and the ECO hand-off views on another ECO folder, `eco-slice-swap` and `eco-top-swap` run the threshold swap pass, report and GDS alone, `eco-slice-check` compares the result with the new netlist, `eco-slice-signoff` and `eco-top-signoff` run the sign-off command on `signoff/mxs_slice_eco.toml` and `signoff/mxs_top_eco.toml` |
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
| `make check-flat` | Flat timing of the top with all eight slices from the sign-off runs' netlists and parasitics, joined across the slice pins (`scripts/spef_stitch.py`), every mode and corner, and the insertion delay from `clk` (595 ps); `check-flat-eco` does the same from the ECO's sign-off runs | `flat_slice_unextracted.spef`, `insertion_source_latency.sdc` |
| `make check-stitch` | The join of the two levels' parasitics on a two-slice case with known totals | `flat_slice_unextracted.spef` |
| `make check-idle-power` | Idle standard-cell power as a share of full load, from the workload's two windows (15%) | `idle_power_busy_idle.txt` |

## RTL freeze

The RTL is frozen at commit 35b4b40 (`rtl/`, with the testbench and the
design descriptions that match it). After it, an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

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
