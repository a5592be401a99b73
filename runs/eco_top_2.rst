Egress drain ECO of the top: runs 2 and 3
=========================================

Run 1 (``runs/eco_top_1.rst``) lost its routed database before GDS. From
commit 8ec3702 the stage's session ends once it has written
``6_0_eco_placed.odb``, and make starts the repair route's sessions from
``eco/route.tcl``, a session that holds no database. Both runs below are
``make eco-top ECO_TOP_THREADS=4`` from a clean worktree of 8ec3702, on
slice ECO run 10's views (``build/eco/top_views``).

Run 2 (06:50 to 07:35): the kernel stopped the stage's session
(oom-kill, 37.3 GB resident) in the fourth round of its patch route,
beside the slice's route-on trial (about 10 GB) and a swap trial
(2.5 GB). The top's stage alone reaches that much before its repair; it
runs beside nothing over 8 GB.

Run 3 (07:42 to 09:24) repeated run 1 step for step: the patch proved
equal at all 6,163 endpoints, the patch route went 2,922, 98, 40, 1, 1, 0
markers, and the repair gave setup -29.3 ps at SS (-281.6 ps as patched).
The stage's session then ended, and the route session (about 20 GB, no
other session beside it) routed the 613 nets::

  12270, ..., 61, 13, ..., 0
  [INFO FLW-1209] No router marker after the route
  [INFO FLW-1220] after, slow setup: worst slack -26.1 ps, total negative slack -245.4 ps
  [INFO FLW-1220] after, fast hold: worst slack 9.5 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after: 4 pins over the slew limit

(run 1's route had 12,103 markers after its first round and -26.2 ps at
the end). ``make eco-top-swap`` at commit b548cef then ran the threshold
swap pass (``eco/swap.tcl``, ``runs/eco_slice_2.rst``), report and GDS::

  [INFO FLW-1391] Swap round 1: 59 failing endpoints, 52 of 273 cells on their paths to faster twins, 4 clock cells to slower, setup at SS -8.8 ps, total -42.8 ps
  [INFO FLW-1391] Swap round 2: 7 failing endpoints, 1 of 29 cells on their paths to faster twins, 3 clock cells to slower, setup at SS -4.5 ps, total -4.5 ps
  [INFO FLW-1391] Swap round 3: 1 failing endpoints, 1 of 12 cells on their paths to faster twins, 0 clock cells to slower, setup at SS 0.8 ps, total 0.0 ps
  [INFO FLW-1220] after swap, slow setup: worst slack 0.8 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after swap, fast hold: worst slack 9.5 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after swap, typical hold: worst slack 18.7 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after swap: 4 pins over the slew limit
  [INFO FLW-1223] after swap: SL 902 cells, 3.2%

Its first try stopped on the failing path from a port, which has no
instance; b548cef ends a path's cell list there.

Sign-off
--------

``make eco-top-signoff`` (``signoff run signoff/mxs_top_eco.toml``,
commit b548cef, on run 10's slice views and sign-off report)::

  SIGNOFF FAIL mxs_top_eco (not signed off): 24 passed; failed: frozen, macros, drc, electrical, rebuilt, levels, record; not applicable: lock, antenna, faults

Passed among others: equiv, bench (drain_left_cells 0, throughput 100%,
idle latency 20 cycles), gatesim, mutants, coverage, LVS, routing, IR
drop (1.65%, 11.6 mV, against the top's 2.4%), power (454.2 mW), clocks,
slack (setup +0.8 ps at SS, hold +9.5 ps at FF, +18.7 at TT, +35.6 at
SS). Failed, each a row of ``signoff/pending``::

  frozen      placement: 34 changes, input buffers (input1078 and on) moved by the legalization of the patch and repair; listed: frozen.except names _*_ and place* match no change
  electrical  slew/func: 4 pins over 320 ps at SS (slew_split28284/A 399.3 ps, slew_split28344/A 351.3 ps), 4 at TT, 3 at FF
  macros      lef/mxs_slice: 11 differences from the LEF that the layout was made with (obstructions on the threshold implant layers and 6 more)
  drc         M4.AUX.3 (16), M4.S.1 (4), M4.S.2 (28) at about (200, 540) um and (93, 540) um of mxs_top
  levels      build/eco/signoff_slice/report.json says FAIL (slice ECO run 10)
  rebuilt     no build/top_eco/results/asap7/mxs_top/base/power_sources.toml beside the frozen top
  record      runs/signoff.csv has no row for mxs_top_eco

Not examined for want of time: whether the DRC findings lie in the top's
own wiring or in the merged slice GDS, and why the slice LEF written with
the views differs from the one that the layout was made with.
``make handoff-top-eco`` built the top's views after the ECO (12 views
pass their checks). ``make check-flat-eco`` (both ECO sign-off runs,
b548cef)::

  func, slow:        setup wns -62.2 tns -123150.6 violations 4385; hold wns 33.5
  func, fast:        setup wns 236.8; hold wns 9.5
  func, typical:     setup wns 162.4; hold wns 17.3
  scan_shift, fast:  hold wns -3.1 violations 1 (slow +37.4, typical +13.1)
  skew request paths 160 min -27.3 max 32.8; grant paths 128 min -31.0 max 20.9 (30.0 ps target)
  insertion worst 634.8 limit 595.0

The flat setup miss is slice run 10's own (-62.2 ps) in all eight
slices; run 10b (-12.9 ps) is not under the top yet.
