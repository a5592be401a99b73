Top run 5: flat timing corrected, slice-pin margins, second post-route pass
=========================================================================

This record continues ``runs/top_route_2.rst`` on the same routed top
(run 5, commit 38df8d0) and slice (build B, commit 9d398eb).

Flat timing kept one half of each crossing net
----------------------------------------------

Run 5's flat timing (``make check-flat``, commit 676e87c) missed hold by
40.8 ps at FF on the crossbar's inputs from the slices, where the top's
sign-off, on the slice timing views, found the same paths passing
(``u_slice_7/u_buffer.xbar_tx_data[93]`` to
``u_spine/u_crossbar/g_input[7].data_q[93]``: +7.3 ps). Set side by side,
the two paths left the slice at the same time; the flat one then reached
the register with no wire at all::

  flat:  u_slice_7/output616/Y (BUFx2)   cap 0.5 fF  slew 4.4   -> D  +0.0 ps
  top:   u_slice_7/xbar_tx_data[93]      cap 15.0 fF slew 84.4  -> D +23.4 ps

A net that crosses a slice pin is two nets in the two SPEF files, the
top's (here 14.0 fF and 2.6 kOhm, ``*D_NET`` with the slice pin as a
``*I`` node) and the slice's (0.5 fF, from the cell to the port). OpenSTA
kept only one network for the flat net: with the files read as they were,
the slice's half, and the top's wire was not timed. Trials in one FF
session on the same path:

.. list-table::
   :header-rows: 1

   * - Parasitics read
     - Cap at output616/Y
     - Slack
   * - top, then slices (``-path``), as run 5's flat check
     - 0.5 fF
     - -40.8 ps
   * - joined file, joined nets under the slice net's name
     - not taken up (2,592 drivers partly annotated)
     -
   * - slices, then the joined file under the top net's name
     - 15.0 fF
     - +2.5 ps

Fix (commits 4a53743, fbfe14f): ``scripts/spef_stitch.py`` writes a copy of
the top's SPEF in which every net that reaches a slice pin is joined with
the slice's net behind that pin in each instance (4,883 nets across 4,968
pins on run 5), and ``scripts/flat_timing.tcl`` reads the slices' files
first and that copy after them. ``make check-stitch`` (in CI) checks the
join on a two-slice case with known totals, and that it stops on a slice
file without the nets behind the pins.

Flat timing of run 5 with the join (the same netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS, endpoints
     - Hold WNS / TNS, endpoints
   * - func, SS
     - -46.9 / -893.6 ps, 47 (was -5.1, 1)
     - -41.9 / -49.6 ps, 3 (was -46.2, 23)
   * - func, FF
     - +214.5
     - -33.9 / -432.2 ps, 35 (was -40.8, 273)
   * - func, TT
     - +152.8
     - -33.4 / -107.1 ps, 15 (was -46.7, 101)
   * - scan_shift, SS / FF / TT
     - passes
     - +45.5 / +18.5 / +28.2 ps

Most hold misses across the boundary are gone; what is left are the
top's own (``reg_valid[2]`` to the crossbar's scan input, as in its
sign-off), up to 17.7 ps at FF at the slices' inputs, and 7.6 ps at SS and
13.6 ps at TT from ``u_slice_7``'s ``xbar_tx_data[27]`` to the crossbar. Setup is now worse: every one
of the 47 endpoints is a slice register fed from the spine's scheduler
(``request_q``, ``stamp_q``), worst ``u_spine/u_scheduler/request_q[33]``
to ``u_slice_7/u_scheduler.free_q[1]``. Insertion delay is unchanged at
622.8 ps (spine registers 482.8 to 622.8 ps); the slices' registers now
read 514.6 to 608.8 ps with their clock nets whole. Request and grant
skew: 5.6 to 43.0 ps and -45.0 to -4.0 ps.

The slice models leave out OCV and the pin's slew
-------------------------------------------------

On the setup path above the top's sign-off reads -0.3 ps and flat timing
-46.9 ps. The data reach the slice pin at the same time in both; the
difference is the model's setup check, -104.1 ps (rise) at
``sched_free[1]``. A session on the routed slice alone, the pin driven
ideally and its input delay at zero, gives:

.. list-table::
   :header-rows: 1

   * - Setting
     - Path from the pin to free_q[1]
     - Check against the clock pin, uncertainty left out
   * - derated, ideal slew
     - 123.3 ps
     - -78.2 ps
   * - derated, 50 ps slew
     - 141.1 ps
     - -60.4 ps
   * - no derate, ideal slew
     - 117.4 ps
     - -95.8 ps (the model's fall check: -95.8 ps)

``write_timing_model`` times the checks without the SDC's derates, so the
slice's 222 ps of capture clock inside the slice is not early-derated and
the path from the pin not late-derated, and with the input transitions
removed it times them for an ideal slew; in the top the pin sees 114.8 ps.
The clock-to-output arcs are cell delays, which the top's derate scales
as a whole, so the outputs agree with flat timing within 5 ps.

Fix (commit c6258b9): the top's SDC gives the checks at the slice clock
pins 40 ps more setup and 20 ps more hold uncertainty than the clock's
own (70 and 28 ps). The flat session reads the same SDC, where those pins
are hierarchical and the margin has no effect (checked: the slice
register's path there keeps 30 ps). ``doc/integration.rst`` says the
same for users of the slice models.

Second pass of the post-route stage
-----------------------------------

Run 5's post-route stage had balanced the spine's taps and repaired
timing with 10 ps margins, and its reroute took back most of that (hold
-41.9 ps at SS). The stage now runs twice (commit b40bda8): the second
pass starts from the first's routed and extracted result. The pass also
pads the spine's registers on port paths up to the slices' registers
(run 5: the egress credit registers 101.6 ps early), and moves each output
port's buffer beside its port with a repeater every 120 um on the wire
from its source (run 5: ``scan_out[12]`` at 1.0 ns, its buffer 529 um from
the port).

The second pass on run 5's first pass (``make top-eco-2
TOP_ECO_1_WORK=build/top_eco TOP_ECO_WORK=build/top_eco_p2``, commit
c6258b9, 6 threads), as the stage measured it on sign-off's parasitics:

* Taps: the ungated tap (170 registers, the credit registers among them)
  stood 69.2 ps before the slices' registers at SS, where the first pass
  had predicted 11.5 ps after removing one of its chain buffers; four pads
  brought it to +8.4 ps. The gated tap (2,456 registers) stayed at
  +29.3 ps at SS and -5.6 ps at FF. Hold at SS went from -41.9 to +3.7 ps
  with that alone. 67 spine registers lie on port paths, none then more
  than 20 ps early.
* Output ports: twelve scan outputs got their buffer moved 248 to 530 um
  to the port and 2 to 4 repeaters each (36 in all).
* Repair: setup at SS from -40.3 ps (the new 70 ps uncertainty at the
  slice pins) to +10.0 ps, hold to +28.0 ps at SS, +15.7 ps at TT and
  -3.6 ps at FF (``u_slice_2/ingress_valid``, where hold repair stopped).
  309 cells added (264 hold buffers), 60 resized, 27 moved; wires taken
  off 445 of 754 changed nets.
* Route: 6 rounds to no marker (5,105, 174, 55, 4, 4, 0); the pass took
  92 minutes on 6 threads beside the slice ECO's route, 81 of them in the
  route.

After the route and a new extraction the stage measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start of the second pass
     - After its repair, before its route
     - After its route
   * - Setup at SS / TT / FF
     - -0.3 ps (-40.3 ps with the slice-pin margin) / +125.1 / +211.8
     - +10.0 / +142.6 / +221.7 ps
     - -17.5 / +138.6 / +218.6 ps
   * - Hold at SS / TT / FF
     - -41.9 / -33.4 / -33.9 ps (+3.7 / -6.0 / -10.5 after the taps)
     - +28.0 / +15.7 / -3.6 ps
     - +27.9 / +14.9 / +0.2 ps
   * - Slew misses at SS / TT / FF
     - 17 / 11 / 9
     - 12 / 11 / 9 (the moved port buffers still timed on their old wires)
     - 0 / 0 / 0
   * - Spine registers less slices' registers, SS / FF
     - +28.0 / -6.2 ps (after the taps)
     -
     - +28.9 / -5.5 ps

Setup is left short on five endpoints, all grant pins of slices far from
the scheduler (``u_slice_0/grant[1]`` -17.5 ps, ``grant[5]`` -12.0,
``grant[2]`` -8.0, ``grant[3]`` -3.9, ``u_slice_4/grant[7]`` -4.7). As in
the first pass, the route took back about 27 ps of what the repair had
timed: the repair's new buffers and resized drivers are timed without
their wires until the extraction, and the 10 ps margin does not cover the
long nets from the spine to the slices. The result is ``build/top_eco``
(the first pass's result moved to ``build/top_eco_1``), which sign-off,
the checks and the drain ECO read.

DRC of run 5 after its first pass
---------------------------------

``signoff run signoff/mxs_top.toml --only drc --out build/signoff_top_drc
-j 6`` on ``build/top_eco`` (run 5 after the first pass, the layout of
``runs/top_route_2.rst``) passed in 5,481 s::

  PASS  drc          3 of 3 items passed, 5481 s
          note: the deck ran on 336 of the die's 1680 windows; --seed draws others
          note: 299201 markers lie in 16 rules that stock blocks break too, and are not judged

Most of those markers are the grid's via arrays (V7.M8.AUX.2, V4.M5.AUX.2,
V6.M7.AUX.2, V2.M3.AUX.2 and V5.M6.AUX.2 by the window reports), which the
check counts with the rules that stock blocks break. The second pass moves
signal wires and cells only, so its layout needs the check again.

Sign-off of the second pass
---------------------------

``signoff run signoff/mxs_top.toml --out build/signoff_top -j 8`` on
``build/top_eco`` (the second pass), from main at commit 18e2e45 with the
pending rows of the first pass still in::

  FAIL  electrical   13 of 14 items passed, 655 s
          fail pending/*: nothing fails under the pending row mxs_top:electrical: remove the row
  OPEN  slack        29 of 30 items passed, 656 s
          fail setup/func/SS: -0.017484 ns (at least 0), u_spine/u_scheduler/stamp_q[59]$_DFF_P_/QN to u_slice_0/grant[1]; 5 of 7758 endpoints miss, by 0.0461 ns in all
  FAIL  clocks       16 of 17 items passed, 1318 s
          fail pending/*: nothing fails under the pending row mxs_top:clocks: remove the row
  PASS  ir           2 of 2 items passed, 1612 s
  PASS  lvs          7 of 7 items passed, 1388 s
  PASS  routing      6 of 6 items passed, 1952 s
  PASS  drc          3 of 3 items passed, 5038 s
          note: 299322 markers lie in 16 rules that stock blocks break too, and are not judged
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       19 of 23 items passed, 0 s
          fail cell_area_um2: 4067.6, recorded as 3463.1 (within 69.3)
          fail hold_slack_ns: 0.001501, recorded as -0.038348 (within 0.0222)
          fail setup_slack_ns: -0.017484, recorded as -0.10272 (within 0.0222)
          fail wire_length_um: 5.9784e+05, recorded as 6.2375e+05 (within 1.25e+04)
  SIGNOFF FAIL mxs_top (not signed off): 26 passed; failed: clocks, electrical, record; open: slack, levels; not applicable: frozen, antenna, faults

The electrical and clock checks now pass, and their pending rows are
removed (the two FAIL lines say only that those rows had nothing left
under them): no pin is over the slew limit, and the port registers stand
within 55.6 ps of their mean at every corner. ``runs/signoff.csv`` held
run 2's figures; the top's rows are now recorded from this layout
(``--only slack,routing,placement --record``). The levels check stays
open while the slice's own sign-off is open. Hold passes at SS, TT and FF.
Setup misses on the five grant pins above. Size, structure, design,
crossings, equivalence, placement, RTL, coverage, bench, grid, gate-level
simulation, parasitics, corners, power, macros, exceptions, constrained
and SDC pass as well.

Flat timing of the second pass (``make check-flat``, from that sign-off's
netlist and parasitics with slice build B's)::

  Mode        Corner   Setup WNS   Setup TNS  Fails  Hold WNS    Hold TNS  Fails    No RC  Result
  func        slow         -16.7       -34.2      3      19.8         0.0      0        0  finding
  func        fast         239.7         0.0      0       2.7         0.0      0        0  pass
  func        typical      164.6         0.0      0       7.3         0.0      0        0  pass
  scan_shift  slow        5521.2         0.0      0      45.5         0.0      0        0  pass
  scan_shift  fast        5661.9         0.0      0      18.5         0.0      0        0  pass
  scan_shift  typical     5610.2         0.0      0      28.2         0.0      0        0  pass

The three setup misses are the top's grant paths to ``u_slice_0``
(``stamp_q[59]`` to ``grant_q[1]`` and ``grant_q[5]``) and ``u_slice_1``
(``stamp_q[24]`` to ``grant_q[2]``); flat timing and the top's sign-off
now agree within 1 ps on the worst of them. Insertion delay is 628.6 ps
(spine registers 555.4 to 628.6 ps, mean 599.7; the slices' 514.6 to
608.8 ps), 5.8 ps more than after the first pass; the spine's earliest
registers, the ungated tap's, moved from 482.8 to 555.4 ps with its four
pads. Request skew runs from 6.5 to 43.5 ps and
grant skew from -45.3 to -5.0 ps, against 30 ps.

Hand-off views of the frozen top
--------------------------------

``make handoff-top`` built the twelve views of the top from
``build/top_eco`` (the second pass) and the slice models it was built on,
and its own check passed them (LEF with 2,220 signal and 2 supply pins,
29,265 nets in each SPEF)::

  handoff: clock SS clk registers 2626 min 496.6 mean 535.4 max 563.8 ps
  handoff: clock TT clk registers 2626 min 398.1 mean 433.8 max 455.8 ps
  handoff: clock FF clk registers 2626 min 334.4 mean 373.9 max 393.6 ps
  handoff check: 12 views of mxs_top pass

Those arrivals are the hand-off session's own measure of the spine's
registers, which ``doc/integration.rst`` describes; the insertion delay
target is judged by the flat check above.
The slice's frozen views were built in an earlier session from build B.

The second pass with a 35 ps setup margin
-----------------------------------------

Since the route took back 27.5 ps, the second pass was run again on the
first pass's result with a 35 ps setup margin (commit 15035bd, ``make
top-eco-2 TOP_ECO_WORK=build/top_eco_p2b``, 6 threads; a first try on 4
threads was killed by the kernel for memory beside the slice ECO's route,
the sign-off's DRC and a CI trial). The repair reached +20.5 ps at SS, not
35, and left hold at -11.9 ps at FF; 312 cells added, 132 resized, wires
taken off 590 of 902 changed nets. The route took 6 rounds to no marker
(5,842, 229, 78, 3, 2, 2, 0) in 82 minutes. After it:

* setup -21.3 ps at SS (TNS -36.6 ps), +142.1 at TT, +220.3 at FF
* hold +30.2 ps at SS, +14.9 at TT, -8.3 at FF
* no slew miss; spine registers +28.8 ps after the slices' at SS, -5.6 at FF

Those are the stage's own figures; its final report and GDS were still
being written when the session stopped, so the run has no GDS and no
sign-off. It reruns with ``make top-eco-2 TOP_ECO_WORK=build/top_eco_p2b
TOP_ECO_2_SETUP_MARGIN=35`` (about 95 minutes on 6 threads, from
``build/top_eco_1``). Worse on both counts than the 10 ps margin, so both passes keep 10 ps
(``TOP_ECO_2_SETUP_MARGIN``), and ``build/top_eco`` stays the signed-off
result above. The route's loss is not only the new buffers' missing
wires: with the larger margin it lost 41.8 ps. Which nets it moves on the
grant paths to ``u_slice_0`` has not been read yet.

Where the second pass's route lost its margin
---------------------------------------------

The worst grant path of the second pass (``u_spine/u_scheduler/stamp_q[59]``
to ``u_slice_0/grant[1]``, -17.5 ps at SS in the sign-off) was read in the
stage's log and on the routed database. The setup repair on extracted
parasitics had split its load with two BUFx2 (``split25536`` and
``split25535`` in ``u_spine/u_scheduler``). The repair timed them with no
wire, since nets that the repair makes have no extracted parasitics until
the route. Once routed they drove 14.7 and 12.5 fF and took 66.8 and
61.8 ps, 128.6 ps together. The 35 ps rerun above had the same two split
buffers (``split25537``, ``split25535``) on its grant paths, which is why a
larger margin did not help.

Fix (commit 409f02b): on extracted parasitics the stage repairs setup by
sizing and swaps alone (``-skip_buffering -skip_buffer_removal``, with gate
cloning skipped as before), so the repair's moves are VT swap, size-up and
pin swap, whose delays the extracted wires already time. Hold repair still
adds buffers, with its 10 ps margin for the new wires. The trial pass, on
placement estimates, keeps every move.

A third run of the second pass (``make top-eco-2
TOP_ECO_WORK=build/top_eco_p3 TOP_ECO_THREADS=6`` from a clean worktree of
409f02b, on the same first pass as the runs above) repaired to +10.3 ps at
SS, hold +28.0 at SS, -3.6 at FF and +15.7 at TT, adding 305 cells (264 for
hold, 36 port repeaters, 4 clock delay cells, 1 slew repeater), resizing
58, swapping pins on 77 and taking the wires off 437 of 742 changed nets.
Its route reached no marker, but the machine that ran it was replaced
before extraction, so it has no after-route figure, and its database is
lost. The next top build runs the fixed stage from the start.
