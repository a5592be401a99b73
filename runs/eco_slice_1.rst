Egress drain ECO of the slice
=============================

The drain changes the slice's scheduler (``eco/rtl.patch``), and the
frozen routed slice has no spare cells, so the change is made by copying
logic from a new synthesis into the routed database. ``make eco-slice``
applies the patches to a copy (``build/eco/src``), synthesizes the patched
RTL with the slice's own settings (``build/eco/slice_synth``), and
``eco/stage.tcl`` then patches the frozen slice of build B
(``build/flow/slice_eco``), places, repairs and routes it and writes
``6_1_fill.odb`` in ``build/eco/slice``, which the flow's ``do-6_report``
and ``do-gds`` finish. Every run here started from a clean worktree of the
commit named, on 6 threads.

Finding the change
------------------

``eco/cones.py`` reads both netlists as ``eco/patch.tcl`` dumps them and
compares every endpoint: each register's D, each clock gate's enable, each
macro input and each output port, with register outputs, inputs and macro
outputs as shared free variables. 65,536 random patterns found 784 of the
3,471 endpoints changed. Patterns alone miss some, because a drain that
decrements one fanout counter needs phase 5, a disabled output and an
8-bit pointer match at once. ABC's functional reduction (``fraig``) is
therefore run on all endpoints together with the candidate nets of the
frozen slice that agree with nets of the new netlist on every pattern
(12,956 pairs, 11,640 proved equal). The 242 pairs that the SAT sweep
leaves open, the CRC's exclusive-or trees among them, are tried again one
at a time as BDDs. Any pair that is not proved counts as changed, which
costs cells but never function. The proof leaves 994 endpoints changed:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Changed
   * - Fanout counters (``u_fanout.count_q``)
     - 512
   * - Free list bitmap and count (``u_free_list.free_q``, ``free_count_q``)
     - 136
   * - VOQ heads, counts, pointers and flags (``g_voq[*].u_voq``)
     - 312
   * - Scheduler free vector (``u_scheduler.free_q``)
     - 8
   * - Clock gate enables (VOQ head and refill gates, fanout, free list)
     - 18
   * - VOQ memory enables (``ce_in``)
     - 8
   * - Registers added (``u_scheduler.disabled_q``, ``drain_next_q``)
     - 11

Every fanout counter changes because a drain decrements any of them, and
every VOQ head because a drain pops it. The new netlist names two
scheduler buses after other wires, so ``decrement_pointer`` of the frozen
slice is ``req_pointer_q`` there and ``retire_pointer`` is
``read_pointer_q``; the script pairs such buses by trying each pairing
until every register input agrees, and keeps the frozen names.

Patch
-----

The patch copies the new netlist's cone behind each changed endpoint, and
stops wherever a frozen net is proved equal to the net that it needs::

  cones: 968 registers, 18 gate enables and 8 macro inputs changed, 11 registers added
  cones: 5032 cells copied, 1484 nets reused, 1001 pins moved, 3376 dead cells to remove
  [INFO FLW-1306] Patch: 5043 cells added, 3376 removed, 7259 nets touched, 3376 nets dropped
  cones: 3471 endpoints: 0 changed, 0 added, 0 removed

The removed cells are synthesized gates, placement buffers and hold
buffers that only the replaced cones used. The last line is the check of
the patched database against the new netlist with other patterns;
``make eco-slice-check`` repeats it on the final database and requires a
finding on the frozen one. The 11 new registers are ``SDFHx1`` scan
flip-flops. Each takes the clock leaf and scan enable of the nearest scan
register of its clock and joins chain 0 beside the nearest register of
that chain, which then holds 1,170 flip-flops (1,159 before).

Placing the copied cells
------------------------

The placement of the 5,043 new cells decided whether the slice could be
routed again. Half-perimeter wire length of all signal nets, with the
cells of the frozen slice where they were:

.. list-table::
   :header-rows: 1

   * - Placement of the new cells
     - Wire (um)
     - 5 x 5 um bins over 80% full
     - Outcome
   * - Frozen slice, for reference
     - 133,474
     - 4
     -
   * - Mean place of every pin on their nets (run 4)
     - 205,453 as patched
     -
     - global route overflow 51,678
   * - Mean place of their nets of at most 8 pins
     - 170,421 as patched, 173,018 legalized
     -
     -
   * - The same, then global placement of the new cells alone, density 0.75 (run 6)
     - 154,797
     - 23
     - global route without overflow; 6,703 router markers after four rounds
   * - The same at density 0.6 (run 7)
     - 156,196
     - 7
     - global route without overflow (26.0%); detailed route in progress

With every net counted, a copied cell was drawn to the middle of the slice
by its nets of many pins (the decrement pointer, the phase), so that its
2-pin nets to the counter it feeds ran up to 97 um. Counting only the nets
of at most 8 pins keeps each cone near its registers (4 pins gave 316,004
um and 16 gave 187,629 um, so 8 was kept). Global placement of the new
cells alone, every frozen cell locked, then spreads them among the frozen
ones; at a density of 0.75 it packed 23 bins over 80%, where the router
then stood at thousands of markers round after round.

Runs
----

* Run 1 (previous session, uncommitted scripts): stopped in its global
  route when the session ended.
* Run 2 (fa63a62): stopped after its synthesis, since the stage script
  called a procedure (``group_by_place``) from a file that it did not
  source, which would have stopped the repair after routing; the ECO
  procedures now source it.
* Run 3 (6db9368): the global route dropped the clock nets' spacing rule
  from one net after 34 rounds and started its rounds again (GRT-0273), as
  the top's had; stopped. From run 4 on the stage takes the rule off the
  clock nets before the route of the whole slice, and keeps the repaired
  database (``make eco-slice-resume ECO_SLICE_FROM=placed``).
* Run 4 (2e106e3): every wire removed, repair on estimated parasitics
  (slew first, then setup, -32.1 ps at SS after 1,200 iterations, then
  496 hold buffers), global route of the whole slice with an overflow of
  51,678 (frozen slice: none), from the placement above; stopped.
* Run 5 (8429be0): replaced by run 6 before its route, with the global
  placement of the new cells added.
* Run 6 (08c1346): on estimates the repair met setup at SS (+20.1 ps) and
  left hold at FF at -0.6 ps. The global route had no overflow (25.8% of
  the resources, frozen 22.3%), and the detailed route stood at 16,597,
  9,507, 9,480 and 6,703 markers after four rounds of 27 minutes each
  (frozen slice: 7,423, 1,615, 1,187, 101); stopped.
* Run 7 (4f90e0a), density 0.6: on estimates setup +8.4 ps at SS and hold
  +3.9 ps at FF after the repair. Its global route ended with no overflow (26.0% of
  the resources); its detailed route stood at 13,831, 6,459 and 6,224
  markers after its first three rounds, about 20 minutes a round, when the
  session ended; it was stopped there (run 6 at the same point: 16,597,
  9,507, 9,480). Its repaired, unrouted database stays in
  ``build/eco/slice/objects/asap7/mxs_slice/base/placed.odb``; rerun from
  it with ``make eco-slice-resume ECO_SLICE_FROM=placed``, or from the
  start with ``make eco-slice`` (about 35 minutes to the route).

* Run 8 (71e2f65, the scripts of run 7): run 7's repaired database
  resumed (``make eco-slice-resume ECO_SLICE_FROM=placed
  ECO_SLICE_THREADS=8``) beside the top's runs. Its detailed route ran
  its 16 rounds to 207 markers::

    13693, 6522, 6257, 3278, 2125, 1541, 1384, 1146, 930, 651, 344, 315, 284, 247, 227, 209, 207

  The markers are M2 to M4 shorts, spacing and end-of-line rules (54
  shorts, 92 ``Lef58EolKeepOut``, 31 metal spacing), and 160 of them lie
  in one 10 x 10 um window at (30, 120) um, 189 in the 10 x 20 um at
  (30, 110). In the placed database that window holds 1,219 cells, 729 of
  them copied by the patch, on 147.5 of its 200 um\ :sup:`2`: the
  legalization packed the copied cells beside their frozen neighbours
  above VOQ memory 7 and bank 0. After the route, on its extracted
  parasitics: setup -76.6 ps at SS (TNS -12,327.9 ps), hold +34.5 ps at SS
  and +1.2 ps at FF, 79 pins over the slew limit. The repair then reached
  setup +5.0 ps, hold +40.9 / +10.2 ps and no slew miss on those
  parasitics, and took the wires off 207 of its 309 changed nets for the
  incremental route; the nets with markers were not among them. That
  route stood at 4,256, 3,585, 2,791, 2,248, 1,907, 1,552, 1,422, 1,208
  and 920 markers after its first nine rounds, about 8 minutes a round,
  when the session ended and stopped it. Nothing of run 8 after the
  repaired database of run 7 is kept. The next run starts from the
  beginning, ``make eco-slice`` (about 35 minutes to the route, then
  about 2 hours of route on 8 threads), so that the padding below takes
  effect; ``make eco-slice-resume ECO_SLICE_FROM=placed`` would repeat
  run 8 on run 7's placement.

  Fixes for the next run: the copied cells are legalized with a site of
  padding on each side (commit 6b0f904), and the nets with a marker after
  the patch route are routed again with the repair's (commit 433c769).

* Run 9 (worktree of d9adc46, ``make eco-slice`` on 6 threads, then
  8): the first run on a frozen slice that signs off (slice build D,
  ``runs/slice_route_3.rst``), and the first with the padding of 6b0f904
  and the marker hand-over of 433c769. The frozen slice timed at +4.6 ps
  setup at SS and +1.8 ps hold at FF. The patch: 5,043 cells added and
  3,377 removed, 7,261 nets touched; half-perimeter wire 134,120 um frozen,
  157,639 um patched and legalized. On estimates the repair reached setup
  +6.2 ps at SS and hold +3.9 ps at FF with no slew pin. The route of the
  whole slice ran its 16 rounds to 350 markers::

    14388, 6608, 6804, 2979, 2129, 1812, 1446, 1343, 1204, 960, 731, 570, 520, 408, 387, 352, 350

  On its extracted parasitics: setup -145.1 ps at SS (TNS -23,140 ps),
  hold +34.0 ps at SS and +7.7 ps at FF, 84 slew pins. The repair then
  stopped in its first setup repair with ``[ERROR EST-0104] inconsistent
  parasitics state``: the session had estimated parasitics from placement
  for the repair before the route. The repair resumed from the kept routed
  database in a session of its own (``make eco-slice-resume
  ECO_SLICE_FROM=patched ECO_SLICE_THREADS=8``) reached setup +5.1 ps at
  SS, hold +34.4 / +11.0 ps and 2 slew pins, and routed 386 of 421 changed
  nets again, 195 of them the patch route's marked nets; that route stood
  at 13,076, 4,881, 3,809, 2,892, 2,483, 2,272 and 2,094 markers after
  its first seven rounds, about 6 minutes a round beside the top's runs,
  when it was stopped to leave the machine's memory (41 of 47 GB in use)
  and cores to the top's last pass. Nothing after the kept routed database
  ``patched.odb`` is kept. The stage now goes on in a session of its own after a repair
  on estimates (commit 2728692), so ``make eco-slice`` no longer stops
  there; that has not been run.

* Run 10 (worktree of cc640f7, ``make eco-slice ECO_SLICE_THREADS=8``,
  on build D): the synthesis, proof, patch, placement and estimated
  repair repeated run 9's figures exactly (5,043 cells added, 3,377
  removed; setup +6.2 ps at SS and hold +3.9 ps at FF on estimates), and so
  did the route of the whole slice, round for round, to 350 markers, and
  the extracted timing of ``patched.odb`` (setup -145.1 ps at SS, 84 slew
  pins). Its markers lie where run 8's did: 151 of the 293 that the
  report's boxes give are in the 10 x 10 um window at (30, 120) um and 76
  in the one below it, north and east of VOQ memory 7. In the repaired
  placement that 10 x 20 um window holds 858 copied cells, 309 of the
  frozen slice's gates, 103 of its hold buffers and 119 fanout counter
  flip-flops; its 5 um bins are 73 to 76% full, where the frozen slice's
  were 55 to 62%.

  The run was stopped once ``patched.odb`` was written and resumed from
  it with commit 097c935, whose repair route runs in sessions of its own
  (``make eco-slice-resume ECO_SLICE_FROM=patched ECO_SLICE_THREADS=8``).
  The repair gave run 9's figures (setup +5.1 ps at SS, hold +34.4 /
  +11.0 ps, 2 slew pins) and routed 386 of 421 changed nets again. Its
  first session ran 17 rounds::

    12229, 4405, 3524, 2712, 2252, 2016, 1913, 1671, 1587, 1401, 823, 728, 650, 606, 490, 382, 373

  The last rounds ran on one thread for up to 15 minutes each, on the
  one worker over the packed window. Of the 373 markers, 309 have their
  box in the report's usual form; 248 of those are in the two windows
  above and 290 in x 20 to 40 um, y 110 to 130 um, and they are end of
  line keep-out on M2 to M4 (166), shorts on M2 to M4 (73), end of line
  spacing (47) and cut spacing on V3 and V4 (18). The second session, with the
  wires of those markers' 197 nets off, stood at 4,984, 2,272 and 1,926
  markers after three rounds; it was stopped at 03:46 to leave time for
  the top's ECO, and the stage was finished from the first session's
  database with ``make eco-slice-finish`` (commit 5d06978), which fills,
  extracts and writes the result without a further route.

  Placement trials on run 10's repaired database, each judged at global
  route (scripts not kept): global placement of the numbered gates of
  the bins over 70% and of the ring around them at a density of 0.6 cut
  those bins from 75 to 30 but added 9% of wire (160,018 to 173,998 um),
  and its global route was still in its extra rounds against overflow when
  it was stopped; legalizing those
  cells with a site of padding added 7% of wire and left 78 bins over
  70%; partial blockages at 60% over the bins that the frozen cells fill
  did not move the copied cells; global placement of the copied cells
  with three sites of padding took the window back to 55 to 60% for 8%
  more wire (172,562 um), global route overflow 106 and 15,554 markers
  after the first round (350 as placed: 14,388). None was taken.

.. image:: eco_slice_place.png

The placement of run 10's result (``openroad -python
flow/mxs_slice/image.py`` on ``build/eco/slice``'s ``6_final.odb``):
fanout counter flip-flops cyan, free list brown, copied and other
numbered cells grey. The packed window is in the grey and cyan block
above and right of the VOQ column's top memory. The rows east of the free
list, x 60 to 100 um, stay nearly empty: the copied cones are placed next
to the fanout counter flip-flops that they feed, which keep their frozen
places in the cyan block.

Result of run 10 and its sign-off
---------------------------------

``make eco-slice-finish`` (commit 5d06978) on the first repair-route
session's database (``eco_route_from_1.odb``, 373 markers)::

  [WARNING FLW-1372] Finished without a further route from .../eco_route_from_1.odb
  [INFO FLW-1220] after, slow setup: worst slack -62.2 ps, total negative slack -15391.6 ps
  [INFO FLW-1220] after, slow hold: worst slack 34.5 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after, fast setup: worst slack 85.7 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after, fast hold: worst slack 10.4 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after: 17 pins over the slew limit
  [INFO FLW-1222] after: mean register clock arrival 243.9 ps over 2329 registers, with the port driver

``make eco-slice-check``: the result agrees with the new netlist at all
3,471 endpoints (``cones: PASS: every endpoint agrees``, seed 11), and the
frozen slice differs from it (the finding that the check must give).

``make eco-slice-signoff`` (``signoff run signoff/mxs_slice_eco.toml``,
commit 5d06978)::

  SIGNOFF FAIL mxs_slice_eco (not signed off): 22 passed; failed: equiv, routing, drc, lvs, slack, electrical, goals, record
  figures: bench_drain_left_cells=0 synth_cells=16213 die_area_um2=16482 cell_area_um2=2951.6 wire_length_um=2.0919e+05 power_mw=55.614 setup_slack_ns=-0.062195 hold_slack_ns=0.010608

Passed: frozen (outline, pins, pin order and the places of every named
cell kept), bench with ``drain_left_cells`` 0, gatesim, mutants, coverage,
placement, macros, grid, IR drop (0.447%, 3.13 mV, against 0.6%), power
(55.6 mW, frozen 55.3 mW), clocks, corners and the constraint checks.
Failed: routing (373 markers), DRC (32 findings) and LVS (46 shorts), all
in the packed window; setup -62.2 ps at SS on 548 endpoints; 17 slew pins;
the goal on setup; equivalence, which leaves the next state of the 32
CRC registers undecided; and the record, which has no row for the ECO.
Each is a row of ``signoff/pending`` with its figure. Against the frozen
slice (build D): cells 20,165 to 22,564 placed, cell area 2,714.3 to
2,951.6 um\ :sup:`2` (utilization 55.9% to 57.4%), wire 177,027 to
209,194 um, setup +5.8 to -62.2 ps, hold +2.2 to +10.6 ps.

What would close it: the copied fanout counter cones need room that the
frozen window has not got, and the trials above that spread them cost
8% or more of wire. Not tried for want of time: removing the frozen hold
buffers of the window that the new cones no longer need (103 of them
stand there), and routing the window's nets in a session of their own
with the rest fixed.

Not done or not checked
-----------------------

* Run 10's route was stopped after one session of the repair route, so
  its result has 373 router markers; it is not signed off. On the top's synthesized netlist the cone
  comparison finds one changed endpoint and one added register
  (``u_spine/u_clock_control/drained_q``), and then stops, as it should,
  since that netlist has no scan register to take the new one's clock and
  scan enable from.
* The patch replaces 3,376 cells of the frozen slice with 5,043 new ones,
  since every fanout counter, VOQ head and the free list change; the stage
  therefore removes every wire and routes the whole slice again.

