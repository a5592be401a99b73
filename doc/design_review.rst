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
``runs/``. Both levels have a full sign-off run (slice v3 and top run 2,
``runs/first_full_pass.rst``).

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
       (``runs/top_place_1.rst``, run c). The top's sign-off has not run,
       since the top has no detailed route yet.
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
     - The scan shift simulation through every chain (to come), and bench
       run ``core_reset``, which fills every buffer after the resets
     - ``core_reset`` passes. The scan shift simulation is not written or
       run, and chains 16 to 18 are not inserted yet.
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
       sign-off run (to come)
     - Placement only. All 2,088 port buffers stand in the strips
       (``runs/top_place_1.rst``). The top's sign-off has not run.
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
       skew, to come)
     - Fails. In the sign-off of top run 2 the grant half misses setup by
       102.7 ps and the crossbar's inputs miss hold by 38.3 ps at FF,
       because on extracted parasitics the spine's registers are about
       80 ps later than the slices' (flat timing, ``runs/top_route_1.rst``).
