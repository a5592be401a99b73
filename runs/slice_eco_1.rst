Slice post-route ECO, first runs
================================

The ECO stage (``flow/mxs_slice/eco.tcl`` with ``eco_procs.tcl``, run by
``make slice-eco`` from ``flow/mxs_slice/eco.mk``) starts from routed slice
v3, ``6_final.odb`` with its SPEF read once for each corner, and writes
``6_1_fill.odb`` of a new work folder, ``build/flow/slice_eco``. The flow's
own ``do-6_report`` and ``do-gds`` then write the final database, netlist,
SPEF and GDS there, and ``make slice-eco-signoff`` judges them. Every step
ran on 6 threads.

Causes
------

Sign-off of v3 left 239 pins over the 320 ps slew limit at SS, in two
groups. Each held data bit of the write buffer (an ``SDFHx1`` with only
``QN``) and each ``beat_data`` inverter (``INVx1``) drives five loads in
both bank channels, over about 44 fF of wire. Six buffers of the scan
enable each drive 56 to 88 ``SE`` pins of the fanout counters::

  fail slew/func/SS: 239 pins over; worst _17670_/A1 0.4525 ns (at most 0.32), _17211_/A1 0.4524 ns (at most 0.32)
  fail slew/func/FF: 39 pins over; worst u_fanout.count_q[221]$_DFFE_PP_/SE 0.3672 ns (at most 0.32), ...

The router had left one M4 spacing marker between bank 1 and ``net5307``
after 16 iterations. The slice's mean register clock latency at SS was
297.9 ps against its 260 ps share, because the tree is built from LVT
buffers and pads every branch up to the latest one.

Fix
---

The script walks the clock tree from ``clk`` and swaps 334 buffers and
pads to their SLVT twins, which have the same footprint and pins, so no
wire moves. The 36 gates go from RVT to LVT. Trials on the v3 parasitics,
with the buffers in SLVT, showed that SLVT gates clock the gated branches
early against the padded ungated ones:

.. list-table::
   :header-rows: 1

   * - Gates
     - Mean late arrival at SS (ps)
     - Setup SS (ps)
     - Hold FF (ps)
   * - RVT, as built
     - 272.2
     - 16.5
     - 3.0
   * - LVT
     - 265.6
     - 10.8
     - 1.0
   * - SLVT
     - 261.7
     - 7.4
     - 1.3

These arrivals include the port driver on ``clk``, so they read about
11 ps above the views' figure. The memory branch (the memory tap and the
12 memory clock buffers) also stays LVT, for the reason given under the
first run below.

Slew is repaired on the extracted parasitics. Each net within a tenth of
the limit gets the smallest larger driver of its family and flavour that
brings it under 288 ps: 92 drivers in three rounds, mostly ``SDFHx1`` to
``SDFHx2`` and ``INVx1`` to ``INVx2``. Seven nets that no size serves, the six
scan enable nets and one held data net, are split into 32 groups of
about 16 loads behind a ``BUFx4f`` each. ``repair_design`` was tried first
and set aside. On the SPEF it times every changed net by wire load
(``EST-0027``) and left 45 pins over the limit, and the global route's
estimate read the failing slews at 0.78 to 0.90 of their extracted values.
``repair_timing -hold`` with a 10 ps margin then added 17 hold buffers.

New and resized cells are legalized with every other cell locked (140
cells, moved at most 4.7 um). The wires are removed from the 271 nets that
touch them or carry the router's marker (``net5307``), 222 of which had
wires, and the incremental global route and the detailed route follow.
The router's violations fell to zero in the 8th iteration, in 44
minutes::

  2641, 368, 318, 87, 48, 4, 1, 0

First run
---------

The first run wrote its database after extracting it in the same session.
Extraction drops the router's patches from the wires, and sign-off found
11,462 routing markers (``Min_Area`` and ``Corner_Spacing`` on M2 to M4),
8,775 DRC errors (``V1.M2.EN.2`` and others) and two M2 shapes of the
database missing from the GDS. The database is now written before the
extraction.

That run also had the memory branch in SLVT. Its worst static drop then
moved to the memory tap, at the west end of a row in the channel between
banks 0 and 1::

  fail drop/VSS: 0.71229 % (at most 0.6), 4.99 mV at clock_memory_tap2241 (48.222, 76.68)

In v3 the same tap read 4.03 mV and the VOQ memory column 4.56 mV. With
the memory branch in LVT the worst input hold of a memory fell from 18.6
to 10.1 ps on the v3 parasitics, which the hold margin still covers.

Result
------

The second run, with both changes, is the one in
``build/flow/slice_eco``. Figures are from sign-off of v3
(``build/signoff_slice``) and of the ECO (``build/signoff_slice_eco``),
except the mean register latency, which ``make slice-eco`` measures as the
top's slice views do (slow Liberty alone, routed SPEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - v3
     - ECO
   * - Setup, func, SS (ps)
     - +9.2
     - +8.0
   * - Hold, func, FF (ps)
     - +0.9
     - +10.7
   * - Pins over the slew limit, SS / TT / FF
     - 239 / 40 / 39
     - 0 / 0 / 0
   * - Worst slew, SS (ns)
     - 0.453
     - 0.304
   * - Router markers
     - 1
     - 0
   * - DRC errors beyond a stock block's
     - 0
     - 0
   * - Mean register clock latency, SS (ps)
     - 297.9
     - 255.3
   * - Sign-off mean clock arrival, SS / FF (ps)
     - 286.9 / 187.0
     - 247.0 / 175.2
   * - Clock skew (ps)
     - 35.7
     - 34.8
   * - SLVT share of cells
     - 9.3%
     - 10.9%
   * - Placed cells
     - 20,306
     - 20,355
   * - Static drop, VDD / VSS
     - 0.654% / 0.652%
     - 0.654% / 0.652%
   * - Clock power, workload (mW)
     - 1.57
     - 1.97
   * - Total power, workload (mW)
     - 55.05
     - 55.46

The worst setup path is now ``sched_free[4]`` to ``u_scheduler.free_q[4]``,
the grant half, and the worst hold path is a held data bit into bank 2.
Sign-off of the ECO passes 25 checks, and the static drop at VOQ memory 7
stays open as before. ``electrical`` and ``routing`` fail only because
nothing fails under their rows in ``signoff/pending`` any more, so those
two rows are to be removed.

Not done or not checked
-----------------------

- The clock tree draws 0.40 mW more in the workload, 25% more clock power.
  The idle power check, already over its 15% limit, was not run again and
  will read higher.
- Flat timing with the top was not run, since the top has no routed
  database. The ECO's hold of +10.7 ps leaves the 4 to 6 ps that flat
  timing has read worse inside a block.
- The memory clock buffers stay LVT, so the tree is not entirely SLVT.
- The sign-off run starts its own parallel checks, about seven
  single-threaded tools at a time, and that count was not held to 6.
- The committed ``eco.tcl`` differs from the second run's by comments and
  by the slew loop clearing its list of unsized nets at the top of each
  round, which that run never needed. A run through the hold repair gave the
  same sizes, splits, buffers and slacks, but the full route was not
  repeated.
