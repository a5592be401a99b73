Slice ingress hold trial: the cluster's early ingress data held inside the slice
================================================================================

Top run 9 (``runs/top_route_6.rst``) fails slack only at the slices'
``ingress_last`` and ``ingress_valid`` pins: hold -26.5 ps at FF and setup
-4.9 ps at SS on the slice views, and -1.4 and -1.3 ps flat. A probe of
its sign-off database with sta (the top's func constraints, its FF and SS
parasitics, the views of ``build/top/slice``) gave the same figures::

  u_slice_2/ingress_last (mxs_slice)    422.60  396.13  -26.47 (VIOLATED)   hold, FF
  u_slice_2/ingress_valid (mxs_slice)   425.89  409.48  -16.40 (VIOLATED)   hold, FF
  u_slice_7/ingress_last (mxs_slice)   1226.22 1231.09   -4.87 (VIOLATED)   setup, SS

and, on slice build G's sign-off database alone (its func constraints,
FF parasitics), the ingress paths that set those checks::

  u_ingress.beat_valid$_DFF_P_/D      hold  +10.26 ps at FF: ingress_valid, input157, hold5629, hold3267, AND3
  u_ingress.beat_last$_DFF_P_/D       hold  +12.43 ps at FF: ingress_last, hold2958, input156, hold2959
  u_ingress.ingress_ready$_SDFF_PP0_/D setup +58.68 ps at SS from ingress_last (input delay 600 ps)

The slice times its ingress inputs' hold from ``-min 0`` after its own
mean register arrival (``at_mean_arrival clk``): 170.2 ps behind its clock
pin at FF, while the registers that capture ``beat_valid`` and
``beat_last`` sit at 205.9 and 210.0 ps. In the cluster the data on
``u_slice_2/ingress_last`` reaches the pin at 384.1 ps (launch at 366.5
ps, 17.6 ps of port path), and the slice's clock pin at 255.5 ps: about
42 ps before the slice's mean arrival (255.5 + 170.2 = 425.7 ps). The
slice's constraint therefore asks for less hold path than the cluster
needs, and the top cannot add it: a delay cell at the pin costs about
twice at SS what it gives at FF, and the same pins have about 40 ps of
setup at SS.

The trial changes only ``constraints/mxs_slice.func.sdc``, in a separate
checkout of 7d73b7f with its own build folder, and runs ``make slice-eco
NUM_CORES=8`` (the slice's post-route stage, ``flow/mxs_slice/eco.tcl``)
on slice build G's routed database: the stage repairs hold at FF from the
constraints, so the new buffers go on the branches that need them.

Trial A: every ingress input held for 50 ps
-------------------------------------------

``set_input_delay {*}$outside -min -50`` on ``ingress_valid``,
``ingress_last`` and ``ingress_data*``::

  [INFO FLW-1220] clock swap, fast hold: worst slack -38.4 ps, total negative slack -3187.4 ps
  [INFO RSZ-0046] Found 164 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 540 hold buffers.
  [INFO FLW-1220] sizing and hold repair, slow setup: worst slack 5.7 ps, total negative slack 0.0 ps
  [INFO FLW-1220] sizing and hold repair, fast hold: worst slack 9.0 ps, total negative slack 0.0 ps

The repair closed hold, but the incremental global route of the 1,287
changed nets then ran for more than two hours on one thread in FastRoute's
maze routing (``mazeRouteMSMD`` under ``updateDirtyRoutes``, read with
gdb) and was stopped. Why that route took so long was not looked into;
the data bits miss no hold check at the top, so trial B leaves them out.

Trial B: ingress_valid and ingress_last held for 50 ps
------------------------------------------------------

The data bits keep ``-min 0``; ``ingress_valid`` and ``ingress_last``,
which reach the slice's control registers by short paths, get ``-min
-50``. The trial's ``constraints/mxs_slice.func.sdc`` against 7d73b7f::

  -set_input_delay {*}$outside -min 0 [get_ports {ingress_valid ingress_last ingress_data*}]
  +set_input_delay {*}$outside -min 0 [get_ports ingress_data*]
  +set_input_delay {*}$outside -min -50 [get_ports {ingress_valid ingress_last}]

(with a comment giving the reason). The stage's lines::

  [INFO FLW-1220] clock swap, fast hold: worst slack -38.4 ps, total negative slack -178.0 ps
  [INFO RSZ-0032] Inserted 55 hold buffers.
  [INFO FLW-1220] sizing and hold repair, slow setup: worst slack 5.7 ps, total negative slack 0.0 ps
  [INFO FLW-1220] sizing and hold repair, slow hold: worst slack 43.7 ps, total negative slack 0.0 ps
  [INFO FLW-1220] sizing and hold repair, fast hold: worst slack 9.0 ps, total negative slack 0.0 ps
  [INFO FLW-1204] Wires removed from 232 of 318 changed nets

With ``-min 0`` the same stage on build G repaired to setup +9.5 ps at
SS and hold +9.0 ps at FF (``build/flow/slice_eco``, 223 of 295 nets).
The route's first session stopped on DRT-1231 at two SI pins
(``u_regs.u_sent.value[2]``, ``u_free_list.free_q[19]``); the second,
with their nets' wires off, left 1 marker, and the third routed the 89
nets within 2 um of it again to no marker (498, 167, 155, 13, 3, 3, 1 ...
0). On its extraction::

  [INFO FLW-1220] after, slow setup: worst slack -38.3 ps, total negative slack -82.5 ps
  [INFO FLW-1220] after, slow hold: worst slack 44.3 ps, total negative slack 0.0 ps
  [INFO FLW-1220] after, fast hold: worst slack 9.7 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after: 12 pins over the slew limit
  mean_register_latency_ps 274.9 2318

where build G's same stage had setup +8.7 ps and 10 slew pins (the slew
pass of ``make slice-all`` follows it). The three failing endpoints are
all behind ``ingress_valid`` (sta on the result, SS)::

  u_ingress.u_gate_stamp.u_icg/ENA          -39.42 ps
  u_ingress.stat_ingress_busy$_DFF_P_/D     -32.52 ps
  u_ingress.ingress_ready$_SDFF_PP0_/D      -13.89 ps

  ingress_valid (in) -> hold5722 -> hold5714 -> hold5723 -> input157 -> hold5715
    -> _15320_ (AND2x2, fanout 10) -> _22032_ (AND5x2) -> u_gate_stamp ENA

The repair put three of its hold buffers between the port and the port
buffer, on the segment that the long paths share with the short ones,
and a fourth behind the port buffer, where its net has a single load:
125 ps at SS on every path from ``ingress_valid``. Its estimate before
the route (+5.7 ps) hid what the routed wires then cost.

Trial B mended
--------------

``make eco-slice-mend ECO_SLICE_WORK=build/mend_trial ECO_SLICE_THREADS=8
ECO_MEND_EDITS=eco/port_holds.tcl ECO_MEND_ROUNDS=20`` on a copy of trial
B's result: ``eco/port_holds.tcl`` moved 2 of ``ingress_last``'s 3 hold
buffers to its short branch (``hold5727/A``); ``ingress_valid``'s chain
stayed, since its port buffer drives a single load (a fourth hold
buffer). The mend's repair sized three cells on the failing paths to
faster twins, and its route went 592, 144, 116, 4, 0. After its swap
pass: setup +8.8 ps at SS, hold +10.0 ps at FF, no slew pin, no marker,
mean register clock arrival 275.0 ps in the views (build G: 274.8 ps).

The top on trial B's views
--------------------------

``make top-abstract`` on the mended result (one corner a session, 4
threads), then the probe above on top run 9's sign-off database with
these views in place of build G's. Top run 9 keeps its 21 delay buffers in
front of the slices' ingress pins::

  hold, FF:   u_slice_2/ingress_data[1] (mxs_slice)  401.19  400.93   -0.26 (VIOLATED)
              u_slice_0/ingress_data[1] (mxs_slice)  399.71  399.65   -0.06 (VIOLATED)
  setup, SS:  u_slice_5/ingress_valid (mxs_slice)  1171.50 1252.73  -81.23 (VIOLATED)
              u_slice_2/ingress_valid (mxs_slice)  1187.53 1250.79  -63.26 (VIOLATED)
              u_slice_7/ingress_last (mxs_slice)   1197.99 1222.75  -24.76 (VIOLATED)

Hold at ``ingress_last`` and ``ingress_valid`` closes (from -26.5 ps),
and setup at the same pins opens by up to 81 ps. The slice meets its own
setup budget on those paths (``-max 600`` from its mean arrival; +8.8 ps
at worst over the slice after the mend), yet at the top they miss: the
top adds 40 ps of setup uncertainty at the slice pins for what the views
leave out, keeps its 21 delay buffers there, and the hold delay sits in
front of the long paths (4 buffers before ``ingress_valid``'s first branch, one on
``ingress_last``). How far past the 600 ps budget the cluster's data
arrives at each pin was not measured.

The cluster's ingress arrival at the slice pins
-----------------------------------------------

The same probe on top run 9 with build G's views, reading the latest
arrival at SS and the earliest at FF of four ingress pins and of each
slice's ``clk`` pin, less the views' mean register latency (274.8 ps at
SS, 192.3 ps at FF): the data's arrival in the terms of the slice's
``set_input_delay``, with top run 9's 21 delay buffers in place::

  SS (budget -max 600)  ingress_valid +646.9 to +666.1   ingress_last +614.1 to +630.0
                        ingress_data[0] +656.8 to +672.1 ingress_data[1] +609.9 to +626.7
  FF (budget -min 0)    ingress_valid -7.8 to +7.5       ingress_last -20.9 to -5.6
                        ingress_data[0] -5.7 to +9.0     ingress_data[1] -16.8 to -11.2

and on pass 2's result, before those buffers (its own flow SPEF; on pass
4's result the flow SPEF gives the same figures as sign-off's)::

  SS  ingress_valid +615.0 to +637.7   ingress_last +583.0 to +595.5   ingress_data[1] +601.4 to +622.6
  FF  ingress_valid -19.7 to -2.2      ingress_last -32.6 to -19.0     ingress_data[1] -27.0 to -10.2

The slice's own constraints count from the register that
``at_mean_arrival`` picks, 284.5 ps behind the pin at SS and 170.2 ps at
FF on build G, not from the views' mean: in those terms each SS figure
above is 9.7 ps smaller and each FF figure 22.1 ps larger.
Slices 4 to 7, whose ``clk`` pins the trunk reaches 15 to 22 ps sooner,
see the latest data. These figures take the early arrival at each
slice's ``clk`` pin. The top's hold check takes the late one for the
capture: at ``u_slice_2`` at FF, 255.5 ps against 224.3 ps early, 31 ps of
the trunk's OCV that the slice's own budget, counted from an ideal clock
at its pin, leaves out. In the slice's own terms, before top run 9's
buffers, the cluster's data reaches the pins up to 10.5 ps before the
hold budget (``ingress_last``; ``ingress_valid`` 2.4 ps after it) and up
to 62 ps after the setup budget (``ingress_data[0]``, whose paths in the
slice are short; 28 ps on ``ingress_valid``). With the 31 ps of spread
and the views' 20 ps of margin, the slice's +12.4 ps at ``beat_last``
comes to about -38 ps at the top, where the views report -26.5 ps after
the top's buffers and flat timing -1.4 ps; the differences between the
three were not traced.

Trial C: both halves of the budget from the cluster
---------------------------------------------------

The same stage with ``-max 640`` on ``ingress_valid`` (the cluster's
arrival on pass 2, in the slice's own terms, is up to 628 ps) and ``-min
-45`` on ``ingress_valid`` and ``ingress_last`` (the trunk's 31 ps of
spread and the views' margin on top of the cluster's early data), the
rest as at 7d73b7f::

  [INFO RSZ-0032] Inserted 47 hold buffers.
  [INFO FLW-1220] sizing and hold repair, slow setup: worst slack 9.5 ps, total negative slack 0.0 ps
  [INFO FLW-1220] sizing and hold repair, fast hold: worst slack 9.0 ps, total negative slack 0.0 ps
  route sessions: DRT-1231 on the same two SI pins; 1 marker; 0 markers
  [INFO FLW-1220] after, slow setup: worst slack -23.8 ps, total negative slack -50.0 ps
  [INFO FLW-1220] after, fast hold: worst slack 9.8 ps, total negative slack 0.0 ps
  [INFO FLW-1221] after: 6 pins over the slew limit

The repair's estimate kept setup (+9.5 ps, as build G's stage), but the
routed result misses by 26.2 ps at ``u_gate_stamp``'s enable, again behind
``ingress_valid``: a hold buffer (``hold5714``) between the port and its
port buffer and another (``hold5715``) behind it, before the first
branch. On top run 9 with this result's views (no mend), hold at the
ingress pins closes (worst +0.96 ps, at ``ingress_data[1]``) and setup
misses by up to 77.6 ps at ``ingress_valid`` and 70.9 ps at
``ingress_last``. The setup budget alone does not keep the repair off the
shared segment, since it judges setup on estimated wires and the route
costs more; the hold buffers must be put on the short branches by the
flow itself.

Outcome
-------

The slice can hold ``ingress_valid`` and ``ingress_last`` long enough for
the top's hold check on the views, but not with the flow's hold repair as
it stands, which puts the delay on the segment that the long paths share
and spends the setup that the cluster's late data needs. Flat timing
misses hold there by 1.4 ps, the views by 26.5 ps. A fix needs the hold
budget of these pins to count the trunk's spread, the hold delay on the
short branches alone (``eco/port_holds.tcl`` handles only
chains of two or more buffers in front of a port buffer whose net
branches), no more of it than the check that judges the top asks for,
and the ingress setup budget at the cluster's arrival (above), which
trial C shows does not keep the repair off the shared segment by itself;
or views whose hold at the
ingress pins agrees with flat timing, so that the top's margin there can
shrink. None of this is in the committed constraints: the trial's files
differ from 7d73b7f in ``constraints/mxs_slice.func.sdc`` alone, as
quoted in trial B and set out in trial C, and both levels and the drain ECO would have to be
laid out again on such a change.
