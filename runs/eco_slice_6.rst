Egress drain ECO of slice build G (run 13)
==========================================

Run 13 is ``make eco-slice-closed`` at commit e4a1480 (stage on 6
threads, from 02:27), on slice build G after its slew pass
(``runs/slice_route_4.rst``), beside top run 9 (8 threads) and, for its
first hour, the slice's sign-off. Its frozen slice timed, on sign-off's
kind of extraction: setup +8.7 ps at SS, hold +44.4 ps at SS and +10.0 ps
at FF, no pin over the slew limit.

Stage
-----

The cone copy took 5,223 cells (1,509 nets reused, 1,002 pins moved,
3,475 dead cells to remove), as run 12 on build F did. Before the
placement of the fanout counters, 27 of the 88 bins of 5 um in the window
were over 66% (fullest 104.4%); after it, 3 of 90 (fullest 76.1%). The
repair on estimated parasitics reached setup +2.5 ps at SS, hold +11.3 ps
at FF and no slew pin.

The patch route ran 17 rounds (12,162, 4,372, 4,100, 796, 425, 236, 155,
124, 94, 56, 35, 35, 13, 13, 9, 9, 7) and left 7 markers, which the repair
route takes up again. On the patch's extracted parasitics (``patched``):
setup -104.0 ps at SS (TNS -32,702.5 ps), hold +30.5 ps at SS and -39.8 ps
at FF (TNS -1,182.1 ps), 184 pins over the slew limit, SLVT 15.8% of the
cells. The repair on those parasitics (drivers sized first, among them
eleven ``beat_data`` inverters and three ``held_data_q`` registers) and
its route sessions followed. The repair reached setup +5.5 ps at SS and
hold +10.2 ps at FF on the patch's parasitics. Its first route session
stopped with DRT-1231 on ``u_free_list.free_q[30]/SE``, a scan enable pin
that the ECO did not touch, as in builds C to E; the second, with that
net's wires taken off too, was at 280 violations after 4 rounds (5,412,
952, 781, 280) when this record was last written (05:49). The session's end stopped it there.

Run 14 is ``make eco-slice-closed`` again, at ebf518e from 06:19 (6
threads for the stage), on the same build G database; the scripts it ran
are those of run 13. It repeated run 13 exactly up to its route: the same
cones (5,223 cells copied), the same bins (27 over 66% before the spread,
3 after), the patch route's 7 markers, the patched and repaired figures
(setup +5.5 ps at SS, hold +10.2 ps at FF) and the first route session's
DRT-1231 on ``u_free_list.free_q[30]/SE``. Its route sessions went on:

- session 2 (with that net's wires off) ended with 7 markers, and listed
  the 324 nets within 2 um of them;
- session 3, from session 2's database with those wires off, ended with 4
  markers, its last rounds at 4 violations each, and listed 239 nets;
- session 4, the last, from session 3's database, was at 10 violations
  after 13 rounds at 11:57, when the session's stop ended it (log
  ``build/eco/slice/logs/asap7/mxs_slice/base/6_0_eco_route.log``).

The swap pass, the mend (``eco/mend_paths.tcl eco/port_holds.tcl``, 20
rounds) and the window route follow in ``make eco-slice-closed``; none has
run, and the run has no sign-off. At about five hours to its fourth
route session, the stage needs a session to itself: ``make
eco-slice-closed`` redoes it from the start, since its input hash is
written only at its end. Where ``build/`` survives, ``make
eco-slice-finish ECO_SLICE_ROUTED=build/eco/slice/objects/asap7/mxs_slice/base/eco_route_from_3.odb
ECO_SLICE_CONTINUE=20`` routes on from session 3's database in one
session that keeps every wire, then runs the swap pass, the final report
and the GDS, and writes the stage's input hash; the mend and window steps
of ``make eco-slice-closed`` then follow.

The stage's own lines (the output of ``make eco-slice-closed``)::

  cones: 5223 cells copied, 1509 nets reused, 1002 pins moved, 3475 dead cells to remove
  [INFO FLW-1420] before the placement: 88 bins of 5 um in the window, 27 over 66%, fullest 104.4%
  [INFO FLW-1420] after the placement: 90 bins of 5 um in the window, 3 over 66%, fullest 76.1%
  [WARNING FLW-1208] 7 router markers remain after the route, in .../6_eco_patch_route_drc.rpt
  [INFO FLW-1220] patched, slow setup: worst slack -104.0 ps, total negative slack -32702.5 ps
  [INFO FLW-1220] patched, fast hold: worst slack -39.8 ps, total negative slack -1182.1 ps
  [INFO FLW-1221] patched: 184 pins over the slew limit
  [INFO FLW-1220] repair, slow setup: worst slack 5.5 ps, total negative slack 0.0 ps
  [INFO FLW-1220] repair, fast hold: worst slack 10.2 ps, total negative slack 0.0 ps
  [INFO FLW-1221] repair: 0 pins over the slew limit
  [ERROR FLW-1231] The route stopped with DRT-1231 on u_free_list.free_q\[30\]$_SDFF_PP1_/SE
  (run 14 goes on)
  [INFO FLW-1234] Route session 2 from .../build/eco/slice/results/asap7/mxs_slice/base/6_0_eco_placed.odb
  [WARNING FLW-1208] 7 router markers remain after the route, in .../6_eco_route_drc.rpt
  [ERROR FLW-1237] 7 router markers: 324 nets within 2 um of them are routed again in a session of its own
  [INFO FLW-1234] Route session 3 from .../build/eco/slice/objects/asap7/mxs_slice/base/eco_route_from_2.odb
  [WARNING FLW-1208] 4 router markers remain after the route, in .../6_eco_route_drc.rpt
  [ERROR FLW-1237] 4 router markers: 239 nets within 2 um of them are routed again in a session of its own
  [INFO FLW-1234] Route session 4 from .../build/eco/slice/objects/asap7/mxs_slice/base/eco_route_from_3.odb
