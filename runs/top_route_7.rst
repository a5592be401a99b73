Top run 10 on slice build I
===========================

The top from the RTL on the views of slice build I
(``runs/slice_route_5.rst``), whose ingress control ports are closed
inside the slice against the cluster's arrival: ``make top-all`` at
346e855 (8 threads, from 00:45), and, after its tree stage stopped, ``make
top-cts top-grt top-route top-final top-eco`` at f6f0e0f (from 01:05).

Views
-----

``make top-abstract`` (one corner a session) read build I's mean
register latency behind the clock pin as 240.5 ps at SS and 169.3 ps at
FF (build G: 274.8 and 192.3 ps).

Tree
----

The first try of the tree stage stopped with DPL-0036 on one buffer,
``u_spine/g_credit[6].u_credit_counter/wire21512``, that the stage's
``repair_design`` had put on a wire across a slice, beyond the legalizer's
default reach (500 sites, 100 rows). ``flow/mxs_top/post_cts.tcl`` now
legalizes that repair's buffers with ``detailed_placement
-max_displacement {3000 600}`` before the tree is built (commit f6f0e0f),
and the stage ran through (3 min)::

  [INFO FLW-0983] Slice register latency behind the clock pin: 240.5 ps at SS, 169.3 ps at FF
  [INFO FLW-0987] Net slice_clk: 36 branches at 559.7 ps (FF 329.5 ps) after 1 delay steps, 1 of them wire
  [INFO FLW-0987] Net clk: 14 branches at 553.3 ps (FF 333.4 ps) after 7 delay steps, 5 of them wire

Its setup repair left -79.1 ps at ``scan_out[12]``, and its hold repair
stopped at its buffer budget (1,726 buffers, RSZ-0060, -58.9 ps at the
spine's reset synchronizer's scan input), as in earlier runs; the global
route stage's repair then reached setup +20.1 ps and hold +8.3 ps on the
global route's parasitics (431 hold buffers).

Route
-----

Detailed route to no marker in 5 rounds (9,115, 1,425, 1,258, 14, 0; 27
min). The post-route stage's first pass read the routed top at::

  before: setup slow -42.1 ps (39 endpoints, the worst u_slice_7/sched_free[6] and u_slice_6/grant[0])
          hold fast -12.6 ps (9 endpoints, the worst u_spine/g_credit[0].u_credit_counter/return_q)
          slice pins 332.6 ps at SS (spread 10.4 ps), slice registers 573.1 ps, spine registers 594.5 ps
  repair: setup slow +10.6 ps, hold fast +10.0 ps (estimate)

where top run 9 on build G started its post-route stage at setup -71.9
ps and hold -59.9 ps, with its misses at the slices' ingress pins. The
first pass's first route session stopped with DRT-1231 on
``u_spine/u_crossbar/g_input[2].last_q``'s SE pin, and its second session
took that net's wire off and routed again.

The first pass (``top-eco-1``, 52 minutes) added 99 cells (15 hold
buffers, 25 slew repeaters, 23 split buffers, 36 port repeaters), resized
227 and swapped 47, and its second route session routed the 1,055 changed
nets to no marker. On its own extraction::

  after: setup slow +4.2 ps, hold fast -3.4 ps, hold typical +16.5 ps, 1 slew miss at SS
         slice pins 333.2 ps at SS (spread 10.0 ps), slice registers 573.7 ps, spine registers 598.8 ps

The second pass (``top-eco-2``) balanced the clock on the first pass's
parasitics and put 1,090 hold buffers, most of them in front of the
slices' data pins (``u_slice_1/ingress_data[28]`` the last), for a repair
estimate of setup +10.4 ps and hold +10.0 ps; routed to no marker (19.5
minutes), its own extraction read setup -58.7 ps at SS and hold -34.5 ps
at FF. The third pass (930 more hold buffers, 92 cells resized, 121
swapped) routed to no marker and read, with the fourth pass's swap (no
cell swapped) after it::

  after: setup slow +4.7 ps, hold fast +2.0 ps, hold typical +11.1 ps, no slew miss at SS
         slice pins 333.1 ps at SS (spread 10.4 ps), slice registers 573.6 ps, spine registers 633.5 ps

``make top-eco`` ended at 04:03. ``runs/top_final.png`` shows the
result.

Sign-off
--------

``signoff run signoff/mxs_top.toml -j 10 --out build/signoff_top`` with
every check but ``drc``, which was not run in the session's time, and
``record`` (04:10 to 04:21)::

  PASS  slack        30 of 30 items passed, 230 s
        setup/func/SS 0.004745 ns, u_spine/u_scheduler/stamp_q[49] to u_slice_4/grant[3]
        hold/func/FF  0.001982 ns, u_spine/u_crossbar/select_q[7] to g_output[0].data_q[2]
  FAIL  clocks       15 of 16 items passed, 518 s
        fail port_skew/func/SS/clk: 0.055868 ns (at most 0.05555), u_spine/u_reset_control/u_core_reset_sync/stage1$_DFF_P_/CLK at 0.534, mean 0.5899; 1 of 12 port registers over
  PASS  ir           drop/VDD 1.3664 %, drop/VSS 1.5683 % (at most 2.4)
  PASS  levels       mxs_slice build/signoff_slice/report.json says PASS
  SIGNOFF FAIL mxs_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, faults; not run: drc, record
  figures: ... synth_cells=16785 die_area_um2=1.6327e+05 cell_area_um2=4273.5 wire_length_um=6.0458e+05
           power_mw=453.5 setup_slack_ns=0.004745 hold_slack_ns=0.001982

Slack passes in every mode and corner on the slice views with their 40
and 20 ps of uncertainty, so the misses of run 9 at the slices' ingress
pins are gone: a first run of the same check with the pending row
``mxs_top:slack`` still in place failed only on that row ("nothing fails
under the pending row"), and the row was removed. LVS, IR drop, the
bench, gate-level simulation, mutants and equivalence pass. Clocks fail
on one port register: the spine's core reset synchronizer's first stage,
which takes ``rst_n``, is clocked 55.9 ps before the mean of the clock's
port registers at SS, 0.3 ps over the limit.

Flat timing
-----------

``make check-flat`` on this sign-off and build I's (04:16 to 04:30)::

  func slow:    setup -8.9 ps (u_spine/u_slot_timer/phase[0] to u_slice_7 and u_slice_6 free_q[2];
                -3.5 ps stamp_q[86] to u_slice_7 grant_q[4]; 5 violations), hold +2.1 ps
                insertion: spine registers 546.1 to 739.9 ps (mean 633.5), slices up to 589.2 to 600.5 ps
                skew: request paths +73.0 to +98.4 ps, grant paths -98.5 to -18.6 ps (target 30 ps)
  func fast:    setup +229.4 ps, hold -2.0 ps (u_slice_2 xbar_tx_data[127], [126], [124] to the crossbar's
                g_input[2].data_q, 3 violations)
  func typical: setup +165.0 ps, hold +7.3 ps
  scan_shift:   passes at every corner

No flat path at the ingress ports misses; the worst from them is +279.4
ps of setup at FF (``ingress_last[7]`` into ``u_slice_7``'s ready
flip-flop). The misses left are between spine and slices, where the
spine's registers are now clocked about 53 ps after the slices' (633.5
against 570.9 to 582.2 ps mean): the slices' registers sit 34.3 ps
nearer their pin than build G's, and the post-route stage's second pass
raised the spine's mean from 598.8 to 633.5 ps when it balanced the
clock. Insertion delay (739.9 ps) and skew are worse than run 9's (668.1
ps, 41.7 ps) and than the layout before c2caa8c (654.7 ps, 28.0 and -38.1
ps).
