Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Findings R1
to R10 come from that review of the plan, and findings S1 to S5 from the
same kind of review of the interface specification. Each row gives the
failing case, its severity, the fix now in the plan and the specification
(or the reason for none), the run that covers it and whether that run has
been run and passed.

A bench run is a run of the testbench (``tb/mxs_tb.sv`` with
``+test=NAME``), and all twelve of them pass. A flow run has its record in
``runs/``. Both levels have a full sign-off run: slice build B
(``runs/slice_route_2.rst``) and top run 5 after the second pass of its
post-route stage (``runs/top_route_3.rst``). The statuses below are from
those two runs, whose databases are no longer at hand, except where a row
names a later run. Slice build D (``runs/slice_route_3.rst``), with the
fixes for build B's two misses, gives SIGNOFF PASS at the slice level, and
top run 6 on build D, after the last and swap passes of its post-route
stage, gives SIGNOFF PASS at the top level (commit 672e4e2,
``runs/top_route_4.rst``): every check that the rows below name for the
sign-off runs passes there. Flat timing of run 6 and build D (``make
check-flat``, commit cc640f7) misses setup by 2.7 ps on one grant path and
the skew target by up to 11.2 ps. The rows below still cite run 5 and
build B where they name a top or flat figure. Rebuilt from commit c40f35a
on a new machine (``runs/top_route_5.rst``), slice build E gives SIGNOFF
PASS again, and top run 7b on it passes every check that the rows name
(slack: setup +2.9 ps, hold +1.0 ps; mutants run again alone) but fails
electrical on two crossbar clock pins' slew, so it is not signed off; flat
timing of run 7b and build E (``make check-flat`` at 7c397c3) meets setup
and hold in every mode and corner and the request skew, and misses the
grant skew by 8.1 ps and the insertion delay by 59.7 ps. On the RTL of
commit c2caa8c, top run 9 on slice build G (``runs/top_route_6.rst``)
passes every check but slack in its sign-off (SIGNOFF FAIL: setup -4.9 ps
and hold -26.5 ps at the slices' ingress pins on the views); flat timing
misses setup by 1.3 ps and hold by 1.4 ps on ``ingress_last``, the request
and grant skew by 11.7 ps each and the insertion delay by 73.1 ps. Top run
10 on slice build I (``runs/top_route_7.rst``, f6f0e0f) meets slack in
its sign-off (setup +4.7 ps, hold +2.0 ps) and fails clocks alone (port
skew 0.3 ps over at the spine's reset synchronizer; drc not run); flat,
no path from the ingress ports misses, but setup misses by 8.9 ps and hold
by 2.0 ps between spine and slices, the request and grant skew by up to
68.5 ps and the insertion delay by 144.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 20 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The egress slice learned of a grant only when beat 0 arrived, one
       slot late, so an output with one credit left was granted twice and
       two cells left on one credit.
     - high
     - The spine keeps the credit counters, takes a credit at the grant and
       builds the phase 7 free vector after the slot's grants.
       ``egress_credit`` goes from the port straight to the spine.
     - Bench run ``credits`` (one credit per output under permutation
       traffic), and the receiver's check in every run that no downstream
       buffer holds more cells than its credits
     - Passes
   * - R2
     - ``ingress_ready`` depended on beat 0's bitmap in the same cycle,
       which left 1,111 - 550 - 550 - 30 = -19 ps. Registering it cost a
       cycle a cell (88.9% of line rate).
     - high
     - ``ingress_ready`` comes from a flip-flop. Beat 0 needs only a free
       buffer cell, and the VOQ entries are reserved before beat 1.
     - Bench run ``full`` (one VOQ filled while other cells keep arriving),
       the top placement and the timing of the ``mxs_top`` sign-off run
       (``ingress_ready`` against its budget)
     - ``full`` passes. The top placement meets the port with ideal clocks
       (``runs/top_place_1.rst``, run c). In the sign-off of top run 5
       after its second post-route pass the ``ingress_ready`` outputs meet
       their setup budget: the five setup misses of 7,758 endpoints are
       slice grant inputs, and hold passes at every corner
       (``runs/top_route_3.rst``).
   * - R3
     - Under permutation traffic the phase 7 free vector was zero, so phase
       0 requested nothing and only three iterations ran. With a next-slot
       vector instead, a head granted in phase 7 could be requested and
       sent twice.
     - high
     - Phase 7 carries the next slot's free vector. Outputs granted in
       phase 7 are masked in phase 0, and the heads are popped at the end
       of phase 0.
     - Bench run ``workload`` (``FIGURE throughput_pct`` at least 99), and
       the scoreboard's check that no cell is delivered twice
     - Passes, 100.00%
   * - R4
     - A multicast cell of fanout 2 served over two slots reached zero as
       its first read ended, so it was freed before the second read and
       again after it.
     - high
     - A read is final when its decrement leaves the counter at zero, and
       the cell is freed after the final read's last beat.
     - Bench runs ``multicast`` (split multicast cells) and ``full`` (every
       buffer filled with cells split over slots), with the free list's
       assertions that it takes only free cells and returns only live ones
     - Both pass
   * - R5
     - Closing the root gate froze the port handshakes, with
       ``ingress_ready`` or ``egress_valid`` stuck high. The enable lived on
       ``pclk``, so an APB reset alone stopped the core.
     - high
     - The enable is on the ungated core clock and reset by ``rst_n``. The
       ports stop at cell boundaries, with ready and valid low, before the
       gate closes.
     - Bench run ``clock_gate`` (clock off and on under traffic, every cell
       and handshake checked)
     - Passes
   * - R6
     - Clock-gate enables had no scan or reset term. In scan shift a 0 at
       the root gate stopped 18 of 19 chains, and in a core reset a leaf
       group with a false load condition missed the reset.
     - high
     - Every ``mxs_clock_gate`` has ``scan_en`` as its test enable, and
       every leaf enable includes the reset.
     - The scan shift simulation through every chain (``make
       check-scan-shift``), and bench run ``core_reset``, which fills every buffer after the resets
     - ``core_reset`` passes. ``make check-scan-shift`` passes on the final
       netlists of slice v3 and top run 2: all 19 top chains, 16 of them
       through the slices, shift and hold their bits, with the resets
       inactive so that only ``scan_en`` keeps the gates open
       (``runs/top_route_1.rst``).
   * - R7
     - A core reset alone set the credit counters to a fixed value. Reset to
       4 with 4 cells downstream, the output overflowed the downstream
       buffer, and reset to 0 with it empty, the output was dead.
     - medium
     - The counters belong to the link and only a power-on reset clears
       them. A core reset alone leaves them counting.
     - Bench run ``core_reset`` (reset while the downstream holds cells,
       then traffic with credit checks)
     - Passes
   * - R8
     - An APB write could take effect across a short core reset and still
       end with ``apb_pslverr``. Ignoring early requests instead hung the
       bus after a reset shorter than a ``pclk`` period.
     - medium
     - The core acts on a request only after seeing it low since its reset
       ended, and the core-reset status seen by the APB slave lasts at
       least three ``pclk`` cycles.
     - Bench run ``apb`` (writes across core reset pulses of 1 to 20
       cycles, each either done without error or not done with
       ``apb_pslverr``)
     - Passes
   * - R9
     - The top outline had no room between the slices and the die edge, so
       the 2,096 ingress and egress ports had no buffers.
     - high
     - An 8 um strip of standard-cell rows on each outer edge holds the port
       buffers. The top is 293.1 x 557.0 um.
     - The top placement, and the electrical checks of the ``mxs_top``
       sign-off run
     - All 2,088 port buffers stand in the strips
       (``runs/top_place_1.rst``). In the sign-off of top run 5 after its
       second post-route pass the electrical check passes; after the first
       pass the 17 pins over the slew limit were the scan output ports and
       pins on their paths, whose buffers the second pass moved to the
       ports with repeaters on the way (``runs/top_route_3.rst``).
   * - R10
     - The size ceiling of twice the estimate (40,000 and 32,000 cells) lets
       a netlist three times too large pass.
     - medium
     - None. The ceiling is deliberately twice each estimate, because
       synthesis settings alone move the count by half. The first
       synthesis count sets ``CELLS_PER_INPUT`` and corrects the plan.
     - The first synthesis of the slice and the spine
       (``runs/first_synthesis.rst``)
     - Done. 15,928 cells a slice with ``CELLS_PER_INPUT`` at 128 and
       12,516 in the spine, and the plan corrected to them.
   * - S1
     - A core reset alone lost credits for good. A cell granted but wiped
       before its first beat left was never received, so its credit never
       came back.
     - high
     - The spine counts in-flight grants per output on the ungated clock
       and gives them back in a core reset. A cell cut short still takes
       its credit, and the receiver returns it.
     - Bench run ``core_reset``, and the reference model's self-check
     - Both pass
   * - S2
     - The root gate could close during a grant. The ungated credit counter
       then counted the frozen grant in every cycle, and a slice register
       access could hang.
     - high
     - The stop sequence stops ingress, then scheduling at a slot boundary,
       waits until the crossbar, egress and register bridge are idle and
       then closes the gate. The ungated counters count only events that
       follow a gated clock edge. The slice gained ``cfg_stop`` and
       ``stat_ingress_busy``.
     - Bench run ``clock_gate``
     - Passes
   * - S3
     - Heads granted in phases 1, 3 and 5 were still at their VOQ heads in
       the next phase 0, so they were requested again and could be granted
       to a later cell.
     - high
     - Each granted head is popped at the end of the phase after its
       grant, and outputs granted in the phase before are masked in every
       request phase.
     - Bench runs ``multicast`` and ``workload`` (exactly-once delivery),
       and the reference model's self-check
     - All pass
   * - S4
     - After a core reset in the middle of a cell, the slice counted beats
       from the wrong place, and every later cell was framed wrong.
     - medium
     - Cells are framed on ``ingress_last``, and a cell of other than eight
       beats is dropped and counted. An egress cell cut short shows a cycle
       with ``egress_valid`` low before ``egress_last``.
     - Bench runs ``core_reset`` and ``errors``
     - Both pass
   * - S5
     - The port budgets counted from the ``clk`` pin, so the insertion delay
       of up to 595 ps came out of the ingress and egress budgets, and they
       could not close at 900 MHz.
     - high
     - The budgets count from the mean clock arrival at the port registers,
       as the sign-off does, and the registers outside must be clocked
       within 30 ps of it.
     - The timing of the ``mxs_top`` sign-off run (port budgets and port
       skew)
     - Passes at the top's sign-off, misses flat by 2.7 ps. In the
       sign-off of top run 6 after its swap pass (SIGNOFF PASS, commit
       672e4e2) port skew passes at every corner and the grant half
       meets setup, counted with 70 ps of setup uncertainty at the slice
       pins (run 5: -17.5 ps on five slice grant pins; run 2: -102.7 ps
       on 53). Flat timing with both levels' parasitics misses setup by
       2.7 ps on one grant path (run 5: 16.7 ps on three), and the
       request and grant skew target by up to 11.2 ps
       (``runs/top_route_4.rst``). On the rebuilt top run 7b and slice
       build E, the grant half meets setup in the top's sign-off and
       flat (+4.3 ps at SS), the request skew passes (28.0 ps) and the
       grant skew misses by 8.1 ps (``runs/top_route_5.rst``). On top run
       9 and slice build G (RTL of c2caa8c) port skew passes in the
       sign-off, the grant half meets setup flat, and the ingress ports
       miss by 1.3 ps of setup and 1.4 ps of hold flat; the request and
       grant skew miss by 11.7 ps each (``runs/top_route_6.rst``). On top
       run 10 and slice build I port skew fails in the sign-off by 0.3 ps
       at the spine's reset synchronizer, the grant half misses setup flat
       by 8.9 ps, and the request and grant skew miss by up to 68.5 ps, as
       the spine's registers now arrive about 53 ps after the slices'
       (``runs/top_route_7.rst``).
   * - S6
     - A slice acted on its reset pin one cycle late, while ``ingress_ready``
       stayed high in its first reset cycle, and a stopped cluster raised
       ``ingress_ready`` for one cycle as a core reset began, because
       ``cfg_stop`` fell before the slices were in reset. Every input lost
       the beat 0 then taken, and its cell was dropped as short.
     - high
     - The ready flip-flop is cleared from the slice's ``rst_n`` pin as
       well as from the registered reset, and ``cfg_stop`` is held through
       a core reset (commit c2caa8c). ``rst_n`` must be held low for eight
       cycles of ``clk``.
     - Bench runs ``reset_entry`` (``ingress_ready`` low from the cycle
       after a slice's reset pin falls, checked in every run) and
       ``stopped_reset`` (a core reset of the stopped cluster with every
       source holding beat 0)
     - Both fail on the RTL before c2caa8c and pass on it, and in the
       sign-off bench and gate-level simulation of slice build G and of
       top run 9, and of slice build I and top run 10
       (``runs/slice_route_5.rst``, ``runs/top_route_7.rst``)
   * - S7
     - An input lost one cycle per cell while any one of its VOQs was
       full, since beat 1 waited for space in all eight VOQs rather than in
       the cell's destinations (88.9% of line rate to every output).
     - medium
     - Beat 1 waits only for the VOQs that beat 0's bitmap names. Eight data
       bits reach the ready flip-flop, and ``ingress_ready`` still comes
       from a flip-flop.
     - Bench run ``full_voq_rate`` (100 cells to one output beside a full
       VOQ, timed at the port)
     - Fails before c2caa8c (8 beats in 9 cycles), passes on it, and in
       the sign-off bench and gate-level simulation of slice build I and
       top run 10
   * - S8
     - The slice's immediate assertions fired during a scan shift, which
       leaves the function undefined until the next reset.
     - low
     - The assertions are qualified by ``scan_en`` as well as by the reset.
       No netlist changes.
     - Bench run ``scan_shift`` (400 cycles of shift at 100 MHz with
       random ``scan_in``, then a reset and traffic)
     - Fails before c2caa8c (``decrement_in_range``), passes on it, and
       in the sign-off bench and gate-level simulation of slice build I
       and top run 10
   * - S9
     - No check shifted through the chains that the drain ECO links again
       (slice chain 0 and one spine chain).
     - medium
     - ``make check-scan-shift-eco`` shifts every chain of both ECO
       netlists against the ECO's own ``scan_chains.txt``, in ``make
       signoff`` after the ECO's sign-off.
     - ``make check-scan-shift-eco``, and its two-level case in
       ``tests/cases/scan_pair.v`` that must fail on the chain file from
       before the splice
     - The case passes and fails as required, and ``make
       check-scan-shift-eco`` passes on top ECO run 7 and slice ECO run
       14: 19 chains, 21,319 flip-flops (``runs/eco_top_6.rst``); not run
       on build I's ECO (run 15, not signed off) or a top ECO on run 10

Egress drain ECO
----------------

The specification of the egress drain ECO (the last section of the
interface specification) was reviewed in the same way, against the rest of
the specification and the requirements. Findings E1 to E6 come from that
review. The fixes are in that section and in ``eco/rtl.patch``. The model
cases run in the self-test of the patched copy (``make eco-model``), and the
bench runs for the ECO are in its bench patch, ``eco/bench.patch``. ``make
eco-bench`` at df21611 passed every run at both levels on the patched
copy of the current RTL, with ``FIGURE drain_left_cells 0``. On the
routed slice, ECO run 14 on build G (``runs/eco_slice_6.rst``) gives
SIGNOFF FAIL with 27 checks passed: frozen, slack (setup +1.1 ps, hold
+2.8 ps), DRC, LVS, electrical, IR drop, bench (``drain_left_cells`` 0,
every run passing), gate-level simulation and mutants among them. Its
routing check fails on 6 router markers at two memories' edges, and its
equivalence check on the CRC's 32 undecided next states (a ``tool:`` row;
the stage's own cone proof and ``make eco-slice-check`` stand in). The
top's ECO on it (run 7, ``runs/eco_top_6.rst``) gives SIGNOFF FAIL with
28 checks passed, DRC, LVS, IR drop, equivalence, bench
(``drain_left_cells`` 0, every run passing), gate-level simulation and
mutants among them; it misses hold at the slices' ingress pins (-37.7 ps
at FF), and its levels check reads the slice's FAIL. The ECO runs on the RTL before c2caa8c are in
``runs/eco_slice_1.rst`` to ``eco_slice_5.rst`` and ``eco_top_1.rst`` to
``eco_top_5.rst``. Each miss is a row of ``signoff/pending``. The bench
runs that the rows below name therefore ran and passed in the slice
ECO's sign-off as well as in ``make eco-bench``.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 20 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The bit was set again in phase 4 or 5 while its VOQ drained. The
       drain popped head A at the end of phase 5, but the phase 6 request
       still saw A in its snapshot, so A was drained and also granted and
       sent. The grant then popped B, which never left, and B's buffer
       cell leaked.
     - high
     - The slice clears the drained output in the free vector that it
       registers at the end of phase 5, which already masks the outputs
       granted in phase 5, so phase 6 never requests it. The specification
       states that the phase 5 snapshot holds the heads from before the
       drain pop, and the case is in its table of cases.
     - Model self-test case ``drain_late_rise`` (the bit set again in each
       of the eight phases), and bench run ``drain`` (``drain_enable_again``:
       the bit set again part way through a drain)
     - The model case passes, and fails on a model without the fix. Bench
       run ``drain`` passes on the patched copy; it sets the bit again at
       one time only, not in each phase, so the phase-by-phase case rests
       on the model.
   * - E2
     - With two outputs disabled, each slice drained its lowest-numbered
       VOQ first. An input sending to disabled output 1 at line rate kept
       VOQ 1 busy in every phase 5, so VOQ 6 was never drained and its
       buffer cells stayed held.
     - medium
     - A slice still drains one address cell a slot, since its fanout
       counters have one decrement port, and chooses among its disabled
       VOQs with a rotating pointer. One disabled output drains one address
       cell a slot in every slice (empty within *n* + 2 slots), and *k*
       disabled outputs share the slice's drain slots in turn.
     - Model self-test cases ``drain_rate`` and ``drain_rotation`` (two
       VOQs drained in turn, and line-rate traffic to one not starving the
       other), and bench run ``drain`` (``drain_above_rate``,
       ``drain_in_turn``)
     - Both model cases pass, and ``drain_rotation`` fails on a model that
       drains the lowest VOQ first. Bench run ``drain`` passes on the
       patched copy.
   * - E3
     - ``CLOCK_ENABLE`` cleared during a drain closed the gate after about
       5 slots, and the address cells not yet drained kept their buffer
       cells in the idle plane, where ``VOQ_BUSY`` cannot be read.
     - low
     - Before the gate closes, the stop sequence in ``mxs_clock_control``
       also waits until no slice's ``stat_voq_busy`` bit is high for a
       disabled output. It uses signals that the spine already has and
       closes the gate at most 64\ *k* + 3 slots after the scheduler halts.
     - Model self-test case ``drain_stop`` (one VOQ of 20 address cells,
       and all eight VOQs full), and bench run ``clock_gate``
       (``drain_across_stop``: a stop that waits for two draining outputs,
       and a stop cancelled in the wait)
     - The model case passes, and fails on a model whose stop sequence does
       not wait. Bench run ``clock_gate`` passes on the patched copy.
   * - E4
     - The specification let a beat 0 take a drained cell in the cycle after
       the free, but the lowest-free pointer and ``ingress_ready`` are
       registered, so the earliest beat 0 is a cycle later and a testbench
       that followed the text would fail.
     - low
     - The specification gives the second cycle after the free (phase 7),
       as for a cell freed by a final read.
     - None to the cycle. Bench run ``drain`` (``drain_refill``) fills
       every buffer again after the drains, without timing the first
       beat 0.
     - Not covered: no run checks the cycle in which a drained cell can be
       taken again, and the model does not time the free list to the
       cycle.
   * - E5
     - The drain was done once no input had a cell for the output in
       progress, which no register shows. A read three cycles after the last
       beat could find the bit low before the cell was pushed.
     - low
     - Read ``VOQ_BUSY_LOW`` and ``VOQ_BUSY_HIGH`` no earlier than 8 cycles
       of ``clk`` after the last beat for the output was taken at every
       input. The drain is done when bit *o* of every slice is low.
     - Bench run ``drain`` (``drain_registers``: ``VOQ_BUSY`` read while
       a drain of 60 cells runs and once it is done)
     - Bench run ``drain`` passes on the patched copy. The model has no
       register reads.
   * - E6
     - The ``CELLS_SENT`` row said that only cells sent to enabled outputs
       are counted, but a cell granted before its output's bit was cleared
       still leaves and is counted.
     - low
     - ``CELLS_SENT`` counts slots in which the slice sent a cell, including
       a cell granted before its output's bit was cleared. A drain is never
       counted.
     - Model self-test case ``egress_drain`` (the bit cleared in each of the
       eight phases under traffic), and bench run ``drain``
     - The model case passes, and fails on a model that counts drains.
       Bench run ``drain`` passes on the patched copy but does not read
       ``CELLS_SENT``, so the count rests on the model.
