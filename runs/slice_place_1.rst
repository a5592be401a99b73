Slice placement at 1.111 ns
===========================

``make slice-synth slice-floorplan slice-place slice-timing``, 6 threads,
10 min 50 s for floorplan and placement. Ideal clocks, the functional SDC,
5% derates and 10% on the memories, 30 ps setup uncertainty.

The floorplan stands the four banks in one row flush with the outer edge,
as two facing pairs around 9 um logic channels, and the eight VOQ memories
in a column 22 um from the spine edge with their pins facing the scheduler.
The egress band runs along the north edge. Die 118.53 x 139.05 um, core
116.37 x 136.89 um, utilization 53.0% with taps and macros.

.. image:: slice_place.png
   :width: 360

The first placement missed setup by 10.2 ps on the request half, from
``free_q`` through the oldest-stamp selection to ``req_valid[6]``::

  -630.0  451.0   output external delay
          -10.2   slack (VIOLATED)

The path is about ten stages inside the 451 ps that the slice keeps of the
cycle. A setup repair with a 20 ps margin before detailed placement
(``flow/mxs_slice/repair.tcl``) resized the selection and its fanout
buffers::

  corner slow setup: worst slack 28.0 ps, total negative slack 0.0 ps
  corner slow hold: worst slack -5.3 ps, total negative slack -5.3 ps
  corner fast setup: worst slack 227.9 ps, total negative slack 0.0 ps
  corner fast hold: worst slack -8.6 ps, total negative slack -10.6 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS (ps)
     - Next worst
   * - Without the repair hook
     - -10.2
     - 
   * - With it
     - +28.0
     - fanout decrement +111, ``cfg_egress_enable`` +145

SLVT is 9.9% of the cells, LVT 35% and RVT 55%. Hold is left to the clock
tree stage. The placement check (``scripts/check_slice_floorplan.py``)
passed 16 of 16 and failed as it should on
``tests/cases/slice_settings_m7.mk``. Two checks added afterwards, macro
legality and supply connections, showed that 2,798 supply pins of the
buffers added in placement were on no net, because nothing ran
``global_connect`` after them. The hooks now end with it, and the next
placement shows whether that is enough.

Not checked in this run: the clock tree, routing, congestion and IR drop.
