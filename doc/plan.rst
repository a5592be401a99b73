Plan
====

Saltator-MXS is an eight-port multicast cell scheduler and ingress buffer in
ASAP7 at 900 MHz. Each input port owns a port slice (``mxs_slice``) that
checks and stores arriving 128-byte cells and keeps a virtual output queue
(VOQ) of address cells for every output. A central spine (``mxs_spine``)
matches inputs to outputs once every eight cycles and copies each matched
cell through an 8x8, 128-bit crossbar to the slices that own the granted
outputs. The cluster top (``mxs_top``) holds the spine flat and eight
hardened copies of the slice.

The ports, registers and protocols are specified in the interface
specification and are not repeated here. A measured figure names the run
that gave it, either a flow run with its record in ``runs/`` or a run of the
testbench. Figures that rest on ideal clocks, estimated parasitics or the
typical-only SRAM models are estimates, as are those marked so.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Standard cells
     - Macros
   * - Port slice
     - ``mxs_slice``
     - 8 times, hardened, no parameter override
     - about 16,000
     - 4 ``fakeram_256x128``, 8 ``fakeram7_64x21``
   * - Cluster top
     - ``mxs_top``, with ``mxs_spine`` flat inside
     - once
     - about 12,500 to 16,800 in the spine, and the port buffers
     - the 8 slices

The cell counts come from the first synthesis (``runs/first_synthesis.rst``).
The slice has 15,928 cells with ``CELLS_PER_INPUT`` at 128, of which 12 are
macros. The spine has 12,516 cells when it is mapped alone to RVT, and 16,790
in the top's synthesis with LVT and RVT (``runs/top_place_1.rst``). The
cluster therefore has about 144,000 standard cells and 96 macros before
scan, clock trees and repair. The first estimate of 20,000 and 16,000 cells
was corrected to these counts, and nothing was padded or cut to reach a size.

The size parameter is ``CELLS_PER_INPUT``. It sets the fanout counter array,
the free list and the pointer range. The four banks hold 128 cells, so the
legal range with these macros is 96 to 128, and 128 is used because it is
the largest value that the banks hold.

Port *p* is the slice in row *p*/2 and column *p* mod 2. Column 0 is west
and placed MY, column 1 is east and placed R0, so each slice faces the
spine with the same edge. A slice does not need to know its port number.

Data flow
---------

A cell arrives as eight beats on the slice's ingress port. The slice frames
it on ``ingress_last``, writes its beats into the cell buffer as they arrive
and runs CRC-32 over them. Once the CRC has been checked, the slice writes
an address cell to the VOQ of every destination in the bitmap and loads the
cell's fanout counter with the number of destinations. An address cell is
21 bits: even parity, a 12-bit timestamp (the slot in which the last beat
was taken) and the 8-bit buffer pointer.

Scheduling follows FIFO multicast scheduling (FIFO Multicast Scheduling,
sections III.B and IV.A). An input requests all outputs whose VOQ heads hold
its oldest cell, and each output grants the oldest request. A multicast
cell can be served over several slots, and the outputs that did not grant
it keep its address cell at their VOQ heads. Ties between equal timestamps
go by a rotating pointer per output, and no accept step is needed because an
input requests for one cell only.

A matched input reads its cell once in the next slot. The crossbar copies
each beat to every output that granted it, and the beat reaches the egress
port of the slice that owns that output. When the fanout counter reaches
zero the cell goes back to the free list after its last read.

Slot schedule
~~~~~~~~~~~~~

A slot is eight cycles. The spine counts the phase and drives
``sched_slot_start`` in phase 7, and the slices follow it. The request
half (slice to spine) and the grant half (spine to slice) are one cycle
each, so one request-grant iteration takes two cycles and a slot holds four.

.. list-table::
   :header-rows: 1

   * - Phase
     - Slice
     - Spine
   * - 0, 2, 4, 6
     - An unmatched input drives ``req_valid`` for every free, enabled output
       whose head holds its oldest address cell, and the timestamp on
       ``req_stamp``
     - Registers the requests at the end of the phase
   * - 1, 3, 5
     - Registers the grants and ``sched_free``
     - Each output that is free in this slot and not yet granted grants its
       oldest request and drives the outputs still free
   * - 7
     - Registers the last grants and the next slot's free vector
     - Grants as in phase 5, drives ``sched_slot_start`` and the outputs that
       will have a credit in the next slot after this slot's grants

The phase 7 vector lets every input request in phase 0, so all four
iterations are usable even when every output was matched in the slot
before. Two hazards follow from it, and the slice handles both:

- A head granted in phase 7 is still at its VOQ head in phase 0, so the
  slice masks the outputs granted in the phase before in every request
  phase.
- Each granted head is popped at the end of the phase after its grant. A
  head granted in phase 1, 3 or 5 is therefore gone before the next slot's
  phase 0 snapshot is taken.

At the end of phase 7 the match is final. In phase 0 of the next slot the
slice decrements the matched cell's fanout counter by the number of grants
it received. If that leaves the counter at zero, the read in this slot is
final and the cell is freed after its last beat, so a cell served over
several slots is freed once and never while it is still being read. The
slice reads beat *b* in phase *b*, and the beats follow the crossbar timing
of the interface specification.

Ages are ``(slot - timestamp) mod 4096``, compared unsigned, so the order is
exact for address cells younger than 4096 slots (36 us). An older address
cell looks young, which costs fairness but never loses or repeats a cell.

The port slice
--------------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``mxs_slice_ingress``
     - Input register, framing on ``ingress_last``, beat count and
       ``ingress_ready`` from a flip-flop. Beat 0 takes the free buffer cell
       chosen in advance, and one entry is reserved in each destination VOQ
       before beat 1. Beats 8 and later of an overlong run are taken and
       discarded. ``cfg_stop`` holds ready low at the next cell boundary,
       and ``stat_ingress_busy`` is high until the cell is stored or
       dropped.
   * - ``mxs_slice_crc``
     - IEEE 802.3 CRC-32 over 128 bits a cycle in two stages, a registered
       data term and then the state update, checked against the residue
       three cycles after the last beat
   * - ``mxs_slice_buffer``
     - The four banks through ``mxs_cell_ram``. Beat *b* of cell *c* goes to
       bank *b* mod 4 at word 2\ *c* + *b*/4. A beat whose bank is being read
       waits one cycle in a one-entry write buffer. The read is selected from
       the four banks into the transmit register (``xbar_tx_*``).
   * - ``mxs_slice_free_list``
     - A bitmap of ``CELLS_PER_INPUT`` bits with a registered lowest-free
       pointer, ready again two cycles after an allocation, and the free
       count for ``BUFFER_FREE``
   * - ``mxs_slice_fanout``
     - 4 bits per cell in flip-flops, loaded with the bitmap's population
       count and decremented through one port that takes one (pointer,
       amount) request a cycle and flags a final decrement
   * - ``mxs_slice_voq``
     - One per output. A ``fakeram7_64x21`` through ``mxs_voq_ram`` holds
       every entry, and the two oldest entries are cached in flip-flops, so
       a pop at the slot boundary leaves a valid head. Count and reserved
       counters give the space that ``ingress_ready`` needs. Parity is
       checked when an entry becomes head.
   * - ``mxs_slice_scheduler``
     - Slot phase from ``sched_slot_start``, a registered snapshot of the
       heads (valid bits and the pairwise age order, the lower pointer older
       between equal stamps), ``req_valid`` and ``req_stamp`` in even phases,
       the grant and free registers, the pops, the phase 0 decrement and the
       read of beat *b* in phase *b*
   * - ``mxs_slice_egress``
     - The egress input and output registers between ``xbar_rx_*`` and
       ``egress_*``
   * - ``mxs_slice_regs``
     - The five counters and ``BUFFER_FREE`` behind the ``reg_*`` bus
   * - ``mxs_slice_counter``
     - One 32-bit event counter, five of them in ``mxs_slice_regs``. A clear
       wins over an event in the same cycle.

Every register group wider than about eight bits has its own leaf clock
gate, enabled by its load condition or by the reset. The first synthesis
has 36 clock gates and 2,318 flip-flops in a slice
(``runs/first_synthesis.rst``).

The spine
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``mxs_reset_control``
     - ``clk``, ungated
     - Synchronizes ``rst_n`` and ``presetn``, forms the power-on reset (both
       asserted) and drives one registered reset to each slice
   * - ``mxs_clock_control``
     - ``clk``, ungated
     - The root ``mxs_clock_gate``, ``CONTROL.CLOCK_ENABLE``, the stop
       sequence with ``cfg_stop``, and the ``STATUS`` bits
   * - ``mxs_slot_timer``
     - gated
     - Phase counter, ``sched_slot_start`` and the 12-bit slot number
   * - ``mxs_scheduler``
     - gated
     - Takes ``req_valid`` and ``req_stamp`` of all eight slices in even
       phases, keeps the free vector and drives ``grant`` and
       ``sched_free``. It holds one ``mxs_age_order`` and eight
       ``mxs_output_arbiter``.
   * - ``mxs_age_order``
     - none
     - The pairwise age order of the eight request stamps against the slot
       number, computed once for all outputs
   * - ``mxs_output_arbiter``
     - gated
     - One per output. Grants the oldest request, ties to the first input at
       or after the rotating pointer, and moves the pointer one past the
       granted input at every grant.
   * - ``mxs_credit_counter``
     - ``clk``, ungated
     - One per output. A 6-bit credit counter and an in-flight count, which
       only a power-on reset clears.
   * - ``mxs_crossbar``
     - gated
     - The match registers of the slot, an input register per slice, an 8:1
       AND-OR select per output and an output register per output
   * - ``mxs_apb_slave``
     - ``pclk``
     - APB3 slave and the APB side of the four-phase handshake, the only
       logic on ``pclk``
   * - ``mxs_register_bridge``
     - ``clk``, ungated
     - Core side of the handshake, the global registers and the slice
       register access over ``reg_*``

The outputs use the same ages and order matrix, so the choice per output
is a few gate levels. The in-flight counters let a core reset give back the
credits of grants whose first beat had not reached the spine's output
register. The ungated counters take grant and first-beat events only in
cycles that follow a gated clock edge, because the gated registers hold
their values while the gate is closed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Per slice
     - Size (um)
     - Function
     - Power for IR
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - Cell buffer banks, through ``mxs_cell_ram``
     - 4 mW each
   * - ``fakeram7_64x21``
     - 8
     - 5.51 x 11.2
     - One VOQ per output, through ``mxs_voq_ram``
     - 0.6 mW each

Both macros have their signal pins on one long edge on M4. Their Liberty is
typical only, so timing that rests on them takes a 10% derate and is an
estimate.

Bank interleave
~~~~~~~~~~~~~~~

A cell occupies two words in each of the four banks (bank *b* mod 4, word
2\ *c* + *b*/4). A read takes bank (phase mod 4) in every phase, so each bank
is read in two cycles of eight and is free for writes in the other six.
Reads have priority. An ingress beat collides only when its bank is the one
being read, and the read moves to the next bank in the next cycle, so a
held beat can always be written one cycle later. One write buffer entry is
therefore enough, and a second would never fill. The last beat of a cell is
written at most one cycle late, while the earliest read of that cell starts
seven cycles after its last beat was taken, so a held write always lands
before its cell is read.

Latency
-------

The table follows a cell whose last beat is taken in cycle *t* in phase 1,
which is the best case on an idle switch with credits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Step
   * - *t*
     - 1
     - Last beat taken
   * - *t* + 1
     - 2
     - Beat in the input register, CRC data term
   * - *t* + 2
     - 3
     - CRC state update
   * - *t* + 3
     - 4
     - CRC checked, address cells written to the VOQ head caches
   * - *t* + 4
     - 5
     - Heads valid, snapshot registered at the end of the cycle
   * - *t* + 5
     - 6
     - Request
   * - *t* + 6
     - 7
     - Grant, match final
   * - *t* + 7
     - 0
     - Beat 0 read from the bank
   * - *t* + 9 to *t* + 12
     - 2 to 5
     - Transmit, spine input, spine output and egress input registers
   * - *t* + 13
     - 6
     - Beat 0 at the egress port

A cell can be requested in the first even phase at least five cycles after
its last beat. If its last beat is taken in phase 0 or 1, that is phase 6 of
the same slot. From phase 2 on, it is phase 0 of the next slot, one slot
later. The latency for each phase of the last beat is therefore:

======================  ==  ==  ==  ==  ==  ==  ==  ==
Phase of the last beat   0   1   2   3   4   5   6   7
Latency (cycles)        14  13  20  19  18  17  16  15
======================  ==  ==  ==  ==  ==  ==  ==  ==

The bench run ``idle_latency`` measures the same value at each phase, with
a worst case of 20 cycles against the specification's limit of 25. The
latency needs the VOQ heads valid four cycles after the last beat. One more
cycle in the ingress pipeline would move the range to 14 to 21.

Throughput
----------

An input takes one beat a cycle for as long as it has a free buffer cell and
VOQ space, because the next pointer is ready two cycles after beat 0 and the
VOQ space is checked at beat 0. Each input therefore offers one cell a slot.
Under the workload (all eight inputs at line rate, a unicast permutation
that rotates with each cell) the slot's heads form a permutation, each
output is requested by one input, and the first iteration matches all
eight. Each input reads one cell and each output sends one cell every slot,
and consecutive cells of an output leave back to back (beat 7 of one cell in
phase 5, beat 0 of the next in phase 6). The three later iterations serve
the multicast and contention cases. The bench run ``workload`` measures
100.00% on the slowest of the 16 ports.

The credit loop sets how many credits an output needs. The phase 7 free
vector is built from the credit counter as it stands at the start of phase
7, less that phase's grants. A credit whose pulse is in the spine's port
register in phase 7 is added at the end of that cycle and counts from the
next slot's vector, which keeps the count off the grant half's path. A
grant in slot *n* sends the cell's last beat in phase 5 of slot *n* + 2. If
the downstream buffer pulses ``egress_credit`` in the cycle after
``egress_last`` (phase 6), the counter has the credit back from phase 0 of
slot *n* + 3, and the output is free again in slot *n* + 4. Four credits
then sustain line rate. In general an output needs 3 + ceil(*d*/8) credits,
where *d* is the number of cycles from ``egress_last`` to the credit pulse.

Reference model
~~~~~~~~~~~~~~~

``model/`` is a cycle-level model in Python of the framing, buffer, VOQs,
matching, credits and pipeline offsets above. ``python3 -m model.figures``
prints the figures that the testbench checks, and ``python3 -m
model.selftest`` checks the model against this page (exactly-once delivery,
order, buffer and credit balance, core reset) and ends non-zero on a
failure. All 11 self-checks pass. The model's figures, and what the bench
runs check of them, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Model
     - Bench
     - Condition
   * - ``idle_latency_cycles``
     - 20
     - ``idle_latency`` measures 20
     - Worst phase, one cell on an idle switch, 13 at best
   * - ``throughput_pct``
     - 100.0
     - ``workload`` measures 100.00
     - Workload, lowest port's beats a cycle
   * - ``throughput_one_credit_pct``
     - 25.0
     - ``credits`` runs the case without measuring the rate
     - Workload with one credit per output, credit pulsed in the cycle after
       ``egress_last``
   * - ``full_voq_cells``
     - 64
     - ``full`` checks that the input stops at beat 1
     - One input, every cell to one output with no credit
   * - ``full_buffer_cells``
     - 128
     - ``full`` checks 128 live cells and ``BUFFER_FREE`` at 0
     - One input, cells spread over the outputs, no credits
   * - ``cells_accepted``, ``drops_crc``, ``drops_format``
     - 2, 1, 6
     - ``errors`` checks the counters on a random mix
     - The nine error cases in ``model/cell.py``, or a list given with
       ``--cells``

Clocks, resets and modes
------------------------

=========  ==========================================  ===========================
Clock      Period                                      Clocks
=========  ==========================================  ===========================
``clk``    1.111 ns in ``func``, 10 ns in scan shift   everything but the APB slave
``pclk``   10 ns, asynchronous to ``clk``              the APB slave in the spine
=========  ==========================================  ===========================

The modes are ``func`` and ``scan_shift``. Both have 30 ps of setup and 8 ps
of hold uncertainty, and at the top 70 and 28 ps on the checks at the
slice clock pins, for what the slice models leave out (see the top's
clock tree below). In scan shift both clock ports run at 100 MHz and
``scan_en`` is held at 1. Apart from the reset synchronizers, the only
crossing between the clocks is the APB bridge. It passes a request and an
acknowledge level through two-flop synchronizers, with the address and data
held stable while the request is high, and stretches the core-reset status
to 64 ``clk`` cycles so that it lasts at least three ``pclk`` cycles.

Every flip-flop resets synchronously, because ASAP7 scan flops have no
asynchronous reset. The spine synchronizes ``rst_n`` on the ungated clock,
and the spine's logic resets from that. Each slice gets its reset from one of
eight spine registers and registers it once more, so slice logic enters and
leaves reset two cycles after the spine's logic. The spine relies on that
lag when it gives back credits. The eight slice reset registers are placed
at the spine's south end with the synchronizers, so the reset crosses up to
490 um of wire to row 3 inside the 700 ps that the slice's constraints
leave outside its ``rst_n`` pin. The power-on reset, which alone clears the
credit counters, is the synchronized core reset and the synchronized APB
reset asserted together. The effect of each reset at the ports is specified
in the interface specification.

Clock gating
~~~~~~~~~~~~

The root clock gate is at the spine's south end, next to the clock ports,
because a spare plane must draw no clock power at all. Its enable is
``CONTROL.CLOCK_ENABLE`` on the ungated clock, forced open during a core
reset, and its test enable is ``scan_en``. Clearing the enable runs this
sequence in ``mxs_clock_control``:

#. ``cfg_stop`` is asserted to every slice, which finishes its cell in
   progress and then holds ``ingress_ready`` low. The spine waits 7 cycles
   for ``cfg_stop`` to reach the slices before it trusts
   ``stat_ingress_busy``.
#. When every ``stat_ingress_busy`` is low, the next phase 7 drives
   ``sched_free`` to zero, so nothing is granted from the next slot on.
#. The spine waits 24 cycles, which cover up to 7 cycles to the last
   granting phase 7, the 14 cycles from there until that cell's last beat
   has left the egress register and 3 cycles of margin. It then waits
   until the register bridge is idle.
#. The gate closes, and ``STATUS.CLOCK_RUNNING`` and ``STATUS.STOPPING``
   fall.

Setting the enable opens the gate at once, drops ``cfg_stop`` and resumes
scheduling from the next slot.

Leaf gates sit in front of each register group wider than about eight bits,
each enabled by its load condition or the reset, with ``scan_en`` as its test
enable. With no cells, only the ungated control flops, the request
snapshots, the phase and slot counters, the gate cells themselves and the
clock trunk up to them still switch. That is estimated at about 4 mW,
against about 10 mW for 15% of the full-load standard-cell power (see the
power estimate below).

Floorplan
---------

Slice
~~~~~

The slice is sized from the first synthesis and the macro areas. Swapping
the flip-flops for their scan twins adds 169 um\ :sup:`2`, and the tap cells
join at the floorplan.

=============================================  ====================
Item                                           Area (um\ :sup:`2`)
=============================================  ====================
Standard cells at the first synthesis          2,079
With scan flip-flops                           2,248
Tap cells                                      78
Banks, 4 x 16.72 x 84.0                        5,618
VOQ memories, 8 x 5.51 x 11.2                  494
Total placed at the floorplan                  8,438
Core at 53% utilization                        15,921
Built core, 116.37 x 136.89                    15,930 (53.0%)
=============================================  ====================

The height follows from the bank row and the outer-edge pins. The banks
stand upright, because their pins are on M4 along the 84 um edge and a
rotated macro would put them across M4's direction. Under the bank row runs
a read strip of 9.72 um (36 rows), in which the banks' read data runs west
to the transmit register. Above it, the 261 ingress and egress pins of the
outer edge need about 42 um at 0.16 um a pin, just above the three M4
tracks (0.144 um) that the pin script accepts. The height is therefore
9.72 + 84.0 + 1.0 (halo) + 42.17 = 136.89 um. The width follows from the
area, because 15,921 um\ :sup:`2` over 136.89 um is 116.3 um, and the built
core is 116.37 um wide. The die adds 1.08 um on each side, 118.53 x
139.05 um. The floorplan and placement of
``runs/slice_place_1.rst`` use these figures.

The width is spent from the spine edge outward as follows:

================================================  ==========
Part                                              Width (um)
================================================  ==========
Scheduler band, core edge to the VOQ column       20.98
VOQ column                                        5.51
Gap between the VOQ column and bank 0             2.00
Four banks                                        66.88
Two logic channels                                18.00
Gap between the backs of banks 1 and 2            2.00
Halo to the outer core edge                       1.00
Core width                                        116.37
================================================  ==========

Every macro has a 1 um row halo, so hold buffers can sit at the memory
pins. The 2 um gaps between stacked VOQ memories and between facing backs
are left without rows. The bank row is flush with the outer edge as two
facing pairs. Banks 0 and 2 are placed MY, so that their pins face the
9 um logic channel that each pair shares with the pins of banks 1 and 3
(R0). The eight VOQ memories stand in a column 22 um from the spine edge,
back to back with bank 0, VOQ 0 at the south, placed R0 so that their pins
face west to the scheduler band.

The table gives the built regions in the R0 frame, with the spine edge at
x = 0 and the die origin at the south-west corner. Placement has no region
constraints inside the slice. The densities were measured on the placed
database of ``runs/slice_place_1.rst``, without tap cells.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Holds after placement
     - Density
   * - Scheduler band
     - 1.1 to 22.1
     - 1.1 to 117.0
     - VOQ head caches, request snapshot and logic, grant registers, slice
       registers at the south
     - 34%
   * - VOQ column
     - 22.1 to 27.6
     - 10.8 to 114.4
     - The eight VOQ memories
     -
   * - Bank row
     - 29.6 to 116.5
     - 10.8 to 94.8
     - Banks 0 to 3, with the logic channels at x = 46.3 to 55.3 and 90.7
       to 99.7 holding bank address and write data
     - 22% and 12% in the channels
   * - Read strip
     - 22.1 to 117.5
     - 1.1 to 10.8
     - Read data wires, 31 cells
     - 1%
   * - Upper band
     - 27.6 to 117.5
     - 95.8 to 117.0
     - Ingress and CRC in the east, free list in the middle, fanout counters
       in the west
     - 26%
   * - Egress band
     - 1.1 to 117.5
     - 117.0 to 138.0
     - Egress input and output registers, from the ``xbar_rx_*`` pins to the
       ``egress_*`` pins
     - 18%

The widest plain channel is the read strip at 9.72 um, inside the 10 um
that the specification allows.

All signal pins are on M4 on the two long edges, and the supply pins are
the M5 straps. ``flow/mxs_slice/pins.tcl`` places them in these groups, each
spread evenly over its span:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - y (um)
   * - West
     - ``xbar_tx_*`` (130), at the west end of the read strip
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
     - ``xbar_rx_*`` (130), at the west end of the egress band
     - 117.0 to 137.4
   * - East
     - ``ingress_*`` (131), above the bank row
     - 95.9 to 116.4
   * - East
     - ``egress_*`` (130), opposite ``xbar_rx_*``
     - 117.0 to 137.4

Slices route signals on M2 to M5 and the clock on M4 and M5.

Each slice has two scan chains, stitched after global placement by
``flow/mxs_slice/scan_chains.tcl``. The scan flip-flops are split by height
into a south half (chain 0) and a north half (chain 1), 1,159 flip-flops
each in ``runs/slice_place_1.rst``. Chain 0 snakes in 5 um columns east
through the quarter of the flip-flops nearest the south edge and back west
through the quarter above it, and chain 1 does the same from the north
edge, so both ends of a chain lie near the scan pins on the spine edge. The
ASAP7 scan flip-flop (SDFH) has only a QN output, so each stage takes the
inverted output of the one before, and the chain inverts at every stage.

Top
~~~

The outline is derived from the slice's LEF by
``flow/mxs_top/outline.tcl``. The top holds two slice columns, the 40 um
spine between them and an 8 um strip of standard-cell rows on each outer
edge for the port buffers:

* width: 8 + 118.53 + 40 + 118.53 + 8 = 293.06 um, rounded up to the
  0.054 um site, 293.112 um
* height: a free row at each end rounded up to the 0.048 um M4 pitch
  (2 x 0.288 um), three slice heights rounded up to the same pitch
  (3 x 139.056 um) and the fourth slice (139.05 um), 556.79 um rounded up
  to the 0.27 um row, 557.01 um

The top is 1.90 times as tall as it is wide. Rounding each slice row to the
M4 pitch keeps the pins of mirrored and unmirrored slices on track.

.. list-table::
   :header-rows: 1

   * - Port
     - Row
     - x (um)
     - y (um)
     - Orientation
   * - 0, 1
     - 0
     - 8.0, 166.53
     - 0.288
     - MY, R0
   * - 2, 3
     - 1
     - 8.0, 166.53
     - 139.344
     - MY, R0
   * - 4, 5
     - 2
     - 8.0, 166.53
     - 278.400
     - MY, R0
   * - 6, 7
     - 3
     - 8.0, 166.53
     - 417.456
     - MY, R0

The spine column runs from x = 126.53 to 166.53 um. Two placement regions
in it steer global placement and are released before repair:

.. list-table::
   :header-rows: 1

   * - Region
     - Size and place
     - Holds
     - Cells
   * - South
     - 38 x 40 um at the south edge
     - ``mxs_clock_control`` with the root gate, ``mxs_reset_control``,
       ``mxs_apb_slave``, ``mxs_register_bridge``
     - 1,310
   * - Centre
     - 38 x 300 um from y = 128.4 um, across the seam of rows 1 and 2
     - ``mxs_scheduler`` and ``mxs_crossbar``
     - 14,118

The credit counters and the slot timer are left to the placer. The centre
region was 160 um tall at first, and the crossbar's vertical wiring then
overflowed the global route by 11,358; at 300 um it routes globally with
no overflow (``runs/first_full_pass.rst``). In
``runs/top_place_1.rst`` all 2,088 ingress, egress and credit buffers stand in
the strips, and the root clock gate is placed about 41 um from the ``clk``
pin.

The die pins of port *p* sit on the die edge opposite slice *p*'s outer
edge, on M4 at the same heights as the slice pins, so each port buffer is a
few micrometres from both. ``egress_credit`` of each port takes the free M4
track nearest the middle of its slice and crosses the slice on M6 to the
spine, because the slice's abstract blocks M1 to M5. APB, clocks, resets
and scan enter on M5 at the spine's south end, 124 pins at a 0.288 um step
between x = 128.8 and 164.2 um. The top routes signals on M2 to M7 and keeps
M8 and M9 for the supply mesh.

The spine column is sized by routing, not by cells. The busiest cut is in
row 1, below the centre region, where the signals of four slices run north.
Each slice has 360 signals on its spine edge, so the cut carries about 1,440
signals and a hundred more from the south end. The vertical tracks across it
are M5 in the spine (833 at 48 nm pitch), M7 in the spine and over the inner
30 um of both adjacent slices (1,560 at 64 nm) and about half of M3 in the
spine (550). Less a fifth of M7 for the supply straps, that is about 2,600
tracks for 1,540 signals, or 60%. This is an estimate, and no global route
of the top has checked it yet.

Timing budgets
--------------

Slice boundary
~~~~~~~~~~~~~~

The slice is closed against budgets outside its pins, counted from the mean
clock arrival at its port registers (``constraints/mxs_slice.func.sdc``).
They are derived from the built outline. The farthest slice pin is about
230 um of wire from the arbiters and crossbar at the spine centre and 490 um
from the registers at the spine's south end. Repeated wire costs about
1 ps/um at the slow corner, and slices and spine are clocked within 30 ps.

.. list-table::
   :header-rows: 1

   * - Slice pins
     - Outside (ps)
     - Left inside (ps)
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
     - 230 ps of wire, the spine's setup and the skew
   * - ``grant``, ``sched_free``
     - 900
     - 181
     - The spine's age compare and arbiters (about 550 ps) and about 250 ps
       of wire to row 3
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

The inside figure is the period less the setup uncertainty and the budget
outside. In ``scan_shift`` each slice port has 4,500 ps outside, the
cluster's 4 ns and 500 ps for the wire to the farthest slice.

Placed timing
~~~~~~~~~~~~~

Both levels have been placed, with ideal clocks, estimated parasitics and
5% OCV at the slow corner. The figures are estimates until the clock trees,
routing and extraction have run.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS (ps)
     - Record
   * - Request half inside the slice, registers to ``req_valid`` within 451 ps
     - +28.0
     - ``runs/slice_place_1.rst``
   * - Request half at the top, slice pins to the spine's registers
     - +441.2
     - ``runs/top_place_1.rst``, run c
   * - Grant half, spine registers to the slice's grant pins
     - +8.4
     - ``runs/top_place_1.rst``, run c
   * - Crossbar, select register to the spine's output register
     - +10.6
     - ``runs/top_place_1.rst``, run c
   * - Idle scan outputs in ``func``, 2 of 16 endpoints failing
     - -21.4
     - ``runs/top_place_1.rst``, run c
   * - Hold, slice, SS and FF
     - -5.3 and -8.6
     - ``runs/slice_place_1.rst``
   * - Hold, top, SS and FF
     - +12.2 and -7.8
     - ``runs/top_place_1.rst``, run c

The slice met the request half only after a setup repair before detailed
placement. The top met the grant half within the 25% SLVT limit only after
a setup repair on the legal placement, which takes SLVT where a path needs
it (0.2% of the top's cells in run c). The scan outputs failed because they had the 550 ps ingress budget although
their pins are at the south end. The functional constraints now give idle
scan ports 350 ps outside, and no run has confirmed the fix yet. Hold is
left to the clock tree stage.

The grant half spends about 550 ps in the age compare and the arbiters and
about 250 ps on the wire to row 3 (``runs/top_place_1.rst``). The first
slice constraints left only 700 ps outside its grant pins. They now leave
900 ps, because the slice takes ``grant`` and ``sched_free`` straight into
flip-flops and needs about 120 ps of the 181 ps that remain. The crossbar's
select register drives 130 bits spread over the centre region
through about 530 ps of buffers, so splitting that register in the RTL
would recover most of the crossbar's margin.

Clock plan
~~~~~~~~~~

===================================================  ==========  ==================================
Segment                                              Plan, SS    Built, top run 2 on slice v3
===================================================  ==========  ==================================
Top: ``clk`` port through the root gate to a slice   300 ps      278 ps extracted, no OCV
Slice: clock pin to its registers                    260 ps      297.9 ps mean (255.3 after ECO)
Total, flat with 5% OCV                              560 ps      517.5 to 644.1 ps (slices),
                                                                 663.6 to 776.8 ps (spine)
Limit                                                595 ps
===================================================  ==========  ==================================

Both levels build the top of their own tree and leave only the trees under
the leaf gates to the tree builder. In the slice, the ungated registers are
driven in groups of about 16 from leaf buffers, four ``BUFx24`` taps feed
the gates and groups from a root buffer at the clock pin, and every branch
is padded up to the latest one, first on placement estimates and then on
routed wires. The memory clock pins hang on their own tap about 100 ps
ahead of the registers, since the paths into a memory have over 400 ps of
setup slack and the memories need hold (``runs/slice_cts_1.rst``,
``runs/slice_route_1.rst``).

In the top, the slice clock pins take an H-tree of SLVT ``BUFx24``
buffers up the middle of the spine: the trunk from the root gate to the
seam between rows 1 and 2, a node at the seam of each half and one buffer
per row for the pair of slice pins. Each slice pin is about 450 um of wire
from the root gate, the shortest route to rows 0 and 3, and the trunk
costs about 0.55 ps/um at SS. The spine's registers hang on one tap on
each of the gated and ungated nets, delayed in steps and padded per branch
to the slices' mean register arrival, which the top reads from the slice's
abstract (``runs/top_cts_1.rst``).

The spine's registers therefore carry about 290 ps more delay than a slice
clock pin. Built from small buffers, whose delay at FF is about a third of
that at SS, that delay left the spine's registers about 85 ps early at FF
in the first run, while a slice's tree, mostly wire and large buffers,
keeps about 0.6 of its delay. The delay is now built in steps of two
kinds: a ``BUFx24`` 120 um away, whose delay is mostly wire, or a small
buffer beside the tap, chosen so that the gaps to the SS and FF targets
stay in proportion. On global-route parasitics this left the spine 17 ps
early at FF and 22 ps late at SS (``runs/top_route_1.rst``).

Every estimate that the tree is balanced on differs from the extracted
tree. The slice pins come to 317 ps on placement parasitics, 334 ps at
global route and 278 ps extracted, and a wire step takes about 55 ps at
global route against 90 to 100 ps extracted. Top run 2 ended with the
spine's registers about 80 ps later than the slices' in flat timing with
OCV, which costs the grant half its setup and the crossbar's input
registers their hold. The spine's delay must therefore be set from
extracted parasitics, by measuring the routed top and taking delay steps
off the spine's taps in a post-route ECO.

That stage (``make top-eco``, the last step of ``make top-all``) measures
the routed top on sign-off's parasitics one corner at a time, takes whole
delay steps off the spine's taps and pads branches, repairs slew, setup
and hold, and reroutes the changed nets. On top run 5 it left the slice
clock pins within 17.7 ps of one another and the spine's registers 23.0 ps
after the slices' at SS and 9.1 ps before them at FF, with the clock slew
at TT at 44.0 ps (``runs/top_route_2.rst``). The stage runs twice, the
second pass on the first's routed and extracted result, since the first
times its new wires without parasitics: on run 5 the first pass had
predicted the ungated tap 11.5 ps early and it extracted 69.2 ps early.
The second pass also pads the spine's registers on port paths up to the
slices' registers and puts repeaters on long wires to output ports
(``runs/top_route_3.rst``).

The slice models do not carry everything that flat timing sees.
``write_timing_model`` times the setup and hold checks at the slice's
input pins without the derates and for an ideal slew, so the 5% OCV on
the slice's own capture clock and the slew of a long top wire are missing
from them; on run 5 flat timing read 46.6 ps less setup slack than the
models on the worst path from the scheduler into a slice. The top's
constraints give the checks at the slice clock pins 70 ps of setup and
28 ps of hold uncertainty, against the clock's 30 and 8 ps, and flat
timing (``make check-flat``, with the two levels' parasitics joined across
the slice pins) is the judge.

Two settings keep the top's placement sound. The slices' timing views give
their input pins no slew limit, so the top's constraints set the kit's
320 ps on every pin (``set_max_transition``); without it the placement's
repair left 490 um nets into the slices unbuffered. And the timing-driven
rounds of global placement keep none of their buffers
(``GPL_KEEP_OVERFLOW = 0``): kept, they sat around the fenced spine regions
and the placement diverged (run 4).

Power grid and IR drop
----------------------

The static drop limit of 3% is split between the levels, because a
slice's drop adds to the top's. Sign-off computes the drop at the typical
corner.

=====  ======  =================
Level  Share   At 0.7 V
=====  ======  =================
Slice  0.6%    4.2 mV
Top    2.4%    16.8 mV
Total  3.0%    21.0 mV
=====  ======  =================

The grids as built are:

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width and pitch (um)
     - Role
   * - Slice
     - M1, M2
     - 0.018, rails on every row
     - Standard-cell rails
   * - Slice
     - M5
     - 0.12, one strap of each net every 5.4, and one pair more down the
       middle of the VOQ column and at the start of the rows beside bank 0
     - Straps and the slice's supply pins, dropped onto the memories' M4
       supply bars
   * - Top
     - M1, M2 and M5
     - rails, and 0.12 straps every 4.32
     - The spine and the port strips
   * - Top
     - M6
     - 0.288, every 4.32, and over each slice a band of three pairs
       across the middle of its supply pins
     - Crosses the spine and the strips; over the slices a macro grid
       lays the M6 that takes their M5 pins
   * - Top
     - M7
     - 0.544, every 10.24
     - Sparse, because M7 also carries signals
   * - Top
     - M8, M9
     - 1.8, every 5.6
     - The mesh, with the top's supply pins on M9

``flow/mxs_top/bumps.tcl`` places a checkerboard of 12 um bumps at a 20 um
pitch over the die, 15 columns by 28 rows, 210 of each rail. Bumps of one
rail are 28 um apart diagonally and 40 um apart along each axis. Each bump
feeds every M9 strap of its rail under it along the whole pad, in squares
of the strap's width, and these points are the sources for the sign-off IR
analysis.

Sign-off's drop analysis draws a memory's current at the middle of each of
its M4 supply bars, and a slice's current at the middle of its M5 pins. A
VOQ memory draws 3.15 mW, most of it at its clock pin, and with one strap
pair crossing each 5.5 um memory 1.7 um from the middle, the VOQ column
dropped 4.58 mV (0.654%) in slice v3; the pair down the column's middle
took that to 1.34 mV in build B (``runs/slice_route_2.rst``). At the top,
the M6 straps of run 2 crossed the slice pins 1.5 to 2.9 um from their
middle, and that length of 0.12 um M5 carried each slice's 79 mA, which
gave 3.65% on VDD; the band across the pin middle, the wider M8 and M9 and
the bumps fed over the whole pad gave 1.40% and 1.64% in a drop trial with
sign-off's resistances, and sign-off of the routed top run 5 measured
1.41% on VDD and 1.64% on VSS against the top's 2.4%
(``runs/top_route_2.rst``).

The figures below were the first estimates, from the grid geometry and the
platform's wire resistance. A slice draws
about 40 mA a rail (28 mW, estimated below). The M1 and M2 rails of one
net run every 0.54 um at about 28 ohm a micrometre together, so a rail
carries about 1.4 uA a micrometre. Fed from M5 straps 5.4 um apart, a rail
segment drops about 0.15 mV at its middle, which leaves most of the slice's
4.2 mV for the via stacks and the bank supplies.

The top is sized for 0.5 W, twice the estimate below, until the workload
gives a measured figure. That is 0.71 A a rail on 0.163 mm\ :sup:`2`, or
4.4 A/mm\ :sup:`2`. An M9 strap of one net every 8 um then carries about
35 uA a micrometre. The platform gives no resistance for M9, so about
0.4 ohm a square is assumed, 0.25 ohm a micrometre for a 1.6 um strap. With
bumps of the rail 40 um apart along it, the strap drops about 1.8 mV
between bumps. The spreading near each bump and the via stacks down to M5
take the rest of the 16.8 mV.

Power estimate
--------------

This is an estimate at the typical corner (0.7 V, 25 C) under the workload
at line rate. It counts 2,318 flip-flops in each slice and 2,686 in the
spine at the first synthesis, about 21,200 in all, and about 150,000
standard cells after placement.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW
   * - Cell buffer banks
     - 32 x 4 mW
     - 128
   * - VOQ memories
     - 64 x 0.6 mW
     - 38
   * - Clock
     - 21,200 flip-flops x 2 fJ a cycle (pin, local wire, internal, tree)
     - 38
   * - Logic and data flip-flops
     - 150,000 cells, 10% activity, 1.2 fJ a transition
     - 16
   * - Crossbar and port wires
     - 4,200 wires, random data, 40 fF each for the crossbar
     - 15
   * - Leakage
     - RVT 25 to 115 pW a cell at 25 C
     - under 1
   * - Total
     -
     - about 235

The macro figures are the specification's values for IR, and the cell
figures are estimates from the kit's Liberty. A slice takes about 28 mW of
it (21 mW in its memories). The standard-cell part at full load is about
70 mW. Idle with clocks on, the gated groups stop and about 4 mW remain:
the request snapshots (72 flip-flops in each slice, loaded every other
cycle), the ungated control flops (about 1,000), about 310 gate cells, the
clock trunk up to them and leakage. The workload's activity will give the
measured figures.
