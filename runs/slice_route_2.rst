Slice rebuilds A and B, and the ECO stage on A
==============================================

The slice was built twice from the RTL to GDS with ``make slice-all`` on
6 threads, which now ends with the post-route ECO stage.

Build A
-------

Build A ran in the shared checkout. Its synthesis started again at 11:01,
after a leaf clock-gate edit to the slice RTL had entered the checkout, so
its netlist holds that edit (for example ``u_gate_queue`` in each VOQ) and
matches no commit. It serves only as a trial. The stages took 1, 0.5, 2, 6.5
and 13 minutes up to global route, and detailed routing 79 minutes, with 17
rounds::

  7484, 1930, 1474, 277, 173, 134, 98, 37, 35, 35, 16, 16, 6, 3, 8, 1, 1

The one marker left was an M4 spacing between bank 1 and
``u_buffer.g_bank[2].u_ram.rdata[107]``. The ECO stage first stopped on it::

  Error: eco.tcl, 158 invalid command name "NULL"

since the router's report escapes the brackets, which the stage removed,
while the database keeps them. The stage now looks the name up in both
forms and stops with ``FLW-1206`` on a name that is in neither.

The ECO stage then repaired timing and slew on the extracted parasitics
(55 hold buffers, two nets of 89 and 73 loads split into 6 and 5 groups)
and removed the wires of 229 of 327 changed nets. Its detailed route did
not converge in 20 rounds::

  6640, 789, 636, 287, 256, 242, 236, 232, 232, 232, 191, 191, 189, 189, 186, 185, 102

All 102 markers lie in the read strip under the banks, x 45 to 60 um and
y 10 to 17 um, where bank 2's and 3's read data leave their channels and
turn west (``Short`` 47, ``Lef58EolKeepOut`` 24, ``Metal Spacing`` 14).
The hold buffers and the split loads that legalization put in that strip
have no room there. The stage's own timing after extraction: setup +5.2 ps
at SS, hold -0.2 ps at FF, 49 pins over the slew limit, mean register
latency 256.1 ps at SS as the top's views measure it. The stage checks only
that every net is routed, so it ended with status 0 on markers; that is a
weakness of the stage, listed here until it is fixed.

Build B
-------

Build B runs from a clean checkout of commit 9d398eb, with the two new M5
strap pairs of the slice grid and the memory tap centred on its strap.
Its detailed route needed 8 rounds and left no marker::

  7423, 1615, 1187, 101, 37, 19, 19, 0

Sign-off of B before its ECO stage (``signoff run signoff/mxs_slice.toml -D
flow=build/flow/slice``, from the same clean checkout) passed 24 checks,
DRC, LVS, routing, equivalence, gate-level simulation, mutants and coverage
among them. Its misses::

  fail slew/func/SS: 196 pins over; worst _16760_/A1 0.9127 ns (at most 0.32)
  fail hold/func/FF: -0.001635 ns (at least 0), grant[7] to u_scheduler.grant_q[7]$_DFF_P_/D; 9 of 5448 endpoints miss
  fail drop/VDD: 0.62429 % (at most 0.6), 4.37 mV at clock_memory_tap2242 (48.222, 76.95)

.. list-table::
   :header-rows: 1

   * - Figure
     - v3 (``runs/first_full_pass.rst``)
     - B, before its ECO stage
   * - Router markers
     - 1
     - 0
   * - Worst drop on VDD / VSS
     - 0.654% / 0.652%, VOQ memory 7
     - 0.624% / 0.574%, memory tap
   * - Worst drop at a VOQ memory, VDD / VSS
     - 4.58 / 4.56 mV
     - 1.34 / 1.26 mV
   * - Setup at SS
     - +9.2 ps
     - +23.7 ps
   * - Slew misses at SS
     - 239 pins
     - 196 pins
   * - Die area
     - 16,482 um\ :sup:`2`
     - 16,482 um\ :sup:`2` (limit 16,490)

The new M5 pair down the VOQ column took the memories' drop from 4.58 to
1.34 mV, as the drop trial on build A's placement had given. The worst
point is now the memory tap. At the clock tree stage the tap was centred
on the M5 strap nearest the memory pins' centre (``FLW-0961``, x 39.37 um),
but that point lies over bank 0, and legalization moved the tap 8 um to
x 47.4 to 49.0 um in bank channel 0, 1.9 um of rail from the channel's
strap at 50.17 um, where it was in v3. The clock tree stage now centres it
on its strap after legalization. Run from B's placement
(``build/slice_tap``), that stage moved the tap 1.95 um and left it 0.01 um
from the strap, and the legalizer moved other cells 0.3 um at most::

  [INFO FLW-0963] Memory tap moved 1.95 um onto its strap, now 0.01 um from it

That tree has not been routed, so its drop is not measured yet.

B's ECO stage swapped the tree to SLVT (274 ``BUFx24``, 35 ``BUFx12f``
and 13 ``BUFx4f``; the 36 gates to LVT), sized 80 drivers, split 7 nets
and added 15 hold buffers, then removed the wires of 194 of 233 changed
nets. Its detailed route converged where build A's had not::

  2574, 293, 261, 12, 3, 2, 2, 0

On its own extraction: setup +3.9 ps at SS, hold +1.6 ps at FF, 6 pins over
the slew limit, and a mean register latency of 240.7 ps at SS behind the
clock pin as the top's views measure it (the slice's share is 260 ps).

Sign-off of the repaired slice B (``signoff run signoff/mxs_slice.toml``,
the result of ``make slice-all``, from the same clean checkout) passed 25
checks, routing, DRC, LVS, timing (setup +5.2 ps, hold +2.0 ps), equivalence,
gate-level simulation, power, mutants and coverage among them, and ended
``SIGNOFF FAIL`` only because the pending list still held a routing row that
nothing fails under (the row is gone now). Open::

  fail slew/func/SS: 6 pins over; worst slew_split5828/A 0.6267 ns (at most 0.32), slew_split5830/A 0.6264 ns (at most 0.32)
  fail drop/VDD: 0.61457 % (at most 0.6), 4.3 mV at clock_memory_tap2242 (48.222, 76.95)

The six slew pins are the inputs of buffers that the ECO stage's own load
split placed; why their shared net is slow has not been read yet. The drop
is the memory tap's, whose fix at the clock tree stage is above.

The picture ``runs/slice_final.png`` is build B's repaired slice from
``make slice-picture``, reduced to 70% and 64 colours with ImageMagick.
