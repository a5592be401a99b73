Slice clock tree and global route
=================================

The slice's own clock structure: the tree builder makes only the trees
under the 36 leaf gates, and the hooks (``clock_branches.tcl``,
``clock_top.tcl`` from ``post_cts.tcl``) build the top of the tree over
them from ``BUFx24`` buffers, hang the memory clock pins on the register
tree and buffer ``scan_en``. The constraints are read again once the tree
is built, so the port budgets count from its mean arrival. 8 threads.

After the tree (``4_cts.odb``)::

  clock slow: 2318 registers, arrival 246.1 to 271.4 ps, mean 258.3 ps, skew 25.4 ps
  clock fast: 2318 registers, arrival 154.4 to 184.6 ps, mean 166.1 ps, skew 30.3 ps
  slow setup: worst slack -73.3 ps, total negative slack -141.9 ps
  slow hold: worst slack 6.0 ps, total negative slack 0.0 ps
  fast setup: worst slack 33.9 ps, total negative slack 0.0 ps
  fast hold: worst slack -6.5 ps, total negative slack -8.8 ps

After global route (``5_1_grt.odb``), with no overflow on any layer
(``Total 1452578 294205 20.25% 0 / 0 / 0``, 203,757 um of wire) and wire
parasitics on the tree::

  clock slow: 2318 registers, arrival 267.8 to 331.9 ps, mean 285.9 ps, skew 64.1 ps
  slow setup: worst slack -86.6 ps, total negative slack -165.2 ps
  fast hold: worst slack -0.3 ps, total negative slack -0.3 ps

Only two endpoints failed setup, both clock gate enables decoded from
``sched_slot_start``::

  u_scheduler.u_gate_snapshot.u_icg/ENA   1182.6 1255.8  -73.3 (VIOLATED)
  u_scheduler.u_gate_slot.u_icg/ENA       1185.1 1253.7  -68.6 (VIOLATED)

The cause was the constraint, not the tree. ``sched_slot_start`` had been
given the grant half's 900 ps outside, but it comes from a register of
the spine's slot timer and carries only the wire. It now has 700 ps
(commit 134d532), which leaves about 130 ps of slack on these paths by the
same figures. The next worst endpoints met by 17 to 27 ps.

The mean insertion delay at SS, 258 ps at the tree stage, is within the
slice's 260 ps share, but it grew to 286 ps and the skew to 64 ps at
global route. The tree's top needs to be rebuilt with the routed wire in
view before the slice can keep its share of the 595 ps limit.

Detailed routing of the same database fell from 8,044 violations after the
first pass to 348 after the sixth, and then stopped falling::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      5      0     17      0
  EOL                 10      0     12      0     12      0      2
  Metal Spacing        9      0     31      0     11      0      3
  Short               35      2     36      0     19      0      4
  eolKeepOut          42      0     42      0     50      0      6

It was still running when this record was written, so fill, GDS and the
full sign-off run have not started. The markers spread over M2 to M4 rather
than gathering at one place, and where they lie (channel mouths, macro pins
or the read strip) is the next thing to read before another routing run.
