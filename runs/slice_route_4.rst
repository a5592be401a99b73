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

Build G at the stop
-------------------

``make slice-all`` at fc0337d (12 threads, from 22:10) placed the new pair
at 47.73 and 47.92 um. Its route ran 14 rounds (7,326, 1,438, 1,163, 66,
8, 7, 7, then 1 for seven rounds) and ended with one marker::

  violation type: Metal Spacing
    srcs: inst:u_buffer.g_bank\[0\].u_ram.u_ram net:u_buffer.selected\[73\]
    bbox = (46.2900, 14.4960) - (46.3570, 14.5200) on Layer M4

The post-route stage's first route session stopped with DRT-1231 on two
scan inputs (``u_regs.u_sent.value[2]``, ``u_free_list.free_q[19]``), as
in builds C to E; the second ended with the same M4 spacing marker, which
the V4 bar does not cover, since it is an M4 wire beside the memory's pin
edge. The third session was running when the session ended, so build G
has no sign-off. It is rerun by ``make slice-all`` (the route and the
stage again), or from the routed slice by ``make slice-eco``, then ``make
slice-eco-window SLICE_WINDOW_MARGIN=2`` if a marker remains, then ``make
slice-signoff``.
