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
