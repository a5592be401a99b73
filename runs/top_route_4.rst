Top run 6: the top on slice build D
===================================

Run 6 is ``make top-all`` from a clean worktree of commit d9adc46, on
slice build D (``runs/slice_route_3.rst``), with 8 threads
(``TOP_THREADS``), on the machine that built build D. From the slice views
to the end of the second post-route pass it took 2 hours 5 minutes
(19:41 to 21:59 with the slice's drain ECO running beside it on 6 to 8
threads).

From synthesis to the route
---------------------------

* Synthesis: 16,798 cells, 16,790 in the spine and eight slice instances.
* Clock tree stage: hold repair used its buffer budget (1,728 buffers,
  RSZ-0060) and stopped at -67.5 ps on the scan input of
  ``u_spine/u_reset_control/u_core_reset_sync/stage1``, as in runs 4 and
  5 (``runs/top_route_2.rst``); the post-route stage closes that path.
* Global route: no overflow (M3 37.8%, M5 33.7%, M7 4.2%).
* Detailed route in 5 rounds to no marker: 8,977, 1,384, 1,193, 43, 0.

Post-route stage
----------------

The stage's own figures (``FLW-1340``), on the parasitics extracted from
each route, each corner read on its own. Slack in ps, at SS, FF and TT;
"spine less slice" is the spine's mean register clock arrival less the
slices' at SS.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS
     - Hold SS / FF / TT
     - Slew pins at SS
     - Spine less slice
   * - routed top
     - -113.5
     - -60.6 / -113.2 / -94.1
     - 314
     - +42.1
   * - first pass, after the clock balance
     - -57.5
     - -11.6 / -11.2 / -14.8
     - 314
     - +31.0
   * - first pass, after its repair (1,378 cells added, 269 resized)
     - +10.0
     - +11.5 / -4.7 / +11.6
     - 12
     - +31.0
   * - first pass, routed (3 rounds to 0 markers) and extracted
     - -14.5
     - -12.5 / -11.3 / -5.4
     - 1
     - +32.3
   * - second pass, after the clock balance
     - -14.5
     - -34.3 / -35.6 / -29.2
     - 1
     -
   * - second pass, after its repair (253 cells added, 18 resized)
     - +12.3
     - +24.3 / -11.1 / +12.0
     - 0
     -
   * - second pass, routed and extracted
     - -10.5
     - +24.4 / -10.2 / +2.5
     - 0
     - +35.5

In the second pass the clock balance cost 24 ps of hold at FF, and the
hold repair added 229 buffers but stopped at -11.1 ps.

Sign-off of the second pass
---------------------------

``signoff run signoff/mxs_top.toml`` on the second pass's result: SIGNOFF
FAIL, 28 checks passed; ``slack`` open, ``levels`` failed only on the
pending row ``mxs_top:levels`` (nothing fails under it now that the
slice signs off; removed), and ``record`` on the cell area against
run 5's recorded figure (4,279.5 against 4,067.6 um\ :sup:`2`). The
slack items:

* setup at SS: -10.5 ps on one endpoint of 7,758, the enable of the
  crossbar's output 7 clock gate from the core reset synchronizer's output
  (``u_spine/u_reset_control/u_core_reset_sync/sync_out`` through six
  BUFx2 hold buffers, 180 ps, the reset fan-out tree and an OR2x2 driving
  30 fF at 151 ps of slew);
* hold at FF: -8.1 ps on seven endpoints: the slice pins
  ``u_slice_0`` to ``u_slice_4``/``ingress_valid`` behind their port
  buffers (setup at SS 27 to 35 ps), and two crossbar input registers
  from ``u_slice_7/xbar_tx_data`` (setup 866 ps); the same in the
  scan_shift mode.

Hold at SS and TT, slew, capacitance, clock slew, port skew, IR drop, LVS
and routing passed. The run 5 setup miss on the grant paths (-17.5 ps) is
gone: the sizing-only setup repair of 409f02b held them.

Last pass and swap pass
-----------------------

Both are scripted stages on the routed database (``make top-eco-3`` and
``make top-eco-4``), run from main with the scripts of commits a593de6
and 15279c3, on 8 threads. In that run the last pass wrote
``build/top_eco_3`` by hand (``TOP_ECO_WORK=build/top_eco_3``, since the
second pass's result was then in ``build/top_eco`` under a sign-off
run); the make targets now place the passes in ``build/top_eco_1``,
``_2``, ``_3`` and ``build/top_eco``.

Last pass (``flow/mxs_top/eco_last.tcl``), on the second pass's result:
the sizing-only setup repair resized one cell and swapped nine to
another threshold voltage; the hold repair added two buffers (the two
crossbar inputs) and stopped (RSZ-0064); the script then put an RVT BUFx2
in front of six slice ``ingress_valid`` pins (hold at FF -10.2 to -2.0
ps, setup at SS 26.2 to 34.7 ps) and left ``u_slice_6`` and
``u_slice_7``, whose setup at SS (23.8, 22.3 ps) was under its 25 ps
bar. A first run of this pass read slack scaled by 1e12 and so also
buffered ``u_slice_6``; it was stopped before its route and run again.
Routed in four rounds (93 markers after the first) to none, 25.6 minutes
in. Sign-off's slack check on it (``--only slack``,
``build/signoff_top_slack``): hold passes everywhere (+2.0 ps at worst,
``u_slice_6/ingress_valid`` at FF) and the clock gate enable path passes,
but setup at SS misses by 5.0, 1.9, 1.0 and 0.6 ps on the
``ingress_valid`` pins of ``u_slice_5``, ``4``, ``0`` and ``1``: the RVT
BUFx2 took 31 ps at SS there.

Swap pass (``flow/mxs_top/eco_swap.tcl``): each of those four buffers
went to its SLVT twin (same footprint and pins, so no routing change),
kept only where setup improved and hold stayed positive at FF, TT and SS
on the same parasitics::

  hold_last_6 to BUFx2_ASAP7_75t_SL: setup at SS at u_slice_5/ingress_valid from -4.9 to 8.5 ps, hold at FF, TT, SS 6.7, 41.5, 93.7 ps
  hold_last_5 ... u_slice_4/ingress_valid from -1.8 to 11.2 ps, hold 4.9, 39.5, 91.2 ps
  hold_last_4 ... u_slice_1/ingress_valid from -0.5 to 12.7 ps, hold 2.9, 37.5, 89.0 ps
  hold_last_3 ... u_slice_0/ingress_valid from -0.9 to 12.4 ps, hold 2.7, 37.5, 89.2 ps

(the instance names carry a number that ``insert_buffer`` appends).
Sign-off's slack, electrical and routing checks on the result
(``signoff run signoff/mxs_top.toml --only slack,electrical,routing``):
setup +3.3 ps and hold +2.0 ps at worst over every mode and corner, no
slew or capacitance miss, routing passes. The only item that failed is
the pending row ``mxs_top:slack``, under which nothing fails any more; it
is removed. The full sign-off run of this result (``make top-signoff``,
i.e. ``signoff run signoff/mxs_top.toml --out build/signoff_top``,
started at 23:25 from commit 71fec7d's files) stood as follows when the
session stopped at 23:41 and ended it: 26 checks passed, among them
``slack`` (30 of 30 items), ``electrical``, ``clocks``, ``lvs``, ``ir``,
``mutants``, ``gatesim`` and ``bench``; ``frozen`` and ``antenna`` not
applicable; ``drc`` (69 of its windows done), ``routing``, ``levels``,
``goals`` and ``record`` not yet reported. So the top is not signed off.
``record`` will fail until a passing run is recorded with ``--record``,
since runs/signoff.csv still holds run 5's cell area. Rerun: ``make
top-signoff`` on ``build/top_eco`` (about 25 to 45 minutes); on a new
machine, ``make slice-all`` and ``make top-all`` first.

Full sign-off of the final top
------------------------------

``make top-signoff`` again at commit cc640f7, on the same
``build/top_eco`` (``build/signoff_top``)::

  SIGNOFF FAIL mxs_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
  fail cell_area_um2: 4280.1, recorded as 4067.6 (within 81.4)
  figures: ... cell_area_um2=4280.1 wire_length_um=6.0126e+05 power_mw=451.94 setup_slack_ns=0.003346 hold_slack_ns=0.002001

Every check that judges the layout passed: DRC, LVS, IR drop, routing,
slack (30 of 30), electrical, clocks, levels, goals among them. The one
failure is the record, whose cell area was run 5's; run 6's last and swap
passes and its two post-route passes added 212.5 um\ :sup:`2` of cells.
The figures of that run's placement, routing, power and slack checks
were written to ``runs/signoff.csv`` by ``signoff run signoff/mxs_top.toml
--only placement,routing,power,slack --record`` on the same database
(``build/signoff_top_rec``): cell area 4,280.1 um\ :sup:`2`, wire
601,259 um, power 451.9 mW, setup +3.3 ps, hold +2.0 ps. The full run
again with that file (``make top-signoff`` at commit 672e4e2, on the same
database)::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mxs_top: 31 passed; not applicable: frozen, antenna, faults

Flat timing of run 6 and slice build D
--------------------------------------

``make check-flat`` at commit cc640f7, on the two sign-off runs'
netlists and parasitics (``build/signoff_top``, ``build/signoff_slice``),
parasitics joined across the slice pins (``build/flat/design/summary.txt``)::

  Mode        Corner   Setup WNS   Setup TNS  Fails  Hold WNS    Hold TNS  Fails    No RC  Result
  func        slow          -2.7        -2.7      1      15.7         0.0      0        0  finding
  func        fast         246.5         0.0      0       2.7         0.0      0        0  pass
  func        typical      176.7         0.0      0       5.6         0.0      0        0  pass
  scan_shift  slow        5549.0         0.0      0      38.3         0.0      0        0  pass
  scan_shift  fast        5675.2         0.0      0      -2.4        -2.4      1        0  finding
  scan_shift  typical     5630.3         0.0      0      13.9         0.0      0        0  pass

  func slow setup -2.7 u_spine/u_slot_timer/slot[5]$_SDFF_PP0_/QN -> u_slice_6/u_scheduler.grant_q[4]$_DFF_P_/D
  scan_shift fast hold -2.4 scan_in[17] -> u_spine/u_reset_control/u_core_reset_sync/stage1$_DFF_P_/SI
  insertion spine registers 2626 min 540.7 mean 590.3 max 614.4
  insertion u_slice_0 registers 2330 min 512.7 mean 562.6 max 587.2
  ...
  insertion u_slice_7 registers 2330 min 505.2 mean 555.1 max 579.8
  skew request paths 160 min -6.3 max 41.2 over the 30.0 ps target
  skew grant paths 128 min -39.7 max 2.5 over the 30.0 ps target
  insertion worst 614.4 limit 595.0

Against run 5 and build B: the setup miss went from -16.7 ps on three
endpoints to -2.7 ps on one, the insertion delay from 628.6 to 614.4 ps,
the skews from 43.5 / -45.3 to 41.2 / -39.7 ps. New: one hold miss of
2.4 ps at FF in scan shift, from the ``scan_in[17]`` port to the first
stage of the core reset synchronizer, which the top's sign-off (with its
own port budgets) passes at +2.0 ps or more. Not changed in this run.

Own checks and hand-off views on the final databases
----------------------------------------------------

On slice build D (``build/flow/slice_eco``) and top run 6
(``build/top_eco``), commit 47a671f; each check also gave its finding on
its bad case (``tests/cases``), as it must::

  make check-slvt-final
  mxs_slice         8   20165   2243   4026  13896   11.12   136589     12
  mxs_top           1   27594    394  11759  15441    1.43   642348      8
  total                188914  18338  43967 126609    9.71
  slvt: PASS SLVT share at most 25% of cells at every level and in total

  make check-scan-shift
  scan_shift: PASS mxs_slice: 2 chains, 2318 flip-flops shifted and checked
  scan_shift: PASS mxs_top: 19 chains, 21230 flip-flops shifted and checked

``make handoff-slice`` and ``make handoff-top`` (commit caddb66) built
the frozen views of both levels, and ``make handoff-slice-eco`` (commit
028c9fc) those of ECO run 10's slice::

  handoff check: 12 views of mxs_slice pass
  handoff mxs_slice frozen: done, build/handoff/mxs_slice/frozen/manifest.txt
  handoff check: 12 views of mxs_top pass
  handoff mxs_top frozen: done, build/handoff/mxs_top/frozen/manifest.txt
  handoff check: outline and 623 pins the same as in build/handoff/mxs_slice/frozen/mxs_slice.lef
  handoff mxs_slice eco: done, build/handoff/mxs_slice/eco/manifest.txt

The ECO top's views were not built, since it has no database
(``runs/eco_top_1.rst``).
