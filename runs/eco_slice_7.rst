Slice ECO run 15 on build I
===========================

The egress drain ECO on slice build I (``runs/slice_route_5.rst``): ``make
eco-slice-closed`` at 346e855 (6 and 7 threads beside top run 10, from
00:58), with the ingress ports' hold step ahead of the stage's hold
repairs and the swap pass's insertion cap (commit b31a0d3).

The stage copied the patch into build I's database (5,234 cells added,
3,483 removed) and placed the fanout counters again with it (25 bins of
5 um over 66% in the window before, 3 after, fullest 74.7%). The patch
route ran 17 rounds (13,259 to 40) and left 40 markers, whose 38 nets the
repair route took again with its 897 changed nets::

  patched:           setup -56.3 ps at SS, hold -28.6 ps at FF
  estimated repair:  setup +10.8 ps, hold +8.6 ps (the ingress hold step put 19 buffers)
  repair on extraction: setup +5.2 ps, hold +10.2 ps (the step found nothing to do)
  repair route:      957, 71, 24, 10, 3, 2, 2, then 1 marker; setup 0.0 ps, hold +10.3 ps

The swap pass found no failing setup path and swapped nothing; before it
the latest register clock arrival was 284.6 ps (mean 263.6 ps over 2,329
registers). The mend (``eco/mend_paths.tcl``, ``eco/port_holds.tcl``)
found no failing setup path and no port hold chain to move (none of the
ingress ports has one), sized drivers, and its route ended with 1 marker
at setup +1.9 ps and hold +10.4 ps. The window route round that marker
(``make eco-slice-window``, ended 04:52) kept one marker, at the east edge
of ``u_buffer.g_bank[1]``, as runs 13 and 14 on build G kept theirs at
the memories' edges::

  violation type: Metal Spacing
    srcs: net:_01518_ inst:u_buffer.g_bank\[1\].u_ram.u_ram
    bbox = (55.2350, 87.8880) - (55.2900, 87.9120) on Layer M4
  after: setup +1.8 ps at SS, hold +10.4 ps at FF, no slew pin

The ECO's sign-off, ``make eco-slice-check`` and the top's ECO on it have
not run.
