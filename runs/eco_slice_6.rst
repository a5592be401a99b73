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
952, 781, 280) when this record was last written (05:49). It is rerun by
``make eco-slice-closed``, which redoes the stage from the start, since
its input hash is written only at its end. The swap pass, the mend (``eco/mend_paths.tcl
eco/port_holds.tcl``, 20 rounds) and the window route follow in ``make
eco-slice-closed``; none has run yet, and the run has no sign-off.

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
