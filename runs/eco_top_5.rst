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
Its patch route (4 threads) stood at 2,918 markers after its first round,
which took about 20 minutes; the run was still in the route when this
record was written, and nothing after the patch is kept in this record's
figures. The next step is to let it finish, or to run it again alone on 6
threads (about 90 minutes, up to 37 GB), then ``make eco-top-signoff
ECO_DIR=build/eco_11c`` and ``make check-flat-eco ECO_DIR=build/eco_11c``.
