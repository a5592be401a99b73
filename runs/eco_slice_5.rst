Egress drain ECO of the slice: the counters placed again with their cones (run 11)
==================================================================================

Runs 10 to 10d (``runs/eco_slice_1.rst`` to ``eco_slice_4.rst``) kept
every register of the frozen slice where it was, so the 5,032 copied
gates of the changed fanout counter cones were placed beside the 512
counter flip-flops that they feed, above VOQ memory 7, and packed the 5 um
bins there to 73-76% (frozen slice: 55-62%). The route of the whole slice
kept hundreds of markers there, and the mends that followed never cleared
the last ones. Run 10d's result was on a machine that has since been
replaced, and ``make eco-slice`` from scratch reproduced none of runs 10b
to 10d, so run 11 starts from the frozen slice of build E
(``runs/top_route_5.rst``).

Run 11 was started from a clean worktree of commit b296a59 on 6 threads
(``make eco-slice ECO_SPREAD_WINDOW="10 95 65 139.5"
ECO_SPREAD_REGISTERS="u_fanout.count_q*"``, first with ``ECO_PLACE_ONLY=1``
to judge the placement at global route, then ``make eco-slice-resume
ECO_SLICE_FROM=patched_raw`` with the same settings for the rest).

The change: the counters move with their cones
----------------------------------------------

``eco/stage.tcl`` now keeps the patched database before its placement
(``patched_raw.odb``) and, with ``ECO_SPREAD_WINDOW`` set, places again,
together with the patch's new cells, the cells of the frozen slice inside
the window that the frozen check already lets move (numbered gates, hold
and placement buffers) and the registers that ``ECO_SPREAD_REGISTERS``
names. The drain changes the input of every fanout counter, so the 512
counter registers are placed again with their new cones; their places
are the only new exception in ``signoff/mxs_slice_eco.toml`` (``[frozen]
except`` adds ``u_fanout.count_q*``, with its reason). Clock cells, clock
gates, memories, ports and every other register keep their places.

The synthesis, proof and patch repeated run 10's exactly (5,043 cells
added, 3,377 removed, 7,261 nets touched; every one of the 3,471
endpoints agrees with the new netlist after the patch). The placement::

  [INFO FLW-1330] Global placement of the new cells with 3657 cells of the frozen slice
  [INFO FLW-1318] Wire length, half perimeter: 134120 um frozen, 158212 um patched and legalized
  [INFO FLW-1420] after the placement: 90 bins of 5 um in the window, 3 over 66%, fullest 73.9%

Against run 10 (same patch, new cells alone placed, the counters fixed):
wire 157,639 to 158,212 um (+0.4%); in x 10 to 65 um, y 95 to 139.5 um,
3 bins over 66% where run 10d's mend window had 32 (fullest 82.8%). The
global route of the whole slice had no overflow (26.46% of the
resources; run 7 of the earlier placement: 26.0%).

Route and repair
----------------

The route of the whole slice (17 rounds) against run 10's::

  run 11: 11156, 4088, 3448, 873, 548, 372, 272, 223, 205, 147, 82, 32, 26, 26, 5, 5, 5
  run 10: 14388, 6608, 6804, 2979, 2129, 1812, 1446, 1343, 1204, 960, 731, 570, 520, 408, 387, 352, 350

On its extracted parasitics (``patched``): setup -131.8 ps at SS (run 10:
-145.1 ps), hold +37.1 ps at SS and +3.3 ps at FF, 176 slew pins. The
repair on those parasitics (slew, setup by sizing, hold) gave setup +0.4
ps, hold +8.0 ps at FF, no slew pin, and routed 398 nets again in route
sessions: the first ended with 7 markers, the next two stopped with
DRT-1231 on pins of ``g_voq[7].u_voq.next_q[17]/SE`` and
``u_fanout.count_q[436]/SI`` (their nets' wires were taken off in the
next session), and the last ended with 5 markers, all spacing between
wires and the edge of buffer memory ``g_bank[1]`` at x 55.29 um (y 26.9,
64.6 and 94.8 um). After that route: setup -86.7 ps at SS, hold +8.6 ps
at FF, 3 slew pins; after the threshold swap pass setup -53.2 ps on 6
endpoints (TNS -87.1 ps), hold +9.0 ps at FF, no slew pin.

The worst path (report_checks on the result): ``u_scheduler.drain_next_q[1]``
to the free list's clock gate enable, as in run 10d, with the buffer
``eco_cell_750`` placed at (15.4, 32.9) um, 60 um below the gates on
either side of it on the path, (33.5, 96.7) and (48.0, 87.2) um, drawn
there by two other loads of its net: 124.6 ps for the last gate and its
wire.

Mend with the failing paths straightened (run 11b)
--------------------------------------------------

``eco/mend_paths.tcl``, a mend edit (``make eco-slice-mend
ECO_MEND_EDITS=eco/mend_paths.tcl ECO_MEND_ROUNDS=20``, commit afdf361,
7 threads): on each path that misses setup at SS, a movable cell whose
place adds more than 10 um to the way from its driver to its load on the
path goes to the middle of the two; the mend's repair, legalization and
route of the changed nets follow::

  [INFO FLW-1430] eco_cell_750 moved to (41.3, 92.1) um on the path to u_free_list.u_gate_free.u_icg/ENA, 146.2 um of detour
  [INFO FLW-1431] 5 cells moved onto the failing setup paths of 12
  [INFO FLW-1314] Repair: 40 nets routed again

The mend's route (one session that keeps every wire, 20 rounds)::

  4408, 1392, 964, 569, 377, 329, 240, 209, 158, 149, 56, 19, 12, 12, 7, 7, 7, 7, 7, 7

After it, on its own extraction: setup -0.4 ps at SS, hold +11.7 ps at
FF, no slew pin; after the swap pass (1.4 minutes) setup +3.3 ps at SS,
hold +11.9 ps at FF and +15.9 ps at TT, no slew pin, 16.1% of the cells
SLVT, mean register clock arrival 257.5 ps (frozen slice: 251.3 ps).

.. image:: eco_slice_spread.png

Run 11b's placement (``openroad -python flow/mxs_slice/image.py`` on its
``6_final.odb``; colours as in ``eco_slice_place.png``): the fanout counter
flip-flops (cyan) now lie among their cones over x 15 to 55 um, y 100
to 139 um, where run 10 kept them in a solid block with the cones packed
below it.

Sign-off of run 11b
-------------------

``signoff run signoff/mxs_slice_eco.toml -D eco=build/eco_11b`` on a
copy of the mend's result, at the files of afdf361 with the pending rows
of run 10d::

  SIGNOFF FAIL mxs_slice_eco (not signed off): 22 passed; failed: frozen, drc, lvs, slack, goals; open: equiv, routing, record
  figures: ... bench_drain_left_cells=0 ... synth_cells=16213 die_area_um2=16482 cell_area_um2=2962.0
           wire_length_um=2.1075e+05 power_mw=55.602 ... setup_slack_ns=0.003267 hold_slack_ns=0.009145

DRC, LVS, slack and the setup goal failed only because run 10d's pending
rows for them had nothing left under them: each now passes (setup +3.3
ps, hold +9.1 ps at worst over the corners; no DRC finding; LVS clean),
and the rows are removed. Frozen failed on five registers that the repair
sized up (SDFHx1 to SDFHx2 or SDFHx4) and legalization shifted one to
three sites west (``g_voq[4].u_voq.head_valid``,
``u_buffer.held_data_q[125]``, ``u_ingress.finish_bitmap_q[4]`` and
``[6]``, ``u_scheduler.match_outputs_q[1]``), and on run 10d's exception
for ``beat_data[28]``, which matches no change here; ``frozen.except``
now names the five, with the reason, in place of that one. Routing
stays open on the 7 markers at the memory edges, equivalence on the CRC's
undecided next states (its ``tool:`` row), and the record. IR drop
0.448%, power 55.6 mW (frozen slice: 0.447%, 55.3 mW), wire 210,754 um
(frozen 176,999 um), cell area 2,962.0 um\ :sup:`2` (frozen 2,714.3).

With those rows removed and the five registers listed, ``--only
frozen,slack,goals,lvs,drc,routing`` on the same result: slack (36 of 36),
LVS and DRC pass, routing is open on its row; frozen failed once more,
since the first listing wrote the registers' names with ``?`` for the
brackets, which matched nothing, and goals could not run without the
bench's and size's figures in a partial run. With ``*`` in the names,
``--only frozen`` passes (6 of 6 items).

Route around the last markers (run 11c)
---------------------------------------

``make eco-slice-window ECO_SLICE_THREADS=7`` (commit afdf361):
``eco/window_nets.tcl`` lists every net with a wire within 1 um of one
of the 7 markers (155 nets) and one route session takes their wires off
and routes them in up to 20 rounds::

  [INFO FLW-1442] 155 nets pass within 1.0 um of 7 markers
  route: 1407, 187, 119, 103, 63, 62, 62, 27, 27, 14, 13, 13, 6, 6, 3, 3, 3, 3, 3, 3

Three markers are left, all at the north-east corner of ``g_bank[1]``:
M2 and M3 spacing between ``_02477_`` and the memory at (55.32, 94.80)
um, and M4 spacing between ``beat_pointer[3]`` and its edge at (55.26,
91.50) um. ``_02477_`` is a frozen net from ``u_buffer.held_data_q[115]``
at x 95 um to NAND2 gates at x 52 um, at y 83 um: its route goes round
the memory's corner rather than over it. After the swap pass: setup
+3.4 ps at SS, hold +11.7 ps at FF and +15.9 ps at TT, no slew pin.

Its sign-off (``signoff run signoff/mxs_slice_eco.toml -D
eco=build/eco_11c`` on a copy of the result, files of 819b181)::

  SIGNOFF OPEN mxs_slice_eco (not signed off): 27 passed; open: equiv, routing, record; not applicable: antenna, rebuilt, levels, faults
  figures: ... bench_drain_left_cells=0 ... cell_area_um2=2962.0 wire_length_um=2.1078e+05 power_mw=55.602
           ... setup_slack_ns=0.003448 hold_slack_ns=0.009018

Frozen, slack (setup +3.4 ps, hold +9.0 ps), DRC, LVS, electrical,
bench (``drain_left_cells`` 0, throughput 100%, idle latency 20
cycles), gate-level simulation, mutants, coverage, power (55.6 mW) and IR
drop (0.449%) pass. Open: routing (the three markers), the equivalence
check's ``tool:`` row (the CRC's 32 undecided next states, as before) and
the record. A second route round the markers, 2 um wide (203 nets; make
eco-slice-window ECO_WINDOW_MARGIN=2.0 on run 11c's result, run 11d),
ended with the same 3 after its 20 rounds (1320, 273, 143, 84, 72, 72,
30, 30, 10, 8, 8, 5, 5, 3, 3, 3, 3, 3, 3, 3), so run 11c stands as the
slice's ECO result; run 11d's was not signed off. Those three need the
route of ``_02477_`` taken over the memory rather than round its corner,
or the cells at the corner moved; neither was tried.

Hand-off views of run 11c
-------------------------

``make handoff-slice-eco ECO_DIR=build/eco_11c`` (scripts of 7c397c3)::

  handoff check: 12 views of mxs_slice pass

Not done or not checked
-----------------------

* The top's ECO has not been run on run 11b's views; the last top ECO
  run (run 5, ``runs/eco_top_4.rst``) was on slice run 10d, on the
  replaced machine. Flat timing after the ECO therefore has no run on
  these builds either.
* ``make eco-slice-closed`` (the stage, the mend with
  ``eco/mend_paths.tcl`` and the route around the markers, with the
  settings and thread counts of runs 11 to 11c) has not been run as one
  command: run 11 was the stage to its placement trial, then resumed from
  its patched database before placement with the same settings.
* In-place rectification (``eco/cones.py --rectify``, ``make
  ECO_RECTIFY=1``, commit 9fb1c05) was tried on run 11's two netlist dumps
  with a scratch script that repeats the cone tool's steps (not kept):
  611 routed gates change in place (916 inputs moved), 4,375 cells are
  copied and 2,716 removed, against 5,032 and 3,377 without it, and the
  patched netlist agrees with the new one at all 3,471 endpoints. It
  leaves the patch's size nearly as it was, since the new synthesis maps
  the counters' read and update logic to other gates than the frozen
  slice's (the frozen counter bits feed NOR2 and NAND2 gates, the new ones
  AO21 and OA211), so it is off by default and no run used it.
