Interface
=========

This page specifies what you see at the ports and registers of the cluster
top (``mxs_top``) and of the port slice (``mxs_slice``). It is complete
enough to verify from. Timing figures are in cycles of ``clk`` unless stated
otherwise.

Cell format
-----------

A cell is 128 bytes and moves as eight 128-bit beats, beat 0 first. Byte
*i* of a cell is in beat *i*/16 at bits [8(*i* mod 16)+7 : 8(*i* mod 16)].

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - Destination bitmap. Bit *o* set means the cell goes to output *o*.
   * - 1 to 123
     - Payload
   * - 124 to 127
     - CRC-32 of bytes 0 to 123, least significant byte in byte 124

The CRC is the one of IEEE 802.3: polynomial 0x04C11DB7, reflected input and
output, initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF. In Python it is
``zlib.crc32(cell[0:124])`` compared with
``int.from_bytes(cell[124:128], "little")``.

Top ports
---------

Port *p* of a bus is bits [128\ *p*\ +127 : 128\ *p*] of a data bus, or bit *p*
of a control bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz in ``func``, 100 MHz in ``scan_shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ingress_valid``
     - in
     - 8
     - ``clk``
     - Beat valid, one bit per input port
   * - ``ingress_last``
     - in
     - 8
     - ``clk``
     - Last beat of a cell
   * - ``ingress_data``
     - in
     - 1024
     - ``clk``
     - Beat data, 128 bits per input port
   * - ``ingress_ready``
     - out
     - 8
     - ``clk``
     - The input port takes the beat in this cycle if ``ingress_valid`` is high
   * - ``egress_valid``
     - out
     - 8
     - ``clk``
     - Beat valid, one bit per output port
   * - ``egress_last``
     - out
     - 8
     - ``clk``
     - Last beat of a cell
   * - ``egress_data``
     - out
     - 1024
     - ``clk``
     - Beat data
   * - ``egress_credit``
     - in
     - 8
     - ``clk``
     - One credit returned per cycle high
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits [1:0] are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 controls
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer failed and had no effect, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``pclk``
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 19
     - ``clk``, ``pclk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 19
     - ``clk``, ``pclk``
     - Scan chain outputs

Scan chains 2\ *p* and 2\ *p*\ +1 run through slice *p*. Chains 16 and 17 run
through the spine on ``clk``, and chain 18 through the APB slave on ``pclk``.
In functional mode you must hold ``scan_en`` low.

To shift, hold ``scan_en`` high and run both ``clk`` and ``pclk`` at up to
100 MHz, since chain 18 moves only on ``pclk``. The resets may stay at
either level. The scan flip-flops have only an inverted output, so a chain
returns its input inverted when its length is odd. The flow writes each
level's chain order and lengths to ``scan_chains.txt`` beside its results,
from ``scan_in`` to ``scan_out``; the top's file names the slice chain that
each of chains 0 to 15 passes through.

Ingress
-------

Each input port is a valid/ready stream. A beat is transferred in a cycle in
which ``ingress_valid`` and ``ingress_ready`` are both high.
``ingress_ready`` is driven by a flip-flop and never depends combinationally
on an ingress input in the same cycle, so you may make ``ingress_valid``
depend on ``ingress_ready``. The source may insert idle cycles anywhere. Once
``ingress_valid`` is high, the source must hold it and the beat until the
beat is taken.

The slice frames cells on ``ingress_last``. A cell is the run of transferred
beats from the first beat after a beat with ``ingress_last`` (or after a core
reset) up to and including the next beat with ``ingress_last``. A cell is
stored and forwarded only if all of the following hold:

- it has exactly eight beats,
- its bitmap is not zero,
- its CRC is correct.

Otherwise it is dropped and counted. A run of beats longer than eight is
taken at full rate and discarded up to its last beat. A short cell ends at its
last beat. Because framing follows ``ingress_last``, a source that resumes in
the middle of a cell after a core reset loses that one cell and is in step
again from the next one.

``ingress_ready`` behaves as follows:

- Before beat 0 it is high when the slice has a free buffer cell, is not
  stopped and is not in reset.
- After beat 0 it stays high if every virtual output queue (VOQ) named in
  beat 0's bitmap had an unreserved entry when beat 0 was taken. The slice
  then reserves one entry in each destination VOQ. If some destination VOQ
  had none, ``ingress_ready`` is low from beat 1 until an entry is reserved
  in every destination VOQ.
- After the last beat it is high again once the next buffer cell is ready. At
  line rate this costs no cycle. A cell of one beat can cost one idle cycle.
- During a core reset and until the slice leaves reset it is low.

A source that keeps ``ingress_valid`` high therefore moves one cell every
eight cycles, unless the buffer or a destination VOQ is full. Each slice holds
``CELLS_PER_INPUT`` cells (128), and each of its VOQs holds 64 address cells,
counting those reserved for cells still arriving.

Egress
------

Each output port is a credit-controlled stream with no ready. A cell leaves as
eight beats on eight consecutive cycles, with ``egress_last`` on the eighth.
A multicast cell leaves every one of its outputs in the same cycles or in
different slots, with the same beats.

The cluster holds a credit counter for each output. A power-on reset sets it
to zero. Each cycle in which ``egress_credit[o]`` is high adds one credit to
output *o*, so the downstream buffer gives its initial credits by pulsing
``egress_credit`` once for each cell it can hold. Pulses are lost while the
power-on reset is still asserted inside the cluster, so send the initial
credits no earlier than 32 cycles after ``rst_n`` and ``presetn`` have both
risen. A counter holds at most 63
credits, and a credit returned beyond that is lost. The scheduler takes a
credit when it grants the output a cell. The downstream buffer must return one
credit for every cell whose first beat it received, including a cell cut
short.

A cell is cut short only by a core reset. Its beats stop with
``egress_valid`` low before ``egress_last``. Because the eight beats of a cell
are always on consecutive cycles, the receiver sees a cycle with
``egress_valid`` low inside a cell, discards the cell and returns its credit.

Clock reference of the port budgets
-----------------------------------

The budgets outside the ports (ingress 550 ps, egress 500 ps, APB 4 ns) count
from the mean arrival of ``clk`` (or ``pclk``) at the port registers inside
the cluster, not from the ``clk`` pin. The insertion delay from ``clk`` to
those registers is at most 595 ps at the slow corner, and the as-built value is
given in the integration notes. The registers outside that drive or take the
ingress and egress ports must be clocked within 30 ps of that arrival. If you
clock them from the same point as the ``clk`` pin instead, the ingress and
egress paths lose the insertion delay and do not close at 900 MHz.

Scheduling and latency
----------------------

The cluster works in slots of eight cycles, numbered by phase 0 to 7. In each
slot every input sends at most one cell, to one or more outputs, and every
output takes at most one cell. An output is free for a slot if it has at least
one credit. An input requests outputs only if they are enabled in
``EGRESS_ENABLE``.

In each of four iterations (phases 0 and 1, 2 and 3, 4 and 5, 6 and 7), every
input that is not yet matched in the slot requests every free, enabled and
unmatched output whose VOQ head holds the input's oldest address cell among
those outputs. Each output grants the oldest request. Age is the current slot
number minus the address cell's timestamp, modulo 4096, so the order is exact
for address cells younger than 4096 slots. The slot number is 0 from the end
of a core reset and advances at the end of every phase 7, so phase 0 belongs
to the new slot. Two heads of one input can hold equal timestamps for
different cells only once a cell is 4096 slots old, and the input then treats
the lower buffer pointer as the older cell. Between requests of equal age an
output grants the first input at or after its rotating pointer. After every
grant, whether it was decided by age or by the pointer, the output moves its
pointer to one past the granted input. A core reset sets every pointer to
input 0. A matched input sends its cell in
the next slot to every output that granted it. An output that did not grant
it keeps the address cell at its VOQ head for a later slot.

On an idle switch with credits, the first beat of a cell leaves every output
between 13 and 20 cycles after the cell's last beat was taken, depending on
the slot phase. The specification's limit is 25 cycles.

With every input at line rate and destinations that form a permutation, each
input and each output moves one cell per slot.

Ordering rules
--------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two cells of one input to one output
     - They leave in the order in which their last beats were taken.
   * - Cells of different inputs to one output
     - The older timestamp goes first. Cells with equal timestamps go in the
       order of the output's rotating pointer.
   * - A credit return in the cycle of a grant of the same output
     - Both count. The counter ends at its old value.
   * - A read of a buffer bank and an ingress write to the same bank in one
       cycle
     - The read goes first. The write waits in the slice's write buffer and is
       done in the next cycle, because the read moves to the next bank every
       cycle. It always lands before the cell can be read.
   * - A push and a pop of one VOQ in one cycle
     - Both take effect. The pop removes the head and the push appends at the
       tail.
   * - Two decrements of one fanout counter in one cycle
     - Cannot happen. The counter array takes one decrement request a cycle.
   * - A counter event in the cycle of a write that clears that counter
     - The counter is cleared and the event is not counted.
   * - An APB access while the core is in reset
     - It ends with ``apb_pslverr`` high and has no effect.
   * - An APB access that spans the end of a core reset that took effect
     - It ends with ``apb_pslverr`` high and has no effect.
   * - An APB access that spans the start of a core reset that took effect
     - Either it ends with ``apb_pslverr`` high and has no effect, or the core
       had completed it before the reset and it ends without an error. A write
       that completed so is then cleared by the reset like every other core
       register.
   * - An APB access to ``ID``, ``EGRESS_ENABLE``, ``VOQ_BUSY_LOW``,
       ``VOQ_BUSY_HIGH`` or any address from 0x100 to 0x2FF (the slice
       registers) while the cluster clock is stopped or stopping
     - It ends with ``apb_pslverr`` high and has no effect. An address with
       no register outside 0x100 to 0x2FF still reads as zero without an
       error.

APB
---

The APB slave follows APB3. Every transfer takes at least one wait state,
because the registers are in the core domain and each access is carried over
a four-phase request and acknowledge handshake. A transfer takes about six
``pclk`` cycles. ``apb_prdata`` is zero except when ``apb_pready`` is high on
a read. ``apb_pslverr`` is high only with ``apb_pready``, and only when the
access had no effect. An address with no register reads as zero and ignores
writes, without an error, except from 0x100 to 0x2FF while the cluster clock
is stopped or stopping (see the ordering rules). Unused bits read as zero,
and a write to a read-only register is ignored without an error.

Registers
---------

Global registers are held in the spine. ``CONTROL``, ``STATUS`` and
``CREDIT_o`` are on the ungated core clock and can be accessed while the
cluster clock is stopped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4D585301
     - Identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - [0] ``CLOCK_ENABLE``. Clearing it stops the cluster and closes the root
       clock gate. Setting it opens the gate and restarts the cluster.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``CLOCK_RUNNING``, [1] ``STOPPING``. ``STOPPING`` is high from the
       clearing of ``CLOCK_ENABLE`` until the gate has closed.
   * - 0x00C
     - ``EGRESS_ENABLE``
     - RW
     - 0xFF
     - [7:0] one bit per output. A cleared bit stops new requests to that
       output.
   * - 0x010
     - ``VOQ_BUSY_LOW``
     - RO
     - 0x0
     - Bit 8\ *p*\ +\ *o* is high while VOQ *o* of slice *p* holds an address cell,
       for slices 0 to 3
   * - 0x014
     - ``VOQ_BUSY_HIGH``
     - RO
     - 0x0
     - The same for slices 4 to 7, bit 8(\ *p*-4)+\ *o*
   * - 0x020 + 4\ *o*
     - ``CREDIT_o``
     - RO
     - 0x0 at power-on
     - [5:0] credits of output *o*

Each slice *p* has its own registers at 0x100 + 0x40\ *p*. Counters are 32
bits wide and wrap. Writing any value to a counter clears it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Counts
   * - 0x00
     - ``CELLS_ACCEPTED``
     - RW, clear
     - 0
     - Cells whose address cells were written to the VOQs
   * - 0x04
     - ``CELLS_SENT``
     - RW, clear
     - 0
     - Slots in which the slice sent a cell
   * - 0x08
     - ``DROPS_CRC``
     - RW, clear
     - 0
     - Cells of eight beats with a nonzero bitmap and a wrong CRC
   * - 0x0C
     - ``DROPS_FORMAT``
     - RW, clear
     - 0
     - Cells with other than eight beats, or with an empty bitmap
   * - 0x10
     - ``PARITY_ERRORS``
     - RW, clear
     - 0
     - Address cells whose parity was wrong when they reached a VOQ head
   * - 0x14
     - ``BUFFER_FREE``
     - RO
     - ``CELLS_PER_INPUT``
     - [7:0] free buffer cells

An address cell with a parity error is still scheduled as read, because the
fault cannot be placed in a field. It is only counted.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low. Each is
synchronized inside the cluster, and every flip-flop resets synchronously, so
the clock of the domain must run while its reset is asserted. Hold ``rst_n``
low for at least eight cycles of ``clk``, so that ``ingress_ready`` is low
before ``rst_n`` rises, and ``presetn`` for at least three cycles of ``pclk``.
A shorter core reset may or may not take effect, and a beat taken while
``ingress_ready`` is still high after ``rst_n`` rises may be lost.
``ingress_ready`` and ``egress_valid`` are low within eight cycles after
``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone (core reset)
     - Empties every buffer, VOQ and pipeline, clears every core register
       (``CONTROL``, ``EGRESS_ENABLE`` and the counters) and holds
       ``ingress_ready`` and ``egress_valid`` low. The root clock gate is held
       open. Credit counters keep counting, and the credits of cells that were
       granted but whose first beat had not reached the egress port are given
       back. A cell that had started to leave is cut short, and the downstream
       buffer returns its credit. APB accesses end with ``apb_pslverr``.
   * - ``presetn`` alone (APB reset)
     - Resets the APB slave. An access in progress is abandoned, and a write
       so abandoned may or may not take effect. The core, its registers and
       the credits are otherwise unchanged, and traffic goes on.
   * - both (power-on reset)
     - As a core reset, and the credit counters are set to zero.

The cluster leaves a core reset in a few cycles. ``ingress_ready`` rises once
the slice is ready, and a beat offered in the first cycle after the reset ends
is taken as soon as ``ingress_ready`` is high. After an APB reset the slave
accepts a transfer that starts in the first ``pclk`` cycle after ``presetn``
rises and completes it with the usual wait states.

The core-reset status that the APB slave sees is held for 64 ``clk`` cycles
after the core reset ends, which is more than three ``pclk`` cycles, and the
core acts on a request only after that status has ended and it has seen the
request low. So an access that spans the end of a core reset that took
effect ends with ``apb_pslverr`` and no effect, however short the reset.
Accesses end with ``apb_pslverr`` until up to 200 ns after ``rst_n`` rises (64 cycles, the
synchronizers and the handshake). An access that starts later completes
normally.

The first reset after power-up must assert ``rst_n`` and ``presetn`` together,
for at least eight cycles of ``clk`` and three of ``pclk``, because only that
sets the credit counters.

Cluster clock gate
------------------

A root clock gate stops the whole cluster except the reset synchronizers,
the gate control, the credit counters and the core side of the APB bridge.
Clearing ``CONTROL.CLOCK_ENABLE`` starts this sequence:

#. Every input port finishes the cell in progress and then holds
   ``ingress_ready`` low. No input starts a cell after the write has
   completed.
#. Once no input is inside a cell and every accepted cell has reached its
   VOQs, the scheduler grants nothing from the next slot on.
#. Once the last scheduled cell has left every egress port and no register
   access is in progress, the gate closes. ``STATUS.CLOCK_RUNNING`` falls and
   ``STATUS.STOPPING`` falls with it. This is within 40 cycles after the last
   input has finished its cell.

Cells left in the VOQs stay there. Setting ``CLOCK_ENABLE`` opens the gate,
and scheduling and ingress resume from the next slot. Setting it while the
sequence is still running ends the sequence at once. The gate is held open
during a core reset.

Slice ports
-----------

The slice's ports are listed in its own R0 frame, spine edge west and outer
edge east. The top connects them to the spine as named. The scheduler and
crossbar signals follow the slot phase, which the slice takes from
``sched_slot_start``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Width
     - Function
   * - East
     - ``ingress_valid``, ``ingress_last``, ``ingress_data``
     - in
     - 1, 1, 128
     - As at the top
   * - East
     - ``ingress_ready``
     - out
     - 1
     - As at the top
   * - East
     - ``egress_valid``, ``egress_last``, ``egress_data``
     - out
     - 1, 1, 128
     - As at the top, for the output that this slice owns
   * - West
     - ``xbar_tx_valid``, ``xbar_tx_last``, ``xbar_tx_data``
     - out
     - 1, 1, 128
     - Cell beats read from this slice's buffer, to the crossbar
   * - West
     - ``xbar_rx_valid``, ``xbar_rx_last``, ``xbar_rx_data``
     - in
     - 1, 1, 128
     - Cell beats from the crossbar, for this slice's egress port
   * - West
     - ``req_valid``
     - out
     - 8
     - Requests, one bit per output, valid in phases 0, 2, 4 and 6
   * - West
     - ``req_stamp``
     - out
     - 12
     - Timestamp of the requested address cell, undefined where
       ``req_valid`` is zero
   * - West
     - ``grant``
     - in
     - 8
     - Grants to this input, one bit per output, valid in phases 1, 3, 5 and 7
   * - West
     - ``sched_free``
     - in
     - 8
     - Free outputs, valid in odd phases
   * - West
     - ``sched_slot_start``
     - in
     - 1
     - High in phase 7, so that the next cycle is phase 0
   * - West
     - ``cfg_egress_enable``
     - in
     - 8
     - ``EGRESS_ENABLE``
   * - West
     - ``cfg_stop``
     - in
     - 1
     - Finish the cell in progress, then hold ``ingress_ready`` low
   * - West
     - ``reg_valid``, ``reg_write``, ``reg_addr``
     - in
     - 1, 1, 4
     - Register access, one cycle, word address
   * - West
     - ``reg_rdata``
     - out
     - 32
     - Read data
   * - West
     - ``stat_voq_busy``
     - out
     - 8
     - VOQ *o* holds an address cell
   * - West
     - ``stat_ingress_busy``
     - out
     - 1
     - A cell is in progress or not yet written to its VOQs. A beat 0 taken
       in the first cycle of ``cfg_stop`` shows here one cycle later, so the
       spine waits two cycles after raising ``cfg_stop`` before it trusts a
       low value.
   * - West
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Cluster clock after the root gate, and a synchronous active-low reset
       from a spine register
   * - West
     - ``scan_en``, ``scan_in``
     - in
     - 1, 2
     - Scan
   * - West
     - ``scan_out``
     - out
     - 2
     - Scan

Every slice output is driven by a flip-flop except ``req_valid`` and
``req_stamp``, which are the request half of the scheduler loop. Every slice
input goes to a flip-flop through at most a few gates, and ``sched_free`` and
``grant`` go straight to flip-flops. The request half (slice registers to
spine registers) and the grant half (spine registers to slice registers) are
each one cycle.

The slice is closed against these budgets outside its ports, counted from the
mean clock arrival at its port registers in ``func`` mode. In ``scan_shift``
mode every port has 4.5 ns outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside, ps
     - Taken by
   * - ``ingress_data[127:8]`` in, ``ingress_ready`` out
     - 600
     - The cluster's 550 ps, the strip buffer and 20 ps of skew
   * - ``ingress_valid``, ``ingress_last``, ``ingress_data[7:0]`` in
     - 680, and held from 60 ps before the mean arrival
     - The cluster's arrival at the slice pins with the trunk's spread and
       the top's view uncertainty: these reach the ready flip-flop within
       the cycle, so the slice, not the top, takes both margins
   * - ``egress_*``
     - 550
     - The cluster's 500 ps and the same
   * - ``req_valid``, ``req_stamp``
     - 630
     - Wire to the spine centre, the spine's setup and the skew
   * - ``grant``, ``sched_free``
     - 900
     - The spine's age compare and arbiters (about 550 ps) and the wire to
       row 3 (about 250 ps)
   * - ``sched_slot_start``
     - 700
     - A spine register and the wire
   * - ``xbar_tx_*``, ``xbar_rx_*``
     - 700
     - The wire and the spine's register
   * - ``cfg_*``, ``reg_*``, ``stat_*``, ``rst_n``, scan
     - 700
     - Up to 490 ps of wire to the spine's south end

The slice registers ``rst_n`` once before it acts on it. Its logic therefore
enters and leaves reset one cycle after the spine's slice reset register and
two cycles after the spine's own logic. The spine relies on this when it gives
back credits in a core reset. A first beat that was in the spine's output
register in the last cycle before the spine's logic was reset still leaves the
egress port. ``ingress_ready`` does not wait for the slice's register. If
``rst_n`` is low in cycle *k*, ``ingress_ready`` is low from cycle *k*\ +1.

Slot interface timing
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Phase
     - Slice drives
     - Spine drives
   * - 0, 2, 4, 6
     - ``req_valid`` and ``req_stamp``, taken by the spine at the end of the
       phase. Outputs granted in the phase before are not requested.
     -
   * - 1, 3, 5
     -
     - ``grant`` for this iteration, and ``sched_free``, the outputs still free
       in this slot after these grants
   * - 7
     -
     - ``grant`` for this iteration, ``sched_slot_start`` high, and
       ``sched_free``, the outputs that will have a credit in the next slot
       after all of this slot's grants. It is built from the credit counters
       as they stand at the start of phase 7, so a credit returned in phase 7
       counts from the slot after the next.

A slice requests only when it has seen ``sched_slot_start`` since it left
reset. It pops each granted VOQ head at the end of the phase after the grant
and decrements the matched cell's fanout counter at the end of phase 0 of the
next slot by the number of grants it received in the slot. In that slot it
reads beat *b* of the cell in phase *b*.

Crossbar timing
~~~~~~~~~~~~~~~

Beat *b* of a cell matched in slot *n* is read in phase *b* of slot *n*\ +1.
It then moves one register a cycle:

.. list-table::
   :header-rows: 1

   * - Register
     - Phase in which it holds beat *b*
   * - Slice transmit register (``xbar_tx_*``)
     - *b* + 2
   * - Spine input register
     - *b* + 3
   * - Spine output register (``xbar_rx_*``)
     - *b* + 4
   * - Slice egress input register
     - *b* + 5
   * - Slice egress output register (``egress_*``)
     - *b* + 6

Slice registers
~~~~~~~~~~~~~~~

The spine drives ``reg_valid``, ``reg_write`` and ``reg_addr`` from
flip-flops for one cycle. The slice takes them at the end of that cycle,
performs the access in the next cycle and drives ``reg_rdata`` from a
flip-flop from the cycle after, holding it until the next access. The spine
takes ``reg_rdata`` three cycles after it drove ``reg_valid``. After a write
``reg_rdata`` keeps the last value read. ``reg_addr`` is
the word offset, so ``BUFFER_FREE`` is word 5.

Clock gating and scan inside the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register group wider than about eight bits is clocked through a leaf
clock gate enabled by its load condition, or by the reset where the group has
a reset value. Data registers whose contents are always loaded before use have
no reset. Every clock gate's
test enable is ``scan_en``. In the RTL ``scan_out`` is tied low and
``scan_in`` is unused. Scan flip-flops and chains are inserted by the flow.

Egress drain (ECO)
------------------

This section specifies the behavior after the egress drain ECO. The frozen
design does not have it. There, a cleared ``EGRESS_ENABLE`` bit only stops
new requests to the output, and the address cells already queued for it stay
in their VOQs and hold their buffer cells until the bit is set again.

After the ECO, a cleared bit also drains the output's VOQ in every slice.
Each slice removes at most one address cell a slot from its disabled VOQs,
taking them in turn, and decrements the fanout counter of that address
cell's buffer cell. A cell whose last copy is drained goes back to the free
list without leaving any output, so a run that disables an output under
traffic ends with every buffer empty once the traffic has stopped. The stop
sequence of the root clock gate waits for the drains, so the buffers are
also empty when the gate closes. Outline, pins and macros of both levels are
unchanged, and the slice uses only the ports that it already has.

Registers after the ECO
~~~~~~~~~~~~~~~~~~~~~~~

No register is added, moved or widened. The following descriptions replace
or extend those of the register tables above.

.. list-table::
   :header-rows: 1

   * - Register
     - After the ECO
   * - ``CONTROL``
     - Clearing ``CLOCK_ENABLE`` stops the cluster once the drains are done
       (see the spine below).
   * - ``STATUS``
     - ``STOPPING`` also stays high while the stop sequence waits for the
       drains.
   * - ``EGRESS_ENABLE``
     - A cleared bit stops new requests to that output and drains its VOQ in
       every slice. A set bit schedules the output as before.
   * - ``VOQ_BUSY_LOW``, ``VOQ_BUSY_HIGH``
     - Bit 8\ *p*\ +\ *o* is high while VOQ *o* of slice *p* holds an address
       cell, including one that is waiting to be drained.
   * - ``CELLS_ACCEPTED``
     - Counts a cell for a disabled output like any other.
   * - ``CELLS_SENT``
     - Counts slots in which the slice sent a cell, including a cell granted
       before its output's bit was cleared. A drain is never counted.
   * - ``BUFFER_FREE``
     - Rises by one for every cell that a drain frees.
   * - ``CREDIT_o``
     - Unchanged by a drain.

You can tell that the drain of output *o* is done from ``VOQ_BUSY_LOW`` and
``VOQ_BUSY_HIGH``. Stop the traffic for *o*, and read both registers no
earlier than 8 cycles of ``clk`` after the last beat for *o* was taken at
every input, because a cell reaches its VOQs a few cycles after its last
beat. The drain is done when bit *o* of every slice is low. A cell that was
still arriving for *o* is pushed to the VOQ once it is stored and drained
after that.

.. list-table::
   :header-rows: 1

   * - Register
     - While output *o* drains
     - Once the drain is done
   * - ``VOQ_BUSY`` bit 8\ *p*\ +\ *o*
     - High
     - Low
   * - ``BUFFER_FREE`` of slice *p*
     - Rises as drained cells are freed
     - ``CELLS_PER_INPUT`` less the cells still held for enabled outputs
   * - ``EGRESS_ENABLE``
     - The value written
     - The value written
   * - ``CREDIT_o``
     - Counts returned credits and takes none
     - As while draining
   * - ``STATUS``
     - Unchanged
     - Unchanged

Drain timing in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice samples ``cfg_egress_enable`` together with its request snapshot
at the end of every odd phase, the same sample that masks its requests in
the following even phase. In phase 5 of every slot, VOQ *o* is a drain
candidate if all of the following hold:

- the slice has seen ``sched_slot_start`` since it left reset,
- bit *o* of ``cfg_egress_enable`` was low at the end of phase 3,
- VOQ *o* holds an address cell in phase 5,
- this input was not granted output *o* in phase 1 or phase 3 of the slot.

The slice keeps a drain pointer, which a core reset sets to 0. It chooses
the first candidate at or after the pointer, counting upward and wrapping
from 7 to 0. If the head of the chosen VOQ holds the buffer cell that the
slice reads in this slot, nothing is drained in this slot and the pointer
stays where it is. Otherwise, at the end of phase 5, the slice pops the
head, decrements the head's fanout counter by one and moves the pointer to
one past the drained VOQ. If the counter reaches zero, the buffer cell goes
back to the free list at the end of the same phase. ``BUFFER_FREE`` counts
it from the next cycle. Because the lowest-free pointer and
``ingress_ready`` are registered, a beat 0 can take the cell from the second
cycle after the free at the earliest (phase 7), as for a cell freed by a
final read.

The snapshot taken at the end of phase 5 holds the heads as they were before
the drain pop, and the enable sample taken with it may already show the bit
high again. The slice therefore also clears the drained output in the free
vector that it registers from ``sched_free`` at the end of phase 5. That
register already keeps the outputs granted in phase 5 out of the phase 6
request, and it now keeps the drained output out as well, so an output whose
head was just drained is never requested in phase 6. From the snapshot at
the end of phase 7 on, the VOQ shows its new head. ``sched_free`` reaches its
flip-flop through this one gate, and ``grant`` still goes straight to its
flip-flop.

Each of the slice's two users of the fanout counter and free list keeps its
own phase, so they never meet in one cycle.

.. list-table::
   :header-rows: 1

   * - End of phase
     - Fanout counter
     - Free list
   * - 0
     - Decrement of the matched cell by the number of its grants
     -
   * - 5
     - Drain decrement by one
     - Drained cell whose counter reached zero
   * - 7
     -
     - Cell of a final read, after its last beat

The fanout counters have one decrement port, so a slice drains at most one
address cell a slot, however many of its outputs are disabled. The rate
follows from that:

- With one output disabled, its VOQ in every slice drains one address cell
  every slot, except in a slot in which its head holds the cell that the
  slice reads. With no other traffic in the slice, a VOQ holding *n* address
  cells is empty at most *n* + 2 slots after the bit reaches the slice.
- With *k* outputs disabled at once, the slice's drain slots are shared in
  turn among its disabled VOQs that hold address cells, so none of them
  waits for more than *k* - 1 drains of the others. With no other traffic, a
  VOQ holding *n* address cells is empty at most *kn* + 2 slots after the
  bits reach the slice, and all of them are empty at most *N* + 2 slots
  after, where *N* is the number of address cells that they hold together.

The spine after the ECO
~~~~~~~~~~~~~~~~~~~~~~~

The spine still holds ``EGRESS_ENABLE``, drives it to every slice as
``cfg_egress_enable`` and shows each slice's ``stat_voq_busy`` in
``VOQ_BUSY_LOW`` and ``VOQ_BUSY_HIGH``. It grants only requested outputs,
so a disabled output takes no credit, and ``sched_free`` may still show it
as free.

Its one change is in the stop sequence of the root clock gate. In step 3,
before the gate closes, the spine also waits until no slice's
``stat_voq_busy`` has a bit high for an output whose ``EGRESS_ENABLE`` bit
is low. The drains go on meanwhile, and ``STATUS.STOPPING`` stays high. The
last cell granted before the scheduler halts has been read within two
slots, so from then on each slice drains one address cell every slot. A VOQ
holds at most 64 address cells, so with *k* outputs disabled the gate closes
at most 64\ *k* + 3 slots after the scheduler halts, which is 515 slots
(4.6 us) with all eight outputs disabled. With no address cell queued for a
disabled output, the sequence and its 40-cycle figure are unchanged.

The spine takes ``stat_voq_busy`` and ``cfg_egress_enable`` from signals
that it already has. The slice ports, their budgets and the slot interface
timing are as specified above, apart from the gate in front of the
``sched_free`` flip-flop and the phase 6 request described above.

Where the drain meets normal operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The bit is cleared in the slot in which the output grants this
       input, or while the input's request is in flight
     - The grant is served as in the frozen design. The granted head is
       popped by the grant, the cell leaves the output and takes its
       credit, and its counter is decremented in phase 0 of the next slot.
       That VOQ is not drained in the slot of the grant. No output is
       granted once the APB write that clears its bit has completed, and a
       cell granted before that leaves with its first beat within 13 cycles
       of the grant.
   * - A multicast cell whose other outputs are still enabled
     - The copies to enabled outputs are scheduled and sent as usual, and
       the copy to the disabled output is drained. Both kinds of decrement
       count, and the one that leaves the counter at zero is final. A final
       matched decrement makes that slot's read final, and the cell is
       freed after its last beat as in the frozen design. A final drain
       decrement frees the cell at the end of phase 5. A drain never frees a
       cell that is being read, because a head that holds the cell read in
       the slot is not drained in that slot.
   * - The bit is set again while its VOQ drains
     - The VOQ is not drained from the first slot whose phase 3 sample shows
       the bit high, and its remaining address cells are requested and sent
       in their order. Every copy that was queued for the output either
       leaves it or is drained, never both.
   * - The bit rises in phase 4 or 5 of a slot in which its VOQ drains
     - The drain decided from the low phase 3 sample still takes place at
       the end of phase 5. The phase 5 snapshot holds the popped head and the
       bit high, but the drained output is cleared from the free vector, so
       the popped head is not requested in phase 6. For example, VOQ 3 of
       slice 2 holds unicast cells A and then B, and bit 3 rises in phase 4.
       A is drained at the end of phase 5 and never leaves. B can be
       requested from phase 0 of the next slot and leaves output 3 once.
   * - Two outputs are disabled, and an input keeps sending to one of them
       at line rate
     - The two VOQs take the drain slots in turn, so the other VOQ still
       drains one address cell every second slot. The VOQ that gets the
       traffic fills, and the input then waits before beat 1 as for any
       full VOQ.
   * - New cells arrive for a disabled output
     - They are checked, stored, counted in ``CELLS_ACCEPTED`` and pushed to
       the VOQ of every output in their bitmap, the disabled ones included,
       and the disabled copies are drained. A cell for disabled outputs only
       never leaves the cluster. Traffic for disabled outputs above the
       drain rate fills the VOQ, and the input then waits before beat 1 as
       for any full VOQ.
   * - Credits of a disabled output
     - A drain takes no credit and sends nothing to the crossbar or the
       egress port. Credits returned while the output is disabled are
       counted up to 63, and ``CREDIT_o`` shows them.
   * - A push and a drain pop of one VOQ in one cycle
     - Both take effect, as for a pop by a grant.
   * - A drain decrement and the loading of a new cell's counter in one
       cycle
     - Both take effect. They are always different cells.
   * - A drained cell freed in the cycle of an ingress drop or of a beat 0
       that takes a buffer cell
     - Both take effect, and a beat 0 can take the drained cell as stated
       above.
   * - An address cell with a parity error is drained
     - It is counted in ``PARITY_ERRORS`` when it reaches the head, and
       drained like any other.
   * - A core reset during a drain
     - The reset empties every VOQ and buffer as specified, sets
       ``EGRESS_ENABLE`` to 0xFF and the drain pointers to 0, so no drain
       runs after it. The pop and the decrement of one drain take effect in
       the same cycle.
   * - An APB reset alone during a drain
     - No effect. ``EGRESS_ENABLE`` is a core register.
   * - ``CLOCK_ENABLE`` is cleared during a drain
     - The stop sequence waits for the drain as described for the spine, so
       the gate closes with no address cell queued for a disabled output and
       with the drained cells freed. Cells queued for enabled outputs stay
       in their VOQs as in the frozen design. Setting ``CLOCK_ENABLE``
       during the wait ends the sequence at once. ``EGRESS_ENABLE`` cannot
       be written while the clock is stopping, so the set of disabled
       outputs does not change during the wait.
