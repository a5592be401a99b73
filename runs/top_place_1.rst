Top placement at 1.111 ns
=========================

``make top-abstract top-synth top-floorplan top-place top-report``, 4
threads, 23 minutes from a clean start. The slices come in as views written
from the slice's clock-tree database, one corner per session. Ideal clocks,
the functional SDC, 5% derates, 30 ps setup uncertainty.

The outline follows the slice's LEF: 293.1 x 557.0 um, slices in mirrored
pairs (column 0 at x = 8 um placed MY, column 1 at x = 166.53 um placed R0)
around a 40 um spine, with an 8 um strip of rows on each outer edge. All
2,088 ingress, egress and credit buffers stand in the strips. The spine's
south region holds the clock control, reset control, APB slave and register
bridge (1,310 cells), and its centre region, across the seam of rows 1 and
2, the scheduler and the crossbar (14,118 cells). The picture shows the
placement density.

.. image:: top_place.png
   :width: 300

Three runs decided the threshold mix and the repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis Vt
     - Setup repair
     - WNS / TNS at SS (ps)
     - Grant half (ps)
     - Crossbar (ps)
     - SLVT share
   * - a
     - LVT, RVT, SLVT
     - none
     - -148.5 / -606.7
     - +4.4
     - +13.4
     - 29.9%
   * - b
     - LVT, RVT
     - none
     - -136.0 / -780.5
     - -29.3
     - -16.3
     - 0%
   * - c, kept
     - LVT, RVT
     - after placement, 10 ps margin
     - -21.4 / -39.7
     - +8.4
     - +10.6
     - 0.2%

Run a met the grant half only by mapping 29.9% of the spine to SLVT, over
the specification's 25%. Run c maps to LVT and RVT and lets the repair take
SLVT where a path needs it. Its report by group::

  request half    worst   441.2 ps,  0 of  160 endpoints failing
  grant half      worst     8.4 ps,  0 of  136 endpoints failing
  crossbar spine  worst    10.6 ps,  0 of 1000 endpoints failing
  scan ports out  worst   -21.4 ps,  2 of   16 endpoints failing
  corner fast hold: worst slack -7.8 ps, total negative slack -115.2 ps

The grant half spends about 550 ps in the age compare and the arbiters and
about 250 ps on the wire from the centre to row 3. The crossbar's select
register drives 130 bits spread over the 160 um centre region through about
530 ps of buffers, so a split select register in the RTL would recover most
of its margin. The two failing endpoints are ``scan_out[13]`` and
``scan_out[15]`` in functional mode, which had the 550 ps ingress budget
although their pins are at the spine's south end, 490 um from row 3. The
functional SDC now gives idle scan ports 350 ps outside, and the next run
confirms it.

Not checked in this run: clock tree (the root gate is 41 um from ``clk`` and
the slice clock pins 50 to 475 um beyond it, so the 300 ps top budget needs
a balanced trunk up the spine), hold repair, routing, IR drop and antennas.
The slice views are from its clock-tree stage and the memories have a
typical view only, so every figure here is an estimate.
