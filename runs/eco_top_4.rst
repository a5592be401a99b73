Egress drain ECO of the top: run 5 on slice ECO run 10d
======================================================

Top ECO run 4 (``runs/eco_top_3.rst``) missed setup by 17.5 ps at the
eight slices' ``ingress_valid`` pins, whose view setup at SS (155.7 ps in
run 10b) came from three hold buffers shared by both branches of the
slice's input buffer. Slice run 10d (``runs/eco_slice_4.rst``) moved two
of them to the branch that needs them: its view's setup at
``ingress_valid`` is 107.8 / 106.2 ps at SS (rise / fall), its hold 93.7 /
98.7 ps at FF and 113.9 / 120.1 ps at SS.

Run 5
-----

``make eco-top ECO_DIR=build/eco_f ECO_TOP_THREADS=6`` from a clean
worktree of commit 48b090f (20:30 to 22:02): the slice views from run
10d's database (``eco-top-views``, one corner a session), the patched
spine resynthesized, the stage, its repair route session, the swap pass,
report and GDS. Slice runs d and e, stopped at 20:45
(``runs/eco_slice_4.rst``), shared the cores until then. Its log::

  [INFO FLW-1403] Linked 8 instances of mxs_slice to the view in .../build/eco_f/top_views/mxs_slice.lef
  [INFO FLW-1220] frozen, slow setup: worst slack -47.3 ps, total negative slack -1715.5 ps
  [INFO FLW-1306] Patch: 35 cells added, 6 removed, 124 nets touched, 6 nets dropped
  [INFO FLW-1318] Wire length, half perimeter: 554787 um frozen, 564475 um patched and legalized
  patch route: 2942, 118, 60, 10, 10, 0 markers
  [INFO FLW-1220] patched, slow setup: worst slack -305.5 ps, total negative slack -1884.4 ps
  [INFO FLW-1220] patched, fast hold: worst slack -10.4 ps, total negative slack -10.4 ps
  [INFO FLW-1203] Slew round 0: 36 nets over 288 ps, 7 drivers sized up
  (29 load splits, stat_voq_busy[*] and eco_net_* nets)
  [INFO FLW-1220] repair, slow setup: worst slack 5.1 ps, total negative slack 0.0 ps
  [INFO FLW-1220] repair, fast hold: worst slack 5.6 ps, total negative slack 0.0 ps
  [INFO FLW-1314] Repair: 434 nets routed again
  repair route: 12279, 684, 309, 85, 0 markers
  [INFO FLW-1209] No router marker after the route
  [INFO FLW-1220] after, slow setup: worst slack -151.2 ps, total negative slack -190.1 ps
  [INFO FLW-1220] after, fast hold: worst slack 10.2 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after: 1 pins over the slew limit
  [INFO FLW-1391] Swap round 1: 27 failing endpoints, 41 of 151 cells on their paths to faster twins, 3 clock cells to slower, setup at SS 0.3 ps, total 0.0 ps
  [INFO FLW-1392] 41 cells swapped faster and 3 clock cells slower for setup, 1 drivers faster for slew
  [INFO FLW-1220] after swap, slow setup: worst slack 0.3 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after swap, fast hold: worst slack 10.2 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after swap: 0 pins over the slew limit
  [INFO FLW-1223] after swap: SL 666 cells, 2.4%

Against run 4: the frozen top on the new views starts at -47.3 ps (run 4:
-59.0), the repair meets setup on the old wires (+5.1 ps, run 4 -29.5),
and the swap pass ends at +0.3 ps with no failing endpoint (run 4: -17.6
ps on 8). The route took the repair's +5.1 ps to -151.2 ps on 27
endpoints with one pin over the slew limit; the swap pass took 41 cells on
those paths to faster twins, 3 clock cells to slower ones and one driver
to its faster twin for slew. Which net made the -151.2 ps was not read.

Sign-off
--------

``signoff run signoff/mxs_top_eco.toml -D eco=build/eco_f --out
build/eco_f/signoff_top`` (commit e6fb596)::

  SIGNOFF FAIL mxs_top_eco (not signed off): 27 passed; failed: slack, goals; open: drc, levels, record; not applicable: antenna, faults

Slack and goals fail only on their ``signoff/pending`` rows from run 4,
which nothing under them fails any more: setup +2.3 ps at SS, hold +10.2
ps at FF, +35.6 ps at SS and +18.7 ps at TT; the rows are removed.
Passed among others: frozen, macros, electrical, rebuilt, equiv, bench
(drain_left_cells 0, throughput 100%, idle latency 20 cycles), gatesim,
mutants, coverage, LVS, routing, IR drop (1.65%, 11.6 mV), power (454.0
mW) and clocks. Open::

  drc       4 M4.AUX.3 at (200.45, 544.63), (200.55, 544.63), (92.51, 544.63) um and one more (run 4: 20 on M4), in u_slice_7 and u_slice_6 at the slice's (33.92, 127.18) and (34.02, 127.18) um: the slice's own two findings; the deck ran on 336 of 1,680 windows
  levels    build/eco_f/signoff_slice/report.json says OPEN (slice run 10d)
  record    runs/signoff.csv has no row for mxs_top_eco

With the two rows removed (this commit), ``signoff run
signoff/mxs_top_eco.toml -D eco=build/eco_f --only
slack,goals,levels,record`` gave::

  PASS  slack        30 of 30 items passed, 175 s
  OPEN  levels       0 of 1 items passed, 0 s
  ERROR goals        2 of 6 items passed, 0 s
  OPEN  record       0 of 1 items passed, 0 s
  figures: period_ns=1.111 setup_slack_ns=0.002313 hold_slack_ns=0.010185

Slack now passes, and so do the setup and hold goals; the four goals in
error are figures of the bench and design checks that ``--only`` left
out, which the full run above measured and passed.

Flat timing
-----------

``make check-flat-eco ECO_DIR=build/eco_f`` (commit e6fb596; both
ECO sign-off runs' netlists and parasitics, joined across the slice
pins)::

  func, slow:        setup wns -2.1 tns -16.9 violations 8; hold wns 23.0
  func, fast:        setup wns 243.5; hold wns 8.9
  func, typical:     setup wns 165.9; hold wns 14.6
  scan_shift, fast:  hold wns -3.0 violations 1 (scan_in[17] to the core reset synchronizer's first stage)
  skew request paths 160 min -11.5 max 37.4; grant paths 128 min -36.6 max 6.6 (30.0 ps target)
  insertion worst 663.1 limit 595.0 (slice registers up to 663.1 ps, spine up to 633.9 ps)

The setup miss is slice run 10d's own (``drain_next_q[1]`` to
``u_free_list.u_gate_free.u_icg/ENA``, -2.1 ps) in each slice; run 4 on
slice run 10b had -12.9 ps on 145 endpoints. The ``ingress_valid`` paths
into the stamp gate are the worst setup paths at FF (+243.5 ps) and TT
(+165.9 ps). The skews are narrower than run 4's (43.4 and -42.6 ps); the
insertion delay is longer (646.9 ps in run 4): the swap passes of both
levels took clock cells above failing registers to slower twins (4 in
the slice's, 3 in the top's).
