Top clock tree, first runs
==========================

The top's clock hooks (``flow/mxs_top/clock_branches.tcl`` before the tree
builder, ``clock_top.tcl`` from ``post_cts.tcl`` after it) take the eight
slice clock pins off the gated net, group the spine's ungated and gated
registers under leaf buffers, let the builder make the trees under the 21
spine gates and the APB clock, and then build the top of the tree: an
H-tree for the slice pins up the middle of the spine (trunk from the root
gate to the seam between rows 1 and 2, a node at the seam of each half,
one buffer per row driving the pair of slice pins), and a tap for the
spine's registers on each of the gated and ungated nets, delayed in steps
and padded per branch to the slices' registers. The slices' mean register
latency behind their clock pin is read from the abstract
(``mxs_slice_slow_clock.txt``, 292.8 ps from the slice's global-route
database with placement parasitics). 4 threads. All figures below are at
SS with placement parasitics, before global routing.

Arrival along the trunk, three tries
------------------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Try 1 (ps)
     - Try 2 (ps)
     - Try 3 (ps)
   * - Root gate output
     - 170.4
     - 71.5
     - 63.8
   * - Centre, between rows 1 and 2
     - 384.9
     - 247.7
     - 206.9
   * - Seam nodes
     - 461.5
     - 324.3
     - 273.8
   * - Row buffers
     - 508.1
     - 370.9
     - 314.5
   * - Slice clock pins
     - 511.1
     - 373.9
     - 317.6

Try 1 hung the spine's taps on the same nets as the trunk, so the root
gate drove a long wire to the spine's gated tap and the clock pin drove one
to the ungated tap (135 ps from the root buffer to the gate's output). Try
2 fed the ungated tap from its own buffer beside the root gate through
repeaters, moved the gated tap to the trunk's last segment beside the
centre, and started the trunk beside the gate: the gate's output fell to
71.5 ps and each 80 um trunk segment took 45 to 54 ps. Try 3 dropped the
root buffer at the pin (the port's driver feeds the gate and one feed
buffer directly), repeated the trunk every 120 um rather than 80, and used
SLVT buffers for the 12 trunk cells.

The slice clock pins are 450 um of wire from the root gate by the shortest
route to rows 0 and 3, and the H-tree adds nothing to that path, so about
0.55 ps/um is what the trunk costs with these cells at SS. At 317.6 ps
the top is 17.6 ps over its 300 ps share, and with the slice's 276 to
307 ps the flat insertion comes to about 595 to 625 ps against the 595 ps
limit. The margin has to come from the slice's tree, whose registers are
padded up to its slowest branch.

The first try's global route inside the clock tree stage, with
``scan_en`` still unbuffered (2,721 pins), ran for over 30 minutes on one
thread and was stopped. ``scan_en`` is now buffered before the tree top is
built, and the top re-pads at the global route stage rather than inside
the clock tree stage.
