Egress drain ECO of slice build G (run 13)
==========================================

Run 13 is ``make eco-slice-closed`` at commit e4a1480 (stage on 6
threads, from 02:27), on slice build G after its slew pass
(``runs/slice_route_4.rst``), beside top run 9 (8 threads) and, for its
first hour, the slice's sign-off. Its frozen slice timed, on sign-off's
kind of extraction: setup +8.7 ps at SS, hold +44.4 ps at SS and +10.0 ps
at FF, no pin over the slew limit.

Stage
-----

The cone copy took 5,223 cells (1,509 nets reused, 1,002 pins moved,
3,475 dead cells to remove), as run 12 on build F did. Before the
placement of the fanout counters, 27 of the 88 bins of 5 um in the window
were over 66% (fullest 104.4%); after it, 3 of 90 (fullest 76.1%). The
repair on estimated parasitics reached setup +2.5 ps at SS, hold +11.3 ps
at FF and no slew pin.

The patch route ran 17 rounds (12,162, 4,372, 4,100, 796, 425, 236, 155,
124, 94, 56, 35, 35, 13, 13, 9, 9, 7) and left 7 markers, which the repair
route takes up again. On the patch's extracted parasitics (``patched``):
setup -104.0 ps at SS (TNS -32,702.5 ps), hold +30.5 ps at SS and -39.8 ps
at FF (TNS -1,182.1 ps), 184 pins over the slew limit, SLVT 15.8% of the
cells. The repair on those parasitics (drivers sized first, among them
eleven ``beat_data`` inverters and three ``held_data_q`` registers) and
its route session (from 05:10) were running when this record was last
written. The swap pass, the mend (``eco/mend_paths.tcl
eco/port_holds.tcl``, 20 rounds) and the window route follow in ``make
eco-slice-closed``; none has run yet, and the run has no sign-off.
