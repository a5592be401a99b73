Integration
===========

``mxs_top`` is one Saltator-MXS cluster: eight 128-bit ingress ports, eight
credit-controlled egress ports, an APB3 register port and a scan port, in a
block of about 304 x 560 um that routes up to M7 and takes its supplies on
M8 and M9. A fabric element places eight such clusters. The ports,
registers and protocols are specified in ``interface.rst``, and the design
behind them in ``plan.rst``. These notes cover what you need to place and
connect the cluster.

Views
-----

Both levels are hardened. The top contains eight placements of the slice,
so you need the slice's views only to rerun the top or to time the
cluster flat.

.. list-table::
   :header-rows: 1

   * - View
     - ``mxs_slice``
     - ``mxs_top``
     - Use
   * - LEF abstract
     - yes
     - yes
     - Placement and routing above the block
   * - Liberty timing model
     - slow and fast corner, one file each
     - slow and fast corner, one file each
     - Timing at the next level
   * - Verilog netlist
     - yes
     - yes, with the slices as instances
     - Gate simulation and flat timing
   * - SPEF
     - slow and fast corner
     - slow and fast corner
     - Flat timing with extracted parasitics
   * - SDC
     - ``func`` and ``scan_shift``
     - ``func`` and ``scan_shift``
     - The constraints that the views were timed with
   * - GDS
     - yes
     - yes
     - Layout

Timing that passes through the SRAM macros rests on typical-only Liberty
with a 10% derate, so it is an estimate. For flat timing, read both levels'
netlists, link ``mxs_top`` and read each slice's SPEF with the instance path
of its placement (``u_slice_0`` to ``u_slice_7``).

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

The port budgets in ``interface.rst`` count from the mean arrival of
``clk`` (or ``pclk``) at the port registers inside the cluster, not from
the clock pin. Your registers that drive or take the ingress and egress
ports must therefore be clocked within 30 ps of that arrival, which lies
one insertion delay after the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Insertion delay, ``clk`` pin to port registers
     - Value
   * - Limit, slow corner
     - 595 ps
   * - Planned, slow corner
     - 560 ps (300 ps in the top, 260 ps in the slice)
   * - As built, slow corner
     - to be measured
   * - As built, fast corner
     - to be measured

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asynchronous and active low. Each
is synchronized inside, and every flip-flop resets synchronously, so its
clock must run while the reset is asserted. Hold each reset for at least
three cycles of its clock.

At power-on, assert both resets with both clocks running and release them
in either order. Then:

#. Wait until ``ingress_ready`` rises. The core and the credit counters are
   then out of reset.
#. Give each output its initial credits (see below).
#. Start traffic. Register accesses can start as soon as ``presetn`` is high,
   but accesses to core registers end with ``apb_pslverr`` until the core
   has left its reset.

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
so you can also hold it high for that many cycles. A counter holds 63
credits, and more are lost.

Return one credit for every cell whose first beat you received, including a
cell cut short by a core reset. A cut-short cell shows as a cycle with
``egress_valid`` low before ``egress_last``, because the eight beats of a
cell are otherwise always on consecutive cycles. Discard that cell.

An output needs four credits for line rate if you pulse its credit in the
cycle after ``egress_last``, and one more for every further eight cycles of
delay (``plan.rst`` derives this). With fewer credits the output sends as
many cells in every four slots as it has credits.

Stopping the cluster clock
--------------------------

The root clock gate lets a spare cluster draw no clock power. To stop it:

#. Write 0 to ``CONTROL``. Every input finishes its cell in progress and
   then holds ``ingress_ready`` low. Keep offering beats if you like, since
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
clock gate. The chain map is in ``interface.rst``, and the chain lengths
will be added here after scan insertion.

Pin sides
---------

The die is about 304 um wide and 560 um tall. Rows 0 to 3 of slices run
south to north, 140 um each, and column 0 is on the west side.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``ingress_*``, ``egress_*`` and ``egress_credit`` of port *p*, *p*
       even
     - West
     - Row *r* = *p*/2, y from 140\ *r* to 140\ *r* + 140 um
   * - The same, *p* odd
     - East
     - Row *r* = (*p* - 1)/2, in the same way
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - South
     - Within the spine, x from 132 to 172 um

Each port's 262 pins sit opposite its slice, so the wires to the port
registers stay short. Place your port logic for port *p* against that stretch
of the edge.

Power
-----

Supplies come in on an M8 and M9 mesh, which you feed from bumps. Place
bumps of each rail at most 40 um apart over the cluster. The cluster's
static drop limit of 3%, counted from the bumps, is split 2.4% for the top
and 0.6% for the slices.

.. list-table::
   :header-rows: 1

   * - Condition
     - Power
   * - Workload, all ports at line rate, typical corner
     - to be measured
   * - Idle, clocks running, no cells (standard cells)
     - to be measured
   * - Root clock gate closed
     - to be measured

The figures will come from the testbench's workload activity. Until then,
use the estimate in ``plan.rst`` (about 240 mW under the workload).
