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
``build/top_eco_2``; then ``top-eco-3``, the last hold pass, in
``build/top_eco_3``, and ``top-eco-4``, the threshold swap pass, into
``build/top_eco``) balanced the spine's taps again: it took a delay buffer
out of the tap of 2,456 registers and padded the tap of 170, which brought
the spine registers from 634.1 to 617.5 ps at SS (spine less slice +6.2
ps) and hold at FF to -38.6 ps. Its repair (56 hold buffers, 3 slew
repeaters, 17 cells resized) left setup +6.4 ps at SS, hold +27.0 ps at SS
and -37.2 ps at FF, and no slew pin at SS.

Its route, as first run at ebf518e (05:49 and again at 06:20), stopped for
good in its first round on DRT-1231, a pin without an access point, on
``u_spine/u_crossbar/g_input[7].data_q[84]``'s SE pin, whose net
(``slew_split_net27142``) the pass had not changed. The router stops the
whole session on that error, so commits 1adc9e7 and ec4ff8e move the
top's route into sessions of its own, as the slice's post-route stage
already did (``flow/mxs_top/eco_route.tcl``, called through
``route_in_sessions``): a session that stops on DRT-1231 hands that pin's
net to the next, which starts from the same saved database with the net's
wire off. The first pass's result was kept: its inputs changed only in the
two scripts, and its route had run to no marker in the pass's own session,
which is what the first route session does; its ``inputs.sha256`` was
written again for the new scripts' content, the earlier one kept beside it
(``inputs.sha256.before_eco_route``). ``make top-eco`` at ec4ff8e (from
06:55, 8 threads) then redid passes 2 to 4.

Pass 2's first route session stopped on the same pin; its second, with
that net's wire off, routed to no marker (rounds: 1,810, 37, 0). The pass
took 73.5 minutes. Its result (``after``): setup +0.7 ps at SS, hold +27.0
ps at SS, -38.5 ps at FF (TNS -442.6 ps) and -7.5 ps at TT, no slew pin;
spine registers 617.6 ps at SS and 421.1 ps at FF, slice registers 612.7
and 438.9 ps (spine less slice +4.9 ps at SS, -17.8 ps at FF).

Pass 3 (``eco_last.tcl``): repair_timing swapped 18 cells' threshold
voltage for setup and found no hold move on its 34 endpoints (RSZ-0064,
-38.5 ps stayed). Its delay buffers went in front of 21 slice pins
(``ingress_last``, ``ingress_valid`` and ``ingress_data[1]`` of the
slices; 20 RVT, 1 SLVT), and its route ran in one session to no marker.
Result: setup -4.5 ps at SS, hold -26.3 ps at FF (TNS -207.9 ps), +10.0
ps at TT. Pass 4 (``eco_swap.tcl``) swapped 6 of the delay buffers and
port buffers to another threshold voltage; its figures stayed at setup
-4.5 ps at SS and hold -26.3 ps at FF. The swap's table shows why: at each
``ingress_last`` pin no pair of voltages meets both, e.g. at
``u_slice_2/ingress_last`` SLVT gives setup +24.5 ps at SS with hold -30.6
ps at FF, and RVT +9.5 ps with -26.3 ps.

Cause of the hold miss at the slice inputs (a probe with sta on
``build/top_eco_2``, FF Liberty and the slice's fast view, one thread):
on ``u_slice_2/ingress_last`` the port's launch counts from the mean
register arrival, whose reference register
(``u_spine/u_crossbar/g_output[3].data_q[109]``) the early clock reaches
at 366.5 ps; the port buffer adds 17.6 ps (arrival 384.1 ps). The slice's
clock pin is reached at 255.5 ps, and the check adds 28.0 ps of
uncertainty (8 ps and the 20 ps that ``constraints/mxs_top.common.sdc``
gives the slice pins for what the slice views leave out) and the view's
hold of 139.1 ps (required 422.6 ps): -38.5 ps. The same pin has 40.6 ps
of setup at SS. A delay cell gives at FF about half of what it costs at
SS, so 38.5 ps of hold at FF would cost about 75 ps of setup at SS: no
padding at the top closes both. The window is set by the slice's own
input hold (its register clock of about 192 ps at FF behind the pin,
against a short path from the pin), the spine's registers running 17.8 ps
ahead of the slices' at FF, and the 60 ps of view margin at the slice pins
(40 setup, 20 hold). The flat check, which reads both levels' parasitics
without that margin, judges the real paths.

Cause of the insertion delay (a probe with sta on ``build/top_eco_1``, SS):
``u_slice_3/clk`` is reached at 344.0 ps, through the root clock gate
(37.9 ps) and five SLVT BUFx24 stages (``clock_repeater21481``,
``clock_repeater21480``, ``clock_centre21479``, ``clock_seam21477``,
``clock_row21474``) with 15 to 32 ps of wire in front of each; the slice's
registers sit 274.8 ps behind the pin. In flat timing (below) the latest
spine register is reached at 668.1 ps and the slices' latest at 620.9 to
643.9 ps, so both levels' trees together would have to lose about 73 ps at
SS.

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
  (route at ec4ff8e)
  [INFO FLW-1234] Route session 1 from .../build/top_eco_2/results/asap7/mxs_top/base/6_0_eco_placed.odb
  [ERROR FLW-1231] The route stopped with DRT-1231 on u_spine/u_crossbar/g_input\[7\].data_q\[84\]$_DFF_P_/SE
  [INFO FLW-1234] Route session 2 from .../build/top_eco_2/results/asap7/mxs_top/base/6_0_eco_placed.odb
  [INFO FLW-1233] Wire of slew_split_net27142 removed (pin {u_spine/u_crossbar/g_input\[7\].data_q\[84\]$_DFF_P_/SE})
  [INFO FLW-1209] No router marker after the route
  [INFO FLW-1340] after: setup slow (ps) 0.7
  [INFO FLW-1340] after: hold fast (ps) -38.5
  [INFO FLW-1340] after: spine registers slow (ps) 617.6
  -- third pass, build/top_eco_3 --
  [INFO FLW-1361] Delay buffer hold_last_1 (BUFx2_ASAP7_75t_R) in front of u_slice_2/ingress_last (hold -38.5 ps, setup at SS 40.6 ps)
  [INFO FLW-1361] Delay buffer hold_last_2 (BUFx2_ASAP7_75t_R) in front of u_slice_3/ingress_last (hold -38.0 ps, setup at SS 40.2 ps)
  [INFO FLW-1209] No router marker after the route
  [INFO FLW-1340] after: setup slow (ps) -4.5
  [INFO FLW-1340] after: hold fast (ps) -26.3
  -- fourth pass, build/top_eco --
  [INFO FLW-1363] hold_last_127867 at u_slice_2/ingress_last: BUFx2_ASAP7_75t_R kept (was BUFx2_ASAP7_75t_R; setup at SS / worst hold, ps: SL 24.5 / -30.6, L 19.0 / -28.9, R 9.5 / -26.3, ...)
  [INFO FLW-1365] 6 delay buffers swapped to another threshold voltage
  [INFO FLW-1340] after: setup slow (ps) -4.5
  [INFO FLW-1340] after: hold fast (ps) -26.3


Sign-off of top run 9
---------------------

``signoff run signoff/mxs_top.toml -j 8 --record --out build/signoff_top``
(signoff 1.6d, at ec4ff8e, on ``build/top_eco``, from 09:35)::

  SIGNOFF FAIL mxs_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, faults, record
  figures: synth_cells=16785 die_area_um2=1.6327e+05 cell_area_um2=4258.2 wire_length_um=6.0184e+05
           power_mw=454.43 setup_slack_ns=-0.004872 hold_slack_ns=-0.026471 ir_drop_pct=1.629
  PASS  electrical   13 of 13 items passed, 530 s
  PASS  drc          3 of 3 items passed, 4762 s
  PASS  ir           2 of 2 items passed, 1352 s

Slack fails at the ports ``ingress_last`` and ``ingress_valid`` into the
slices, in the views' timing with the 20 and 40 ps of view margin at the
slice pins (above)::

  fail setup/func/SS: -0.004872 ns (at least 0), ingress_last[7] to u_slice_7/ingress_last; 4 of 7758 endpoints miss, by 0.0129 ns in all
  fail hold/func/FF: -0.026471 ns (at least 0), ingress_last[2] to u_slice_2/ingress_last; 16 of 7744 endpoints miss, by 0.21 ns in all
  fail hold/scan_shift/FF: -0.026471 ns (at least 0), ingress_last[2] to u_slice_2/ingress_last; 16 of 7744 endpoints miss, by 0.21 ns in all

Its figures replace the earlier top's in ``runs/signoff.csv``.
Electrical now passes (run 7b failed it on two crossbar clock gate pins),
as do DRC (79 minutes), IR drop (1.629% against the top's 2.4% share), LVS, routing, equivalence, the bench, gate-level simulation
and mutants (2 of 2; survivors 12 and 19 sit on ``PARITY_ERRORS``, which no
input moves, ``runs/mutants_1.rst``).

Flat timing of top run 9 and slice build G
------------------------------------------

``make check-flat`` (at ec4ff8e, 10:12 to 10:35, on the two sign-off runs'
netlists and parasitics, joined across the slice pins;
``build/flat/design/summary.txt``)::

  Mode        Corner   Setup WNS   Setup TNS  Fails  Hold WNS    Hold TNS  Fails    No RC  Result
  func        slow          -1.3        -2.1      2      22.1         0.0      0        0  finding
  func        fast         247.7         0.0      0      -1.4        -2.2      2        0  finding
  func        typical      163.7         0.0      0      15.2         0.0      0        0  pass
  scan_shift  slow        5587.1         0.0      0      27.0         0.0      0        0  pass
  scan_shift  fast        5698.5         0.0      0      11.0         0.0      0        0  pass
  scan_shift  typical     5657.2         0.0      0      17.8         0.0      0        0  pass
  func slow setup -1.3 ingress_last[7] -> u_slice_7/u_ingress.ingress_ready$_SDFF_PP0_/D
  func fast hold -1.4 ingress_last[2] -> u_slice_2/u_ingress.beat_last$_DFF_P_/D
  insertion spine registers 2626 min 584.3 mean 617.6 max 668.1
  insertion u_slice_0 ... u_slice_7 registers 2330 each, max 620.9 to 643.9
  skew request paths 160 min -19.8 max 41.7 over the 30.0 ps target
  skew grant paths 128 min -41.7 max 24.8 over the 30.0 ps target
  insertion worst 668.1 limit 595.0

Flat, without the view margin, the ingress ports miss by 1.3 ps of setup
at SS (two endpoints) and 1.4 ps of hold at FF (two endpoints), against
the sign-off's -4.9 and -26.5 ps on the views. The insertion delay misses
by 73.1 ps (run 7b: 59.7 ps), the request skew by 11.7 ps and the grant
skew by 11.7 ps (run 7b: request within 30 ps, grant 38.1 ps). The check's
three bad inputs failed as they should.

Idle power of top run 9 and slice build G
-----------------------------------------

``make check-idle-power`` (at ec4ff8e, 642 s): 19.60% of full load against
15% (run 7b on build E: 17.95%)::

  top        extracted        27.670     2.286    8.26      94343/95081
  u_slice_0  extracted         9.144     2.184   23.89      68742/68742
  slices                      73.129    17.473   23.89
  total                      100.799    19.759   19.60
  idle power: logic dynamic 1.397 mW, leakage 0.632 mW, register dynamic 3.687 mW, clock dynamic 14.043 mW, slice output nets dynamic 0.000 mW
  idle_power: FAIL idle power is 19.60% of full load, over 15%

The slices' clock trees carry it: clock switching is 14.0 mW of the 19.8
mW idle (build E: 11.6 mW), and a slice idles at 23.9% of its load (build
E: 21.8%). The check stopped at its first failure, so its bad input did not
run in this session.

Scan shift and hand-off views
-----------------------------

``make check-scan-shift`` (at ec4ff8e): the slice's 2 chains (1,159 and
1,159 flip-flops) and the top's 19 chains (21,230 flip-flops, chain 18 of
60 on pclk) shift through and hold their predicted bits; the three bad
inputs fail as they should. ``make handoff-top``: the 12 views of
``mxs_top`` pass the hand-off check (``build/handoff/mxs_top/frozen``).
