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

The ports, registers and protocols are specified in ``interface.rst`` and
are not repeated here. Figures marked as estimates are replaced when a run
measures them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Cells (estimate)
     - Macros
   * - Port slice
     - ``mxs_slice``
     - 8 times, hardened, no parameter override
     - 20,000
     - 4 ``fakeram_256x128``, 8 ``fakeram7_64x21``
   * - Cluster top
     - ``mxs_top``, with ``mxs_spine`` flat inside
     - once
     - 16,000 of its own
     - the 8 slices

Port *p* is the slice in row *p*/2 and column *p* mod 2. Column 0 is west
and placed MY, column 1 is east and placed R0, so every slice faces the
spine with the same edge. A slice never needs its own port number.

The size parameter is ``CELLS_PER_INPUT`` (default 128). It sets the fanout
counter array, the free list and the pointer range. The four banks hold
exactly 128 cells, so the legal range with these macros is 96 to 128. The
first synthesis sets its value, and the sizes on this page are corrected
from that count.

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
``sched_slot_start`` in phase 7, and every slice follows it. The request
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
of ``interface.rst``.

Ages are ``(slot - timestamp) mod 4096``, compared unsigned, so the order is
exact for address cells younger than 4096 slots (36 us). An older address
cell looks young, which costs fairness but never loses or repeats a cell.

The port slice
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Ingress
     - Input register, framing on ``ingress_last``, beat count, and
       ``ingress_ready`` from a flip-flop. Beat 0 takes a preallocated buffer
       pointer, and one entry is reserved in each destination VOQ at beat 1.
       Beats 8 and later of an overlong run are taken and discarded.
       ``cfg_stop`` holds ready low at the next cell boundary.
   * - CRC
     - IEEE 802.3 CRC-32 over 128 bits a cycle in two stages: a registered
       data term, then the state update. The result is known three cycles
       after the last beat is taken.
   * - Buffer write
     - Beat *b* of cell *c* goes to bank *b* mod 4 at word 2\ *c* + *b*/4.
       A beat whose bank is being read waits one cycle in a one-entry write
       buffer. The read has moved to the next bank by then, so the entry
       always drains in the next cycle and a second entry would never fill.
   * - Free list
     - A bitmap of ``CELLS_PER_INPUT`` bits with a registered lowest-free
       pointer, ready again two cycles after an allocation
   * - Fanout counters
     - 4 bits per cell in flip-flops, loaded with the bitmap's population
       count and decremented through one port that takes one (pointer,
       amount) request a cycle and reports a final decrement
   * - VOQs
     - One ``fakeram7_64x21`` per output holds every entry. The two oldest
       entries are cached in flip-flops, so a pop at the slot boundary
       leaves a valid head. Count and reserved counters give the space that
       ``ingress_ready`` needs. Parity is checked when an entry becomes head.
   * - Request
     - A registered snapshot of the heads (valid bits, the pairwise age
       order, with the lower pointer older between equal stamps) feeds a few gate levels that drive
       ``req_valid`` and ``req_stamp`` in even phases
   * - Match and read
     - Grants, the matched pointer and the matched outputs, the phase 0
       decrement, and the read of beat *b* in phase *b* through a 4:1 bank
       select into the transmit register (``xbar_tx_*``)
   * - Egress
     - The egress input and output registers between ``xbar_rx_*`` and
       ``egress_*``
   * - Registers
     - The five counters and ``BUFFER_FREE`` behind the ``reg_*`` bus

Every register group wider than about eight bits has its own leaf clock
gate, enabled by its load condition or by the reset. The request snapshot
is loaded in every cycle, so it is the largest group that still switches on
an idle switch.

The spine
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - Reset and clock control
     - ``clk``, ungated
     - Synchronizes ``rst_n`` and ``presetn``, drives a registered reset to
       each slice, holds ``CONTROL`` and ``STATUS``, and runs the root gate's
       stop sequence
   * - Root clock gate
     - ``clk``
     - One ``mxs_clock_gate`` at the spine's south end. Its output clocks the
       rest of the spine and every slice.
   * - Slot timer
     - gated
     - Phase counter, ``sched_slot_start`` and the 12-bit slot counter
   * - Request registers
     - gated
     - ``req_valid`` and ``req_stamp`` of all eight slices, taken in even
       phases
   * - Arbiters
     - gated
     - Eight ages computed once, one pairwise order matrix for all
       outputs, and per output the oldest request, ties to the first input
       at or after the output's rotating pointer. The pointer moves to one
       past the granted input at every grant, whether or not there was a
       tie. Drives ``grant`` and ``sched_free``.
   * - Credits
     - ``clk``, ungated
     - A 6-bit credit counter and an in-flight counter per output. Only a
       power-on reset clears them.
   * - Crossbar
     - gated
     - Input register per slice, an 8:1 AND-OR select per output, and an
       output register per output
   * - APB slave
     - ``pclk``
     - APB3 slave, the only logic on ``pclk``
   * - Register bridge
     - ``clk``, ungated
     - Core side of the four-phase handshake, the global registers and the
       slice register access over ``reg_*``

The outputs use the same ages and order matrix, so the choice per output
is a few gate levels. The in-flight counters are what lets a core reset give back the
credits of grants whose first beat had not reached the spine's output
register, and the ungated counters take grant and first-beat events only in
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
buffered beat can always be written one cycle later. One entry is enough to
absorb the collisions, and the second gives the slice a cycle of slack in
scheduling its writes. The last beat of a cell is written at most one cycle
late, while the earliest read of that cell starts seven cycles after its
last beat was taken, so a buffered write always lands before its cell is
read.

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

The worst case is 20 cycles against the specification's limit of 25, so 5
cycles are left. The latency needs the VOQ heads valid four cycles after the
last beat. One more cycle in the ingress pipeline moves the range to 14 to
21.

Throughput
----------

An input takes one beat a cycle for as long as it has a preallocated buffer
pointer and VOQ space, because the next pointer is ready two cycles after
beat 0 and the VOQ space is checked at beat 0. Each input therefore offers
one cell a slot. Under the workload (all eight inputs at line rate, a
unicast permutation that rotates with every cell) the slot's heads form a
permutation, every output is requested by exactly one input, and the first
iteration matches all eight. Each input reads one cell and each output
sends one cell every slot, and consecutive cells of an output leave back to
back (beat 7 of one cell in phase 5, beat 0 of the next in phase 6). The
three later iterations serve the multicast and contention cases.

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
failure. The model's figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Model
     - Condition
   * - ``idle_latency_cycles``
     - 20
     - Worst phase, one cell on an idle switch, 13 at best
   * - ``throughput_pct``
     - 100.0
     - Workload, eight credits per output, lowest output's beats a cycle
   * - ``throughput_one_credit_pct``
     - 25.0
     - Workload with one credit per output, credit pulsed in the cycle after
       ``egress_last``
   * - ``full_voq_cells``
     - 64
     - One input, every cell to one output with no credit
   * - ``full_buffer_cells``
     - 128
     - One input, cells spread over the outputs, no credits
   * - ``cells_accepted``, ``drops_crc``, ``drops_format``
     - 2, 1, 6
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
of hold uncertainty. In scan shift both clock ports run at 100 MHz and
``scan_en`` is held at 1. Apart from the reset synchronizers, the only
crossing between the clocks is the APB bridge: a request and an acknowledge level through two-flop synchronizers,
with the address and data held stable while the request is high, and the
core-reset status stretched to 32 ``clk`` cycles so that it lasts at least
three ``pclk`` cycles.

Every flip-flop resets synchronously, because ASAP7 scan flops have no
asynchronous reset. The spine synchronizes ``rst_n`` on the ungated clock,
and its own logic resets from that. Each slice gets a reset from a spine
register near its row and registers it once more, so slice logic enters and
leaves reset two cycles after the spine's logic. The spine relies on that
lag when it gives back credits. The power-on reset, which alone clears the
credit counters, is the synchronized core reset and the synchronized APB
reset asserted together. The effect of each reset at the ports is specified
in ``interface.rst``.

Clock gating
~~~~~~~~~~~~

The root clock gate is at the spine's south end, next to the clock ports,
because a spare plane must draw no clock power at all. Its enable is
``CONTROL.CLOCK_ENABLE`` on the ungated clock, forced open during a core
reset, and its test enable is ``scan_en``. Clearing the enable runs this
sequence in the spine:

#. ``cfg_stop`` is asserted to every slice, which finishes its cell in
   progress and then holds ``ingress_ready`` low.
#. When every ``stat_ingress_busy`` is low, the next phase 7 drives
   ``sched_free`` to zero, so nothing is granted from the next slot on.
#. The spine waits until the last scheduled cell has left the egress
   registers (16 cycles after the last slot with a grant covers the 14
   cycles from the read to beat 7 at the port) and the register bridge is
   idle.
#. The gate closes, and ``STATUS.CLOCK_RUNNING`` and ``STATUS.STOPPING``
   fall.

Setting the enable opens the gate at once, drops ``cfg_stop`` and resumes
scheduling from the next slot.

Leaf gates sit in front of every register group wider than about eight bits,
each enabled by its load condition or the reset, with ``scan_en`` as its test
enable. With no cells, only the ungated control flops, the request
snapshots, the phase and slot counters, the gate cells themselves and the
clock trunk up to them still switch. That is estimated below at about 5 mW,
against 11 mW for 15% of the full-load standard-cell power.

Floorplan
---------

The sizes below start from about 0.15 um\ :sup:`2` a cell and are corrected
after the first synthesis.

Slice
~~~~~

==========================================  ====================
Item                                        Area (um\ :sup:`2`)
==========================================  ====================
Standard cells, 20,000 x 0.15               3,000
Banks, 4 x 16.72 x 84.0                     5,618
VOQ macros, 8 x 5.51 x 11.2                 494
Total placed                                9,112
Core at 53% utilization                     17,190
Chosen core, 124 x 140                      17,360
==========================================  ====================

The height comes from the banks. They stand upright, because their pins are
on M4 along the 84 um edge and a rotated macro would put them across the
routing direction. Two banks stacked would need 168 um, so the four stand
in one row, in two facing pairs that share a logic channel for their pins:
4 x 16.72 + 2 x 10 um channels + 2 um between the pairs = 89 um. That leaves
35 um of the width for the scheduler band on the spine side. The 140 um
height leaves a 52 um band above the banks for the rest of the logic.

.. list-table::
   :header-rows: 1

   * - Region (R0 frame, spine edge at x = 0)
     - x (um)
     - y (um)
     - Holds
   * - Scheduler band
     - 0 to 26
     - 0 to 140
     - VOQ head caches, snapshot, request logic, grant and free registers
   * - VOQ column
     - 26 to 32
     - 20 to 120
     - The eight VOQ macros, pins facing west to the scheduler
   * - Bank row
     - 35 to 124
     - 0 to 84
     - Four banks in two facing pairs, bank address and write data in the
       two channels
   * - Upper band
     - 32 to 124
     - 88 to 140
     - Transmit register and read select (west), the egress band running
       west to east, ingress, CRC, free list, fanout counters and
       registers (east)

The request and grant pins sit in the middle of the spine edge (y of about
50 to 90), so that the farthest row of slices is the same distance from the
spine's arbiters whether it is north or south of them. The crossbar pins
sit beside the upper band, and the ingress and egress pins on the outer
edge. With about 65% of the cells in the upper band, 25% in the scheduler
band and 10% in the bank channels, the local densities are about 41%, 21%
and 18%. A channel that holds no cells is at most 10 um wide. Slices route
signals and supplies on M1 to M5, with supply pins on M5.

Top
~~~

The top is two slice columns, the spine column between them and a strip of
standard-cell rows on each outer edge for the port buffers:

* width: 8 + 124 + 40 + 124 + 8 = 304 um
* height: 4 x 140 = 560 um, 1.84 times the width

Rows 0 to 3 run south to north. The die pins of port *p* sit on the die edge
opposite slice *p*'s outer edge, within its row, so each port buffer is a few
micrometres from both its pin and the slice pin. A strip holds the 262
buffers of each of its four ports at under 10% density. APB, clocks, resets
and scan enter at the spine's south end, where the root gate, the reset
synchronizers and the APB slave are placed. The arbiters and the crossbar
sit at the spine's centre between rows 1 and 2. The farthest scheduler pins
(rows 0 and 3) are then about 1.5 slice heights, 210 um, from the arbiters.

The spine column is sized by routing, not by cells: its 2,400 um\ :sup:`2`
of cells fill only 11% of 40 x 560 um. The busiest cut is inside row 1,
where the signals of four slices run north to the crossbar. Each slice has
about 360 signals on its spine edge, so the cut carries about 1,440 signals
and a hundred more from the south end. The vertical tracks across it are
M5 in the spine (833 at 48 nm pitch), M7 in the spine and over the inner
30 um of both adjacent slices (1,560 at 64 nm), and about half of M3 in the
spine (550). Less a fifth of M7 for supply straps, that is about 2,600 tracks
for 1,540 signals, or 60%. The first top placement's congestion map checks
this figure.

The top routes signals up to M7 and supplies on M6 to M9. ``egress_credit``
crosses its port's slice on M6 or M7 to the spine.

Timing budgets
--------------

Insertion delay
~~~~~~~~~~~~~~~

===================================================  ==========
Segment                                              At SS, OCV
===================================================  ==========
Top: ``clk`` port through the root gate to a slice   300 ps
Slice: clock pin to its registers                    260 ps
Total                                                560 ps
Limit                                                595 ps
Margin                                               35 ps
===================================================  ==========

The spine's registers are balanced to the slices' registers within 30 ps, so
both halves of the scheduler loop see the same skew. The spine's own tree
therefore carries about 260 ps more delay than the path to a slice clock
pin. The port budgets count from the mean clock arrival at the port
registers (``interface.rst``), which are inside the slices for the ingress
and egress ports.

Slice boundary
~~~~~~~~~~~~~~

Each half of the scheduler loop is one cycle from a register on one side to
a register on the other. The wire estimate is for 210 um on M6 or M7
(about 12 ohm and 0.16 fF a micrometre), with one or two repeaters, at the
slow corner.

===================================  ==============  ============
Item                                 Request half    Grant half
===================================  ==============  ============
Period                               1,111 ps        1,111 ps
Setup uncertainty                    30 ps           30 ps
Skew, spine to slice registers       30 ps           30 ps
Logic from the clock to the pin      450 ps (slice)  550 ps (spine)
Wire to the farthest pair            250 ps          250 ps
Capture and setup                    50 ps (spine)   100 ps (slice)
Margin                               301 ps          151 ps
===================================  ==============  ============

The slice's own constraints express the same budgets at its pins, counted
from the mean clock arrival at its registers:

.. list-table::
   :header-rows: 1

   * - Slice pins
     - Direction
     - Delay outside
     - Left inside the slice
   * - ``req_valid``, ``req_stamp``
     - out
     - 631 ps
     - 450 ps
   * - ``grant``, ``sched_free``, ``sched_slot_start``
     - in
     - 830 ps
     - 251 ps, straight to flip-flops
   * - Other spine-edge inputs (``xbar_rx_*``, ``cfg_*``, ``reg_*``)
     - in
     - 450 ps
     - 631 ps
   * - Other spine-edge outputs (``xbar_tx_*``, ``stat_*``, ``reg_rdata``)
     - out
     - 450 ps
     - 631 ps
   * - ``ingress_*``
     - in and out
     - 580 ps
     - 501 ps
   * - ``egress_*``
     - out
     - 530 ps
     - 551 ps

The outer-edge delays are the specification's port budgets plus 30 ps for
the top's port buffer and its wire.

Power grid and IR drop
----------------------

The static drop limit of 3% is split between the levels, because a
slice's drop adds to the top's.

=====  ======  =================  =================================================
Level  Share   At 0.7 V           Grid
=====  ======  =================  =================================================
Slice  0.6%    4.2 mV             M1 rails, M5 straps and M5 supply pins
Top    2.4%    16.8 mV            M6 and M7 straps over the slices, M8 and M9 mesh
Total  3.0%    21.0 mV
=====  ======  =================  =================================================

A slice draws about 44 mA a rail (31 mW). The rails of one net run every
0.54 um on M1 and M2 (about 15 ohm a micrometre together), so even if the
whole slice current went through them, a rail would carry about 1.4 uA a
micrometre. With M5 straps every 10 um, a rail segment is fed from both
ends and drops about 0.3 mV at its middle. That leaves most of the slice's
4.2 mV for the via stacks and the bank supplies.

The top is sized for 0.5 W, twice the estimate below, until the workload
gives a measured figure. That is 0.71 A a rail on 0.17 mm\ :sup:`2`, or
4.2 A/mm\ :sup:`2`. The drop along an M9 strap fed by bumps of one rail at
pitch *p* grows with *p*\ :sup:`2`. With 2 um M9 straps (about 0.18 ohm a
micrometre) every 10 um and bumps 40 um apart it is about 1.5 mV. The
spreading near each bump and the via stacks down to M5 take the rest of the
16.8 mV, so bumps of one rail are placed at most 40 um apart. The first
static IR analysis of the top confirms the pitch.

Power estimate
--------------

At the typical corner (0.7 V, 25 C) under the workload at line rate, with
about 23,000 flip-flops in the cluster (2,500 in each slice and 2,900 in the
spine):

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW
   * - Cell buffer banks
     - 32 x 4 mW
     - 128
   * - VOQ macros
     - 64 x 0.6 mW
     - 38
   * - Clock
     - 23,000 flip-flops x 2 fJ a cycle (pin, local wire, internal, tree)
     - 41
   * - Logic and data flip-flops
     - 176,000 cells, 10% activity, 1.2 fJ a transition
     - 19
   * - Crossbar and port wires
     - 4,200 wires, random data, 40 fF each for the crossbar
     - 15
   * - Leakage
     - RVT 25 to 115 pW a cell at 25 C, about 1 mW at 100 C with 25% SLVT
     - under 1
   * - Total
     -
     - about 240

The macro figures are the specification's values for IR, and the cell
figures are estimates from the kit's Liberty. The standard-cell part at full
load is about 75 mW. Idle with clocks on, the gated groups stop and about
5 mW remain: the request snapshots (8 x 136 flip-flops, 2.0 mW), the
ungated control flops (about 1,000, 1.8 mW), the 240 gate cells (0.7 mW),
the clock trunk up to them (0.5 mW) and leakage. The workload's activity
gives the measured figures.
