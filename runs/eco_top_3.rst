Egress drain ECO of the top: run 4 on slice ECO run 10b
======================================================

Top ECO run 3 (``runs/eco_top_2.rst``) was built on slice ECO run 10's
views and failed sign-off's frozen, macros, electrical, rebuilt, drc,
levels and record checks. Run 4 puts slice run 10b (``runs/eco_slice_2.rst``)
under the top, in the ECO folder ``build/eco_b``, with three fixes found on
run 3's result first.

Causes found on run 3
---------------------

* macros: sign-off compares the slice master in the top's final database
  with the LEF given for the slice. The stage reads the frozen top's
  database, which keeps the master that the frozen top was read with; the
  ECO'd slice's abstract has its obstructions from y = 0.709 to 138.419 um
  where the frozen one has 0.757 to 138.299 um, on M1 to M5 and the six
  threshold implant layers (the 11 differences). From commit 1dce08b the
  stage reads the ECO'd slice's LEF into a library of its own, swaps the
  eight slice instances to that master and destroys the old one
  (``relink_macro_view`` in ``flow/mxs_slice/eco_procs.tcl``), before the
  patch, so that the repair and the route see the new abstract.
* electrical: the four pins over the slew limit were the split buffers of
  the repair's load split on the 390 um ``stat_voq_busy`` nets, which run
  from a slice pin to both the register bridge (y = 465 um) and the
  spine's new drain logic (y = 89 um). One repeater halfway left 192 um of
  wire to a BUFx4f (``slew_split28284/A``, 399.3 ps at SS) and 200 um of
  trunk to a BUFx12f (``slew_split28344/A``, 351.3 ps). From commit
  d8d3007 a far group gets a chain of repeaters at most 60 um apart.
* frozen: the 94 placement changes are cells that the repair sized (59
  hold buffers, 3 last-pass hold buffers, 30 port input buffers and 2
  numbered spine gates, from BUFx2 to BUFx3 or BUFx6f SLVT and the like),
  each legalized at most 1.4 um from its place. ``signoff/mxs_top_eco.toml``
  lists ``hold*``, ``input*`` and ``*/_*_`` with that reason, and no longer
  the names that matched nothing (``_*_``, ``place*``). A trial of the
  frozen and rebuilt checks alone on run 3 (``--only frozen,rebuilt``,
  ``build/eco/so_frozen_try``) passed both.
* rebuilt: the bump list is written by the frozen top's floorplan stage
  (``build/top``); its post-route stage, which the ECO starts from, does
  not copy it. The check now reads it there.
* drc: the 48 M4 findings and the M5 and V4 findings lie at the same
  place of four slice instances, (33.7, 122.6) um and (40.0, 121.3) um in
  the slice's own coordinates (``u_slice_6`` and ``u_slice_7`` at y = 540
  um of the top, ``u_slice_1`` and ``u_slice_4``), inside the packed window
  of slice run 10 (x 20 to 40 um, y 110 to 130 um), whose own sign-off has
  the same rules failing there. They are the slice's, not the top's wiring.

Run 4
-----

``make eco-top ECO_DIR=build/eco_b`` from a clean worktree of commit
d8d3007 (6 threads, 12:48 to 14:04, nothing over 10 GB beside it): the
slice views from run 10b's database (``eco-top-views``), the patched
spine resynthesized, the stage, its repair route session, the swap pass,
report and GDS. Its log::

  [INFO FLW-1403] Linked 8 instances of mxs_slice to the view in .../build/eco_b/top_views/mxs_slice.lef
  [INFO FLW-1220] frozen, slow setup: worst slack -59.0 ps, total negative slack -4035.2 ps
  [INFO FLW-1306] Patch: 35 cells added, 6 removed, 124 nets touched, 6 nets dropped
  [INFO FLW-1318] Wire length, half perimeter: 554787 um frozen, 564475 um patched and legalized
  patch route: 2942, 118, 60, 10, 10, 0 markers
  [INFO FLW-1220] patched, slow setup: worst slack -281.5 ps, total negative slack -4022.9 ps
  [INFO FLW-1220] repair, slow setup: worst slack -29.5 ps, total negative slack -139.4 ps
  [INFO FLW-1220] repair, fast hold: worst slack -0.2 ps, total negative slack -0.2 ps
  [INFO FLW-1314] Repair: 693 nets routed again
  repair route: 13068, 901, 393, 69, 0 markers
  [INFO FLW-1209] No router marker after the route
  [INFO FLW-1220] after, slow setup: worst slack -111.1 ps, total negative slack -354.8 ps
  [INFO FLW-1220] after, fast hold: worst slack 7.2 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after: 0 pins over the slew limit
  [INFO FLW-1391] Swap round 1: 63 failing endpoints, 65 of 304 cells on their paths to faster twins, 3 clock cells to slower, setup at SS -17.6 ps, total -108.7 ps
  [INFO FLW-1391] Swap round 3: 8 failing endpoints, 0 of 22 cells on their paths to faster twins, 0 clock cells to slower, setup at SS -17.6 ps, total -106.0 ps
  [INFO FLW-1220] after swap, slow setup: worst slack -17.6 ps, total negative slack -106.0 ps
  [INFO FLW-1220] after swap, fast hold: worst slack 7.3 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after swap: 0 pins over the slew limit
  [INFO FLW-1223] after swap: SL 924 cells, 3.3%

The repeater chains took the slew pins from 4 (run 3) to 0. The eight
endpoints left are the slices' ``ingress_valid`` pins. Read with the
stage's own timing (``report_checks`` on 6_1_fill.odb and eco.spef)::

  ingress_valid[1] (in)                 550.0 ps input delay after 602.9 ps of clock
  input1082/Y (BUFx6f_ASAP7_75t_SL)      17.7
  hold_last_428231/Y (BUFx6f_ASAP7_75t_SL) 16.7
  u_slice_1/ingress_valid               arrival 1190.2, required 1172.6 (slice clock pin 1401.3, uncertainty 70, setup 158.7)

The top's part is two buffers (34.4 ps). The cause is the slice's view:
its setup at ``ingress_valid`` at SS is 112.0 ps in the frozen slice's
Liberty (``build/top/slice``), 155.5 ps in run 10's and 155.7 ps in run
10b's, and its hold 98.8, 50.5 and 88.8 ps. Inside the slice (run 10b's
database, the same timing) the longest path from ``ingress_valid`` runs
through three hold buffers (107.2 ps) to the ingress stamp gate's enable
through the patch's AND5x2 (58.2 ps), ``u_ingress.u_gate_stamp.u_icg/ENA``,
whose clock arrives at 140.6 ps, 121 ps before the slice's mean; the
shortest reaches ``u_ingress.beat_valid`` through the same hold buffers.
Run 10b's swap pass took clock cells above failing registers to slower
twins, which raised the hold requirement at the pin by 38 ps, and the
top's hold repair met it with the buffer above; with run 10's views run 3
met both. At the top the window at these pins is closed both ways: setup
-17.5 ps at SS, hold +7.5 ps at FF on the same pins (sign-off below). The
fix is in the slice: a shorter enable cone of the stamp gate, or a later
clock at that gate.

Sign-off
--------

``signoff run signoff/mxs_top_eco.toml -D eco=build/eco_b --out
build/eco_b/signoff_top`` (commit b12a8a0)::

  SIGNOFF FAIL mxs_top_eco (not signed off): 23 passed; failed: frozen, macros, slack, electrical, rebuilt, goals; open: drc, levels, record; not applicable: antenna, faults

Frozen, macros, electrical and rebuilt, each a failure of run 3, now
pass every item and fail only on their ``signoff/pending`` rows, which
nothing under them fails any more; the rows are removed. Passed among
others: equiv, bench (drain_left_cells 0, throughput 100%, idle latency 20
cycles), gatesim, mutants, coverage, LVS, routing (0 violations), IR
drop (1.65%, 11.6 mV at u_slice_7), power (454.0 mW) and clocks; hold
+26.6 ps at SS, +12.4 ps at TT and +7.5 ps at FF. Failed or open::

  slack     setup/func/SS: -17.5 ps, ingress_valid[1] to u_slice_1/ingress_valid; 8 of 7,760 endpoints miss, by 105.1 ps in all
  goals     setup_slack_ns -0.0175 (at least 0)
  drc       20 findings on M4 (12 M4.AUX.3, 4 M4.S.1, 4 M4.S.2) at (200.3, 540.1) um and (92.8, 545.2) um, in u_slice_7 and u_slice_6 at the slice's (33.7, 122.6) um (run 3: 48 on M4 and 12 on M5 and V4)
  levels    build/eco_b/signoff_slice/report.json says OPEN (slice run 10b)
  record    runs/signoff.csv has no row for mxs_top_eco

Flat timing
-----------

``make check-flat-eco ECO_DIR=build/eco_b`` (commit b12a8a0; both ECO
sign-off runs' netlists and parasitics, joined across the slice pins)::

  func, slow:        setup wns -12.9 tns -648.2 violations 145; hold wns 14.8
  func, fast:        setup wns 232.3; hold wns 3.5
  func, typical:     setup wns 150.7; hold wns 4.5
  scan_shift, fast:  hold wns -2.3 violations 1 (scan_in[17] to the core reset synchronizer)
  skew request paths 160 min 2.7 max 43.4; grant paths 128 min -42.6 max -2.5 (30.0 ps target)
  insertion worst 646.9 limit 595.0 (slice registers up to 646.9 ps, spine up to 627.8 ps)

The setup miss is slice run 10b's own (``drain_next_q[1]`` to
``u_free_list.free_count[5]``, -12.9 ps) in all eight slices; run 3 on
slice run 10 had -62.2 ps on 4,385 endpoints. Flat, the ``ingress_valid``
paths into the stamp gate are the worst setup paths at FF (+232.3 ps) and
TT (+150.7 ps); whether any of them is among the 145 endpoints that miss
at SS was not read (the report lists the worst three). The slices' latest registers
(646.9 ps) are later than run 3's (634.8 ps): run 10b's swap pass took
clock cells to slower twins, which also widened the request and grant
skews (32.8 and -31.0 ps on run 3).

