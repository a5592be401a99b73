First full pass
===============

This pass took both levels from the placed netlists of the first session
to GDS and a complete sign-off run. The slice reached them in run v3, the
top in its second run (``top_route_1.rst``), after its first run had
stopped at global route, where the spine's centre overflowed.

Slice
-----

Two routed slices came out of this pass. Run v2's views are the ones the
top reads. Run v3 carries the fixes that v2's routing called for, is what
``make slice-all`` now builds, and is the one that ``signoff/pending`` and
``runs/signoff.csv`` describe.

.. list-table::
   :header-rows: 1

   * - Figure
     - v2
     - v3
   * - Placement
     - first session's, no chain file
     - channel mouths thinned to 30% in global placement
   * - Global route M3 to M5 reduction
     - none
     - 5%
   * - Setup / hold at global route, SS and FF (ps)
     - +14.4 / -5.4
     - +5.1 / +9.7
   * - Mean register insertion at global route, SS (ps)
     - 276.2, skew 29.3
     - 307.1, skew 46.6
   * - Router markers after each round
     - 7,948, 2,008, 1,523, 481, 340, 284, ... 63, 44 (20 rounds)
     - 7,795, 1,898, 1,481, 554, 395, 354, ... 9, 9, 1 (16 rounds)
   * - Markers left
     - 44, at the two north channel mouths
     - 1 (M4 spacing)
   * - Full sign-off
     - OPEN, below
     - run, below

Both first stopped at fill with ``DPL-0050 No fillers found for LVTN``,
because the fill list had only RVT fillers. Each threshold voltage's
fillers are now listed.

Sign-off of v2 (``make slice-signoff`` with ``-D flow=build/flow/slice_v2``)
passed 21 checks, among them bench, gatesim, coverage, mutants, equiv,
rtl, crossings, placement, grid, clocks, sdc, constrained and power, and
failed these, each now a row in ``signoff/pending``::

  FAIL  routing      4 of 17 items passed
  FAIL  drc          fail rule/M4.S.1: 2 ... at (55.57, 95.84) in mxs_slice
  FAIL  lvs          fail shorts: 7 shorts: VSS to net1420 to net1474, ...
  FAIL  slack        fail hold/func/FF: -0.005173 ns (at least 0), grant[1] to u_scheduler.grant_q[1]$_DFF_P_/D
  FAIL  electrical   fail slew/func/SS: 281 pins over; worst _16802_/A1 0.6104 ns (at most 0.32)
  FAIL  ir           fail drop/VDD: 0.65371 % (at most 0.6), 4.58 mV at g_voq[7].u_voq.u_ram.u_ram

The routing, DRC and LVS misses are the channel mouths that v3 clears.
The sign-off of v3 (``make slice-signoff``, with ``--record``) passed
the same 21 checks and also drc, lvs and slack: setup +9.2 ps at SS, hold
+0.9 ps at FF, clock latency 286.9 ps with 35.7 ps of skew, 20,306 placed
cells. Its open items are one router marker (M4 spacing to bank 1 at
55.26, 20.70 um), slew up to 0.453 ns on 239 pins at SS, and the same IR
drop of 0.654%. The scan shift check passes on v3's final netlist (both
chains of 1,159 flip-flops shift and hold their predicted bits).

The slew misses are on the write buffer's held data, whose ``QN`` pins
drive all four banks' write muxes through wires that detoured around the
crowded mouths, and no repair runs after detailed routing. The IR drop
sits at the top VOQ memory, which one pair of M5 straps crosses at their
5.4 um pitch; the next floorplan needs a denser M5 pitch over the VOQ
column.

The gate-level simulation failed to build on a netlist in which a clock
net and its buffer shared a name (Verilator rejects it, and the SPEF
reader takes such a net's nodes for the buffer's pins). The clock hooks
now name their nets apart, and v2's 92 such nets are renamed before its
final report (``flow/common/rename_clock_nets.tcl``).

Top
---

The top took scan (chains 16 and 17 on ``clk`` with 1,374 and 1,252
flops, chain 18 on ``pclk`` with 60), its clock tree (``top_cts_1.rst``:
slice pins at 317.6 ps and the spine's registers 592.8 to 632.9 ps for a
610.4 ps target, placement parasitics) and a global route. Hold repair
after the tree ran out of buffers at 7,070 on the slice input pins,
because the spine's delay chains are balanced to the slices at SS and are
early at FF (``doc/plan.rst``, clock plan).

The global route first restarted its rounds three times, dropping the
tree's wide-spacing rule from one root net each time; with the rule taken
off before routing it ended after 10 rounds with overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3             1148512        524758           45.69%             1 /  7 / 10275
  M5              840960        330308           39.28%             1 /  5 / 5107
  M7             2658312        337010           12.68%             1 /  5 / 6293
  Total          7859925       1637069           20.83%            16 / 20 / 26145

and the flow then stopped at ``GRT-0116`` in its incremental step. Of the
overflow, 83% is vertical, and 94% lies in x 120 to 200 um and y 280 to
420 um, which is the crossbar: every output's 8:1 mux takes 130 bits
from each of the eight inputs there. M7 over the slices is used to 12.7%
only. The next top floorplan must spread the crossbar over a taller
centre region or steer its vertical wires onto M7 over the inner slice
edges, as the plan allows.

A trial global route of the same database with only 5% taken off M6 and
M7 (in place of the platform's 25%, which is meant for pin access) halved
the overflow, and the top's flow now uses it::

  M3             1148512        488430           42.53%             0 /  5 / 4117
  M5              840960        326409           38.81%             1 /  5 / 2490
  M7             3455465        404333           11.70%             1 /  4 / 2579
  Total          8803979       1643042           18.66%            13 / 17 / 12266

The rest needs the floorplan change. Global routes of the placed top
(before the clock tree, with the same 5% on M6 and M7) then compared the
region that steers the arbiters and the crossbar during global placement,
160 um tall as before and 300 um tall::

  centre 160 um:  M3 ... 3851   M5 ... 2308   M7 ... 2362   Total 11358 overflow, 18 min 42 s
  centre 300 um:  Total  8803929  1093250  12.42%  0 / 0 / 0, 50 s

In 300 um the crossbar's demand fell by a third as well, since it no
longer detours, and the placement repair found no setup violation. The
top's flow now steers them to 300 um; its clock tree, routing and
sign-off on that placement are the next runs.

Top, run 2
----------

With the arbiters and the crossbar in the 300 um centre region, top run 2
went from the placement to GDS on the views of slice v3, and through a
complete sign-off run (``top_route_1.rst``). Global route had no
overflow, and detailed routing ended with no marker after 7 rounds.

.. list-table::
   :header-rows: 1

   * - Figure (top, SS unless noted)
     - Run 1
     - Run 2
   * - Global route overflow
     - 26,145, stopped at GRT-0116
     - 0
   * - Setup / hold FF at global route, after repair
     - not reached
     - +20.3 / +9.9 ps
   * - Router markers left
     - not reached
     - 0
   * - Setup, sign-off
     - not reached
     - -102.7 ps (53 endpoints)
   * - Hold FF / TT, sign-off
     - not reached
     - -38.3 ps (803) / -8.8 ps (62)
   * - Slew, sign-off
     - not reached
     - 244 pins, up to 0.526 ns
   * - IR drop VDD / VSS, sign-off
     - not reached
     - 3.65% / 3.75%

Flat timing of the routed top with eight routed v3 slices (``make
check-flat``, sign-off's netlists and SPEF) misses setup by 87.4 ps at SS
and hold by 39.8, 57.3 and 50.6 ps at SS, FF and TT in ``func``, and
passes ``scan_shift`` at every corner. The flat insertion delay is
776.8 ps at worst, on the spine's register bridge, against 595 ps. The
spine's registers are about 80 ps later than the slices' on extracted
parasitics, because the clock tree was balanced on estimated wires, and
that one cause is behind the setup, hold and insertion misses.

What did not run
----------------

- The top's views are from slice v3. The slice ECO (``slice_eco_1.rst``)
  clears the slice's slew and routing items and takes its latency from
  297.9 to 255.3 ps, but a top on its views has not been built.
- The bad inputs of ``make check-flat`` ran in the previous session
  only, since the make target stops at the design's own finding.
