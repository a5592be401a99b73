Slice build C: the split and memory tap fixes, stopped in the ECO stage
======================================================================

Build C is ``make slice-all`` from a clean worktree of commit ebb9f68,
which holds the ECO stage's repeater and trunk driver for split loads
(596472d) and the clock tree stage's memory tap centring (5995060), on
12 threads (``NUM_CORES``), since the slice builds alone before the top.
The machine that held build B, top run 5 and the ECO runs was replaced
before this session, so none of their databases remains; their figures
stand in the earlier records.

From the RTL to GDS
-------------------

Synthesis to GDS took 28 minutes: placement done at 6 minutes, the clock
tree at 9, global route at 13, detailed route 13 minutes (cpu 1:43), no
marker and no antenna violation. The clock tree stage logged::

  [INFO FLW-0961] Memory tap at x 39.37 um, on the strap 0.32 um from the pins' centre
  [INFO FLW-0963] Memory tap moved 1.95 um onto its strap, now 0.01 um from it

so the tap that legalization had moved off its strap in build B (0.615%
IR drop there) stays on it. Its IR drop has not been measured, since the
sign-off reads the slice after its ECO stage.

The post-route ECO stage
------------------------

The stage's own figures on the routed slice (``FLW-1220`` to ``1223``):

* before: setup +17.2 ps at SS, hold +25.1 ps at SS and -2.1 ps at FF,
  203 pins over the slew limit, mean register clock arrival 292.8 ps
* after the clock tree swap to SLVT: arrival 251.8 ps, setup +21.1 ps
* after sizing (78 drivers in the first round), splitting nine nets
  (two trunks of 49 and 45 um with the new BUFx12 driver) and 15 hold
  buffers: setup +5.1 ps at SS, hold +37.6 at SS and +1.7 at FF, no pin
  over the slew limit; 142 cells legalized, at most 18.5 um

Wires came off 198 of 259 changed nets. The stage's detailed route then
stopped in its second round::

  [ERROR DRT-1231] Pin u_fanout.count_q\[494\]$_DFFE_PP_/SE does not have access point
  Error: eco.tcl, 123 DRT-1231

A second run at the same thread count stopped at the same pin; that run
saved the stage's database before the route (``6_0_eco_placed.odb``, now
written by the stage). The register and its row neighbours are where the
frozen route had them (31.86 to 33.21 um at y 119.88 um, between
``_24461_`` and ``count_q[495]``, only the fillers gone), and its scan
enable net ``net2204`` (driver ``load_slew2205``) is none of the nine
split nets. So the cause is not a cell that the stage moved into the
pin's row; what the router loses in its second round is not found yet.
A third run on 6 threads (``make slice-eco NUM_CORES=6`` in its own
folder) stopped at the same pin in the same round, so it is not the
thread count. Within 5 um of the pin the only changes from the frozen
route are the clock cells' swaps from L or R to SL (the same outlines).
A fourth run with the repeater and trunk driver of 596472d switched off
(their 40 um and 20 um thresholds raised out of reach, in a scratch copy,
not committed) stopped at the same pin in the same round, so those
changes are not the cause either. Still to try: the frozen route at 6
threads (build B's count) with this stage, and the router's pin access
report for ``SDFHx1_ASAP7_75t_L`` at this site.

Build D: the stage's route in sessions of its own
-------------------------------------------------

The frozen route of build D is ``make slice-all`` from a clean worktree
of commit b0d0ffd on 12 threads, on a new machine (the one that held
build C was replaced). Its slice flow is the same as build C's, and the
route repeated it: RTL to GDS in 27 minutes, no router marker. The ECO
stage's repair repeated build C's figures to the tenth of a ps.

``signoff help closing`` names this stop among the ECO traps: the router
can stop with DRT-1231 on nets that the ECO did not touch, and taking
those nets' wires off too lets it route. The stage first retried inside
its own session (the route under ``catch``, the named net's wire taken
off, the route again): the second route started from the first one's
markers (8,013 in its first round against 2,293) and ended after 16
rounds with 304, spread over the block on M1 to M4. So the stage now
saves its database after the incremental global route
(``6_0_eco_placed.odb``, with the guides) and routes in OpenROAD sessions
of their own (``flow/mxs_slice/eco_route.tcl``, commit d9adc46): a
session that stops with DRT-1231 adds the pin to a list, and the next
one starts from the saved database with that pin's net's wire off too;
a session that ends with router markers saves its route and hands the
marked nets to the next one. The route, fill, extraction and the
stage's "after" figures are in that session.

First run (``build/flow/slice_eco_b``, before the marker hand-over was
written): session 1 stopped at ``u_fanout.count_q[494]/SE`` in its
second round, as in build C; session 2, with ``net2204``'s wire off too,
ended with one marker (M4 spacing between ``_02444_`` and the memory
``u_buffer.g_bank[1].u_ram``), which sign-off's routing check failed.
Second run (d9adc46, ``make slice-eco``): session 1 stopped at the same
pin, session 2 ended with no marker (its rounds: 2,425, 343, 277, 35, 9,
9, 0). The router's rounds differ between the two runs from the first
round on (2,394 and 2,379 markers in session 1) with the same database
and thread count.

The stage's figures (``FLW-1220`` to ``1222``), second run:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Slew pins
     - Mean register clock arrival (ps)
   * - routed slice
     - +17.2
     - +25.1 / -2.1
     - 203
     - 292.8
   * - after the clock swap
     - +21.1
     - +31.0 / -1.1
     - 205
     - 251.8
   * - after sizing, splits and hold repair
     - +5.1
     - +37.6 / +1.7
     - 0
     - 251.8
   * - routed and extracted
     - +4.6
     - +37.7 / +1.8
     - 0
     - 250.9

Sign-off of build D (``make slice-signoff``, then ``signoff run
signoff/mxs_slice.toml --record``, which wrote runs/signoff.csv):
``SIGNOFF PASS mxs_slice``. Its figures: setup +5.8 ps and hold +2.2 ps
at worst over the corners, 0 pins over the slew limit (worst 0.307 ns
against 0.32 ns), static IR drop 0.447% (3.13 mV) against the slice's
0.6%, DRC, LVS and routing passing, die 16,482 um\ :sup:`2`. The first
sign-off run on this result failed only on the pending rows
``mxs_slice:electrical`` and ``mxs_slice:ir``, which nothing failed under
any more; they are removed. The sign-off run on the first run's result
(the one marker) failed its routing check on that marker alone.
