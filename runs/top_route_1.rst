Top run 2: clock tree to GDS
============================

Run 2 took the top from a fresh placement in the 300 um centre region to
GDS, on the views of routed slice v3 (``make top-abstract`` from v3's
``6_final.odb``, one session a corner). The slice's mean register latency
behind its clock pin is 297.9 ps at SS, 232.7 ps at TT and 195.7 ps at FF,
on its routed parasitics. Synthesis gave 16,798 cells, 16,790 of them in
the spine. The flow ran at 8 threads; the figures are from the stage logs
and ``flow/mxs_top/report.tcl`` (``make top-stage-report``) unless a line
says otherwise.

Clock tree
----------

The spine's taps are now delayed in steps of two kinds (``clock_top.tcl``).
A wire step puts a ``BUFx24`` 120 um from the tap, so that most of its
delay is wire and scales with the corner as a slice's tree does. A pad
step puts a ``BUFx4f`` beside the tap. Each step takes the kind that keeps
the SS and FF gaps to the slices' registers in proportion. On the gated
net two steps were taken, both wire, and on the ungated net seven, all
wire.

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - Run 1 (small buffers)
     - Run 2
   * - Slice clock pins, SS
     - 317.6 ps
     - 317.2 ps
   * - Slice registers, SS / FF
     - 610.4 / not reported
     - 615.1 / 391.7 ps
   * - Spine registers, SS
     - 592.8 to 632.9 ps
     - 591.4 to 689.6 ps
   * - Spine registers, FF mean
     - about 85 ps early
     - 359.1 ps, 32.6 ps early
   * - Hold buffers after the tree
     - 7,070, stopped at RSZ-0060
     - 1,706, stopped at the 5% budget

The latest branches are the register bridge's two gates (687 to 689 ps),
behind the ungated net's seventh wire step, which overshot the target by
27 ps. Placement parasitics at the tree stage use the M5 to M7 wire
resistance for clock nets, while the stage report uses the platform's
51 ohm/um and put the slice pins at 410 ps; neither is what the routes
give.

Global route
------------

The global route had no overflow (40 s at 8 threads)::

  M3             1126318        378998           33.65%             0 /  0 /  0
  M5              819939        297349           36.26%             0 /  0 /  0
  M7             3455465        198920            5.76%             0 /  0 /  0
  Total          8721202       1076302           12.34%             0 /  0 /  0

On its parasitics the slice pins came out at 333.9 ps (SS) and 208.8 ps
(FF), so the slices' registers stand at 631.8 and 404.5 ps, and the
spine's registers at a mean of 653.5 and 387.5 ps. The spine was 21.7 ps
late at SS and 17.0 ps early at FF. With no repair in this stage, setup
missed by 28.0 ps on 14 grant pins of slices 6 and 7, and hold by
114.6 ps at SS and 119.7 ps at FF on 618 endpoints, 553 of them the
crossbar's input registers and the rest scan inputs behind the late
register bridge branches. None of the hold misses was at a slice pin.

The stage now repairs setup and hold on the global routes. That took 119
cells to a faster threshold voltage and added 2,248 hold buffers (31
minutes), and left:

.. list-table::
   :header-rows: 1

   * - Global route, run 2
     - Setup SS
     - Hold SS
     - Hold FF
   * - Without repair
     - -28.0 ps
     - -114.6 ps
     - -119.7 ps
   * - With repair
     - +20.3 ps
     - +42.6 ps
     - +9.9 ps

Detailed route
--------------

The router's first round left 9,081 markers, 91% of them on M2 and M3
(27 minutes, 18.9 GB)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  Short                0    949     39    485      6    142     18     97
  eolKeepOut           0   1965      0    703      0    245      0     42

Later rounds left 1,592, 1,330, 30, 10, 10 and then no markers, and the
stage ended after 84 minutes (7 rounds at 8 threads, 19 GB at most).

Finish and sign-off
-------------------

The finish stage (fill, final report, GDS with the slice's GDS merged)
took 12 minutes. The routed top has 26,789 cells (0.63% SLVT), 16,798 of
them from synthesis, about 3,950 hold buffers and the rest the clock tree,
scan enable and repair buffers. ``make check-slvt-final`` gives 9.32% in
the slice, 0.63% in the top and 8.09% in all. ``make check-scan-shift``
passes on both final netlists: the top's 19 chains (21,230 flip-flops, 16
through the slices' netlists) shift and hold their predicted bits.

``make top-signoff`` on this GDS gave these misses (the first run also
failed on items that the configuration has since listed, below)::

  fail setup/func/SS: -0.10272 ns (at least 0), u_spine/u_scheduler/stamp_q[67]$_DFF_P_/QN to u_slice_6/grant[2]; 53 of 7758 endpoints miss
  fail hold/func/FF: -0.038348 ns (at least 0), u_slice_6/xbar_tx_data[1] to u_spine/u_crossbar/g_input[6].data_q[1]$_DFF_P_/D; 803 of 7744 endpoints miss
  fail hold/func/TT: -0.008796 ns (at least 0), u_slice_1/xbar_tx_data[62] to u_spine/u_crossbar/g_input[1].data_q[62]$_DFF_P_/D; 62 of 7744 endpoints miss
  fail slew/func/SS: 244 pins over; worst u_spine/u_crossbar/_12316_/Y 0.5255 ns (at most 0.32)
  fail slew/func/TT: 145.05 ps (at most 60), u_spine/u_scheduler/stamp_q[86]$_DFF_P_/CLK; 19 of 2686 pins over
  fail drop/VDD: 3.6473 % (at most 2.4), 25.5 mV at u_slice_0 (68.258, 69.82)
  fail drop/VSS: 3.7453 % (at most 2.4), 26.2 mV at u_slice_7 (224.61, 486.974)

A second run with the configuration and ``signoff/pending`` as committed
(``--record``, figures in ``runs/signoff.csv``) ended ``SIGNOFF OPEN
mxs_top: 25 passed; open: ir, slack, clocks, electrical, levels``, with
the same figures. Routing, DRC (336 windows), LVS (traced to the cells'
and the slices' pins), equivalence, gate-level simulation, crossings and
power passed. The levels check is open because the slice's own run (v3,
rerun the same day) is ``SIGNOFF OPEN``, with 24 checks passed and
routing, electrical and IR drop open. The top run took 67 minutes, and
DRC ended last. The first run found the
gate-level simulation failing in every run from a random start: the
slices' RTL assertions fired at 1.0 ns, before the spine's core reset
synchronizer had given the slices a reset. The bench now holds the
design's assertions off for the first six ``pclk`` cycles of power-on
reset, and all 24 runs pass. It also found 26 APB inputs that no register
reads and 58 crossings without an entry; both are now listed in the
configuration with their reasons, and a run of those two checks passes.

Cause of the timing misses
--------------------------

The extracted clock tree differs from every estimate that the flow
balanced on. The slice pins are at 278 ps on the extracted parasitics
(334 ps at global route, 317 ps on placement parasitics), and the
spine's registers later than estimated: the scheduler's stamp registers
are at 695 ps, where the slices' registers are at about 576 ps. Flat
timing with 5% OCV puts the spine's registers at 663.6 to 776.8 ps
(mean 703.6) and each slice's at 517.5 to 644.1 ps (mean 618.2 to 627.4),
so the spine is about 80 ps late. The grant half, which launches in the
spine, loses that much setup, and the crossbar's input registers, which
capture from the slices, gain that much hold requirement. The wire steps
of the spine's taps (a ``BUFx24_ASAP7_75t_L`` driving 120 um) take 90 to
100 ps each on extracted parasitics against about 55 ps at global route,
while the SLVT trunk is faster than estimated.

The fix is to balance on extracted parasitics: route the tree's nets
first and set the spine's delay steps from them, or measure the routed
top and take delay steps off the spine's taps by ECO. A trial of a
double-width rule on the ten trunk nets, on run 2's global routes, took
the slice pins from 333.9 to 304.0 ps there, which would also shorten
the flat insertion delay.

Own checks on the final netlists
--------------------------------

``make check-flat`` timed the routed top with eight routed v3 slices
from both sign-off runs' netlists and SPEF, each mode and corner in a
session of its own (27 minutes)::

  Mode        Corner   Setup WNS   Setup TNS  Fails  Hold WNS    Hold TNS  Fails  Result
  func        slow         -87.4     -1289.1     37     -39.8     -1471.4    110  finding
  func        fast         244.7         0.0      0     -57.3    -28717.1   1085  finding
  func        typical      168.8         0.0      0     -50.6     -8667.1    756  finding
  scan_shift  slow        5460.4         0.0      0      48.4         0.0      0  pass
  scan_shift  fast        5661.2         0.0      0      16.3         0.0      0  pass
  scan_shift  typical     5599.6         0.0      0      27.8         0.0      0  pass

The flat insertion delay is 776.8 ps at worst against 595 ps, the skew
of the request paths 78.1 to 131.6 ps and of the grant paths -115.0 to
-61.4 ps against 30 ps.

``make check-idle-power`` cannot run on the final netlists. Its
gate-level workload, with the top's and eight slices' final netlists,
stops at 137.2 ns with ``ingress_ready`` low between cells on every
input, as it did on the top's clock tree netlist in the first run.
Sign-off's gate-level runs of the same top with RTL slices pass, and so
do the slice's with its final netlist, so the fault is in the two-level
gate-level simulation or in the netlists' clock trees against each
other; it is not found yet.

The picture ``runs/top_final.png`` is the routed top's cell density from
``make top-picture TOP_STAGE=6_final``, reduced to 70% and 64 colours
with ImageMagick.
