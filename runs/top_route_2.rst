Top runs 4 and 5: the new tree, grid and post-route stage
=========================================================

Both runs start from a clean worktree of a named commit and read the views
of slice build B after its post-route stage (``build/flow/slice_eco``, one
session a corner), on 8 threads. They carry the clock tree fixes of
``runs/top_cts_2.rst`` (target re-read at every delay step, the gated tap's
own feed buffer, late branches moved up their tap's chain), the new top
grid (M6 band across each slice's pin middle, M8 and M9 at 1.8 um every
5.6 um, bumps fed over the whole pad) and, from run 5 on, the post-route
stage as the last step of ``make top-all``.

Run 4 (commit 3139fb2), stopped
-------------------------------

Global placement diverged in its 3,210th iteration::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The two spine regions had finished at iterations 828 and 894 with an
overflow under 0.1. The top-level region then held 3,426 cells of its own
and the 3,815 buffers (``place*``, ``BUFx2`` to ``BUFx6f``) that the
timing-driven rounds had inserted on long nets and kept. Around the fenced
spine regions they did not settle: the wire length grew from 5.4e5 to
4.2e6 um while the overflow stood between 0.14 and 0.18, until the step
length became NaN. Run 3 had met the same and survived only because the
placer detected the divergence and reverted to a snapshot at overflow 0.237
(iteration 837).

Fix (commit 7a464fa): ``GPL_KEEP_OVERFLOW = 0``, so that the timing-driven
rounds still weight the nets but leave their buffers out, and the
placement's own repair puts buffers in after. With it the same run placed
in 862 seconds, every region finishing under 0.1 (spine_south at
iteration 974, spine_centre at 1,038, the top level at 1,048) with
5.29e5 um of wire.

The run went on to its clock tree, where repair stopped at -150.3 ps of
setup at SS on ``u_slice_6/scan_in[0]`` after 584 rounds, and hold repair
ran out of buffers (RSZ-0060, 1,682 inserted, worst -65.5 ps on the scan
input of ``u_spine/u_register_bridge/u_request_sync/stage1``). The setup
path (placement parasitics, ``report_checks``)::

  scan_in[12] (in)                  350.0 external, 1140.5
  input1094/Y (BUFx24_ASAP7_75t_SL)  35.8 ps slew, 96.4 fF
  u_slice_6/scan_in[0] (mxs_slice)  1920.3 ps slew, 636.3 ps of wire   -242.5 slack

The port buffer drove 490 um of wire into the slice pin with no repeater.
The slices' timing views (``write_timing_model``) give their input pins no
slew limit, and the kit's 320 ps limit belongs to the cell libraries, so
the placement's ``repair_design`` saw no violation on nets that end on a
slice pin. In run 3 the timing-driven rounds' kept buffers had covered
this. The same cause leaves the crossbar's outputs driving 190 to 280 um
into the slices' ``xbar_rx`` pins (``runs/top_cts_2.rst``).

Fix (commit 38df8d0): ``set_max_transition 320 [current_design]`` in
``constraints/mxs_top.common.sdc``. On run 4's placed database it finds
3,168 pins over the limit where there were none before, among them every
slice's ``scan_en`` (74 ns before the clock tree stage buffers it). Run 4
was stopped in global route and run 5 started from the RTL.

Run 5 (commit 38df8d0)
----------------------

``make top-all`` from a clean worktree, started at 20:52 and at GDS 2 h 16
min later: synthesis 1 min, floorplan 5 min (3.3 of them the grid), global
placement 13.4, placement repair 6.5, detailed placement 2.1, clock tree
6.4, global route 16.3, detailed route 66.6 (21.5 GB), fill and final
report 7.6. Then the post-route stage.

Placement. The slew limit on the slice pins made the placement's repair
find 1,679 slew and 64 capacitance violations and insert 3,951 buffers in
1,679 nets (run 3: 26 and 3). Setup after placement, with the stage's
10 ps margin, was -57.1 ps on ``scan_out[12]``, from row 3's slices to the
spine's south end.

Clock tree. Slice pins at 318.0 ps (SS, the hook's measure), the slices'
registers at 558.6 ps, the spine's registers at 539.7 to 620.3 ps; at FF
the slices' registers at 369.9 ps and the spine's at 316.2 ps. Setup
repair (20 ps margin) went from -97.6 to -75.2 ps, the last four endpoints
being scan outputs. Hold repair used its 5% buffer budget (1,712 buffers,
RSZ-0060) and stopped at -70.0 ps on the scan input of
``u_spine/u_reset_control/u_core_reset_sync/stage1``, fed from a scan port
whose minimum delay counts from the mean arrival at the port registers.

Global route: no overflow (M3 38%, M5 33%, M7 4%). Its repair met setup
with its 20 ps margin (+20.1 ps) and left hold at -36.5 ps within the margin
(9 buffers). Detailed route in 7 rounds to no marker::

  7424, 1509, 1072, 25, 7, 7, 0

Post-route stage (``make top-eco``, ``flow/mxs_top/eco.tcl``), on the
parasitics extracted from the routed top, each corner read on its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed top
     - After the clock balance
     - After the repair, before its reroute
   * - Setup at SS / TT / FF
     - -55.1 / +134.4 / +217.4 ps
     - -55.1 / +151.9 / +239.1 ps
     - +10.0 / +153.9 / +240.9 ps
   * - Setup TNS at SS
     - -1,284.2 ps
     - -941.9 ps
     - 0
   * - Hold at SS / TT / FF
     - -8.4 / -49.6 / -73.8 ps
     - -3.5 / -19.4 / -29.6 ps
     - +11.8 / +14.5 / +10.0 ps
   * - Slew misses at SS / TT / FF
     - 535 / 16 / 27
     -
     - 14 / 11 / 9
   * - Slice clock pins at SS, spread
     - 329.3 ps, 17.5 ps
     - 329.3 ps, 17.5 ps
     - 329.3 ps, 17.5 ps
   * - Spine registers less slices' registers, SS / FF
     - +34.3 / +0.0 ps
     - +25.6 / -6.9 ps
     - +25.6 / -6.9 ps
   * - Clock slew at TT
     - 43.9 ps, no pin over 60 ps
     - 43.9 ps
     - 43.9 ps

The clock slew limit at TT is met for the first time (run 2: 145.1 ps on
19 pins). The slice clock pins are within 17.5 ps of one another (20 ps
wanted). The spine's registers still stand 25.6 ps after the slices' at SS
while they match at FF; the balance takes whole delay steps off the taps
and stops where the two corners pull apart. The repair added 923 cells
(881 hold buffers, 24 repeaters, 18 split buffers), resized 338 and took
the wires off 2,011 of 2,935 changed nets.

After the reroute of the changed nets (7 rounds to no marker: 10,471, 591,
267, 5, 1, 1, 0; the stage took 69 minutes, 61 of them in the route) and a
new extraction, the stage measured setup -0.3 ps at SS, hold -41.9 ps at
SS on one endpoint, -33.4 ps at TT and -33.9 ps at FF, and 17 slew misses
at SS. The rerouted wires undid part of the repair's 10 ps margin; a second
pass of the stage on its own result has not been run.

Sign-off of run 5 after its post-route stage (``signoff run
signoff/mxs_top.toml -j 8``, ``build/signoff_top``, from the worktree of
38df8d0):

* IR drop passes: 1.41% on VDD and 1.64% on VSS against the top's 2.4%
  (run 2: 3.65% and 3.75%), fed from 2,744 bump points a rail. The
  pending row was left in for this run, so the check reports "nothing
  fails under the pending row mxs_top:ir"; the row is now removed.
* Setup: -0.3 ps at SS on one endpoint, ``u_spine/u_scheduler/request_q[33]``
  to ``u_slice_7/sched_free[1]`` (run 2: -102.7 ps on 53).
* Hold: -41.9 ps at SS (1 endpoint), -33.4 ps at TT (9), -33.9 ps at FF
  (20), worst ``u_spine/u_register_bridge/reg_valid[2]`` to the scan input
  of ``u_spine/u_crossbar/g_input[2].data_q[1]``, in both modes (run 2:
  -38.3 ps at FF on 803 endpoints).
* Slew: 17 pins at SS (11 at TT, 9 at FF), worst the scan output ports
  ``scan_out[12]`` at 1.001 ns, ``scan_out[8]`` and ``scan_out[15]`` (run 2:
  244 pins at SS).
* Clocks: clock slew passes (run 2: 145.1 ps at TT on 19 pins). Port skew
  fails: the egress credit registers
  ``u_spine/g_credit[*].u_credit_counter/return_q`` are clocked at 0.452 ns
  against the port registers' mean of 0.554 ns at SS, 101.6 ps against
  55.6 ps (73.1 ps at TT, 57.7 ps at FF).
* Passed as well: size, structure, crossings, equivalence, design, RTL,
  coverage, bench, parasitics, grid, placement, corners, gate-level
  simulation, macros, power, exceptions, constrained, SDC, LVS, mutants.
  DRC has no result: the check was stopped with the session after 144 of
  its 336 windows (started 00:17, stopped about 01:25). The window reports
  so far hold the same rule categories as the slice's window reports,
  whose DRC passed (V4.M5.AUX.2, V2.M3.AUX.2, LIG.S.4-5 and others), and
  the top's own V5.M6, V6.M7 and V7.M8 AUX.2 via-width items from its
  grid; how the check counts them is known only once it ends. Rerun:
  ``signoff run signoff/mxs_top.toml --only drc --out build/signoff_top_drc``
  on the same ``build/top_eco``, or ``make top-signoff`` for the whole run.
  Verdict lines of the stopped run::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        23 of 30 items passed
    OPEN  clocks       13 of 16 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row mxs_top:ir: remove the row
    PASS  lvs          7 of 7 items passed

Flat timing (``make check-flat``, both levels' netlists and parasitics
from their sign-off runs, 5% OCV; 23 minutes)::

  flat: mode func, corner slow
  flat: setup wns -5.1 tns -5.1 violations 1
  flat: path setup -5.1 u_spine/u_scheduler/stamp_q[55]$_DFF_P_/QN -> u_slice_4/u_scheduler.grant_q[0]$_DFF_P_/D
  flat: hold wns -46.2 tns -735.9 violations 23
  flat: path hold -46.2 u_slice_7/u_buffer.xbar_tx_data[93]$_DFF_P_/QN -> u_spine/u_crossbar/g_input[7].data_q[93]$_DFF_P_/D
  flat: insertion spine registers 2626 min 482.8 mean 594.2 max 622.8
  flat: insertion u_slice_0 registers 2330 min 525.8 mean 577.7 max 601.8
  flat: insertion u_slice_6 registers 2330 min 510.4 mean 562.3 max 586.4
  flat: skew request paths 160 min 11.4 max 48.2 over the 30.0 ps target
  flat: skew grant paths 128 min -49.1 max -9.8 over the 30.0 ps target
  flat: mode func, corner fast:    hold wns -40.8 tns -2186.5 violations 273
  flat: mode func, corner typical: hold wns -46.7 tns -1243.3 violations 101
  flat: mode scan_shift: setup and hold pass at SS, FF and TT (hold +45.5, +18.5, +28.2 ps)

Against run 2 with slice v3: setup -87.4 to -5.1 ps, insertion 776.8 to
622.8 ps, request skew up to 131.6 to 48.2 ps, grant skew from -115.0 to
-49.1 ps. The hold misses are the crossbar's input registers, which capture
the slices' ``xbar_tx_data``: rows 2 and 3 (slices 4 to 7) clock their
registers 15 ps before rows 0 and 1, and the spine's registers stand 32 ps
after slice 7's at SS. The top's sign-off, which times the slices by their
Liberty views, saw at most -33.9 ps there; flat timing sees each slice's
own tree at its place.

Still open at the top, each with a cause that the figures name: the
rerouted hold paths and the setup endpoint (a second pass of the
post-route stage, with the flat figures as its target), the scan output
ports' slew (no repeater on the 490 um from rows 2 and 3 to the south end),
the credit registers' clock branch, which the tree does not pad to the port
registers' mean, and the 15 ps between the rows' slice registers.


