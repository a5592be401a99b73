Egress drain ECO of the top on slice ECO run 11c (run 6)
=========================================================

Run 6 of the top's ECO is ``make eco-top ECO_DIR=build/eco_11c
ECO_TOP_THREADS=4`` from a worktree of 7c397c3: the frozen top is run 7b
(``runs/top_route_5.rst``), the slice views come from slice ECO run 11c
(``runs/eco_slice_5.rst``, copied to ``build/eco_11c``).

A first start at 05:03, beside the top's sign-off and the slice's second
route round its markers, was stopped at 05:18 in its patch route, when
the machine had 1 GB of its 47 GB left (the top ECO's session alone held
21.3 GB on 4 threads). Its log up to there: the spine's patch repeated
run 5's (one register input changed and one register added; 34 cells
copied, 35 added and 3 removed, 124 nets touched), the frozen top timed
with 2 pins over the slew limit (the crossbar clock gates of run 7b),
and 89 of the 124 changed nets lost their wires for the route.

It was started again at about 05:30, alone but for the top's last sign-off
checks, the flat timing, the idle power check and the hand-off views.
Its patch route (4 threads) ran 6 rounds to no marker (2,918, 112, 52,
1, 1, 0). On its extracted parasitics (``patched``): setup -286.2 ps at SS
(TNS -2,633.5 ps), hold +29.7 ps at SS and -5.0 ps at FF (TNS -170.7 ps),
61 slew pins. The repair on them (slew: drivers sized, the 53 to 58 um
trunks of ``stat_voq_busy`` driven from BUFx12f cells beside their
slices; setup; hold, 579 buffers at the crossbar's inputs) left setup
-43.6 ps at SS (TNS -398.4 ps on 19 endpoints), hold +10.0 ps at FF and
28 slew pins, and took the wires off 1,711 nets for the repair route, whose
first session was running when this record was written (06:45).

The worst setup endpoint after the repair is ``u_slice_1/ingress_valid``
(-43.6 ps): slice run 11c keeps the three hold buffers of
``ingress_valid`` on the segment that both of its branches share, as runs
10 to 10c did, so its view asks for the port's data early, and frozen top
run 7b has an SLVT delay buffer in front of ``u_slice_0`` and
``u_slice_1``'s pins. Run 10d moved two of those buffers to the short
branch (``eco/mend.tcl``, written for run 10c's cell names) and took the
view's setup at ``ingress_valid`` from 155.7 to 107.8 ps at SS; run 11c
needs the same edit, written for its own cells, before the top's ECO is
run again.

Where it stood when the session stopped (06:51): the repair route's first
session (``eco/route.tcl``, 4 threads, started 06:25) was in its first
round, at 90% with 12,116 violations, 18.8 GB in use. Kept on disk:
``patched.odb`` and ``patched.spef`` (the routed patch before the repair,
in ``build/eco_11c/top/objects/asap7/mxs_top/base``) and
``6_0_eco_placed.odb`` (the repaired database with its guides, in
``build/eco_11c/top/results/asap7/mxs_top/base``). Nothing after the
repair is measured, so run 6 has no "after" figures and no sign-off.

To rerun it: ``make eco-top ECO_DIR=build/eco_11c`` from the start (its
input hash was not written, so it runs again in full), or, from the kept
repaired database while it is still there, the route step alone
(``make -f $FLOW_HOME/Makefile`` with the top's settings as ``eco-top``
passes them, ``run RUN_SCRIPT=eco/route.tcl RUN_LOG_NAME_STEM=6_0_eco_route``)
and then ``make eco-top-swap ECO_DIR=build/eco_11c`` for the swap pass,
report and GDS. Since its worst path comes from the slice's
``ingress_valid`` hold buffers, the slice should be mended first and the
top's ECO run again on that result; then ``make eco-top-signoff`` and
``make check-flat-eco`` with the same ``ECO_DIR``.
