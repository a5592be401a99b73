Top clock tree on run 3's placement
===================================

Top run 3 was placed on the views of the rebuilt slice (slice latency
298.5 ps at SS and 195.5 ps at FF behind the clock pin, from its routed
database before the post-route ECO stage). Its clock tree stage, with the
hooks of run 2, repeated run 2's balance error, so the tree top was run
again three times from run 3's ``3_place.odb`` in a work folder of its own
(``make top-cts TOP_WORK=build/top_trial TOP_THREADS=4``), each with one
more fix to ``flow/mxs_top/clock_top.tcl``. Figures are at SS on placement
parasitics unless a column says FF.

Cause
-----

The tree top sets the spine's target from the slice pins' arrival, then
delays each spine tap in steps. A wire step is a ``BUFx24`` 120 um from the
tap, and the newest buffer of a chain is its head, which hangs on the
parent net. The gated tap hangs on the centre node's input net, which is
also the trunk's, so each odd wire step hung 120 um of wire on the trunk::

  [INFO FLW-0986] Slice clock pins at 316.4 ps, their registers at 614.9 ps (FF 391.3 ps)
  [INFO FLW-0987] Net slice_clk: 33 branches at 677.6 ps (FF 412.1 ps) after 3 delay steps, 3 of them wire
  [INFO FLW-0991] Slice pin u_slice_7/clk            343.1 ps

The slice pins moved 27 ps after the target had been read from them, and
the third wire step overshot it, so the gated spine branches ended 36 ps
past the moved target and 63 ps past the one they were padded to. The
register bridge's two gates, far from the gated tap, ended 70 ps later than
the other branches, and the padding only raises early branches.

Fixes and trials
----------------

#. The target is read from the slice pins again at every step and before
   the pads, and each step's size is taken from what the last one measured.
   Alone this changed nothing on run 3's placement, since the stub came and
   went with each step.
#. The gated tap is fed through a ``BUFx24`` of its own beside the centre,
   so the chain's wire never hangs on the trunk.
#. A branch that ends over 30 ps late moves up its tap's chain, to the
   first net that brings it within 10 ps of the target; the pads then
   raise it again if it is early::

     [INFO FLW-0990] Branch u_spine/u_register_bridge/u_rdata_gate/u_icg from 71.5 ps late to the output of clock_delay15425, about 605.5 ps
     [INFO FLW-0990] Branch u_spine/u_register_bridge/u_capture_gate/u_icg from 42.5 ps late to the output of clock_delay15425, about 593.7 ps
     [INFO FLW-0990] Branch u_spine/u_scheduler/u_request_gate/u_icg from 38.5 ps late to the output of clock_delay15423, about 513.1 ps

.. list-table::
   :header-rows: 1

   * - Tree top
     - Slice pins (ps)
     - Target (ps)
     - Gated branches (ps)
     - Spine registers (ps)
     - FF: slices' registers / spine (ps)
   * - Run 3 (run 2's hooks)
     - 343.1
     - 641.8
     - 677.6
     - 600.6 to 713.4
     - 412.5 / 395.3
   * - Fix 1
     - 343.3
     - 641.8
     - 677.6
     - 624.0 to 713.4
     - 412.5 / 395.3
   * - Fixes 1 and 2
     - 317.6
     - 616.1
     - 610.1
     - 600.6 to 688.1
     - 392.1 / 362.4
   * - Fixes 1 to 3
     - 317.6
     - 616.1
     - 610.1
     - 596.2 to 654.6
     - 392.1 / 359.6

What is left
------------

The ungated tap's chain of seven wire steps still ends 25 ps past the
target (641.2 ps), and its branches and the register bridge's gates set the
top of the range. At FF the spine's registers are 32 ps earlier than the
slices', since the pads keep less of their delay at FF than the slices'
wire-heavy trees. These are placement estimates: run 2 showed the slice
pins 56 ps faster and each wire step 35 to 45 ps slower once extracted
(``runs/top_route_1.rst``), which the post-route stage is to correct on
sign-off's parasitics. No trial went on to global or detailed routing, and
run 3 itself was built with run 2's hooks.

Run 3 itself went on to global route with run 2's hooks. With the trunk's
double-width rule the global router stopped on signal 11 in its third
overflow round, so the rule was dropped. Without it, setup was -135.1 ps at
SS before repair (the slices' grant pins), and hold repair found 4,011
endpoints, with the worst, -130.2 ps on the scan input of
``u_spine/u_scheduler/stamp_q[58]``, unchanged after 2,870 rounds. The run
was stopped there after an hour, since the tree it repairs is the one
these fixes replace.

Post-route stage, first trials
------------------------------

The top's post-route stage (``make top-eco``, ``flow/mxs_top/eco.tcl``)
balances the spine's taps against the slices' registers on sign-off's
parasitics, each corner read on its own, then repairs the clock leaf slew,
slew and capacitance, setup and hold, and reroutes the changed nets. No
routed top existed, so it ran in its test mode (``make top-eco-trial
TOP_ECO_TRIAL_STAGE=4_cts``, placement parasitics, stops after
legalization) on run 3's clock tree database, 3.7 minutes on 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at SS
     - +20.0 ps
     - +11.5 ps
   * - Hold at SS / FF / TT
     - -72.7 / -87.0 / -84.4 ps
     - +26.3 / +10.0 / +16.5 ps
   * - Slew misses at SS
     - 26
     - 0
   * - Clock slew at TT, pins over 60 ps
     - 97.9 ps, 18
     - 32.2 ps, 0

It added 2,594 hold buffers, 268 repeaters and 4 leaf buffers. The slow
clock of the scheduler's stamp registers comes from two leaf nets of the
request gate's tree, each a ``BUFx24`` driving 9 to 13 registers spread
over 87 to 122 um, and the stage splits them. A 50 um limit on the tree
builder's leaf clusters (``-sink_clustering_max_diameter 50``) was tried on
the trial tree with fixes 1 to 3 and left the clock slew at TT at 97.9 ps on
18 pins, so it was not kept. On that tree the stage's test mode measured the
spine's registers 2.2 ps before the slices' at SS and 5.0 ps before them at
FF, with the slice pins 0.6 ps apart, on placement parasitics. Run on a stand-in routed database (run 3's clock
tree, routed globally without repair, with parasitics from that estimate),
the stage took one delay step off each tap and added 5 pads, and the spine
went from 93.4 ps after the slices' registers to 11.5 ps before them at SS
(89.2 to 2.7 ps at FF); that run was stopped before its detailed route.
The whole stage has not run on a routed top.
