Slice builds H and I: the ingress budgets from the cluster, the hold delay on the short branches
================================================================================================

Top run 9 and the top's ECO on slice build G missed at the slices'
``ingress_valid`` and ``ingress_last`` pins, in a window between hold at
FF and setup at SS (``runs/slice_eco_2.rst``). The trials there showed
two causes: the slice's own budget for those pins (``-max 600``, ``-min
0`` from its mean register arrival) was not the cluster's, and the
flow's hold repair put its delay on the segment that a port's long paths
share with its short ones. Builds H and I are laid out from the RTL of
c2caa8c with both changed:

- ``constraints/mxs_slice.func.sdc`` (commit b31a0d3): ``ingress_valid``,
  ``ingress_last`` and the bitmap bits ``ingress_data[7:0]``, which reach
  the ready flip-flop within the cycle, are timed from ``-max 680`` and
  ``-min -60`` ps. The cluster's data reach these pins up to 628 ps after
  the slice's mean arrival at SS and up to 10.5 ps before it at FF (top
  run 9, ``runs/slice_eco_2.rst``); the top checks the slice pins
  against the pin's late clock (31 ps of the trunk's spread at FF) and
  with 40 ps more setup and 20 ps more hold uncertainty on the views. The
  other data bits keep 600 and 0 ps: their paths in the slice are short
  both ways, and the top delays them itself.
- ``flow/mxs_slice/ingress_holds.tcl``: ahead of each hold repair of the
  slice (after the tree, at the global route, in the post-route stage and
  in the drain ECO's stage), every endpoint whose hold path from those
  ports misses the margin at FF gets one buffer a round in front of the
  load pin nearest it on that path whose worst setup path at SS keeps 40
  ps, until none misses or no pin has room. Each buffer drives that one
  pin, so no other path through the port is slower.
- ``flow/mxs_slice/grt_stage.tcl`` (commit after b31a0d3): the global
  route stage reads the constraints again with the tree built (the tree's
  stage writes them against the reference register chosen before the
  tree, ``g_voq[4].u_voq.write_address_q[4]``, where the ingress hold read
  32 ps worse), and runs the step in an incremental global route of its
  own: without one, the stock repair stopped on signal 11 on the step's
  unrouted nets.

Build H
-------

``make slice-synth slice-floorplan slice-place`` and the stages after it
one by one (12 threads, 21:20 to 23:09; synthesis 16,162 cells as build
G). The placed slice at ``-max 680``: setup from ``ingress_last`` +43.7
ps, from ``ingress_data[1]`` +57.4 ps, from ``ingress_valid`` +114.6 ps,
all into the ready flip-flop or the port beat counter; hold from the
three ports -21.5, -21.5 and -57.4 ps at FF, on ideal clocks. A trial of
the step there put 72 buffers in 7 rounds.

The ingress hold step, stage by stage::

  tree (margin 20 ps, room 60 ps, first try): 107 buffers, 6 endpoints left at -2.8 ps
  tree (room 40 ps):        116 buffers in 14 rounds, 4 endpoints left at +7.7 ps
  global route (margin 10): from -21.6 ps, 16 buffers, 7 endpoints left at -8.4 ps
  post-route stage (10):    from -11.6 ps, 8 buffers in 4 rounds, +8.8 ps

The first try of the tree stage, with 60 ps of room, was stopped and run
again with 40. Before the global route stage's fix its stock repair
stopped on signal 11. In the tree's result, and in the final one, each of
the three ports drives its port buffer alone, and the port buffer drives
the logic directly::

  ingress_valid:   input157 (BUFx12f) drives _15320_ _26917_ _22033_
  ingress_last:    input156 drives place2201 _26923_
  ingress_data[1]: input67 drives ingress_hold2359 _26923_

The placed slice read a second view of the window at the global route,
on the placement estimate: the ready flip-flop, clocked 52.4 ps after the
reference register at FF and 27.4 ps before it at SS, stood at setup
+43.8 ps and hold -18.9 ps, and the beat data registers at +24.2 to
+36.1 ps and +8.2 to +13.5 ps. A buffer there costs about 30 ps at SS for
12 ps at FF.

The route ran 14 rounds (7,679, 1,808, 1,380, 149, 59, 19, 19, 3, 3, then
1) and left one marker, which the post-route stage's route cleared. The
post-route stage (clock tree to SLVT, 238 slew pins sized to none, the
step, 43 hold buffers of the stock repair) routed its 234 changed nets to
no marker in one session, and the slew pass to none as well::

  before:  setup +20.8 ps at SS, hold -13.4 ps at FF, mean register arrival 280.7 ps
  after:   setup +1.9 ps at SS,  hold +2.8 ps at FF,  mean register arrival 240.6 ps

The slice views' mean register latency at SS is 230.5 ps (build G 274.8
ps), 185.6 ps at TT and 162.8 ps at FF.

``signoff run signoff/mxs_slice.toml -j 4 --record`` (23:09 to 23:22)::

  FAIL  ir           0 of 2 items passed, 540 s
        fail drop/VDD: 0.65486 % (at most 0.6), 4.58 mV at clock_pad2326 (20.142, 109.35)
        fail drop/VSS: 0.76357 % (at most 0.6), 5.34 mV at clock_pad2274 (20.142, 108)
  SIGNOFF FAIL mxs_slice (not signed off): 27 passed; failed: ir
  figures: ... cell_area_um2=2749.6 wire_length_um=1.8067e+05 power_mw=55.463
           setup_slack_ns=0.002327 hold_slack_ns=0.002585

Every other check passed, DRC, LVS, the bench (throughput 100%, idle
latency 20 cycles) and gate-level simulation among them. The drop sits
under a column of nine ``BUFx24_ASAP7_75t_SL``, the tree's tap
``clock_tap2271`` and eight pads, at x = 19.33 um and y = 107.7 to 109.9
um, in the rows that end at the VOQ column's west edge (x = 21.1 um). The
regular strap pairs stand at 17.77 um and, past the VOQ column's halo, at
23.17 um, so those rows' rails are fed from the west alone. This is build
F's miss at the other end of a row (``runs/slice_route_4.rst``), and gets
the same fix: one more strap pair 0.5 um inside the rows that end at the
VOQ column's west edge (``flow/mxs_slice/pdn.tcl``). The top run started
on build H's views was stopped at its placement.

Build I
-------

``make slice-floorplan slice-place`` and the stages after it one by one,
with that pair (12 threads, 23:26 to 00:45). The ingress hold step::

  tree (margin 20 ps):      from -88.0 ps, 124 buffers in 14 rounds, 5 endpoints left at +8.6 ps
  global route (10 ps):     from -21.2 ps, 8 buffers, 13 endpoints left at -8.1 ps without room
  post-route stage (10 ps): from -0.6 ps, 3 buffers in one round

The route ran 17 rounds (8,392, 1,814, 1,465, 160, 85, 14, 13, 13, 6, 6,
2, 2, then 1) and left one marker, which the post-route stage's route
cleared. The post-route stage (295 slew pins sized to none, the step, 16
hold buffers of the stock repair, 224 of 270 changed nets routed again)
routed to no marker in one session, as did the slew pass::

  before:  setup +21.1 ps at SS, hold -2.8 ps at FF, mean register arrival 292.8 ps
  after:   setup +18.5 ps at SS, hold +8.1 ps at FF, no slew pin

The three ports again each drive their port buffer alone, and the port
buffers the logic. The views' mean register latency is 240.5 ps at SS
(build G 274.8 ps), 193.3 ps at TT and 169.3 ps at FF.

``signoff run signoff/mxs_slice.toml -j 4 --record`` (00:45 to 00:58),
the slice's figures in ``runs/signoff.csv``::

  PASS  ir           2 of 2 items passed, 555 s
        drop/VDD: 0.37614 % (at most 0.6), 2.63 mV at clock_pad2291 (14.094, 33.75)
        drop/VSS: 0.40329 % (at most 0.6), 2.82 mV at clock_pad2328 (14.094, 33.48)
  SIGNOFF PASS mxs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=2743.5 wire_length_um=1.7975e+05 power_mw=55.545
           setup_slack_ns=0.017439 hold_slack_ns=0.007104

Setup binds at ``sched_free[3]`` and hold at ``grant[7]``, away from the
ingress. ``runs/slice_final.png`` shows build I.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build G (c2caa8c, grid of fc0337d)
     - Build I (c2caa8c, this record's flow)
   * - Setup at SS (sign-off)
     - +8.0 ps
     - +17.4 ps
   * - Hold (sign-off, worst corner)
     - +8.5 ps
     - +7.1 ps
   * - IR drop, VDD / VSS
     - 0.325% / 0.399%
     - 0.376% / 0.403%
   * - Cell area
     - 2,724.4 um2
     - 2,743.5 um2
   * - Wire
     - 179,150 um
     - 179,749 um
   * - Mean register latency in the views, SS
     - 274.8 ps
     - 240.5 ps
