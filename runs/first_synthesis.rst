First synthesis and the size parameter
======================================

The RTL was synthesized at full size by the project's flow (``make
slice-synth``, Yosys with ``read_slang``, ASAP7 LVT, RVT and SLVT at the slow
corner, no adder map) and, for the spine, by a Yosys run of
``mxs_spine`` alone mapped to RVT at the slow corner.

.. list-table::
   :header-rows: 1

   * - Level
     - ``CELLS_PER_INPUT``
     - Cells
     - Flip-flops
     - Clock gates
     - Standard-cell area (um\ :sup:`2`)
   * - ``mxs_slice``
     - 128
     - 15,928 (12 of them macros)
     - 2,318
     - 36
     - 2,079
   * - ``mxs_slice``, RVT only
     - 96
     - 14,684
     - 2,158
     - 36
     - 1,927
   * - ``mxs_spine``, RVT only
     - 128
     - 12,516
     - 2,686
     - 26
     - 2,117

The slice report gives ``15928 8.03E+03 cells``. Without its 1,164 buffers
and one tie cell the slice has 14,751 logic cells.

``CELLS_PER_INPUT`` stays at 128. It is the largest value that the four
256 x 128 banks can hold and gives the count nearest the planned 20,000.
The planned size is corrected to about 16,000 cells a slice and about
12,500 for the spine, or about 140,000 cells and 96 macros for the cluster
before scan, clock trees and repair. Nothing was padded or cut.

The slice's planned area changes with it. The standard cells take
2,079 um\ :sup:`2` where the plan assumed 3,000, so the core shrinks from
124 x 140 um to 116.4 x 136.9 um at the same 53% utilization.
