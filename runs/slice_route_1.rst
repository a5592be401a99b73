Slice detailed routing, first runs
==================================

Two detailed routing runs of the slice, each from a global route with no
overflow, stalled with violations left at the mouths of the bank
channels. Both ran on 6 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree
     - Violations by iteration
     - Where it ended
   * - v1
     - tree top from placement estimates
     - 8,044, 2,122, 1,384, 504, 355, 348, ... 100, 95, 90
     - back to 476 at the 17th iteration, stopped
   * - v2
     - tree top padded again on routed wires
     - 7,948, 2,008, 1,523, 481, 340, 284, 172, 164, 163, 134
     - stopped at the session's end after the 10th

The router's own report after the 5th iteration of v2 lists 284
violations; 190 of them lie in one 10 um square, x 50 to 60 um and y 90 to
100 um, and 59 more at the bottom of the same channel::

  violation type: Short
      srcs: net:beat_data\[119\] net:VSS
      bbox = (93.2250, 93.9760) - (93.2400, 93.9770) on Layer M3

That square is the north mouth of the channel between banks 0 and 1,
where the 270 pins of the facing pair leave the channel and turn
towards the ingress logic. The placed cells there, counted in 4 um bins,
fill 90% of the bin at (48, 96) and 56 to 64% of the channel below it.
The global route had been given M3 to M5 with nothing taken off their
track count, so it filled the mouth to the last track as well. The
detailed router then had no room for pin access around cells that dense.

Two changes follow for the next run:

- A partial placement blockage (30%) over the first 10 um above each
  channel's mouth, removed again after global placement because the
  detailed placer treats any blockage as a hard one and fails the taps
  under it (``DPL-0033``, seen once). In a global placement trial the
  mouth's cell area fell from 37.6 to 11.4 um\ :sup:`2` of 70 (a soft
  blockage left 4.3).
- A tenth taken off M3 to M5 in global routing, in place of nothing.

The setup slack of v2 at global route was +14.4 ps at SS and hold
-5.4 ps at FF, with a mean register insertion of 276 ps at SS (skew
29 ps).
