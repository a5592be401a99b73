Integration
===========

``mxs_top`` is one Saltator-MXS cluster: eight 128-bit ingress ports, eight
credit-controlled egress ports, an APB3 register port and a scan port. It
is a block of 293.1 x 557.0 um that routes signals on M2 to M7 and takes its
supplies through an M8 and M9 mesh. A fabric element places eight such
clusters. Inside, eight hardened port slices (``mxs_slice``) stand in two
columns around the spine, which is flat in the top. The ports, registers
and protocols are specified in the interface specification, and the design
and floorplan behind them in the plan. This guide gives what you need to
place, connect and time the cluster, and to rebuild it from the slice.

The cluster is not signed off. The RTL changed at commit c2caa8c, and
both levels are being laid out again from it. Slice build I
(``runs/slice_route_5.rst``) is signed off at every target of the slice;
it closes its ingress control ports against the cluster's arrival
(Timing budgets, Slice ports). Top run 10 on it
(``runs/top_route_7.rst``) meets slack in every mode and corner on the
slice views and fails sign-off on clocks alone (one port register 0.3 ps
over the port skew limit at SS; DRC not run on it); flat, it misses
between spine and slices (setup -8.9 ps, hold -2.0 ps, skew up to 98.5
ps, insertion delay 739.9 ps), since the spine's registers are clocked
about 53 ps after the slices'. Top run 9 on slice build G
(``runs/top_route_6.rst``) missed slack at the slices' ingress pins.
The drain ECO's last
finished layouts are on build G: the slice's (run 14,
``runs/eco_slice_6.rst``), with 6 router markers at memory edges, and the
top's (run 7, ``runs/eco_top_6.rst``), whose sign-off misses hold at the
slices' ingress pins (-37.7 ps at FF). Build G's and run 9's databases are
no longer at hand, so the figures below that name them describe those
layouts, not build I's.
``signoff/pending`` lists each miss with its figure. Every figure below
names the run that gave it. A figure from a plan or a trial is marked as
such.

Hand-off views
--------------

The views are built from the routed databases and are never committed.
Build them with the targets of ``flow/handoff.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
     - From the database in (make variable and default)
   * - ``make handoff-slice``
     - ``build/handoff/mxs_slice/frozen/``
     - ``HANDOFF_SLICE_FROZEN``,
       ``build/flow/slice_eco/results/asap7/mxs_slice/base``
   * - ``make handoff-top``
     - ``build/handoff/mxs_top/frozen/``
     - ``HANDOFF_TOP_FROZEN``, ``build/top_eco/results/asap7/mxs_top/base``
   * - ``make handoff-slice-eco``
     - ``build/handoff/mxs_slice/eco/``
     - ``HANDOFF_SLICE_ECO``, ``build/eco/slice/results/asap7/mxs_slice/base``
   * - ``make handoff-top-eco``
     - ``build/handoff/mxs_top/eco/``
     - ``HANDOFF_TOP_ECO``, ``build/eco/top/results/asap7/mxs_top/base``
   * - ``make handoff``
     - All four
     - All four

"Frozen" is the design of the RTL freeze, and "eco" the design with the
egress drain ECO (see the last section). The frozen top is the top after
its post-route stage, in ``build/top_eco``. A top also needs the slice
models that it was built on, which ``make top-abstract`` writes:
``HANDOFF_TOP_FROZEN_VIEWS`` and ``HANDOFF_TOP_ECO_VIEWS``, by default
``build/top/slice`` and ``build/eco/top_views``.

A target whose database or slice models are missing stops at once with
status 2 and names the file and the make variable. ``make handoff`` builds
every part whose database exists, lists each part's status in
``build/handoff/parts.txt`` and fails if any part failed. A part whose
inputs have the same content as at its last build is not built again. The
views of a part are written to a ``.partial`` folder and moved into place
only after the check below has passed. Each part runs five OpenROAD
sessions of 4 threads (``HANDOFF_THREADS``). They take under 3 minutes
for the slice and about 10 minutes for the top (slice build E and top run
7b, ``make handoff-slice handoff-top`` at 7c397c3, every check passing).

Each folder holds these files, with ``LEVEL`` for ``mxs_slice`` or
``mxs_top``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The flow's ``6_final.gds`` beside the database, with the kit cells
       merged. The top's also contains the slice's GDS.
   * - ``LEVEL.lef``
     - Abstract: outline, pins, and every layer that the level uses
       blocked over the extent of its rows (``write_abstract_lef
       -bloat_occupied_layers``)
   * - ``LEVEL.v``
     - Netlist of the database, without fill, tap and decap cells. The
       top's has the slices as instances of ``mxs_slice``.
   * - ``LEVEL.SS.lib``, ``LEVEL.TT.lib``, ``LEVEL.FF.lib``
     - Timing model of the ``func`` mode at each corner, cell ``LEVEL``,
       library ``LEVEL_SS`` and so on
   * - ``LEVEL.SS.spef``, ``LEVEL.TT.spef``, ``LEVEL.FF.spef``
     - Parasitics extracted with the platform's OpenRCX rules
       (``rcx_patterns.rules``)
   * - ``LEVEL.func.sdc``, ``LEVEL.scan_shift.sdc``
     - The constraints of each mode from ``constraints/``, read on the
       routed database and written out with every value resolved
   * - ``LEVEL.clock.txt``
     - Clock arrival at the registers at each corner (lowest, mean and
       highest), midway between early and late
   * - ``manifest.txt``
     - Each file's size, SHA-256 and source, and the SHA-256 of the
       database

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

``flow/handoff/build.sh`` runs ``flow/handoff/views.tcl`` once for each mode
and once for each corner, each in an OpenROAD session of its own. Each
session reads the kit's Liberty of one corner only, because with several
corners loaded ``write_timing_model`` gives the fast view the slow
clock-to-output, which hides hold misses at the level above. The top's
slice models were written the same way, one corner a session, by
``make top-abstract`` (``flow/mxs_top/abstract.tcl``).

#. The ``func`` session extracts the SS parasitics, reads them with the
   propagated clock and reads ``constraints/LEVEL.func.sdc``. The port
   budgets then count from the routed tree (see Clocks), and
   ``write_sdc`` writes them with the register pin that the tree gives. The
   same session writes the LEF and the netlist.
#. The ``scan_shift`` session does the same with the scan shift
   constraints.
#. Each corner's session extracts or reads that corner's parasitics,
   reads the ``func`` SDC with its port drivers, loads and input
   transitions removed and the clock source latency set to zero, and
   writes the timing model. ``write_timing_model`` would otherwise count
   the clock port's driving cell (about 25 ps) and the port loads into
   every arc.

The platform has a single RC model, so the three SPEF files differ only in
their header. They are given once per corner so that each corner of your
timing reads its own file. The SRAM macros have typical Liberty only, so
timing through them rests on a 10% derate and is an estimate at every
corner. The slice's SDC carries that derate. The top's SDC does not, since
the SRAMs are inside the slice models.

``write_timing_model`` times the arcs without the SDC's derates and, with
the input transitions removed, for an ideal slew at each input pin. The
clock-to-output arcs are cell delays, which the top's 5% derate then
scales as a whole, as flat timing scales the path inside. The setup and
hold checks at the input pins are constraints, which no derate reaches:
they leave out the 5% OCV on the slice's own capture clock (about 240 ps
at SS) and on the path from the pin, and the delay that a slow slew adds
at the first cell. On top run 5, flat timing read 46.6 ps less setup
slack than the models on ``u_spine/u_scheduler/request_q[33]`` to
``u_slice_7``'s ``free_q[1]`` (a 115 ps slew at the pin), and up to
17.7 ps less hold slack at the slices' inputs at FF. The top's SDC
therefore gives the checks at the slice clock pins 40 ps more setup and
20 ps more hold uncertainty than the clock's own (70 and 28 ps); use the
same margin, or time the cluster flat, when you read the slice models
elsewhere.

The SDC names register pins inside the level (``-reference_pin``), so read
it with the level's netlist. The top's SDC is meant for the top with the
slice models. To time the cluster flat, read both levels' netlists and
link ``mxs_top``. A net that crosses a slice pin is two nets in the two
SPEF files, and OpenSTA keeps only one of them, timing the other half as
no wire: join them first with ``scripts/spef_stitch.py --top TOP.spef
--slice SLICE.spef --out JOINED.spef``. Then read each slice's SPEF with
the instance path of its placement (``read_spef -path u_slice_0`` to
``u_slice_7``), then the joined file, and then
``constraints/mxs_top.func.sdc`` itself, which measures the mean arrival
on the flat tree and derates the SRAMs; its extra uncertainty at the slice
clock pins has no effect there, since those pins are hierarchical in a
flat session. ``make check-flat`` does this from the sign-off runs'
outputs.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``flow/handoff/manifest.py`` checks every folder before it is moved into
place, with status 1 on a finding and 2 when it cannot run:

- every file is there and not empty, and the GDS starts with a GDSII
  header,
- the LEF, the netlist and the three Liberty files describe the level and
  have the same pins (the Liberty also lists ``VDD`` and ``VSS`` as plain
  input pins, as ``write_timing_model`` writes them),
- every SPEF is an extraction of the level with at least one net,
- both SDC files create ``clk`` and set port budgets, and ``clock.txt``
  has the arrival of ``clk`` at each corner,
- an ``eco`` folder has the same outline and the same pin shapes, layer by
  layer, as the ``frozen`` folder of its level. When the frozen views are
  not built, the manifest says ``NOT COMPARED``.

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

Every port budget, at both levels, counts from the mean arrival of the
clock at the registers inside the level, not from the clock pin. The mean
is taken midway between the early and late arrival, over every register
except the macros' clock pins. The SDC states the budget against the
register whose arrival is nearest that mean at every corner
(``-reference_pin``, from ``at_mean_arrival`` in the sign-off's
``sdc.tcl``). The hand-off SDC carries the register that the routed tree
gives at SS.

At the cluster's pins this means that your registers that drive or take
the ingress and egress ports must be clocked within 30 ps of the mean
arrival of ``clk`` at the port registers inside the cluster, which lies one
insertion delay after the ``clk`` pin. If you clock them from the same
point as the ``clk`` pin instead, the ingress and egress paths lose the
insertion delay and do not close at 900 MHz.

Inside the cluster the same holds at each slice's ``clk`` pin. The top
must deliver its clock so that the slice's mean register arrival is within
30 ps of the spine's registers that talk to it, and the slice's budgets
below count from that arrival.

.. list-table::
   :header-rows: 1

   * - Insertion delay
     - Plan, SS
     - Built
     - Run
   * - ``clk`` pin to the slice clock pins
     - 300 ps
     - 337.9 ps at SS (mean of the eight pins, spread 21.9 ps)
     - Top run 9, the post-route stage's figures (``runs/top_route_6.rst``)
   * - Slice clock pin to its registers, mean of the late arrival
     - 260 ps
     - 274.8 ps at SS, 220.2 ps at TT, 192.3 ps at FF
     - Slice build G, the views that the top reads
       (``build/top/slice/mxs_slice_*_clock.txt``)
   * - ``clk`` pin to every register, flat, SS with 5% OCV
     - 560 ps, limit 595 ps
     - Slices' registers 514.6 to 643.9 ps, spine's 584.3 to 668.1 ps
       (mean 617.6 ps)
     - ``make check-flat`` on top run 9 and slice build G
       (``runs/top_route_6.rst``)

The late mean is the figure that the top's clock tree pads the spine's
branches to. It is measured with one corner's Liberty alone on the routed
parasitics and includes the 5% late derate. The trunk from ``clk`` to the
slice pins is over its 300 ps share, which with the slices' own tree puts
the latest spine registers 73.1 ps over the flat limit (top run 9 and
slice build G). The midway arrival, which the budgets count from, is in each
level's ``LEVEL.clock.txt``. For any database that you hand off, ``LEVEL.clock.txt`` gives
the arrival at each corner.

Timing budgets
--------------

Cluster ports
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the cluster, ``func``
     - Outside the cluster, ``scan_shift``
   * - ``ingress_*``, in and out
     - 550 ps
     - 4 ns
   * - ``egress_*`` and ``egress_credit``
     - 500 ps
     - 4 ns
   * - APB, on ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_en`` and chains 0 to 17, idle in ``func``
     - 350 ps
     - 4 ns
   * - Chain 18, on ``pclk``
     - 4 ns
     - 4 ns
   * - ``rst_n``, ``presetn``
     - One ``clk`` period into the synchronizers, no hold check
     - The same

The scan pins get 350 ps in ``func`` rather than the ingress budget because
they sit at the spine's south end, up to 490 um of wire from the row 3
slices.

Slice ports
~~~~~~~~~~~

The slice is closed against budgets outside its pins
(``constraints/mxs_slice.func.sdc``). They follow from the floorplan:

- the slice is 118.53 x 139.05 um, and the slices stand in mirrored pairs
  around the 40 um spine with an 8 um strip of port buffers on each outer
  edge, which makes the top 293.112 x 557.01 um,
- the farthest slice pin is then about 230 um of wire from the crossbar
  and arbiters at the spine's centre, and about 490 um from the registers
  at the spine's south end,
- repeated wire costs about 1 ps/um at SS,
- slices and spine are clocked within 30 ps of each other.

The inside figure is the 1,111 ps period less 30 ps of setup uncertainty
and the budget outside.

.. list-table::
   :header-rows: 1

   * - Slice pins
     - Outside (ps)
     - Inside (ps)
     - The outside covers
   * - ``ingress_data[127:8]`` in, ``ingress_ready`` out
     - 600
     - 481
     - The cluster's 550 ps, 30 ps for the strip buffer and its wire, and
       20 ps of skew between slices
   * - ``ingress_valid``, ``ingress_last``, ``ingress_data[7:0]`` in
     - 680 (hold from -60)
     - 401
     - The cluster's data read on top run 9 up to 628 ps after the slice's
       mean arrival at SS and 10.5 ps before it at FF, the trunk's 31 ps of
       spread at FF and the top's 40 ps setup and 20 ps hold uncertainty at
       the slice pins; these reach the ready flip-flop within the cycle
       and the beat registers by short paths, so the slice holds them on
       the short branches (``flow/mxs_slice/ingress_holds.tcl``)
   * - ``egress_*``
     - 550
     - 531
     - The cluster's 500 ps and the same 50 ps
   * - ``req_valid``, ``req_stamp``
     - 630
     - 451
     - 230 ps of wire to the spine's centre, the spine's setup and the
       skew, which leaves the top about 330 ps for its repeaters
   * - ``grant``, ``sched_free``
     - 900
     - 181
     - The spine's age compare and arbiters (about 550 ps) and about
       250 ps of wire to row 3
   * - ``sched_slot_start``
     - 700
     - 381
     - A spine register and the wire
   * - ``xbar_tx_*``, ``xbar_rx_*``
     - 700
     - 381
     - The wire and the spine's register
   * - ``cfg_*``, ``reg_*``, ``stat_*``, ``rst_n``, scan
     - 700
     - 381
     - Up to 490 ps of wire to the spine's south end

In ``scan_shift`` every slice port has 4,500 ps outside, the cluster's 4 ns
and 500 ps for the wire to the farthest slice. The wire figures are
estimates from the floorplan. Flat timing of top run 9 with slice build
G misses setup by 1.3 ps at SS and hold by 1.4 ps at FF, both on
``ingress_last`` into the slices, meets both in ``scan_shift`` at every
corner, and misses the request and grant skew by 11.7 ps each
(``runs/top_route_6.rst``). Inside the slice, the ingress inputs need
139 ps of hold at FF behind the slice pin, which leaves the port path
little room between setup at SS and hold at FF.

Pin sides and layers
--------------------

The slices stand in four rows, south to north, with column 0 (even ports)
on the west and column 1 (odd ports) on the east. Port *p* is in row
*r* = *p*/2, rounded down, and row *r* starts at
y\ :sub:`r` = 0.288, 139.344, 278.400 and 417.456 um for *r* = 0 to 3. The
pins of port *p* are on M4 on its side of the die, opposite its slice and
at the heights of the slice pins, so your port logic for port *p* belongs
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

The top's supply pins are M9 straps, and its abstract blocks M1 to M9.

In its own R0 frame the slice has every signal pin on M4 on its two long
edges, the spine edge (west) and the outer edge (east), as
``flow/mxs_slice/pins.tcl`` places them. Its supply pins are the M5
straps, and its abstract blocks M1 to M5. Column 0 is placed MY, so that
every slice faces the spine with the same edge.

.. list-table::
   :header-rows: 1

   * - Slice edge
     - Ports
     - y (um)
   * - West
     - ``xbar_tx_*`` (130)
     - 1.6 to 21.5
   * - West
     - ``reg_*``, ``stat_*``, ``cfg_*``, ``rst_n`` (57)
     - 23.0 to 67.4
   * - West
     - ``clk``
     - 68.8
   * - West
     - ``req_valid``, ``req_stamp``, ``grant``, ``sched_*``, scan (42)
     - 70.3 to 114.4
   * - West
     - ``xbar_rx_*`` (130)
     - 117.0 to 137.4
   * - East
     - ``ingress_*`` (131)
     - 95.9 to 116.4
   * - East
     - ``egress_*`` (130)
     - 117.0 to 137.4

The slices route signals on M2 to M5 and their clock on M4 and M5. The top
routes signals on M2 to M7 and keeps M8 and M9 for the supply mesh. The
top's ``egress_credit`` pin of each port takes the free M4 track nearest
the middle of its slice, and its wire crosses the slice on M6 to the
spine.

Power and IR drop
-----------------

Supplies come in on the M8 and M9 mesh. The IR analysis of the top assumes
a checkerboard of 12 um bumps at a 20 um pitch, 15 columns by 28 rows, the
first centred at (6.6, 8.5) um. A bump is VDD where its column and row add
up to an even number, else VSS, so bumps of one rail are 40 um apart along
each axis. Place your bumps the same way. ``signoff/mxs_top.power.toml``
lists the feed points that the analysis uses.

The cluster's static drop limit of 3% of the supply, counted from the
bumps, is split between the levels. The top's analysis runs from the bumps
to its cells and to the slices' supply pins, which draw each slice's
current. The slice's analysis runs from its own supply pins to its cells
and memories. A cell inside a slice therefore sees the sum of the two
drops, so the shares add up to the cluster's limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured
     - Run
   * - Slice
     - 0.6%
     - 4.2 mV
     - 0.325% on VDD (2.27 mV), 0.399% on VSS (2.79 mV)
     - Sign-off of slice build G (``runs/slice_route_4.rst``)
   * - Top
     - 2.4%
     - 16.8 mV
     - 1.629% at most
     - Sign-off of top run 9 (``runs/top_route_6.rst``)
   * - Cluster
     - 3.0%
     - 21.0 mV
     - 2.03% at most, the sum of the two rows above
     -

The slice's grid has M5 strap pairs down its VOQ column and beside bank 0;
the top's has M6 pairs across each slice's pins and an M8 and M9 mesh at
a 20 um pitch over the bumps.

.. list-table::
   :header-rows: 1

   * - Condition
     - Power
     - Run
   * - Workload, all ports at line rate
     - 55.7 mW a slice; 454.4 mW for the cluster
     - Sign-off of slice build G (``runs/slice_route_4.rst``) and of top
       run 9 (``runs/top_route_6.rst``)
   * - Idle, clocks running, no cells (standard cells)
     - 19.60% of full load against 15%; the clock trees' own switching is
       14.0 of the 19.8 idle mW
     - ``make check-idle-power`` on top run 9 and slice build G
       (``runs/top_route_6.rst``)
   * - Root clock gate closed
     - Not measured
     -

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asynchronous and active low. Each
is synchronized inside, and every flip-flop resets synchronously, so its
clock must run while the reset is asserted. Hold ``rst_n`` low for at least
eight cycles of ``clk``, so that ``ingress_ready`` is low before ``rst_n``
rises, and ``presetn`` for at least three cycles of ``pclk``.

The first reset after power-up must assert ``rst_n`` and ``presetn``
together, for at least eight cycles of ``clk`` and three of ``pclk`` and with
both clocks running, because only that sets the credit counters. Then:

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
   then holds ``ingress_ready`` low. No input starts a cell after the write
   has completed. You may keep offering beats, because none is taken.
#. Read ``STATUS`` until it reads 0 (``CLOCK_RUNNING`` and ``STOPPING``
   both low). The cells already scheduled leave the egress ports first.

While the clock is stopping or stopped, only ``CONTROL``, ``STATUS`` and
``CREDIT_o`` can be accessed, and accesses to the other registers end with
``apb_pslverr``. The credit counters still count, so the downstream buffers
can keep returning credits. Cells left in the queues stay there.

To restart, write 1 to ``CONTROL``. The gate opens at once, and ingress and
scheduling resume from the next slot. A core reset also opens the gate.

Scan
----

Hold ``scan_en`` low in functional mode. In scan shift, ``clk`` and
``pclk`` both run at 100 MHz with ``scan_en`` high, which also opens every
clock gate. The top has 19 chains. The flow writes each level's chain order
and lengths to ``scan_chains.txt`` beside its results.

.. list-table::
   :header-rows: 1

   * - Chain
     - Runs through
     - Clock
     - Length
     - After the drain ECO
   * - 2\ *p*
     - The south half of slice *p*'s flip-flops
     - ``clk``
     - 1,159 (slice build G)
     - 1,170, with the ECO's 11 new flip-flops (slice ECO run 14)
   * - 2\ *p* + 1
     - The north half of slice *p*'s flip-flops
     - ``clk``
     - 1,159 (slice build G)
     - 1,159
   * - 16, 17
     - The spine
     - ``clk``
     - 1,411 and 1,215 (top run 9; chain 18 has 60)
     - 1,412 and 1,215: one more in chain 16, the ECO's ``drained_q`` in
       the clock control (top ECO run 7)
   * - 18
     - The APB slave
     - ``pclk``
     -
     - Unchanged

The scan flip-flop has only an inverted output, so each stage of a chain
inverts the bit that it passes on. Your patterns must allow for it.
``make check-scan-shift`` shifts through every chain of both levels' final
netlists, and ``make check-scan-shift-eco`` through those after the drain
ECO against the ECO's own ``scan_chains.txt``, printing each chain's
length before and after. The slice's lengths above are build G's
``scan_chains.txt`` and, after the ECO, ``scripts/chain_lengths.py`` on
slice ECO run 14. The frozen shift passes on top run 9 and slice build G
for all 19 chains, 21,230 flip-flops (``runs/top_route_6.rst``). After the
ECO, ``make check-scan-shift-eco`` shifts all 19 chains, 21,319
flip-flops, through top ECO run 7 on slice ECO run 14
(``runs/eco_top_6.rst``).

After the egress drain ECO
--------------------------

The egress drain ECO changes the RTL of the slice's scheduler and of the
spine's clock control (``eco/rtl.patch``). Its behavior is specified in
the "Egress drain (ECO)" section of the interface specification, which
replaces the frozen behavior where they differ. In short:

- Clearing a bit of ``EGRESS_ENABLE`` still stops new requests to that
  output, and now also drains its queue in every slice. Each slice removes
  at most one address cell a slot from its disabled queues, and a cell
  whose last copy is drained returns to the free list without leaving any
  output. A drain takes no credit and sends nothing to the egress port.
- The drain of output *o* is done when bit *o* of every slice in
  ``VOQ_BUSY_LOW`` and ``VOQ_BUSY_HIGH`` is low. Read them no earlier than
  8 ``clk`` cycles after the last beat for *o* was taken at every input.
  ``BUFFER_FREE`` rises as drained cells are freed.
- Stopping the cluster clock also waits for the drains, and
  ``STATUS.STOPPING`` stays high meanwhile. With *k* outputs disabled the
  gate closes at most 64\ *k* + 3 slots after the scheduler halts, 515
  slots (4.6 us) with all eight disabled. With no address cell queued for a
  disabled output, the stop takes as long as before.

No port, register address or register width changes. The outline, the
pins and the macros of both levels stay as they are, so the ``eco`` views
have the same files, the same outline and the same pins as the ``frozen``
views, and the hand-off check requires that of the abstracts. The timing
models differ inside, since ``sched_free`` now reaches its flip-flop
through one gate and the phase 6 request leaves out a drained output. The
port budgets above apply unchanged.

The slice's drain ECO on build G (run 14, ``runs/eco_slice_6.rst``) is
laid out: ``make handoff-slice-eco`` builds its 12 views, which pass the
hand-off check with the frozen slice's outline and 623 pins. Its sign-off
fails routing on 6 router markers at memory edges and the equivalence
check's ``tool:`` row. The ECO puts the slice's registers' clock 27.6 ps
later on average at SS (302.4 ps behind the pin, against 274.8 ps), so the
top's paths at the slice pins change with it. The top's ECO (run 7,
``runs/eco_top_6.rst``) is laid out; ``make handoff-top-eco`` builds its
12 views, which pass the hand-off check with the frozen top's outline and
2,222 pins. Its sign-off misses hold at the slices' ``ingress_valid`` pins
(-37.7 ps at FF on the views); flat timing after the ECO (``make
check-flat-eco``) misses the same ports by 8.3 ps of setup and 2.4 ps of
hold, with the insertion delay at 694.1 ps.
