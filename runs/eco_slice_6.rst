Egress drain ECO of slice build G (runs 13 and 14)
==================================================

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

Run 14 went on from route session 3's database, which was kept on disk:
``make eco-slice-finish
ECO_SLICE_ROUTED=build/eco/slice/objects/asap7/mxs_slice/base/eco_route_from_3.odb
ECO_SLICE_CONTINUE=20`` at 7d73b7f (12:22 to 13:09, 6 threads) routed on
in one session that kept every wire. It stayed at 4 violations in each of
its 20 rounds and left 4 markers. On its extraction: setup -40.1 ps at SS
(TNS -3,588.4 ps), hold +31.7 ps at SS and +0.1 ps at FF, no slew pin;
after the swap pass, setup +0.6 ps at SS, hold +0.4 ps at FF and +17.8 ps
at TT. The finish wrote the stage's input hash.

``make eco-slice-closed`` then found the stage's inputs unchanged and ran
its mend and window steps (13:09 to 14:48, 7 threads):

- the mend (``eco/mend_paths.tcl eco/port_holds.tcl``, 20 rounds): on the
  finish's parasitics, setup -9.3 ps at SS and hold +0.4 ps at FF. No cell
  lay far off a failing setup path (0 moved on 14 paths). Nine port hold
  chains moved their second buffer to the branch with the least hold
  slack (``ingress_data[0]`` to ``[7]`` and ``ingress_last``); the chains
  on ``cfg_egress_enable[0]`` to ``[4]`` and ``scan_in[0]`` and ``[1]``
  have no port buffer behind them and stayed. Its repair reached setup
  +2.2 ps at SS and hold +8.9 ps at FF, and its route (155 nets) went
  591, 58, 24, 12, 7, 7 and then 4 in each later round, to 4 markers.
  After its swap pass (1 cell): setup +1.5 ps at SS, hold +1.3 ps at FF.
- the window route (98 nets within 1 um of the 4 markers, 20 rounds):
  1,093, 76, 33, 21, 21, 8, 8, 7, 7 and then 6 to the end, so 6 markers,
  two more than it started from. After its swap pass: setup +1.1 ps at
  SS, hold +2.8 ps at FF and +17.8 ps at TT, no slew pin.

The 6 markers all lie at memory edges: M4 spacing and end-of-line
spacing between ``g_bank[0]``'s east edge and ``_01956_`` at (46.29, 90.43)
um and ``eco_net_633`` at (46.29, 92.74) um, M2 and M3 spacing between
``g_bank[1]``'s north-east corner and ``net5369`` at (55.29, 94.80) um
(the spot of run 11c's three), and M4 spacing between ``g_bank[1]`` and
``net5538`` at (55.24, 61.30) um. The mend's result with 4 markers is kept
as ``window_from_fill.odb``; it was not signed off.

The ECO raised the slice's mean register clock arrival at SS from 274.8
to 302.4 ps in its views (``mxs_slice_slow_clock.txt``, 2,318 and 2,329
registers). The finish's swap pass did it: from setup -40.1 ps at SS it
swapped 199 cells on the failing paths to faster twins and 14 clock cells
to slower ones (12 in its first round), delaying the capture clock of
those paths. A probe with sta on both results' own parasitics (slow
Liberty, func constraints, ``arrival_max_rise`` at each register clock
pin) finds 12 of the 375 clock cells LVT in place of SLVT (among them
``clkbuf_0_u_free_list.free_clk``, ``clkbuf_0_u_fanout.count_clk`` and
six pads and taps), and the arrival later by 66.6 ps at ``free_q``, 50.8
ps at ``held_data_q``, 51.9 ps at ``egress_data``, 44.5 ps at the CRC,
43.9 ps at ``beat_data`` and 35.4 ps at the fanout counters, on
registers that the patch does not touch; the mean rose from 284.9 to
312.4 ps on that measure. The frozen top with this run's views starts the top's ECO at setup
-35.8 ps at SS and hold -29.1 ps at FF; its failing setup endpoints are
the slices' ``ingress_valid`` pins, behind a hold buffer (``hold6315``)
that this run's repair put between that port and its port buffer, which
the mend's ``eco/port_holds.tcl`` does not move (it moves chains of two
or more) (``runs/eco_top_6.rst``).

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
  (the stop; make eco-slice-finish ... ECO_SLICE_CONTINUE=20 from session 3's database)
  [WARNING FLW-1208] 4 router markers remain after the route, in .../6_eco_route_drc.rpt
  [INFO FLW-1220] after swap, slow setup: worst slack 0.6 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after swap, fast hold: worst slack 0.4 ps, total negative slack 0.0 ps
  (make eco-slice-closed: mend)
  [INFO FLW-1431] 0 cells moved onto the failing setup paths of 14
  [INFO FLW-1434] Port hold chains moved: 9
  [INFO FLW-1220] repair, slow setup: worst slack 2.2 ps, total negative slack 0.0 ps
  [INFO FLW-1220] repair, fast hold: worst slack 8.9 ps, total negative slack 0.0 ps
  [WARNING FLW-1208] 4 router markers remain after the route, in .../6_eco_route_drc.rpt
  [INFO FLW-1220] after swap, slow setup: worst slack 1.5 ps, total negative slack 0.0 ps
  (window)
  [INFO FLW-1442] 98 nets pass within 1.0 um of 4 markers
  [WARNING FLW-1208] 6 router markers remain after the route, in .../6_eco_route_drc.rpt
  [INFO FLW-1220] after swap, slow setup: worst slack 1.1 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after swap, fast hold: worst slack 2.8 ps, total negative slack 0.0 ps

Checks on the result
--------------------

- ``make eco-slice-check``: every one of the 3,471 endpoints agrees with
  the new netlist by random patterns (11 added registers renamed or new),
  and the frozen slice differs, as it must (784 changed, 11 added).
- ``signoff run signoff/mxs_slice_eco.toml --only frozen`` first failed on
  8 registers that the repair sized up and legalization moved, and on 5
  names of ``frozen.except`` that matched no change (build E's). The list
  now names the nine of this run (the head_valid registers of VOQs 0, 1,
  3, 4 and 5 and ``match_outputs_q[7]``, SDFHx1 to SDFHx4, and
  ``held_data_q[116]``, ``[118]`` and ``[126]``, SDFHx1 to SDFHx2): most
  moved one to three sites; head_valid of VOQ 0 moved 3.9 um east and 2.7
  um south, of VOQ 5 6.0 um west and 3.0 um north, and
  ``match_outputs_q[7]`` 3.1 um west and one row north. Then frozen
  passes (6 of 6 items).
- ``signoff run signoff/mxs_slice_eco.toml -D eco=build/eco --out
  build/eco/signoff_slice -j 3 --record`` (15:00 to 15:37)::

    SIGNOFF FAIL mxs_slice_eco (not signed off): 27 passed; failed: equiv, routing; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_throughput_pct=100 ... bench_idle_latency_cycles=20 bench_drain_left_cells=0 ... synth_cells=16517
             cell_area_um2=2989 wire_length_um=2.1588e+05 power_mw=56.02 setup_slack_ns=0.00108 hold_slack_ns=0.002827

  Slack passes (36 of 36: setup +1.1 ps, hold +2.8 ps at worst over the
  corners), as do frozen, DRC, LVS, electrical, IR drop (0.441% against
  0.6%), the bench (``drain_left_cells`` 0, throughput 100%), gate-level
  simulation, coverage and mutants. Routing fails on the 6 markers above.
  The equivalence check's ``tool:`` row was tried again: it leaves the
  same 32 ``u_crc.term_q`` next states undecided (5 of 6 items), while
  the stage's own cone proof found the pairs equal (functional reduction
  11,615 of 12,942 pairs, BDDs the rest after 242 retries). The rows of
  ``signoff/pending`` for both were written after this run.
- Scan shift through the ECO's chains (``scripts/scan_shift.py --level
  mxs_slice`` on the result's netlist and ``scan_chains.txt``, the slice
  half of ``make check-scan-shift-eco``)::

    scan_shift: chain 0: scan_out[0] returns scan_in[0] after 1170 cycles, not inverted
    scan_shift: chain 1: scan_out[1] returns scan_in[1] after 1159 cycles, inverted
    scan_shift: PASS mxs_slice: 2 chains, 2329 flip-flops shifted and checked

  ``scripts/chain_lengths.py``: chain 0 1,159 to 1,170 flip-flops (+11),
  chain 1 1,159 to 1,159. The top half needs the top's ECO.
- ``make handoff-slice-eco HANDOFF_THREADS=2``::

    handoff check: outline and 623 pins the same as in build/handoff/mxs_slice/frozen/mxs_slice.lef
    handoff check: 12 views of mxs_slice pass

.. image:: eco_slice_final.png

Run 14's result (``flow/mxs_slice/picture.tcl`` on its ``6_final.odb``):
the counter window at the north-west, the banks below it.
