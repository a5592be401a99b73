Egress drain ECO of the slice: mend of run 10b (run 10c)
=======================================================

Slice ECO run 10b (``runs/eco_slice_2.rst``) left 61 router markers in
the packed window (x 20 to 40 um, y 110 to 130 um), setup -12.9 ps at SS
on 28 endpoints and 17 pins over the 320 ps slew limit, 15 of them at FF
on the free list's scan enable pins. Those pins hang on three scan enable
nets (``net2176``, ``net2183``, ``net2195``), each a BUFx24 RVT with 76 to
86 loads at x 41 to 61 um, y 118 to 124 um; the two at SS are the loads
of ``beat_data[28]``, an INVx8 SLVT.

The mend
--------

``make eco-slice-mend`` (commit 271fb96, the stage's ``ECO_MEND`` branch
of ``eco/stage.tcl``) starts from a routed and filled result of the
stage: it keeps that result as ``mend_from.odb`` and ``mend_from.spef``,
takes the fillers out, runs the stage's repair on those extracted
parasitics (slew by sizing, then a load split where no size serves;
setup by sizing and threshold swaps alone; hold), routes the changed nets
in one route session that keeps every other wire and starts from the
markers that the database has (``ECO_ROUTE_SESSIONS=1``,
``DETAILED_ROUTE_END_ITERATION=30``), then runs the swap pass, report
and GDS. The nets with markers keep their wires: run 10's second route
session, which took them off, went from 373 markers to 4,984.

Run 10c: ``make eco-slice-mend ECO_DIR=build/eco_c ECO_SLICE_THREADS=8``
from a clean worktree of commit b12a8a0, in ``build/eco_c/slice``, a copy
of run 10b's folder (14:33 to 16:15). A first start on 4 threads (commit 271fb96) beside
the top's ECO stage was stopped by the memory guard at 2 GB free in its
12th round (119 markers) and is not used. The log::

  [INFO FLW-1220] routed, slow setup: worst slack -12.9 ps, total negative slack -174.8 ps
  [INFO FLW-1221] routed: 17 pins over the slew limit
  [INFO FLW-1203] Slew round 0: 7 nets over 288 ps, 3 drivers sized up
  [INFO FLW-1211] Split the 76 loads of net net2176 into 5 groups
  [INFO FLW-1211] Split the 86 loads of net net2183 into 5 groups
  [INFO FLW-1211] Split the 78 loads of net net2195 into 5 groups
  [INFO FLW-1211] Split the 5 loads of net beat_data\[28\] into 2 groups
  [INFO FLW-1212] Sized _15262_ from INVx8_ASAP7_75t_SL to INVx13_ASAP7_75t_SL for the 22 um trunk of net beat_data\[28\]
  [INFO RSZ-0051] Resized 54 instances: 26 up, 0 up match, 0 down, 28 VT
  [INFO FLW-1220] repair, slow setup: worst slack 5.1 ps, total negative slack 0.0 ps
  [INFO FLW-1221] repair: 0 pins over the slew limit
  [INFO FLW-1314] Repair: 48 nets routed again
  route, 31 rounds: 2143, 665, 472, 315, 255, 231, 182, ..., 55, 55, 35, 34, 34, 34
  [WARNING FLW-1208] 34 router markers remain after the route
  [INFO FLW-1220] after, slow setup: worst slack -29.7 ps, total negative slack -149.9 ps
  [INFO FLW-1221] after: 1 pins over the slew limit
  [INFO FLW-1392] 13 cells swapped faster and 3 clock cells slower for setup, 0 drivers faster for slew
  [INFO FLW-1220] after swap, slow setup: worst slack -13.8 ps, total negative slack -44.5 ps
  [INFO FLW-1220] after swap, fast hold: worst slack 10.7 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after swap: 1 pins over the slew limit
  [INFO FLW-1223] after swap: SL 3789 cells, 16.8%

Against run 10b: router markers 61 to 34, slew pins 17 to 1, setup at SS
-12.9 to -13.8 ps with the total from -80.6 to -44.5 ps, hold at FF
+10.4 to +10.7 ps. The repair met setup on the old wires (+5.1 ps); the
route of its 48 nets and the router's rounds in the window took 34.8 ps
of it back, and the swap pass 15.9 ps of that again.

.. image:: eco_slice_mend.png

Run 10c's placement with its 34 router markers as black squares
(``openroad -python flow/mxs_slice/image.py`` on its ``6_final.odb`` and
``6_eco_route_drc.rpt``): 31 of them in x 20 to 40 um, y 105 to 135 um,
the fanout counter block (cyan) above the VOQ column's top memory, one at
(44.7, 123.4) um beside it, one at (46.3, 83.7) um in the channel east of
the column and one at (55.2, 45.2) um. By kind: metal spacing 16, shorts
7 (VDD to a signal net in five), end-of-line keep-out 6, end-of-line
spacing 3, cut spacing 2; on M2 4, M3 16, M4 7, M5 5, V4 2.

Sign-off
--------

``signoff run signoff/mxs_slice_eco.toml -D eco=build/eco_c --out
build/eco_c/signoff_slice`` at commit b12a8a0 first gave SIGNOFF FAIL on
frozen: the mend's slew repair had sized ``u_buffer.held_data_q[117]``
(SDFHx1 to SDFHx2, net ``_02460_``) and legalization put it one row up,
0.54 um. ``frozen.except`` names that register with its reason (a pattern
with ``?`` for the brackets matched nothing, since the check reads the
name with its escapes; ``*117*`` does), and the same command then gave::

  SIGNOFF OPEN mxs_slice_eco (not signed off): 22 passed; open: equiv, routing, drc, lvs, slack, electrical, goals, record; not applicable: antenna, rebuilt, levels, faults

Passed among others: frozen (5,794 cells added, 3,377 removed, 665
resized, 13 moved), bench (drain_left_cells 0, throughput 100%, idle
latency 20 cycles), gatesim, mutants, coverage, macros, power (55.6 mW)
and IR drop (0.447%). Open, each a row of ``signoff/pending``::

  routing     34 router markers (run 10b: 61)
  drc         9: M4.AUX.3 6, M5.S.2 2, V4.S.1-2-3 1, at (33.9 to 39.4, 122.1 to 123.9) um (run 10b: 10)
  lvs         2 shorts: VDD to _02399_, eco_net_1211 and eco_net_1259; _00829_ to eco_net_5037 (run 10b: 7)
  slack       setup -13.8 ps at SS, drain_next_q[1] to free_count[5]; 7 of 5,470 endpoints, 44.5 ps in all (run 10b: 28, 166 ps); hold +10.7 ps at FF, +15.1 at TT, +25.5 at SS
  electrical  1 pin over the slew limit at every corner: slew_split6682/A, 424.1 ps at SS (run 10b: 17)
  equiv       the CRC registers' next state undecided, as in runs 10 and 10b (a tool: row)
  goals       setup_slack_ns -0.0138
  record      no runs/signoff.csv row

The one slew pin is the mend's own: the split of ``beat_data[28]`` put
its far group's buffer ``slew_split6682`` at (53.3, 58.3) um and its
repeater ``slew_split6683`` at (92.7, 58.3) um, and the wire between
them crosses two VOQ memories. ``make eco-slice-check ECO_DIR=build/eco_c
ECO_SLICE_SYNTH=build/eco/slice_synth`` (b12a8a0): every one of the 3,471
endpoints agrees with the new netlist (``cones: PASS``), and the frozen
slice differs from it, as it must.

Not done
--------

* Run 10c is not under the top: top ECO run 4 (``runs/eco_top_3.rst``)
  was built on run 10b's views and was under way when the mend ran.
* The 34 markers in the window, the setup miss on the free count paths
  and the one slew pin are not fixed. The window's cause, the copied
  fanout counter cones packed to 73 to 76% of the rows, stands; spreading
  them (``runs/eco_slice_1.rst``, placement trials) cost 7 to 9% of wire
  and was not taken.
* A ``make eco-slice`` from scratch gives neither run 10b nor 10c: each
  is run 10's first route session followed by ``eco-slice-finish
  ECO_SLICE_CONTINUE=30`` (6 threads) and, for 10c, ``eco-slice-mend``
  (8 threads).
