Slice build F on the mended RTL
===============================

The RTL of commit c2caa8c clears the ingress ready flip-flop from the
slice's ``rst_n`` pin as well as from the registered reset, holds
``cfg_stop`` through a core reset, lets beat 1 wait only for the VOQs that
beat 0's bitmap names, and turns the slice's assertions off in scan shift.
The slice netlist changes in its ingress (16,162 cells after synthesis,
build E 15,916), so the slice was laid out again from the RTL: ``make
slice-all`` at c2caa8c (12 threads, 16:55 to 19:08), then the route
around its last marker (``make slice-eco-window``) twice.

Route and post-route stage
--------------------------

The route of the whole slice reached no marker in 8 rounds (7,059, 1,391,
1,058, 73, 9, 8, 8, 0). The post-route stage started from setup +28.3 ps
at SS and hold -11.0 ps at FF (mean register clock arrival 314.5 ps), and
after its clock swap and repair stood at setup +12.9 ps and hold +0.7 ps.
Its four route sessions each ended with a marker on the same frozen net,
``_02424_`` (``held_data_q[84]`` at x 53 um to gates at x 93 to 95 um,
east of ``u_buffer.g_bank[2]``)::

  violation type: Short
    srcs: net:_02424_ inst:u_buffer.g_bank\[2\].u_ram.u_ram
    bbox = (90.6610, 76.3680) - (90.7300, 76.3920) on Layer M4

The net comes round the memory's north-east corner on M5 at x = 90.684
um, 46 nm inside the memory's pin edge (90.73 um), and drops a VIA45 onto
the memory's M4 obstruction, which covers the whole macro. Each session
routed the marked net alone and took the same track. ``make
slice-eco-window SLICE_WINDOW_MARGIN=2`` (110 nets within 2 um routed
again) left the same short at y = 73.3 um. The fix bars V4 over every
memory, inside its 30 nm pin column, for the duration of each ECO route
(``block_memory_vias`` in ``flow/mxs_slice/eco_procs.tcl``, commit
48ca243). With it the window (103 nets) ended with one router marker, a
cut spacing between ``net1485``'s V4 on a memory pin and the temporary
blockage itself, which is taken off after the route; the sign-off's
routing and DRC checks pass on the result.

Sign-off
--------

``make slice-signoff`` at 48ca243::

  FAIL  ir           0 of 2 items passed, 696 s
        fail drop/VDD: 0.74486 % (at most 0.6), 5.21 mV at clock_pad2289 (48.222, 66.15)
        fail drop/VSS: 0.61029 % (at most 0.6), 4.27 mV at clock_pad2289 (48.222, 66.42)
  SIGNOFF FAIL mxs_slice (not signed off): 28 passed; failed: ir
  figures: ... synth_cells=16162 cell_area_um2=2717.3 wire_length_um=1.7773e+05
           power_mw=55.578 setup_slack_ns=0.011712 hold_slack_ns=0.001386

.. list-table::
   :header-rows: 1

   * - Figure
     - Build E (c40f35a)
     - Build F (c2caa8c)
   * - Setup at SS
     - +5.5 ps
     - +11.7 ps
   * - Hold at FF
     - +2.3 ps
     - +1.4 ps
   * - IR drop, VDD
     - 0.447%
     - 0.745% (fails 0.6%)
   * - Wire
     - 177,000 um
     - 177,730 um
   * - Power
     - 55.3 mW
     - 55.6 mW

Only four cells lie under the 0.6% line, all at x 47.4 to 48.2 um and y
66.15 um, in the 9 um channel east of ``u_buffer.g_bank[0]``. There the
clock tree's delay padding stacked a tap and six pads, seven
``BUFx24_ASAP7_75t_SL`` in a chain, in seven adjacent rows at x = 47.41
um (``clock_tap2261`` and ``clock_pad2265`` to ``clock_pad2289``, each
driving two to five loads). A pad shared by several members is a tap
cell placed at its net's driver (``pad_early`` in
``flow/common/clock.tcl``), so every padding round puts the next one on
top of the last. The drop comes from those seven rails' current at the
channel's edge, not from the grid as a whole.

The fix
-------

The rows east of bank 0 start at x = 47.29 um, and the nearest M5 strap
pairs stand at 44.5 um, over the bank, and at 49.9 um, so those rails are
fed from 2.6 um east, while the clock tree legalizes every pad of the tap
whose centre lies over bank 0 to that row end. A trial of the clock tree
stage with shared pads placed halfway between their driver and their
members (on the placed build F, 3 threads) left the same column, since
that halfway point lies over the bank too: the densest 3 um window of
BUFx24 clock buffers went from 11 to 9, and seven stayed at x = 47.41 um.
The grid gets one more strap pair 0.5 um inside those rows instead
(commit fc0337d, as the VOQ column's rows got in run v3), at 47.73 and
47.92 um in the floorplan of build G. Build G (``make slice-all`` at
fc0337d) had not finished when this record was written. The drain ECO
run 12 on build F was stopped in its patch route, since its frozen slice
is replaced, after its stage had copied 5,223 cells and placed the
counters again (28 bins over 66% in the window before, 2 after).

Build G
-------

``make slice-all`` at fc0337d (12 threads, from 22:10) placed the new pair
at 47.73 and 47.92 um. Its route ran 14 rounds (7,326, 1,438, 1,163, 66,
8, 7, 7, then 1 for seven rounds) and ended with one marker::

  violation type: Metal Spacing
    srcs: inst:u_buffer.g_bank\[0\].u_ram.u_ram net:u_buffer.selected\[73\]
    bbox = (46.2900, 14.4960) - (46.3570, 14.5200) on Layer M4

The net runs round the south end of ``g_bank[0]`` on M4 at y = 9.95 um,
climbs on M5 90 nm east of the memory's pin edge and jogs on M4 at the
edge, within spacing of the memory's M4 obstruction. The post-route
stage's first route session stopped with DRT-1231 on two scan inputs
(``u_regs.u_sent.value[2]``, ``u_free_list.free_q[19]``), as in builds C
to E; the second ended with the same kind of marker on the same net at
y = 14.21 um, since a session took the wires off the marked net alone.
The third session was stopped with the session that ran it (00:15).

The stage was resumed from the second session's routed database, with
the sessions' new rule (commit dbf0226): a session with markers lists for
the next one every net with a wire within 2 um of them, here 89 nets
(``eco/window_nets.tcl`` on the second session's report, then
``flow/mxs_slice/eco_route.tcl`` with that list, 12 threads, 00:28 to
00:46). It routed to no marker in 8 rounds (505, 153, then 1 for five
rounds, 0), and the stage's report, GDS and latency followed (mean
register latency 274.7 ps at SS).

Sign-off of that result failed electrical: 10 pins over the 320 ps slew
limit at SS, the worst ``_15730_/A`` at 600.7 ps, on three nets. The stage
had sized ``_15730_`` (INVx1 to INVx2) for its own output's slew, which
took the wires off its input net ``_01862_`` (``beat_data[37]``'s QN, six
pins), and the stage's global route, with the rows full of its new cells
and every changed net routed at once, sent that net round ``g_bank[3]``
and along the core's south edge: 61.0 um of wire in the routed slice,
189.6 um after the stage. The stage checks slew before its route only.

The slew pass (``flow/mxs_slice/eco_slew.tcl``, ``make slice-eco-slew``,
commit e4a1480, now the last step of ``make slice-all``; run at 6 threads
beside the top) reads the result with its parasitics and takes every
signal net over the stage's 288 ps target: nine nets, eight of which got
the next larger driver (``net2232``, driven by a BUFx24, has none and was
under the library's limit). After the incremental global route,
``_01862_``'s guides still ran 189.2 um for a half perimeter of 60.0 um, so
the pass put a BUFx4f for the far load at the corner of the L from the
driver that lies outside the memories, (95.62, 100.03) um; that and five
more such buffers brought ``_01862_`` to 30.8 um of guides and its far
branch to 44.5 um. The route of the changed nets ended with no marker in
4 rounds (677, 149, 138, 0), and the pass's own timing read 0 pins over the
slew limit, setup +8.7 ps, hold +10.0 ps.

``make slice-signoff`` on the result (run at -j 3, 02:27) passed every
check; IR drop was 0.325% on VDD and 0.399% on VSS, so the pending row of
build F's IR miss had to go (the run failed only on that stale row). The
run after the row was removed (``signoff run signoff/mxs_slice.toml -j 3
--record``, 03:05 to 03:42, the slice's figures in ``runs/signoff.csv``)
ends::

  PASS  ir           2 of 2 items passed, 1435 s
  SIGNOFF PASS mxs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=16162 die_area_um2=16482 cell_area_um2=2724.4 wire_length_um=1.7915e+05
           power_mw=55.664 setup_slack_ns=0.007979 hold_slack_ns=0.008505

.. list-table::
   :header-rows: 1

   * - Figure
     - Build F (c2caa8c)
     - Build G (c2caa8c, grid of fc0337d, slew pass of e4a1480)
   * - Setup at SS
     - +11.7 ps
     - +8.0 ps
   * - Hold at FF
     - +1.4 ps
     - +8.5 ps
   * - IR drop, VDD / VSS
     - 0.745% / 0.610% (fails 0.6%)
     - 0.325% / 0.399%
   * - Wire
     - 177,730 um
     - 179,150 um
   * - Cell area
     - 2,717.3 um2
     - 2,724.4 um2
   * - Power
     - 55.6 mW
     - 55.7 mW

The top's slice views were written again from this result (02:27 to 02:29,
``flow/mxs_top/abstract.tcl`` a corner a session) and put in place of the
views written from the stage's result at 01:26, while top run 9 was in its
global route: its floorplan, placement, clock tree and global route read
the earlier views, its detailed route and later stages these. The abstract LEF is byte-identical; the Liberty arcs move by
about 0.1 ps (for example 103.87 to 103.75 ps in the first setup table)
and the mean register latency from 274.7 to 274.8 ps.
