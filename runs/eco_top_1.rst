Egress drain ECO of the top
===========================

The drain changes the spine's clock control as well as the slice
(``eco/rtl.patch``): in the stop sequence the root clock gate closes only
once no slice has an address cell queued for a disabled output, which
takes a new register, ``u_spine/u_clock_control/drained_q``, and the OR
trees of the slices' ``stat_voq_busy`` bits under ``EGRESS_ENABLE``. ``make eco-top`` resynthesizes the patched top RTL on
the ECO'd slice's views, copies the changed cones into the routed top of
``build/top_eco`` (top run 6 after its swap pass) with the same stage as
the slice (``eco/stage.tcl``, incremental route), then repairs, routes,
fills and writes GDS in ``build/eco/top``.

Trial on the frozen slice's views
---------------------------------

To try the top's part of the stage before the slice's route had finished,
``make eco-top`` ran at commit cc640f7 with the frozen slice (build D) in
place of the ECO'd one and with folders of its own (``ECO_TOP_WORK=
build/eco/top_trial``, ``ECO_TOP_SYNTH=build/eco/top_synth_trial``,
``ECO_TOP_VIEWS=build/eco/top_views_trial``, 4 threads). Its figures are
a trial's, not the ECO's result. The stage's own timing of the frozen top
on the trial views, before the patch::

  frozen, slow setup: worst slack 3.3 ps
  frozen, slow hold: worst slack 24.4 ps
  frozen, fast hold: worst slack -0.0 ps, total negative slack -0.0 ps
  frozen: mean register clock arrival 580.6 ps over 2686 registers, with the port driver

The patch::

  cones: 6163 endpoints: 1 changed, 1 added, 0 removed
  cones: functional reduction: 26391 of 26392 pairs equal
  cones: 1 registers, 0 gate enables and 0 macro inputs changed, 1 registers added
  cones: 34 cells copied, 83 nets reused, 2 pins moved, 6 dead cells to remove
  [INFO FLW-1306] Patch: 35 cells added, 6 removed, 124 nets touched, 6 nets dropped
  [INFO FLW-1318] Wire length, half perimeter: 554787 um frozen, 564475 um patched and legalized
  [INFO FLW-1311] Wires removed from 89 of 124 changed nets

The 34 new gates are OR trees over the eight slices' ``stat_voq_busy``
bits and the clock control's next state; they lie along the spine from
y = 27 to 336 um, which is where the 9,688 um of added wire comes from.
The new register is an ``SDFHx1`` on the clock net and scan enable of
the nearest spine scan register (``u_register_bridge/reg_valid[6]``), and
the patched database agrees with the new netlist at all 6,163 endpoints
(``cones: PASS: every endpoint agrees``). The removed cells are the old cone's
gates and four hold buffers that only it used.

The patch route of the 89 nets stood at 2,922 markers after its first
round (16.6 minutes on 4 threads; shorts on M5 and M7 and cut spacing on
V4 and V6 among them), 98 after the second and 40 after the third. In its
fourth round the kernel stopped the session for want of memory: 38.1 GB
resident, beside the slice ECO's route (about 10 GB) on the 47 GB
machine. The top's stage therefore runs alone.

Run 1 on the ECO'd slice
------------------------

``make eco-top ECO_TOP_THREADS=4`` at commit 5d06978, alone on the
machine but for light jobs, from 03:50, on the views of slice ECO run 10
(``runs/eco_slice_1.rst``). The patch is the trial's, cell for cell, and
proves equal to the new netlist at all 6,163 endpoints. The stage's timing
of the frozen top on the ECO'd slice's views, and after each step::

  frozen, slow setup: worst slack -58.7 ps, total negative slack -3958.4 ps
  frozen, fast hold: worst slack 6.7 ps
  patched, slow setup: worst slack -281.6 ps, total negative slack -3959.3 ps
  patched, slow hold: worst slack -0.6 ps
  patched, fast hold: worst slack -10.4 ps
  patched: 62 pins over the slew limit
  repair, slow setup: worst slack -29.3 ps, total negative slack -138.1 ps
  repair, slow hold: worst slack 31.6 ps
  repair, fast hold: worst slack 10.1 ps
  repair: 32 pins over the slew limit

The frozen top misses setup by 58.7 ps on the ECO'd slice's views before
any change of its own: those views carry the slice's own -62.2 ps and
its changed input checks. The patch route took the 89 nets to 0 markers in
six rounds (2,922, 98, 40, 1, 1, 0). The new OR trees read the eight
slices' ``stat_voq_busy`` bits from along the whole spine, which took setup
to -281.6 ps until the repair split those nets (trunks of 124 to 196 um
driven from a BUFx12f beside the far slice), resized 756 cells and added
49 hold buffers. The repair's worst endpoint left is
``u_slice_5/ingress_valid`` at -29.3 ps, where sizing alone reaches no
further. The repair route of 613 nets (440 of them unrouted) runs in
sessions of its own from 04:41.

At 04:57 the machine had 2 GB left: the stage's session, waiting for its
route session, still held 21.1 GB, and the route session had reached
19.5 GB and was growing. The stage's session was stopped (``kill -9``)
so that the route session, which writes to the same log, could go on by
itself; ``make`` therefore reports the stage as failed, and its report and
GDS steps are run by hand once the route session ends. The route
session's first round stood at 12,103 markers. Fix, not yet made: the
stage ends after it writes ``6_0_eco_placed.odb``, and make starts the
route sessions from a session that holds no database.

The route session ran on alone and routed the 613 nets to no marker in
eight rounds (12,103, 632, 326, 56, 51, 51, then 0), by 06:02. It then
filled, extracted and timed the result::

  [INFO FLW-1209] No router marker after the route
  [INFO FLW-1220] after, slow setup: worst slack -26.2 ps, total negative slack -257.8 ps
  [INFO FLW-1220] after, slow hold: worst slack 25.5 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after, fast setup: worst slack 200.8 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after, fast hold: worst slack 9.2 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after: 1 pins over the slew limit
  [INFO FLW-1222] after: mean register clock arrival 599.9 ps over 2687 registers, with the port driver

These are the stage's own figures on its own extraction; the result was
not judged by sign-off. Before its report and GDS steps were run,
``make -n eco-top-stage``, meant only to print those steps' command
lines, ran the recipe's one shell line in full, since it calls
``$(MAKE)``: the line's ``rm -rf`` removed the results, logs, reports and
objects of ``build/eco/top``, the routed database among them. The
resynthesized netlist and the slice views survive. So the top ECO has no
database, no sign-off (``make eco-top-signoff``), no flat timing after the
ECO (``make check-flat-eco``) and no hand-off views. It is redone with
``make eco-top ECO_TOP_THREADS=4`` alone on the machine, about 2 hours
15 minutes (synthesis and views 10 minutes, patch route 35, repair 15,
repair route 80), then its sign-off.
