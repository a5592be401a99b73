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

The patch route's first session went down from 12,162 violations in its
first round to 13 in its 13th and 14th (4,372, 4,100, 796, 425, 236, 155,
124, 94, 56, 35, 35, 13, 13) and was still routing when this record was
written (04:45). The repair route, the swap pass, the mend
(``eco/mend_paths.tcl eco/port_holds.tcl``, 20 rounds) and the window
route follow in ``make eco-slice-closed``; none has run yet, and the run
has no sign-off.
