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

The design is not signed off. Both levels have been routed to GDS with a
full sign-off run, and every miss is listed in `signoff/pending`. The slice
(build B, commit 9d398eb, `make slice-all` with its post-route ECO stage)
routes with no marker, meets setup and hold, and passes DRC, LVS and 23
other checks; it misses the slew limit on 6 pins of the ECO stage's own
split buffers and the IR drop limit by 0.015 points of the supply at the
memory clock tap, both with fixes in the scripts that are not yet built
(`runs/slice_route_2.rst`). The top (run 5, commit 38df8d0, `make top-all`
with its post-route stage) meets its IR drop and clock slew limits and
misses setup by 0.3 ps on one endpoint, hold by up to 41.9 ps on up to 20
scan-input endpoints, the slew limit on 17 pins (the scan output ports)
and the port skew limit on the egress credit registers
(`runs/top_route_2.rst`); its DRC check was stopped with the session after
144 of 336 windows, so the top has no DRC result yet. Idle power is 18.04% against 15%
(`runs/idle_power_2.rst`). The egress drain ECO is specified, reviewed,
modelled and tested on the patched RTL; its stage on the routed slice was
being routed again when this was written (`runs/eco_slice_1.rst`), and the
top's ECO has not run.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload throughput (lowest of 16 ports) | at least 99% | 100.00% | bench `workload`, slice sign-off of run v3 |
| Idle latency, last ingress beat to first egress beat | at most 25 cycles | 20 (13 to 20 by slot phase) | bench `idle_latency`, slice sign-off of run v3 |
| Setup at 900 MHz, SS with 5% OCV | slack at least 0 | slice +5.2 ps (build B sign-off, 9d398eb); top -0.3 ps on 1 endpoint (run 5 sign-off, 38df8d0); flat -5.1 ps on 1 endpoint (run 5 with build B) | runs/slice_route_2.rst, runs/top_route_2.rst, `make check-flat` |
| Hold, SS and FF | slack at least 0 | slice +2.0 ps (build B sign-off); top -41.9 ps at SS, -33.4 ps at TT, -33.9 ps at FF on up to 20 endpoints (run 5 sign-off); flat -46.2 ps at SS, -40.8 ps at FF, -46.7 ps at TT (run 5 with build B, the slices' xbar_tx_data to the crossbar) | runs/slice_route_2.rst, runs/top_route_2.rst, `make check-flat` |
| Starting slice utilization | 53% | 53.0% | `make check-slice`, run v3 |
| Widest plain channel in the slice | at most 10 um | 9.7 um | `make check-slice`, run v3 |
| SLVT share of cells | at most 25% | 9.32% slice, 0.63% top, 8.09% in all | `make check-slvt-final`, slice v3 and top run 2 |
| Insertion delay, `clk` to registers, SS with OCV | at most 595 ps | 622.8 ps (a spine register); spine mean 594.2 ps, slices' registers 510.4 to 603.1 ps (run 5 with build B; run 2: 776.8 ps) | `make check-flat`, runs/top_route_2.rst |
| Idle standard-cell power, share of full load | at most 15% | 18.04% (slices 21.73%, top 8.39%) on the routed netlists of top run 5 and slice build B | `make check-idle-power`, runs/idle_power_2.rst |
| Static IR drop, per rail | at most 3% (slice 0.6%, top 2.4%) | slice 0.615% VDD, VSS within its limit (build B sign-off); top 1.41% VDD, 1.64% VSS (run 5 sign-off) | runs/slice_route_2.rst, runs/top_route_2.rst |

Closed against their limits: the slice's setup, hold, routing, DRC and LVS
(build B); the top's IR drop, clock slew, routing and LVS (run 5); the
throughput, latency, utilization and channel rows above. The SLVT share
met its limit on slice v3 and top run 2 and has not been measured again
on build B and run 5. Open: every
other figure in this table, each listed in `signoff/pending`; the top's
DRC (not finished); the egress drain ECO's sign-off at both levels, its
hand-off views and release 1.0, since no ECO run has finished its route.

## Using the repository

You need the installed tools only: OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 and the `signoff` command, which is the project's
sign-off and whose checks are not duplicated here.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the reference model's self-checks, the four-state check, the slice
flow through placement with the floorplan and scan check
(`scripts/check_slice_floorplan.py`, which must also fail on
`tests/cases/slice_settings_m7.mk`) and `signoff run --early` on the
placed slice, and the top's synthesis with `signoff run --early` on its
netlist. Mutant survivors and the reasons that no port reaches them are in
`runs/mutants_1.rst`.

    make signoff

rebuilds both levels from the RTL to GDS, runs the sign-off command on
each (`build/signoff_slice`, `build/signoff_top`) and then the project's
own checks below, and prints each step's status. It takes several hours.
A step that fails does not stop the ones after it.

| Command | Does |
|---|---|
| `make slice-all` | Port slice from the RTL to GDS, in `build/flow/slice`, then its post-route ECO stage (clock tree to SLVT, slew, hold) in `build/flow/slice_eco`, whose result the top and sign-off read; `slice-synth` to `slice-final` and `slice-eco` run one stage each |
| `make top-eco` | Post-route stage of the routed top (clock balance on sign-off's parasitics, clock leaf slew, slew, setup, hold), in `build/top_eco` |
| `make eco-slice`, `make eco-top` | The egress drain ECO on the routed slice and top: the patched RTL resynthesized, its changed cones copied into the frozen database, placed, repaired and routed (`eco/stage.tcl`), in `build/eco/slice` and `build/eco/top`; `eco-slice-resume ECO_SLICE_FROM=placed` starts again from the repaired database, `eco-slice-check` compares the result with the new netlist, `eco-slice-signoff` and `eco-top-signoff` run the sign-off command on `signoff/mxs_slice_eco.toml` and `signoff/mxs_top_eco.toml` |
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
| `make check-flat` | Flat timing of the top with all eight slices from the sign-off runs' netlists and parasitics, every mode and corner, and the insertion delay from `clk` (595 ps) | `flat_slice_unextracted.spef`, `insertion_source_latency.sdc` |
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
