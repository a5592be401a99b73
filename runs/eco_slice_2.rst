Egress drain ECO of the slice: route on and threshold swap (run 10b)
====================================================================

Run 10 (``runs/eco_slice_1.rst``) left the ECO'd slice with 373 router
markers in one packed window and setup at -62.2 ps on 548 endpoints at
SS. Run 10b starts from the same first repair-route session's database
(``eco_route_from_1.odb``) in a folder of its own, ``build/eco_b/slice``,
a copy of run 10's ``build/eco/slice``, so that the top's ECO (run 2,
``runs/eco_top_2.rst``), which was built on run 10's views, keeps them.

Threshold swap pass
-------------------

Every failing path at SS starts at one of the three
``u_scheduler.drain_next_q`` flip-flops, whose clock arrives last in the
slice (261.7 ps at SS), and runs through about 30 gates, most of them
SLVT already, to the fanout counters (427 endpoints), the free list
bitmap (104), the free count (8), the VOQs (8) and the free list's clock
gate enable (1). Those registers' own launches have slack to spare: the
worst setup path from a fanout counter has +326.9 ps, and the worst hold
into one +40.9 ps at FF.

``eco/swap.tcl`` takes each cell on the failing paths to its faster twin
(RVT to LVT, LVT to SLVT), and each clock cell above the failing
endpoints to its slower twin, which moves those registers' capture edge
later. A twin has the same footprint and pins, so no wire changes and
the extracted parasitics stand. A swap is kept if the total negative
slack at SS rises without the worst slack falling (or the other way
round), no pin goes over the slew limit that was not, and hold at FF, TT
and SS stays above 10 ps or the slack the result had; drivers of nets
over the slew limit are tried the same way. Trials on run 10's result
(``build/eco_trial/swap``, 4 threads, from 6_1_fill.odb and the stage's
eco.spef)::

  trial  pass                                         setup at SS          total       hold FF / TT / SS
  1      data cells only                              -56.5 ps             -7,794 ps   +10.3 / +20.7 / +33.4
  2      and clock cells slower, total alone judged   -55.0 ps             -775 ps     +10.4 / +17.7 / +27.3
  3      the worst slack may not fall                 -41.4 ps             -998 ps     +10.4 / +20.5 / +31.7
  4      as 3, arrivals invalidated after the search  crashed (Path::vertex) before its first round
  5      as 4, invalidated once the paths were read   -41.4 ps             -998 ps     as 3
  6      figures renewed only after the hold test     -21.3 ps             -110.5 ps   +10.4 / +18.8 / +29.1

In trial 2 the free list's clock gate went to RVT, which gained the
total through its 104 registers and lost its own enable check; the third
trial's rule stopped that. In trials 3 and 5 the figures printed at the
start of a round (-25.6 ps, -185.5 ps) did not match the end of the
session (-41.4 ps, -998 ps), which a fresh session on the written
database confirmed. A probe (swap the gate to SLVT, search the paths,
invalidate the arrivals, swap back) read the same figures at every step,
so the search was not the cause: the test renewed the figures that the
next test compares against before the hold test ran, and a swap that then
failed hold was undone with the figures left at its values. Trial 6 renews
them only once a swap is kept: 759 cells went to faster twins and 69
clock cells to slower ones in four rounds (17.1 minutes), leaving 18
endpoints below zero, the worst at -21.3 ps. The 17 pins over the slew
limit stay: a faster driver did not bring any under it. SLVT went from 14.5% to 16.6% of the cells.

Route on
--------

The repair route's second session of run 10 took the wires off the
marked nets and started again from 4,984 markers. A session that keeps
every wire starts from the markers that it has: ``make eco-slice-finish
ECO_SLICE_CONTINUE=30`` runs ``flow/mxs_slice/eco_route.tcl`` from the
saved database with nothing listed to take off, for up to 30 rounds.
A trial on 6 threads (``build/eco_trial/cont``) went::

  373, 373, 373, 345, 323, 312, 307, 301, 301, 276, 245, 193, 191, 168, 168, 168, 153, 162, 162, 113, 101, 97, 92

and was stopped in its 24th round by a guard that stops it below 9 GB
of free memory, beside the top's ECO stage (whose run 2 the kernel had
stopped at 37.3 GB in its patch route's fourth round,
``runs/eco_top_2.rst``). The same command in ``build/eco_b/slice``
repeats that sequence round for round.

Run 10b
-------

``make eco-slice-finish ECO_SLICE_WORK=build/eco_b/slice
ECO_SLICE_CONTINUE=30 ECO_SLICE_THREADS=6``, started at commit a987b13
from a clean worktree, its swap step reading ``eco/swap.tcl`` of commit
b548cef (the same pass with a port ending a path's cell list). Its log::

  route on, 31 rounds: 373 ... 92, 91, 73, 73, 64, 63, 61, 61, 61
  [WARNING FLW-1208] 61 router markers remain after the route
  [INFO FLW-1220] after, slow setup: worst slack -63.5 ps, total negative slack -16280.7 ps
  [INFO FLW-1391] Swap round 1: 551 failing endpoints, 744 of 1771 cells on their paths to faster twins, 48 clock cells to slower, setup at SS -43.1 ps, total -1667.6 ps
  [INFO FLW-1391] Swap round 2: 166 failing endpoints, 32 of 574 cells on their paths to faster twins, 16 clock cells to slower, setup at SS -14.2 ps, total -87.7 ps
  [INFO FLW-1391] Swap round 3: 18 failing endpoints, 1 of 88 cells on their paths to faster twins, 0 clock cells to slower, setup at SS -12.9 ps, total -80.6 ps
  [INFO FLW-1392] 777 cells swapped faster and 64 clock cells slower for setup, 0 drivers faster for slew
  [INFO FLW-1220] after swap, slow setup: worst slack -12.9 ps, total negative slack -80.6 ps
  [INFO FLW-1220] after swap, fast hold: worst slack 10.4 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after swap, typical hold: worst slack 15.0 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after swap, slow hold: worst slack 29.1 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after swap: 17 pins over the slew limit
  [INFO FLW-1223] after swap: SL 3753 cells, 16.6%

Against run 10: router markers 373 to 61, setup at SS -62.2 to -12.9 ps
(total -15.39 ns to -80.6 ps, 18 endpoints), hold at FF +10.4 ps in
both, 17 slew pins in both, SLVT 14.5% to 16.6%, the mean register clock
arrival 243.9 to 263.2 ps (the capture edges moved later). Its
sign-off (``signoff run signoff/mxs_slice_eco.toml -D eco=build/eco_b
--out build/eco_b/signoff_slice``, b548cef)::

  SIGNOFF OPEN mxs_slice_eco (not signed off): 21 passed; open: equiv, routing, drc, lvs, slack, electrical, goals, record

Against run 10's sign-off: router markers 373 to 61 (60 of them in x 20
to 40 um, y 110 to 130 um), DRC findings 32 to 10 (6 M4.AUX.3, 2 M4.S.1,
2 M4.S.2, in the same window), LVS shorts 46 to 7, setup -62.2 ps on 548
endpoints to -12.9 ps on 28 (``drain_next_q[1]`` to
``u_free_list.free_count[5]``), hold +10.9 ps, 17 slew pins (15 at FF on
``u_free_list.free_q[*]/SE``, 332.6 ps at worst), and the CRC registers'
equivalence undecided as before. Each is a ``mxs_slice_eco`` row of
``signoff/pending`` with these figures. The top's ECO was built
and signed off on run 10, not on run 10b.

Not done
--------

* The top's ECO, flat timing and hand-off views on run 10b.
* The 61 markers and the 17 slew pins (15 at FF on the free list's scan
  enable pins) are not fixed; the slew drivers' faster twins did not
  bring any pin under the limit, so a larger driver or a split, with a
  route, is what is left.
* A ``make eco-slice`` from scratch does not give run 10b: its repair
  route runs its four sessions in turn, and run 10's second session went
  back to thousands of markers. Run 10b is run 10's first session, then
  ``eco-slice-finish`` with ``ECO_SLICE_CONTINUE=30``.
