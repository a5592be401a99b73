Idle power workload on the gate-level netlists
==============================================

``make check-idle-power`` simulates the testbench's workload on the top's
netlist with the eight slice netlists (Verilator, cell models written by
Yosys from the kit's Liberty) and takes the standard-cell power of a load
window and an idle window. On top run 2 with slice v3 it stopped at
137.2 ns with ``ingress_ready`` low on every input, while sign-off's
gate-level runs of the same top with RTL slices passed.

Cause
-----

The top's netlist carries the fault, not the slices'. The slice netlists
(synthesized, floorplanned and with their clock tree, flat and
hierarchical) under the RTL spine match the RTL run at every slice port for
3 us, and the top's placed and clock tree netlists over RTL slices fail in
the same way.

The first cycle that differs is the first ``clk`` edge after ``rst_n``
rises (65.003 ns). The register is the first stage of the spine's core
reset synchronizer, ``u_spine/u_reset_control/u_core_reset_sync/stage1``,
an ``SDFHx1`` at the head of scan chain 17. Its ``SE`` and ``SI`` are held
low by the bench, so Verilator folds its next-state net to ``~rst_n`` and
computes that net only at time 0: the bench drives ``rst_n`` from a class
task, and Verilator 5.046 re-evaluates no continuous logic on such a write
when it is the net's only changing input. The spine never leaves reset,
``slice_rst_n`` stays low and every slice holds ``ingress_ready`` low. The
scoreboard's check fires 64 cycles after the reset and stops the run.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``rst_n``
     - ``stage1``, RTL / netlist
     - ``core_reset_n``, RTL / netlist
     - ``ingress_ready``, RTL / netlist
   * - 58
     - 1
     - 0 / 0
     - 0 / 0
     - 00 / 00
   * - 59
     - 1
     - 1 / 0
     - 0 / 0
     - 00 / 00
   * - 61
     - 1
     - 1 / 0
     - 1 / 0
     - 00 / 00
   * - 63
     - 1
     - 1 / 0
     - 1 / 0
     - ff / 00

The other candidates were ruled out: a zero-delay clock race (a
synthesized top with 13,628 buffers added in front of its clock sinks still
matched the RTL), the memory and clock-gate models (the same in every
passing run), an unreset register carrying X (Icarus from an all-X start on
the clock tree netlists of both levels: the resets release, a cell passes
and no control output is unknown in 400 cycles), and the slice's reset
synchronizer (it only follows the spine's stuck reset).

Fix
---

This is a simulation fault, so it is fixed in the simulation set-up. The
check's Verilator build marks the bench's variables ``public_flat_rw``,
which makes Verilator read them again at every time step. The reduced case
``tests/cases/idle_power_class_reset.sv`` prints ``CASE FAIL`` in plain
Verilator and ``CASE PASS`` with that configuration and in Icarus. The RTL
is unchanged.

Figures
-------

The routed top of run 2 was no longer at hand, so the check ran on a
scratch top taken to its clock tree on views of the rebuilt slice,
with the routed slice (``scripts/idle_power.py --top-db ... --slice-db
...``). The top's power comes from placement parasitics, the slices' from
their extracted ones. These figures are therefore provisional; the check on
the routed top replaces them.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Load (mW)
     - Idle (mW)
     - Idle share
   * - Scratch top at its clock tree
     - 23.032
     - 2.304
     - 10.00%
   * - Eight routed slices
     - 62.948
     - 10.532
     - 16.73%
   * - Both
     - 85.980
     - 12.836
     - 14.93% (limit 15%)

Clock dynamic power is 9.883 mW of the 12.836 mW idle. With both levels at
their clock tree stage the share is 15.51%, since the slices read 17.63% on
placement parasitics. The bad case (``tests/cases/idle_power_busy_idle.txt``)
reads 99.98% and fails, as it must.

Not checked: why the first top-level measurement (17.16%, on a placed top)
ran, since its netlists are gone; and the slices in this run came from a
build whose RTL held an intermediate state of the leaf clock gates.
