Both levels rebuilt on a new machine: slice build E, top run 7
===============================================================

The machine that held slice build D, top run 6 and the ECO runs 10 to
10d was replaced, and ``build/`` started empty. Both frozen levels were
rebuilt from committed files, each from a clean worktree of commit
c40f35a: ``make slice-all`` (12 threads, 23:28 to 00:22), then ``make
slice-signoff`` beside ``make top-all`` (8 threads, 00:25 to 03:01, with
the slice's drain ECO on 6 threads beside it from 00:25).

Slice build E
-------------

The route of the whole slice ran 9 rounds to no marker (6,973, 1,524,
1,288, 193, 67, 4, 3, 3, 0; build D's first round: 7,423). The slice's
post-route ECO stage stopped once with DRT-1231 on
``u_fanout.count_q[494]/SE``, as builds C and D did, and its second route
session ended with no marker. Its figures after the stage: setup +4.6 ps
at SS, hold +37.7 ps at SS and +1.7 ps at FF, no slew pin, mean register
clock arrival 251.3 ps.

``make slice-signoff`` (``signoff run signoff/mxs_slice.toml --out
build/signoff_slice``)::

  SIGNOFF PASS mxs_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  figures: ... synth_cells=15916 die_area_um2=16482 core_area_um2=15930 cell_area_um2=2714.3
           wire_length_um=1.77e+05 power_mw=55.339 period_ns=1.111 setup_slack_ns=0.005539 hold_slack_ns=0.002278

Against build D's sign-off: setup +5.5 ps (+5.8), hold +2.3 ps at FF
(+2.2), IR drop 0.447% (0.447%), wire 176,999 um (177,027 um), power
55.3 mW (55.3 mW). Build E is signed off at its level, as build D was;
the route differs in its rounds from build D's, so the two are not the
same layout.

Top run 7 on build E
--------------------

``make top-all`` at c40f35a: the route had no marker after 8 rounds
(9,187, 1,463, 1,138, 47, 4, 2, 2, 0). The clock tree stage's hold repair
stopped at -67.2 ps on the scan input of
``u_spine/u_reset_control/u_core_reset_sync/stage1``, as in runs 4 to 6.
The post-route passes' own figures (``FLW-1340``, extracted parasitics,
each corner read alone):

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup SS (ps)
     - Hold FF (ps)
     - Slew pins SS
     - Spine less slice, SS (ps)
   * - first (``top_eco_1``)
     - +2.8
     - -11.9
     -
     - +39.8
   * - second (``top_eco_2``)
     - +10.3
     - -10.0
     - 2
     - +42.4
   * - last (``top_eco_3``)
     - -4.8
     - -4.8
     - 2
     - +42.1
   * - swap (``top_eco``)
     - -4.8
     - -4.8
     - 2
     - +42.1

The last pass put its RVT delay buffer in front of ``u_slice_2`` and
``u_slice_3``'s ``ingress_valid`` (hold -10.0 and -9.5 ps at FF, setup
at SS 25.9 and 25.8 ps) and left ``u_slice_0`` and ``u_slice_1`` at hold
-4.8 and -3.6 ps, since their setup at SS (20.4 and 18.5 ps) was under its
25 ps bar for an RVT BUFx2. The swap pass tried only the SLVT twin of the
two buffers: it met setup (+8.8 and +8.5 ps) but missed hold at FF (-1.2
and -1.5 ps), so both stayed RVT, with setup -4.8 and -4.5 ps at SS.
Report_checks on the result (an OpenROAD session on ``top_eco``'s
database and parasitics) also names two clock pins over the 320 ps slew
limit: the crossbar's ``g_output[4]`` and ``g_output[5]`` output gates,
328.0 and 325.0 ps, on ``clock_pad_net21695``, which a BUFx24 at (145,
238) um drives to five clock gates 130 to 165 um north of it (42.4 fF of
wire). Run 6 had neither miss: the top's last two passes were written
against run 6's figures, and on build E's views they do not close. Run 7
as built by ``make top-all`` at c40f35a is therefore not signed off.

Last and swap passes again (run 7b)
-----------------------------------

Commits 1533fcf and 6f3c4e3: the last pass puts an SLVT BUFx2 where hold
misses and setup at SS keeps 15 to 25 ps (an RVT one from 25 ps, as
before), and the swap pass gives each delay buffer whose pin misses setup
or hold the threshold voltage, of SLVT, LVT and RVT, that meets both with
the most setup. ``make top-eco-3 top-eco-4`` from a worktree of 6f3c4e3,
on run 7's second pass::

  [INFO FLW-1361] Delay buffer hold_last_1 (BUFx2_ASAP7_75t_R) in front of u_slice_2/ingress_valid (hold -10.0 ps, setup at SS 25.9 ps)
  [INFO FLW-1361] Delay buffer hold_last_2 (BUFx2_ASAP7_75t_R) in front of u_slice_3/ingress_valid (hold -9.5 ps, setup at SS 25.8 ps)
  [INFO FLW-1361] Delay buffer hold_last_3 (BUFx2_ASAP7_75t_SL) in front of u_slice_0/ingress_valid (hold -4.8 ps, setup at SS 20.4 ps)
  [INFO FLW-1361] Delay buffer hold_last_4 (BUFx2_ASAP7_75t_SL) in front of u_slice_1/ingress_valid (hold -3.6 ps, setup at SS 18.5 ps)

and left ``u_slice_4`` to ``u_slice_7`` (hold +0.3 to +2.7 ps at FF, setup
at SS 17.4 to 19.7 ps) as they were. A first version of this pass also
buffered those four with SLVT buffers, since hold was under its 3 ps
margin; it was stopped before its route. A second one repeated the
crossbar's slow clock net halfway (``repeat_halfway``) after the pass's
repairs: no slew pin was left, but hold at FF fell to -9.0 ps (TNS -59.8
ps) on the crossbar's paths behind the later clock, so the repeater was
taken out again (e98030b). The last pass as committed routed its 8
changed nets with no marker: setup -4.8 ps at SS, hold +0.3 ps at FF, 2
slew pins.

The swap pass (8512388)::

  hold_last_228182 at u_slice_3/ingress_valid: BUFx2_ASAP7_75t_L kept (was BUFx2_ASAP7_75t_R; setup at SS / worst hold, ps: SL 8.8 / -1.2, L 3.9 / 0.3, R -4.5 / 2.6)
  input1083, driving hold_last_128181, to BUFx2_ASAP7_75t_R with it as BUFx2_ASAP7_75t_SL: setup at SS 0.4 ps, worst hold 0.7 ps

(``u_slice_2``'s buffer met neither with LVT, 3.6 / -0.02 ps, so the pair
of it and its port buffer was chosen among the nine pairs of voltages).
After it, the stage's figures: setup +0.4 ps at SS, hold +0.3 ps at FF,
and the two crossbar clock pins still over the slew limit.

Sign-off of run 7b (``make top-signoff`` from the worktree of 8512388)::

  SIGNOFF FAIL mxs_top (not signed off): 28 passed; failed: mutants, electrical; not applicable: lock, frozen, antenna, faults
  figures: ... synth_cells=16790 die_area_um2=163266 cell_area_um2=4272.5 wire_length_um=6.031e+05
           power_mw=451.85 ... setup_slack_ns=0.002859 hold_slack_ns=0.000974 ... ir_drop_pct=1.644

Slack passes (setup +2.9 ps, hold +1.0 ps at worst over every mode and
corner), and with it DRC, LVS, routing, IR drop (1.644%), clocks, levels,
goals, bench, gate-level simulation and equivalence. Electrical fails on
the two crossbar clock pins (323.4 and 320.7 ps at SS, 328.0 and 325.0 ps
at FF, against 320 ps); it is the row ``mxs_top:electrical`` of
``signoff/pending``. Mutants did not run: ``prlimit: failed to execute
.../mutants/bench0/test=errors.sh: Text file busy``, the sign-off
command starting its own bench script while the machine ran three other
jobs, as once before (``runs/eco_top_4.rst``). Run again alone (``signoff run signoff/mxs_top.toml --only mutants --out
build/signoff_top_mutants``), mutants passes (2 of 2 items), so run 7b
misses only the two clock pins' slew.

Flat timing on run 7b and build E
---------------------------------

``make check-flat`` (at 7c397c3, on the two sign-off runs' netlists and
parasitics, joined across the slice pins)::

  func        slow    setup   4.3   hold 29.8   finding
  func        fast    setup 245.0   hold  3.8   pass
  func        typical setup 168.9   hold 12.3   pass
  scan_shift  slow / fast / typical: setup 5517.4 / 5655.8 / 5606.1, hold 46.5 / 19.0 / 29.2, pass
  insertion spine registers 2626 min 561.1 mean 615.4 max 654.7
  insertion u_slice_0 ... u_slice_7 registers 2330 each, max 594.2 to 613.4
  skew request paths 160 min -3.6 max 28.0
  skew grant paths 128 min -38.1 max 1.9 over the 30.0 ps target
  insertion worst 654.7 limit 595.0

Setup and hold pass in every mode and corner (run 6 on build D missed
setup by 2.7 ps and scan-shift hold by 2.4 ps), and the request skew is
within its 30 ps; the grant skew misses by 8.1 ps and the insertion delay
by 59.7 ps (run 6: 19.4 ps), both from the spine's registers running
about 45 ps later than the slices' (the stage's "spine less slice" +42.1
ps). Both stay rows of ``signoff/pending``.

Idle power on run 7b and build E
--------------------------------

``make check-idle-power`` (at 7c397c3, 287 s): 17.95% of full load
against 15% (run 6 and build D: 18.01%)::

  top        extracted        27.935     2.356    8.43      94587/95333
  u_slice_0  extracted         8.719     1.896   21.75      68745/68745
  slices                      69.721    15.170   21.76
  total                       97.656    17.526   17.95
  idle power: logic dynamic 1.566 mW, leakage 0.649 mW, register dynamic 3.699 mW, clock dynamic 11.582 mW, slice output nets dynamic 0.030 mW
  idle_power: FAIL idle power is 17.95% of full load, over 15%

The clock trees' own switching is still two thirds of the idle power; the
row ``idle_power`` stays.

Hand-off views of build E and run 7b
------------------------------------

``make handoff-slice handoff-top`` (scripts of 7c397c3): 12 views of
``mxs_slice`` pass their checks, and 12 views of ``mxs_top``.
