Egress drain ECO of the top on slice ECO run 14 (run 7)
=======================================================

Run 7 of the top's ECO is ``make eco-top`` at 7d73b7f (6 threads, from
14:50), with ``signoff/mxs_slice_eco.toml``'s new exception list beside
it, which the stage does not read. The frozen top is top run 9
(``runs/top_route_6.rst``, ``build/top_eco``); the slice views come from
slice ECO run 14 (``runs/eco_slice_6.rst``), one corner a session
(``make eco-top-views``).

Stage
-----

The spine's patch repeats run 6's on the earlier RTL: one register input
changed and one register added (``u_spine/u_clock_control/drained_q``),
28 cells copied, 83 nets reused, 29 cells added and 2 removed, 118 nets
touched, of which 89 lost their wires for the patch route. The patched
netlist agrees with the new synthesis at all 6,163 endpoints::

  cones: 6163 endpoints: 1 changed, 1 added, 0 removed
  cones: functional reduction: 26063 of 26064 pairs equal
  [INFO FLW-1306] Patch: 29 cells added, 2 removed, 118 nets touched, 2 nets dropped
  cones: PASS: every endpoint agrees

The frozen top, timed with the ECO'd slice's views before the patch::

  [INFO FLW-1220] frozen, slow setup: worst slack -35.8 ps, total negative slack -213.0 ps
  [INFO FLW-1220] frozen, fast hold: worst slack -29.1 ps, total negative slack -831.4 ps
  [INFO FLW-1221] frozen: 0 pins over the slew limit

Top run 9's own sign-off had setup -4.9 ps and hold -26.5 ps on build
G's views. A probe with sta on top run 9's sign-off database with the
ECO'd slice's views (``build/eco/top_views``, func, SS parasitics) puts
every failing setup endpoint at the slices' ``ingress_valid`` pins::

  u_slice_5/ingress_valid (mxs_slice)  1223.32 1259.45  -36.13 (VIOLATED)
  u_slice_6/ingress_valid (mxs_slice)  1219.66 1254.47  -34.81 (VIOLATED)
  u_slice_2/ingress_valid (mxs_slice)  1239.35 1257.50  -18.16 (VIOLATED)
  u_slice_7/ingress_last (mxs_slice)   1227.02 1223.12    3.90 (MET)

On build G's views the same pins had +0.1 ps (u_slice_5) to +2.8 ps
(u_slice_6). The slice's ECO put a hold buffer (``hold6315``, BUFx2)
between ``ingress_valid`` and its port buffer ``input157``, on the
segment that the pin's long paths share with its short ones, where build
G had none (the slice's result netlist, read from the port). Its mend's
``eco/port_holds.tcl`` moves only chains of two or more hold buffers that
end on a port buffer (it moved those of ``ingress_data[0]`` to ``[7]``
and ``ingress_last``), so this one stayed. The slice's
clock also comes 27.6 ps later on average at SS (274.8 to 302.4 ps in the
views), by the 14 clock cells that its swap pass made slower
(``runs/eco_slice_6.rst``).

Patch route and repair
----------------------

The patch route (89 nets, 6 threads) ran 6 rounds to no marker (2,931,
77, 31, 2, 2, 0). On the patch's extracted parasitics::

  [INFO FLW-1220] patched, slow setup: worst slack -147.3 ps, total negative slack -461.6 ps
  [INFO FLW-1220] patched, fast hold: worst slack -26.5 ps, total negative slack -604.3 ps
  [INFO FLW-1221] patched: 49 pins over the slew limit

The repair on them (drivers sized for slew and setup, then 193 hold
buffers, its margin not met at ``u_slice_2/ingress_valid``)::

  [INFO FLW-1220] repair, slow setup: worst slack -5.2 ps, total negative slack -11.2 ps
  [INFO FLW-1220] repair, fast hold: worst slack -35.7 ps, total negative slack -413.2 ps
  [INFO FLW-1221] repair: 26 pins over the slew limit
  [INFO FLW-1314] Repair: 682 nets routed again

The hold left at ``ingress_valid`` is the same window as top run 9's at
``ingress_last`` (``runs/slice_eco_2.rst``): the pin's setup at SS leaves
no room for the delay that its hold at FF asks for.

The repair route's first session (from 16:07, 6 threads) routed to no
marker in 5 rounds (9,000, 362, 162, 2, 0). On its extraction, and after
the swap pass (3.6 minutes; no cell to a faster twin, 2 clock cells to
slower ones)::

  [INFO FLW-1220] after, slow setup: worst slack -1.2 ps, total negative slack -2.1 ps
  [INFO FLW-1220] after, fast hold: worst slack -38.4 ps, total negative slack -480.4 ps
  [INFO FLW-1220] after swap, slow setup: worst slack 10.0 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after swap, fast hold: worst slack -38.4 ps, total negative slack -523.0 ps
  [INFO FLW-1220] after swap, typical hold: worst slack -0.6 ps, total negative slack -0.6 ps
  [INFO FLW-1221] after swap: 0 pins over the slew limit

The stage ended at 17:36 with its report and GDS and wrote its input
hash.

Checks on the result
--------------------

- ``make check-scan-shift-eco`` (17:37 to 17:44): chain lengths before
  and after the ECO, then the shift through both levels' ECO netlists
  against the ECO's own ``scan_chains.txt``, and the two-level case,
  which passes with its spliced chain file and fails with the one from
  before the splice, as it must::

    mxs_top      chain   frozen     eco  change  through
                     0     1159    1170     +11  u_slice_0 chain 0
                     1     1159    1159      +0  u_slice_0 chain 1
                    ...    (chains 2 to 15 likewise, +11 on each slice's chain 0)
                    16     1411    1412      +1
                    17     1215    1215      +0
                    18       60      60      +0
                   all    21230   21319     +89
    scan_shift: PASS mxs_slice: 2 chains, 2329 flip-flops shifted and checked
    scan_shift: PASS mxs_top: 19 chains, 21319 flip-flops shifted and checked

- ``make handoff-top-eco HANDOFF_THREADS=2`` (17:44 to 18:00), on the
  ECO'd slice's views::

    handoff check: outline and 2222 pins the same as in build/handoff/mxs_top/frozen/mxs_top.lef
    handoff check: 12 views of mxs_top pass

- ``signoff run signoff/mxs_top_eco.toml -D eco=build/eco --out
  build/eco/signoff_top -j 8 --record`` (17:37 to 18:48)::

    FAIL  slack        28 of 30 items passed, 301 s
          fail hold/func/FF: -0.037666 ns (at least 0), ingress_valid[2] to u_slice_2/ingress_valid; 33 of 7746 endpoints miss, by 0.4983 ns in all
          fail hold/scan_shift/FF: -0.037666 ns (at least 0), ingress_valid[2] to u_slice_2/ingress_valid; 33 of 7746 endpoints miss, by 0.4983 ns in all
    FAIL  levels       0 of 1 items passed, 0 s
          fail mxs_slice: build/eco/signoff_slice/report.json says FAIL
    FAIL  goals        5 of 6 items passed, 0 s
          fail hold_slack_ns: -0.037666 (at least 0)
    SIGNOFF FAIL mxs_top_eco (not signed off): 28 passed; failed: slack, levels, goals; not applicable: antenna, faults, record
    figures: ... bench_drain_left_cells=0 ... cell_area_um2=4302.2 wire_length_um=6.1159e+05 power_mw=457.36
             setup_slack_ns=0.009715 hold_slack_ns=-0.037666

  Setup passes at every corner (+9.7 ps). DRC (258 rules), LVS,
  routing, IR drop (1.408% VDD, 1.639% VSS against 2.4%), electrical,
  equivalence, frozen, bench (16 of 16, ``drain_left_cells`` 0), gate-level
  simulation, mutants and the rest pass. Slack and the hold goal fail on
  the hold at the slices' ingress pins above; levels fails because the
  slice ECO's sign-off (run 14) fails routing and its equivalence
  ``tool:`` row. The 22 figures went to ``runs/signoff.csv``.
- ``make check-flat-eco`` (18:49 to 19:11), flat timing of top ECO run 7
  with all eight slices of slice ECO run 14 from both sign-off runs'
  netlists and parasitics::

    func slow:    setup wns -8.3 tns -27.1 violations 4   (ingress_data[129] -> u_slice_1/u_ingress.ingress_ready, ingress_last[0] -> u_slice_0 ...)
                  hold wns 25.0
    func fast:    setup wns 228.5, hold wns -2.4 tns -4.5 violations 3   (ingress_valid[2] -> u_slice_2/u_ingress.beat_valid$_DFF_P_/D)
    func typical: setup wns 147.3, hold wns 17.8, pass
    scan_shift:   pass at every corner (hold 11.1 ps at worst, at FF)
    insertion: spine 584.6 to 670.0 ps, slices up to 683.5 to 694.1 ps; worst 694.1 against 595
    skew: request -29.2 to 19.4 ps; grant -19.4 to 35.7 ps, over the 30 ps target

  Flat timing misses by 8.3 ps of setup and 2.4 ps of hold at the same
  ingress ports where the views, with their margins, miss hold by 37.7
  ps. The insertion delay rose from 668.1 ps (top run 9 and build G) by
  the slice ECO's later clock.

