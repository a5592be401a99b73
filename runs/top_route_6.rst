Top run 9 on slice build G
==========================

Top run 9 is ``make top-all`` at commit e4a1480 (8 threads, from 01:26),
the first top of the RTL of commit c2caa8c to be routed. It started on the
slice views written from build G's post-route stage; at 02:29, while the
top was in its global route, those views were replaced by the ones written
from build G's slew pass (the abstract LEF byte-identical, the Liberty
arcs about 0.1 ps apart; ``runs/slice_route_4.rst``). Its floorplan,
placement, clock tree and global route read the earlier views, its
detailed route and the later stages these. The slice's drain ECO
(``make eco-slice-closed``, 6 and 7 threads) and the slice's sign-off ran
beside it.

Placement to route
------------------

The clock tree stage's hold repair stopped at the buffer limit (RSZ-0060,
1,726 hold buffers, warning FLW-0995), as the flow allows. The global
route had no overflow (M3 38.0%, M5 33.9% used; 648,039 um). Its timing
repair reached setup +20.0 ps with its 20 ps margin; its hold repair
inserted 91 buffers and ended with -33.1 ps in its report (RSZ-0064) on
``u_slice_6/ingress_valid``. The detailed route ran 6 rounds to no marker
(8,914, 1,635, 1,261, 58, 4, 0), and the final report and GDS followed
(04:05).

Post-route stage
----------------

The stage's first pass (``make top-eco``) stopped right after loading, at
``flow/mxs_top/eco.tcl`` line 81: the slice's procedures, which the top's
stage sources, had taken the name ``clock_tree`` for the slice's walk in
commit e4a1480, over the top's own procedure of that name. The slice's
walk is ``slice_clock_tree`` since commit ceb3c0b, and ``make top-eco``
was started again at 04:10 (8 threads).

Its figures on the routed top, from sign-off's kind of extraction
(``before``)::

  setup slow -71.9 ps (TNS -1,483.3 ps), hold slow -0.3 ps, 355 slew misses at SS
  hold fast -59.9 ps (TNS -1,254.1 ps), 53 slew misses at FF
  slice pins 337.2 ps at SS (spread 22.0 ps), slice registers 612.0 ps, spine registers 639.8 ps,
  spine less slice +27.8 ps (top run 7b: +42.1 ps)

and after the first pass's repair (623 hold buffers, 28 slew repeaters,
31 slew splits, 36 port repeaters, 30 clock port pads, 248 cells resized,
135 swapped): setup +7.6 ps at SS, hold +17.4 ps at SS and -21.0 ps at FF
(TNS -185.8 ps), 12 slew misses at SS and 11 at FF, before its route of
the 1,547 nets whose wires it took off.

The first pass's route ran 5 rounds to no marker (10,488, 525, 268, 18,
0). Its result (``build/top_eco_1``, ``after``)::

  setup slow -5.4 ps (TNS -10.5 ps), hold slow +17.1 ps, 13 slew misses at SS
  hold fast -29.8 ps (TNS -328.6 ps), no slew miss at FF; typical: setup +170.4 ps, hold +5.7 ps
  slice pins 336.4 ps at SS (spread 19.2 ps), slice registers 611.2 ps, spine registers 634.1 ps,
  spine less slice +22.9 ps; clock slew 36.4 ps at TT, no clock pin over 60 ps

The second of the stage's four passes (``top-eco-2``, on that result, into
``build/top_eco_2``; then ``top-eco-3``, the last hold pass, in ``build/top_eco_3``, and ``top-eco-4``,
the threshold swap pass, into ``build/top_eco``)
balanced the spine's taps again: it took a delay buffer out of the tap of
2,456 registers and padded the tap of 170, which brought the spine
registers from 634.1 to 617.5 ps at SS (spine less slice +6.2 ps) and hold
at FF to -38.6 ps. Its repair (56 hold buffers, 3 slew repeaters, 17 cells
resized) left setup +6.4 ps at SS, hold +27.0 ps at SS and -37.2 ps at FF,
and no slew pin at SS, and its route of the 141 nets whose wires it took
off was in its first round when this record was last written (05:49, 445
violations at 30%). So top run 9
has no sign-off, flat timing, idle power or scan shift check yet, and its
fast hold miss is still open at the end of the stage's repair. The spine
register figure, 617.5 ps at SS, is above the 595 ps insertion delay
limit, which the flat check judges (run 7b: 654.7 ps flat), so that miss
is likely to stand.

The stage's own lines (output of ``make top-eco``)::

  -- first pass, build/top_eco_1 --
  [INFO FLW-1340] before: setup slow (ps) -71.9
  [INFO FLW-1340] before: slew misses slow 355
  [INFO FLW-1340] before: hold fast (ps) -59.9
  [INFO FLW-1340] before: spine registers slow (ps) 639.8
  [INFO FLW-1321] Tap clock_delay21486: removing clock_delay21489 (BUFx24_ASAP7_75t_L), slow 95.7 ps, fast 80.1 ps
  [INFO FLW-1323] Tap clock_delay21486 balanced: slow -18.3 ps, fast -15.5 ps
  [INFO FLW-1323] Tap clock_delay21483 balanced: slow +22.7 ps, fast -7.8 ps
  [INFO FLW-1340] repair: setup slow (ps) 7.6
  [INFO FLW-1340] repair: slew misses slow 12
  [INFO FLW-1340] repair: hold fast (ps) -21.0
  [INFO FLW-1340] repair: spine registers slow (ps) 632.3
  [INFO FLW-1209] No router marker after the route
  [INFO FLW-1340] after: setup slow (ps) -5.4
  [INFO FLW-1340] after: slew misses slow 13
  [INFO FLW-1340] after: hold fast (ps) -29.8
  [INFO FLW-1340] after: spine registers slow (ps) 634.1
  -- second pass, build/top_eco_2 --
  [INFO FLW-1340] before: setup slow (ps) -5.4
  [INFO FLW-1340] before: slew misses slow 13
  [INFO FLW-1340] before: hold fast (ps) -29.8
  [INFO FLW-1340] before: spine registers slow (ps) 631.4
  [INFO FLW-1323] Tap clock_delay21486 balanced: slow +6.3 ps, fast -12.0 ps
  [INFO FLW-1321] Tap clock_delay21483: removing clock_delay21484 (BUFx4f_ASAP7_75t_L), slow 19.9 ps, fast 11.4 ps
  [INFO FLW-1323] Tap clock_delay21483 balanced: slow +6.2 ps, fast -17.1 ps
  [INFO FLW-1340] repair: setup slow (ps) 6.4
  [INFO FLW-1340] repair: slew misses slow 0
  [INFO FLW-1340] repair: hold fast (ps) -37.2
  [INFO FLW-1340] repair: spine registers slow (ps) 617.5

