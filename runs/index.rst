Runs
====

One row per run that decided something. Slack is at the slow corner with
5% OCV and 30 ps setup uncertainty unless a column says otherwise, with
ideal clocks before the clock tree stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS, SS / FF (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - First synthesis
     - slice, spine
     - synthesis
     -
     -
     -
     -
     -
     - 2,079 (slice cells)
     - first_synthesis.rst
   * - Slice placement, no repair hook
     - slice
     - detailed placement
     - -10.2
     -
     -
     -
     -
     - 15,930 core
     - slice_place_1.rst
   * - Slice placement
     - slice
     - detailed placement
     - +28.0
     - 0
     - -5.3 / -8.6
     -
     -
     - 15,930 core, 53.0%
     - slice_place_1.rst
   * - Top placement a
     - top
     - detailed placement
     - -148.5
     - -606.7
     -
     -
     -
     - 163,260 die
     - top_place_1.rst
   * - Top placement b
     - top
     - detailed placement
     - -136.0
     - -780.5
     -
     -
     -
     - 163,260 die
     - top_place_1.rst
   * - Top placement c
     - top
     - detailed placement
     - -21.4
     - -39.7
     - +12.2 / -7.8
     -
     -
     - 163,260 die
     - top_place_1.rst
   * - Slice clock tree
     - slice
     - clock tree
     - -73.3
     - -141.9
     - +6.0 / -6.5
     -
     -
     - 8,829 cells, 55%
     - slice_cts_1.rst
   * - Slice global route
     - slice
     - global route
     - -86.6
     - -165.2
     - +7.6 / -0.3
     - 0
     -
     -
     - slice_cts_1.rst
   * - Slice detailed route v1
     - slice
     - detailed route, stopped
     -
     -
     -
     - 0
     - 90, then 476
     -
     - slice_route_1.rst
   * - Slice global route v2 (tree padded on routed wires)
     - slice
     - global route
     - +14.4
     - 0
     - +20.8 / -5.4
     - 0
     -
     -
     - slice_route_1.rst
   * - Slice global route v3 (channel mouths thinned)
     - slice
     - global route
     - +5.1
     - 0
     - +31.5 / +9.7
     - 0
     -
     -
     - slice_route_1.rst
   * - Top clock tree, try 3
     - top
     - clock tree
     -
     -
     - hold repair stopped at 7,070 buffers
     -
     -
     -
     - top_cts_1.rst
   * - Slice v2 routed, signed off
     - slice
     - GDS, full sign-off (OPEN)
     - setup met
     -
     - hold -5.2 at FF
     - 0
     - 44 router, 2 deck
     - 20,306 cells (v3)
     - first_full_pass.rst
   * - Slice v3 routed
     - slice
     - GDS
     -
     -
     -
     - 0
     - 1 router
     -
     - first_full_pass.rst
   * - Top global route
     - top
     - global route, stopped at GRT-0116
     -
     -
     -
     - 26,145
     -
     - 163,260 die
     - first_full_pass.rst
   * - Top global route trial, 5% off M6 and M7
     - top
     - global route
     -
     -
     -
     - 12,266
     -
     - 163,260 die
     - first_full_pass.rst
   * - Top placement d, centre region 300 um
     - top
     - global route, no clock tree
     - met (no setup violation at placement)
     -
     -
     - 0
     -
     - 163,260 die
     - first_full_pass.rst
   * - Top run 2, global route without repair
     - top
     - global route
     - -28.0
     -
     - -114.6 / -119.7
     - 0
     -
     - 163,260 die
     - top_route_1.rst
   * - Top run 2, global route with repair
     - top
     - global route
     - +20.3
     - 0
     - +42.6 / +9.9
     - 0
     -
     - 163,260 die
     - top_route_1.rst
   * - Top run 2 routed, signed off
     - top
     - GDS, full sign-off
     - -102.7
     - -1,383
     - TT -8.8 / FF -38.3
     - 0
     - 0 router
     - 26,789 cells
     - top_route_1.rst
   * - Flat, top run 2 with slice v3
     - both
     - flat timing, extracted
     - -87.4
     - -1,289.1
     - -39.8 / -57.3
     -
     -
     - 189,341 instances
     - top_route_1.rst
   * - Slice ECO on v3
     - slice
     - GDS, full sign-off
     - +8.0
     -
     - FF +10.7
     -
     - 0 router
     - 10.9% SLVT
     - slice_eco_1.rst
   * - Slice build A (trial; its RTL held an uncommitted edit)
     - slice
     - GDS
     -
     -
     -
     - 0
     - 1 router
     - 16,482 die
     - slice_route_2.rst
   * - Slice ECO stage on build A
     - slice
     - GDS
     - +5.2
     - 0
     - FF -0.2
     -
     - 102 router
     -
     - slice_route_2.rst
   * - Slice build B (9d398eb), before its ECO stage, signed off
     - slice
     - GDS, full sign-off (FAIL: slack, routing row; open: ir, electrical)
     - +23.7
     - 0
     - FF -1.6
     - 0
     - 0 router, DRC clean
     - 16,482 die
     - slice_route_2.rst
   * - Top run 3 (run 2's tree hooks, slice build A's views)
     - top
     - global route, stopped in hold repair after 60 minutes
     - -135.1 before repair
     -
     - -130.2 (scan input, stuck)
     -
     -
     - 163,260 die
     - top_cts_2.rst
   * - Top clock tree trials on run 3's placement
     - top
     - clock tree
     -
     -
     -
     -
     -
     -
     - top_cts_2.rst
   * - Idle power workload, scratch top at its clock tree with slice build A
     - both
     - gate-level power
     -
     -
     -
     -
     -
     - 14.93% idle
     - idle_power_1.rst
   * - Slice build B with its ECO stage (make slice-all), signed off
     - slice
     - GDS, full sign-off (open: ir, electrical)
     - +5.2
     - 0
     - FF +2.0
     - 0
     - 0 router, DRC clean
     - 16,482 die
     - slice_route_2.rst
   * - Top run 4 (3139fb2)
     - top
     - global placement diverged (GPL-0305); rerun with GPL_KEEP_OVERFLOW = 0 to the clock tree, stopped in global route
     - -150.3 after the tree (scan input into u_slice_6, unbuffered)
     -
     - FF -65.5 (scan input, buffer budget spent)
     -
     -
     - 163,260 die
     - top_route_2.rst
   * - Top run 5 (38df8d0) with its post-route stage, signed off
     - top
     - GDS, sign-off stopped in DRC after 144 of 336 windows (open: slack, electrical, clocks; IR passes)
     - -0.3
     - -0.3
     - SS -41.9 / FF -33.9
     - 0
     - 0 router
     - 163,260 die
     - top_route_2.rst
   * - Idle power on top run 5 and slice build B
     - both
     - gate-level power, routed netlists
     -
     -
     -
     -
     -
     - 18.04% idle
     - idle_power_2.rst
   * - Drain ECO of the slice, runs 2 to 8
     - slice
     - placement and global route decided; run 8 routed to 207 markers, stopped in its repair route
     - +8.4 on estimates (run 7)
     - 0
     - FF +3.9 on estimates
     - 0 (runs 6, 7); 51,678 (run 4)
     -
     - 16,482 die
     - eco_slice_1.rst
   * - Flat timing, top run 5 with slice build B
     - both
     - flat static timing, extracted parasitics
     - -5.1
     - -5.1
     - SS -46.2 / FF -40.8
     -
     -
     - insertion 622.8 ps
     - top_route_2.rst
   * - Top run 5 DRC after its first post-route pass
     - top
     - drc alone (``--only drc``), 336 of 1,680 windows
     -
     -
     -
     -
     - passes (299,201 stock markers)
     - 163,260 die
     - top_route_3.rst
   * - Flat timing of run 5 with the parasitics joined (4a53743)
     - both
     - flat static timing, joined parasitics
     - -46.9
     - -893.6
     - SS -41.9 / FF -33.9
     -
     -
     - insertion 622.8 ps
     - top_route_3.rst
   * - Top run 5, second post-route pass (c6258b9), signed off
     - top
     - GDS, sign-off (open: slack, levels; electrical, clocks, IR, LVS, DRC pass)
     - -17.5
     - -46.1
     - +1.5 at worst over SS, TT, FF
     - 0
     - 0 router
     - 163,260 die
     - top_route_3.rst
   * - Flat timing, top run 5 second pass with slice build B
     - both
     - flat static timing, joined parasitics
     - -16.7
     - -34.2
     - SS +19.8 / FF +2.7
     -
     -
     - insertion 628.6 ps
     - top_route_3.rst
   * - Idle power on top run 5 second pass and slice build B
     - both
     - gate-level power, routed netlists
     -
     -
     -
     -
     -
     - 18.11% idle
     - idle_power_2.rst
   * - Top run 5, second pass again with a 35 ps setup margin (15035bd)
     - top
     - GDS stage measure, not signed off
     - -21.3
     - -36.6
     - SS +30.2 / FF -8.3
     - 0
     - 0 router
     - 163,260 die
     - top_route_3.rst
   * - Top run 5, second pass with setup sized only (409f02b), stopped
     - top
     - stage repair figures only, route not extracted
     - +10.3 (repair)
     -
     - SS +28.0 / FF -3.6 (repair)
     -
     - 0 router
     -
     - top_route_3.rst
   * - Slice build C (ebb9f68, 12 threads)
     - slice
     - route to GDS; ECO stage stopped in its route (DRT-1231)
     - +5.1 (ECO stage repair)
     - 0.0
     - SS +37.6 / FF +1.7 (ECO stage repair)
     - 0
     - 0 router (frozen route)
     -
     - slice_route_3.rst
   * - Slice build D (b0d0ffd route, d9adc46 ECO stage), signed off
     - slice
     - GDS after the ECO stage's route in sessions of its own; SIGNOFF PASS
     - +5.8 (sign-off)
     - 0.0
     - +2.2 at worst (sign-off)
     - 0
     - 0 router, DRC and LVS pass
     - 16,482 die
     - slice_route_3.rst
   * - Top run 6 on slice build D, second post-route pass (d9adc46)
     - top
     - GDS; full sign-off: slack open, every other check passes
     - -10.5 (sign-off)
     - -10.5
     - +24.4 / -8.1 (sign-off, FF)
     - 0
     - 0 router, DRC and LVS pass
     - 163,270 die
     - top_route_4.rst
   * - Top run 6, last and swap passes (130026c, 15279c3)
     - top
     - GDS; sign-off's slack, electrical and routing checks pass
     - +3.3 (sign-off slack check)
     - 0.0
     - +2.0 at worst (sign-off slack check)
     - 0
     - 0 router
     - 163,270 die
     - top_route_4.rst
   * - Idle power on top run 6 swap pass and slice build D (cc640f7)
     - both
     - gate-level power, routed netlists
     -
     -
     -
     -
     -
     - 18.01% idle
     - idle_power_2.rst
   * - Top run 6 final, full sign-off (cc640f7)
     - top
     - GDS; SIGNOFF FAIL on the record alone (run 5's cell area), 30 checks pass; figures recorded
     - +3.3 (sign-off)
     - 0.0
     - +2.0 at worst (sign-off)
     - 0
     - 0 router, DRC and LVS pass
     - 163,270 die
     - top_route_4.rst
   * - Flat timing on top run 6 and slice build D (cc640f7)
     - both
     - make check-flat, extracted parasitics joined
     - -2.7 (func SS)
     - -2.7
     - SS +15.7 / FF +2.7 (func); FF -2.4 (scan_shift)
     -
     -
     - insertion 614.4 ps
     - top_route_4.rst
   * - Top run 6 final, full sign-off again (672e4e2), signed off
     - top
     - GDS; SIGNOFF PASS
     - +3.3 (sign-off)
     - 0.0
     - +2.0 at worst (sign-off)
     - 0
     - 0 router, DRC and LVS pass
     - 163,270 die
     - top_route_4.rst
   * - Drain ECO run 10 on slice build D (cc640f7, resumed at 097c935, finished at 5d06978)
     - slice ECO
     - GDS from the repair route's first session; sign-off FAIL (routing, DRC, LVS, slack, electrical, equiv undecided)
     - -62.2 (sign-off)
     - -15,390
     - +10.6 at worst (sign-off)
     - 0
     - 373 router, 32 DRC
     - 16,482 die
     - eco_slice_1.rst
   * - Top ECO trial on the frozen slice's views (cc640f7)
     - top ECO
     - patch route, stopped for memory in its fourth round
     -
     -
     -
     -
     - 40 router after three rounds
     -
     - eco_top_1.rst
   * - Top ECO run 1 on slice ECO run 10 (5d06978)
     - top ECO
     - routed and timed by the stage; database removed before GDS and sign-off
     - -26.2 (stage)
     - -257.8
     - +25.5 / +9.2 (stage)
     - 0
     - 0 router
     -
     - eco_top_1.rst
   * - Own checks and hand-off views on slice build D, top run 6 and ECO run 10's slice (caddb66, 028c9fc, 47a671f)
     - both
     - SLVT share and scan shift pass; frozen views of both levels and the ECO slice's views built and checked
     -
     -
     -
     -
     -
     - SLVT 9.71% in all
     - top_route_4.rst
   * - Top ECO run 2 on slice ECO run 10 (8ec3702)
     - top ECO
     - stopped by the kernel at 37.3 GB in its patch route's fourth round, beside slice trials
     -
     -
     -
     -
     -
     -
     - eco_top_2.rst
   * - Slice ECO swap trials 1 to 6 on run 10's result (a987b13)
     - slice ECO
     - threshold swap pass developed; trial 6 (figures renewed only after the hold test) taken
     - -21.3 (stage)
     - -110.5
     - +10.4 (stage)
     - 17
     -
     - SLVT 16.6%
     - eco_slice_2.rst
   * - Slice ECO run 10b: route on 30 rounds and swap pass (a987b13, swap b548cef)
     - slice ECO
     - 373 to 61 markers; setup -62.2 to -12.9 ps; SIGNOFF OPEN, 21 passed (routing, DRC 10, LVS 7 shorts, setup, slew, equiv, goals, record open)
     - -12.9 (stage)
     - -80.6
     - +10.4 (stage)
     - 17
     - 61 router
     - SLVT 16.6%
     - eco_slice_2.rst
   * - Top ECO run 3 on slice ECO run 10, swap pass (8ec3702, b548cef)
     - top ECO
     - routed to 0 markers; swap pass to setup +0.8 ps; SIGNOFF FAIL, 24 passed (frozen, macros, drc, electrical, rebuilt, levels, record); hand-off views built
     - +0.8
     - 0
     - +9.5
     - 4
     - 0 router, 48 DRC
     - IR 1.65%
     - eco_top_2.rst
   * - Top ECO run 4 on slice ECO run 10b (d8d3007, sign-off b12a8a0)
     - top ECO
     - slice LEF linked, slew split chains; routed to 0 markers; swap pass to setup -17.6 ps; SIGNOFF FAIL, 23 passed (slack at the slices' ingress_valid pins; drc in the slices' window, levels, record open); flat setup -12.9 ps, insertion 646.9 ps
     - -17.5
     - -105.1
     - +26.6 / +7.5
     - 0
     - 0 router, 20 DRC (slice's)
     - IR 1.65%
     - eco_top_3.rst
   * - Slice ECO run 10c, mend of run 10b (b12a8a0)
     - slice ECO
     - repair on run 10b's parasitics (3 scan enable nets and one data net split), one route session keeping every wire, swap pass; SIGNOFF OPEN, 22 passed
     - -13.8
     - -44.5
     - +25.5 / +10.7
     - 1 slew pin
     - 34 router, 9 DRC, 2 shorts
     - SLVT 16.8%
     - eco_slice_3.rst
   * - Slice ECO run 10d, second mend, on run 10c (48b090f)
     - slice ECO
     - ingress_valid's two hold buffers moved to the beat_valid branch (view setup at SS 155.7 to 107.8 ps), mend repair, one route session of 20 rounds, swap pass; spreads by padding (runs d, e) stopped unrouted; SIGNOFF OPEN, 23 passed
     - -2.1
     - -2.1
     - +25.5 / +10.7
     - 0
     - 13 router, 2 DRC, 1 short
     - SLVT 16.8%
     - eco_slice_4.rst
   * - Top ECO run 5 on slice ECO run 10d (48b090f, sign-off e6fb596)
     - top ECO
     - slice view's setup at ingress_valid 107.8 ps; routed to 0 markers; swap pass to setup +0.3 ps; sign-off 27 passed, failing only on run 4's two timing rows (removed); drc (slice's 2 findings in two slices), levels, record open; flat setup -2.1 ps, insertion 663.1 ps
     - +2.3
     - 0
     - +35.6 / +10.2
     - 0
     - 0 router, 4 DRC (slice's)
     - IR 1.65%
     - eco_top_4.rst
   * - Slice build E, rebuilt on a new machine (make slice-all at c40f35a)
     - slice
     - route to 0 markers in 9 rounds; post-route stage in two route sessions (DRT-1231 on count_q[494]/SE in the first); SIGNOFF PASS, 28 passed
     - +5.5
     - 0
     - +36.9 / +2.3
     - 0
     - 0
     - IR 0.447%, 2,714.3 cell area
     - top_route_5.rst
   * - Top run 7 on slice build E (make top-all at c40f35a)
     - top
     - route to 0 markers; last pass left u_slice_0/1 ingress_valid hold under its 25 ps setup bar, swap pass kept RVT at u_slice_2/3; two crossbar clock gate pins at 328 and 325 ps slew; not signed off
     - -4.8
     - -9.3
     - +33.9 / -4.8
     - 0
     - 0
     - 2 slew pins
     - top_route_5.rst
   * - Slice ECO run 11 on build E (b296a59)
     - slice ECO
     - fanout counters and the window's numbered gates placed again with the patch (3,657 frozen cells), wire +0.4% on run 10's placement; route of the whole slice to 5 markers (run 10: 350); repair route sessions; swap pass
     - -53.2
     - -87.1
     - +23.6 / +9.0
     - 0
     - 5 router (memory edges)
     - wire 158,212 um HPWL
     - eco_slice_5.rst
   * - Slice ECO run 11b, mend of run 11 with failing paths straightened (afdf361)
     - slice ECO
     - 5 cells moved between their path neighbours (eco_cell_750: 146 um of detour), mend repair, one route session of 20 rounds, swap pass; sign-off passes slack, LVS, DRC, electrical, bench, gatesim, mutants, IR; routing (7 markers), equiv (tool:), record open
     - +3.3
     - 0
     - +23.0 / +9.1
     - 0
     - 7 router (memory edges), 0 DRC, 0 shorts
     - SLVT 16.1%, IR 0.448%
     - eco_slice_5.rst
   * - Slice ECO run 11c, every net within 1 um of run 11b's markers routed again (afdf361, sign-off 819b181)
     - slice ECO
     - eco/window_nets.tcl lists 155 nets; one route session of 20 rounds; swap pass; SIGNOFF OPEN, 27 passed (routing, equiv tool:, record open)
     - +3.4
     - 0
     - +23.0 / +9.0
     - 0
     - 3 router (one memory corner), 0 DRC, 0 shorts
     - IR 0.449%, 55.6 mW
     - eco_slice_5.rst
   * - Top run 7b, last and swap passes again on run 7 (8512388, sign-off at 8512388's files)
     - top
     - SLVT delay buffers at u_slice_0/1, port and delay buffer voltages chosen in pairs at u_slice_2; SIGNOFF FAIL with 28 passed, electrical only (2 crossbar clock pins at 323.4 / 320.7 ps slew); mutants passes run again alone
     - +2.9
     - 0
     - +33.9 / +1.0
     - 0
     - 0
     - IR 1.644%, 451.9 mW
     - top_route_5.rst
   * - Flat timing, top run 7b with slice build E (make check-flat at 7c397c3)
     - flat
     - setup and hold pass in func and scan_shift at every corner; request skew 28.0 ps; grant skew -38.1 ps and insertion 654.7 ps miss
     - +4.3
     - 0
     - +29.8 / +3.8
     -
     -
     - insertion 654.7 ps
     - top_route_5.rst
   * - Idle power, top run 7b with slice build E (make check-idle-power at 7c397c3)
     - both
     - 17.95% of full load (run 6 and build D: 18.01%); clock trees 11.6 of 17.5 idle mW
     -
     -
     -
     -
     -
     - idle 17.95%
     - top_route_5.rst
   * - Top ECO run 6 on slice ECO run 11c (7c397c3), not finished
     - top ECO
     - spine patch as run 5 (35 cells added, 3 removed); patch route to 0 markers; repair on its parasitics to setup -43.6 ps at u_slice_1/ingress_valid (the slice's ingress_valid hold buffers on the shared segment); repair route running at the end of the session
     - -43.6
     - -398.4
     - +39.0 / +10.0
     - 28 slew pins
     - 0 router (patch route)
     -
     - eco_top_5.rst
   * - Slice build F (make slice-all at c2caa8c, slice-eco-window at 48ca243)
     - slice
     - sign-off: SIGNOFF FAIL, 28 passed, IR drop 0.745% VDD against 0.6% at a stack of seven BUFx24 clock pads; post-route stage's marker on g_bank[2]'s edge cleared by the V4 bar over the memories
     - +11.7
     - 0
     - +38.9 / +1.4
     -
     - 0
     - 2,717 cells
     - slice_route_4.rst
   * - Clock tree trial on build F, shared pads halfway to their members (3 threads, not landed)
     - slice
     - clock tree stage only: the column at x 47.41 um stayed (densest 3 um window of BUFx24 clock buffers 11 to 9)
     -
     -
     -
     -
     -
     -
     - slice_route_4.rst
   * - Top run 8 on build F (make top-all at 48ca243), stopped
     - top
     - detailed route stopped at 9,230 then 1,390 violations when build G replaced build F
     -
     -
     -
     -
     - 1,390 (round 2)
     -
     - slice_route_4.rst
   * - Slice ECO run 12 on build F (make eco-slice-closed at df21611), stopped
     - slice ECO
     - stage: 5,223 cells copied, 28 bins over 66% before the spread, 2 after; stopped in its patch route when build F was replaced
     -
     -
     -
     -
     -
     -
     - slice_route_4.rst
   * - Slice build G (make slice-all at fc0337d, stage resumed at dbf0226, make slice-eco-slew at e4a1480)
     - slice
     - sign-off: SIGNOFF PASS (28 passed); IR 0.325% VDD, 0.399% VSS; the stage's third route session ran the 89 nets within 2 um of the marker to no marker; the slew pass took 9 nets (8 drivers sized, 6 corner buffers) after a first sign-off failed slew on 10 pins (600.7 ps worst)
     - +8.0
     - 0
     - +8.5 (worst of both)
     -
     - 0
     - 2,724.4 cells
     - slice_route_4.rst
   * - Top run 9 on build G (make top-all at e4a1480; make top-eco again at ceb3c0b)
     - top
     - detailed route to no marker in 6 rounds; post-route stage's first pass routed to no marker (setup -5.4 ps at SS, hold -29.8 ps at FF, 13 slew pins at SS); second pass's route stopped on DRT-1231 (u_spine/u_crossbar/g_input[7].data_q[84]/SE)
     - -71.9 (routed, before the stage)
     - -1,483.3
     - -0.3 / -59.9 (before the stage)
     - 0
     - 0 (route)
     -
     - top_route_6.rst
   * - Top run 9, post-route passes 2 to 4 (make top-eco at ec4ff8e, route in sessions), sign-off and checks
     - top
     - pass 2 routed in its second session to no marker; pass 3's 21 delay buffers, pass 4's swap; sign-off SIGNOFF FAIL (29 passed, slack failed at the slices' ingress pins; DRC, LVS, IR 1.629%, electrical pass); flat setup -1.3 ps, hold -1.4 ps at FF, skew 41.7 ps, insertion 668.1 ps; idle power 19.60%; scan shift and hand-off views pass
     - -4.9
     - -12.9
     - +27.0 / -26.5
     - 0
     - 0 (route), DRC pass
     - 4,258.2 cells
     - top_route_6.rst
   * - Slice ECO run 13 on build G (make eco-slice-closed at e4a1480)
     - slice ECO
     - stage: 5,223 cells copied, 27 bins over 66% before the spread, 3 after; patch route 17 rounds to 7 markers; patched setup -104.0 ps, hold -39.8 ps at FF, 184 slew pins; repair setup +5.5 ps, hold +10.2 ps; repair route's second session at 280 violations after 4 rounds when recorded (the first stopped with DRT-1231)
     - -104.0 (patched)
     - -32,702.5
     - +30.5 / -39.8 (patched)
     -
     - 7 (patch route)
     -
     - eco_slice_6.rst
   * - Slice ECO run 14 on build G (make eco-slice-closed at ebf518e, finished by make eco-slice-finish from route session 3 and make eco-slice-closed's mend and window at 7d73b7f)
     - slice ECO
     - stage as run 13; route sessions 1 to 3 to 4 markers, one more session of 20 rounds kept 4; mend (9 port hold chains moved) kept 4, window route 6; sign-off SIGNOFF FAIL, 27 passed, routing (6 memory-edge markers) and equiv (CRC tool: row) failed; DRC, LVS, frozen, IR 0.441%, bench (drain_left_cells 0), mutants pass; slice scan shift through the ECO's chains passes (chain 0 1,159 to 1,170)
     - +1.1
     - 0
     - +25.0 / +2.8
     -
     - 6 (route), DRC pass
     - 2,989.0 cells
     - eco_slice_6.rst
   * - Slice ingress hold trial on build G (make slice-eco at 7d73b7f with the slice's ingress hold constraint changed, separate checkout)
     - slice
     - trial A (all ingress inputs -min -50 ps): 540 hold buffers, incremental global route over two hours, stopped; trial B (ingress_valid and ingress_last only): 55 hold buffers, routed setup -38.3 ps behind ingress_valid's shared hold buffers; its mend +8.8 ps, hold +10.0 ps, no marker; top run 9 on its views: hold at the ingress pins closes (worst -0.26 ps at ingress_data[1]), setup -81.2 ps at ingress_valid; trial C (-max 640 ps on ingress_valid, -min -45 ps on both): routed setup -23.8 ps behind ingress_valid, top hold closes (+0.96 ps), setup -77.6 ps
     - +8.8 (trial B mended)
     - 0
     - +44.3 / +10.0
     -
     - 0 (route)
     -
     - slice_eco_2.rst
   * - Top ECO run 7 on slice ECO run 14 (make eco-top at 7d73b7f)
     - top ECO
     - frozen top on the ECO'd views: setup -35.8 ps at the slices' ingress_valid pins, hold -29.1 ps; patch (one register added) agrees at all 6,163 endpoints; patch route 6 rounds to no marker; repair setup -5.2 ps, hold -35.7 ps (193 hold buffers, margin not met at u_slice_2/ingress_valid); repair route 5 rounds to no marker; after the swap pass setup +10.0 ps, hold -38.4 ps at FF; make check-scan-shift-eco passes (19 chains, 21,319 flip-flops); hand-off views pass; sign-off SIGNOFF FAIL, 28 passed (slack: hold -37.7 ps at FF at the ingress pins; levels; goals), DRC, LVS, IR 1.639%, bench, mutants pass; flat setup -8.3 ps, hold -2.4 ps, grant skew 35.7 ps, insertion 694.1 ps
     - +9.7 (sign-off)
     - 0
     - +27.1 / -37.7 (sign-off)
     -
     - 0 (route), DRC pass
     - 4,302.2 cells
     - eco_top_6.rst
   * - Slice build H (make slice-synth to slice-eco-slew stage by stage at b31a0d3 and its global route fix)
     - slice
     - sign-off: SIGNOFF FAIL, 27 passed, IR drop 0.655% VDD and 0.764% VSS under a column of nine BUFx24 clock cells at the VOQ column's west row ends; ingress budgets -max 680 and -min -60 ps, ingress hold step 116 + 16 + 8 buffers, no hold buffer on a port's shared segment
     - +2.3
     - 0
     - +2.6 (worst of both)
     -
     - 0
     - 2,749.6 cells
     - slice_route_5.rst
   * - Slice build I (build H's flow with a strap pair inside the rows west of the VOQ column)
     - slice
     - sign-off: SIGNOFF PASS (28 passed); IR 0.376% VDD, 0.403% VSS; ingress hold step 124 + 8 + 3 buffers; post-route stage and slew pass routed to no marker; views' mean register latency 240.5 ps at SS
     - +17.4
     - 0
     - +7.1 (worst of both)
     -
     - 0
     - 2,743.5 cells
     - slice_route_5.rst
   * - Top run 10 on build I (make top-all at 346e855, then make top-cts to top-eco at f6f0e0f)
     - top
     - tree stage's first try stopped with DPL-0036 (a repair buffer over a slice), legalized with a long reach; detailed route to no marker in 5 rounds; post-route passes routed to no marker (setup +4.7 ps, hold +2.0 ps on the flow's extraction); sign-off without drc SIGNOFF FAIL, 28 passed, clocks failed (port skew 55.9 ps against 55.55 ps), slack, LVS, IR 1.568%, bench, mutants pass; flat setup -8.9 ps, hold -2.0 ps at FF, skew 98.5 ps, insertion 739.9 ps, no miss at the ingress ports
     - +4.7 (sign-off)
     - 0
     - +7.2 / +2.0 (sign-off)
     - 0
     - 0 (route), DRC not run
     - 4,273.5 cells
     - top_route_7.rst
   * - Slice ECO run 15 on build I (make eco-slice-closed at 346e855)
     - slice ECO
     - stage: 5,234 cells copied, 25 bins over 66% before the spread, 3 after; patch route 17 rounds to 40 markers; patched setup -56.3 ps, hold -28.6 ps; repair route to 1 marker (setup 0.0 ps, hold +10.3 ps); swap pass swapped nothing; mend moved no port hold chain, 1 marker, setup +1.9 ps, hold +10.4 ps; window route kept 1 marker at g_bank[1]'s edge (setup +1.8 ps, hold +10.4 ps); no sign-off
     - +1.9 (mend)
     - 0
     - +43.4 / +10.4 (mend)
     -
     - 1 (window route)
     -
     - eco_slice_7.rst
