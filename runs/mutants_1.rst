Mutants at both levels
======================

``signoff run signoff/mxs_top.toml --only mutants`` and the same for
``mxs_slice``, with the twelve bench runs. The first top-level run caught
27 of 30 mutants over all modules and 19 of 20 in control logic, which
passed the bars. The first slice-level run caught 25 of 30 and failed::

  survivor 111 (control): rtl/slice/mxs_slice_fanout.sv:45:
    'decrement_pointer == 8'(i)' stuck at 0, in the logic of
    u_slice_1.u_fanout.count_q

That mutant leaves one buffer cell's fanout counter undecremented, so the
cell is sent but never freed. The bench read ``BUFFER_FREE`` of slice 0
only and never used every pointer of every slice. It now reads all eight
after every reset and at the end of every run, and the ``full`` run fills
all 128 cells of every slice with multicast cells that need several
decrements. The ``order`` run meets a cell about 400 slots old with young
ones, so the spine's slot counter and the slice's stamps are compared
across the bits that a short run reaches.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After (CI trial, commit 35b4b40)
   * - Top, all modules
     - 27 of 30
     - 28 of 30
   * - Top, control
     - 19 of 20
     - 20 of 20
   * - Slice, all modules
     - 25 of 30, failing
     - 27 of 30
   * - Slice, control
     - 18 of 20
     - 19 of 20

Survivors that no test through the ports can reach, and why:

* Top 12 and 19, slice 3 and 6 sit on ``PARITY_ERRORS``. Parity is written
  with each address cell and the VOQ memory returns exactly what was
  written, so no input moves that counter.
* Slice 7 holds bit 7 of a buffer pointer at 0. With 128 cells that bit is
  always 0, and the proof ran out of time rather than showing it.
* Slice 90 drops the reset term of the ingress busy flag. After a reset of
  the specified three cycles or more the flag is already low, and the spine
  is itself in reset while it differs.
* Slot bits 9 to 11 would need a cell 512 to 2,048 slots old, 4,000 to
  16,000 cycles of waiting, which the bench's time budget does not allow.

The bench runs take 125,000 cycles before and 132,000 after, 12.4 s
together against the 40 s limit.
