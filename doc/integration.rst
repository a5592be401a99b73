Integration
===========

``mxs_top`` is one Saltator-MXS cluster: eight 128-bit ingress ports, eight
credit-controlled egress ports, an APB3 register port and a scan port. It
is a block of 293.1 x 557.0 um that routes signals on M2 to M7 and takes its
supplies through an M8 and M9 mesh. A fabric element places eight such
clusters. The ports, registers and protocols are specified in the interface
specification, and the design and floorplan behind them in the plan.

Both levels have been synthesized and placed (``runs/slice_place_1.rst``,
``runs/top_place_1.rst``). Clock trees at the top, routing, extraction, GDS
and sign-off have not been run, so the routed views, the SPEF, the GDS and
every power figure are not available yet. These notes say what exists now
and what you need to place and connect the cluster.

Views
-----

The top contains eight placements of the slice, so you need the slice's
views only to rerun the top or to time the cluster flat.

.. list-table::
   :header-rows: 1

   * - View
     - ``mxs_slice``
     - ``mxs_top``
   * - LEF abstract
     - Written by ``make top-abstract`` from the slice's clock-tree
       database, before routing
     - Not available yet
   * - Liberty timing model
     - Slow, typical and fast corner, one file each, from the same database
     - Not available yet
   * - Verilog netlist
     - Synthesized netlist, and the placed database
     - Synthesized netlist with the slices as instances, and the placed
       database
   * - SPEF
     - Not available yet, no routed database
     - Not available yet, no routed database
   * - SDC
     - ``constraints/mxs_slice.func.sdc`` and ``mxs_slice.scan_shift.sdc``
     - ``constraints/mxs_top.func.sdc`` and ``mxs_top.scan_shift.sdc``
   * - GDS
     - Not available yet
     - Not available yet

The slice's Liberty is written one corner per session
(``flow/mxs_top/abstract.tcl``). With several corners loaded, the fast view
takes the slow clock-to-output and hides hold misses at the top. Before the
model is written, the port driving cells, loads and input transitions are
dropped from the SDC and the clock source latency is set to zero, because
``write_timing_model`` would otherwise fold them into the arcs. Timing
that passes through the SRAM macros rests on typical-only Liberty with a 10%
derate, so it is an estimate.

To time the cluster flat once the routed views exist, read both
levels' netlists, link ``mxs_top`` and read each slice's SPEF with the
instance path of its placement (``u_slice_0`` to ``u_slice_7``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 900 MHz in functional mode, 100 MHz in scan shift
     - Drives everything except the APB slave, through a root clock gate
   * - ``pclk``
     - 100 MHz
     - APB only, asynchronous to ``clk``

The port budgets in the interface specification count from the mean
arrival of ``clk`` (or ``pclk``) at the port registers inside the cluster,
not from the clock pin. Your registers that drive or take the ingress and
egress ports must therefore be clocked within 30 ps of that arrival, which
lies one insertion delay after the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Insertion delay, ``clk`` pin to port registers
     - Value
   * - Limit, slow corner
     - 595 ps
   * - Planned, slow corner
     - 560 ps (300 ps in the top, 260 ps in the slice)
   * - As built, slow and fast corner
     - Not measured yet. The top's clock tree has not been built, and the
       slice's has no run record yet.

Pin sides
---------

The slices stand in four rows, south to north, with column 0 (even ports)
on the west and column 1 (odd ports) on the east. Port *p* is in row
*r* = *p*/2, rounded down, and row *r* starts at
y\ :sub:`r` = 0.288, 139.344, 278.400 and 417.456 um for *r* = 0 to 3. The
pins of port *p* are on M4 on its side of the die, opposite its slice and at
the heights of the slice pins, so your port logic for port *p* belongs
against that stretch of the edge.

.. list-table::
   :header-rows: 1

   * - Pins of port *p*, in order from south to north
     - Edge
     - y (um)
   * - ``egress_credit[p]``
     - West for even *p*, east for odd *p*
     - y\ :sub:`r` + 69.5
   * - ``ingress_data[128p]`` to ``ingress_data[128p+127]``,
       ``ingress_last[p]``, ``ingress_ready[p]``, ``ingress_valid[p]``
     - The same
     - y\ :sub:`r` + 95.9 to y\ :sub:`r` + 116.4
   * - ``egress_valid[p]``, ``egress_last[p]``, ``egress_data[128p]`` to
       ``egress_data[128p+127]``
     - The same
     - y\ :sub:`r` + 117.0 to y\ :sub:`r` + 137.4

The other 124 pins are on M5 on the south edge, between the slice columns,
at a step of 0.288 um from x = 128.8 to 164.2 um. From west to east they
are:

#. ``scan_in`` and ``scan_out`` of chains 0, 1, 4, 5, 8, 9, 12 and 13 (the
   west slices), each input beside its output
#. ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
   ``apb_pwdata``, ``pclk`` and ``presetn``
#. ``scan_en``, ``rst_n``, ``clk`` and chains 16 and 17
#. chain 18, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
#. ``scan_in`` and ``scan_out`` of chains 2, 3, 6, 7, 10, 11, 14 and 15 (the
   east slices)

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asynchronous and active low. Each
is synchronized inside, and every flip-flop resets synchronously, so its
clock must run while the reset is asserted. Hold each reset for at least
three cycles of its clock.

The first reset after power-up must assert ``rst_n`` and ``presetn``
together, for at least three cycles of each clock and with both clocks
running, because only that sets the credit counters. Then:

#. Release both resets. ``ingress_ready`` rises once the slices are out of
   reset.
#. Give each output its initial credits, no earlier than 32 ``clk``
   cycles after both resets have risen (see below).
#. Start traffic. The APB slave takes a transfer from the first ``pclk``
   cycle after ``presetn`` rises, but accesses to core registers end with
   ``apb_pslverr`` until up to 200 ns after ``rst_n`` rises. The bench run
   ``apb`` measures 169.4 ns.

A core reset alone (``rst_n`` pulsed) empties the cluster and cuts short
any egress cell in progress, but the credit counters keep their count. Do
not give the initial credits again after a core reset alone. An APB reset
alone abandons the access in progress and leaves the core and its traffic
as they are.

Credits
-------

A power-on reset sets every output's credit counter to zero. After it, pulse
``egress_credit[o]`` once for each cell that the downstream buffer of
output *o* can hold. Each cycle in which the input is high adds one credit,
so you can also hold it high for that many cycles. Pulses sent while the
power-on reset is still asserted inside the cluster are lost, which is why
the initial credits must wait 32 cycles. A counter holds 63 credits, and
more are lost.

Return one credit for every cell whose first beat you received, including a
cell cut short by a core reset. A cut-short cell shows as a cycle with
``egress_valid`` low before ``egress_last``, because the eight beats of a
cell are otherwise on consecutive cycles. Discard that cell.

The number of credits that an output needs for line rate depends on the
delay *d* from ``egress_last`` to your credit pulse, and is 3 + ceil(*d*/8).
The plan derives it.

=====================================  ========================
Cycles from ``egress_last`` to credit  Credits for line rate
=====================================  ========================
1 to 8                                 4
9 to 16                                5
17 to 24                               6
=====================================  ========================

With fewer credits than that, an output sends about as many cells in every
four slots as it has credits.

Stopping the cluster clock
--------------------------

The root clock gate lets a spare cluster draw no clock power. To stop it:

#. Write 0 to ``CONTROL``. Every input finishes its cell in progress and
   then holds ``ingress_ready`` low. You may keep offering beats, because
   none is taken.
#. Read ``STATUS`` until it reads 0 (``CLOCK_RUNNING`` and ``STOPPING``
   both low). The cells already scheduled leave the egress ports first.

While the clock is stopped, only ``CONTROL``, ``STATUS`` and ``CREDIT_o``
can be accessed, and other accesses end with ``apb_pslverr``. The credit
counters still count, so the downstream buffers can keep returning credits.
Cells left in the queues stay there.

To restart, write 1 to ``CONTROL``. The gate opens at once, and ingress and
scheduling resume from the next slot. A core reset also opens the gate.

Scan
----

Hold ``scan_en`` low in functional mode. In scan shift, ``clk`` and
``pclk`` both run at 100 MHz with ``scan_en`` high, which also opens every
clock gate. The top has 19 chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - Runs through
     - Clock
     - Length
   * - 2\ *p*
     - The south half of slice *p*'s flip-flops
     - ``clk``
     - 1,159 (``runs/slice_place_1.rst``)
   * - 2\ *p* + 1
     - The north half of slice *p*'s flip-flops
     - ``clk``
     - 1,159 (``runs/slice_place_1.rst``)
   * - 16, 17
     - The spine
     - ``clk``
     - Not inserted yet
   * - 18
     - The APB slave
     - ``pclk``
     - Not inserted yet

The scan flip-flop has only an inverted output, so each stage of a slice
chain inverts the bit that it passes on. Your patterns must allow for it.
The top flow has no scan stage yet. Until it has, the spine's flip-flops
have no scan input, ``scan_out[16]`` to ``scan_out[18]`` are held low, and
no scan shift simulation has been run at either level.

Power
-----

Supplies come in on the M8 and M9 mesh, with the top's supply pins on M9.
The IR analysis of the top assumes a checkerboard of 12 um bumps at a
20 um pitch, 15 columns by 28 rows, the first centred at (6.6, 8.5) um.
A bump is VDD where its column and row add up to an even number, else
VSS, so bumps of one rail are 40 um apart along each axis. Place your bumps
the same way. The cluster's static drop limit of 3%, counted from the
bumps, is split 2.4% for the top and 0.6% for the slices.

.. list-table::
   :header-rows: 1

   * - Condition
     - Power
   * - Workload, all ports at line rate, typical corner
     - Not measured yet, about 235 mW estimated in the plan
   * - Idle, clocks running, no cells (standard cells)
     - Not measured yet, about 4 mW estimated in the plan
   * - Root clock gate closed
     - Not measured yet

The measured figures will come from the activity of the testbench's
workload run on the routed design.
