Egress drain ECO of the slice: second mend, on run 10c (run 10d)
================================================================

Run 10c (``runs/eco_slice_3.rst``) left 34 router markers in the packed
window of the copied fanout counter cones, setup -13.8 ps at SS on 7
endpoints, one slew pin, and a slice view whose setup at ``ingress_valid``
(155.7 ps at SS in run 10b's view) made the top miss setup at the eight
slices' ``ingress_valid`` pins by 17.5 ps (``runs/eco_top_3.rst``).

The path to the stamp gate
--------------------------

On run 10c's result and parasitics (report_checks in an OpenROAD session
on ``6_final.odb`` and ``eco.spef``), the slice's worst setup path from
``ingress_valid`` ends at the enable of ``u_ingress.u_gate_stamp.u_icg``,
+32.0 ps inside the slice against its own 600 ps input budget::

  ingress_valid (in)                          871.3
  hold6468/Y (BUFx2_ASAP7_75t_R)        34.8   906.0
  hold5686/Y (BUFx2_ASAP7_75t_R)        38.7   944.7
  hold3193/Y (BUFx2_ASAP7_75t_SL)       33.7   978.4
  input157/Y (BUFx2_ASAP7_75t_SL)       31.5  1010.0
  _14884_/Y (NAND2x1_ASAP7_75t_SL)      30.8  1040.8
  _14885_/Y (INVx3_ASAP7_75t_SL)        36.1  1076.9
  _21553_/Y (AND5x2_ASAP7_75t_SL)       58.5  1135.5
  u_ingress.u_gate_stamp.u_icg/ENA       7.9  1143.4   (gate clocked at 140.5 ps, registers at about 230)

The three hold buffers lie between the port and its input buffer, so
both branches of ``input157`` take them. Hold at FF needs them only on
the short branch, ``_21554_`` (AND3) to ``u_ingress.beat_valid``, +35.2
ps with all three; the worst hold path through ``_14884_`` had +56.4 ps.

The edits
---------

``eco/mend.tcl`` (commit 48b090f), sourced by the mend's stage after its
snapshot of every cell (``make eco-slice-mend ECO_MEND_EDITS=eco/mend.tcl``):

* ``hold5686`` and ``hold3193`` leave the shared segment: ``hold6468``
  drives ``input157``, whose net now drives ``_14884_/B`` and
  ``hold5686``, and ``hold3193`` drives ``_21554_/C``. Both buffers are
  put next to ``_21554_`` and legalized. The edit stops with an error if
  the chain is not the one it was written for.
* A placement padding of 2 sites a side on chosen movable cells (the
  numbered, hold, placement and the ECO's own cells; no register or
  clock cell), legalized with every other cell locked:
  ``ECO_MEND_SPREAD=bins`` chooses the cells of the 5 um bins over 66%
  in x 15 to 60 um, y 95 to 139.5 um, ``markers`` those within 2 um of a
  marker of the last route report, ``none`` none.

Three runs
----------

Each from a copy of run 10c's folder, in a worktree at 48b090f, on 7
threads; the three ran side by side until 20:45 (21 threads on 15
cores):

* ``ECO_DIR=build/eco_d ECO_MEND_SPREAD=markers``: 946 cells padded, 680
  moved, 1,298 nets routed again. The route began at 30,331 markers and
  stood at 15,248, 12,385, 11,784 and 11,573 after its next four rounds,
  the last of which took 25 minutes; its sixth round had not ended an
  hour later, and it was stopped at 20:45. Moved
  cells land under the wires of nets that are kept, so each move makes
  shorts with wires that were clean.
* ``ECO_DIR=build/eco_e ECO_MEND_SPREAD=bins``: 4,322 cells padded, 3,170
  moved; the window's bins over 66% went from 32 to 19 and the fullest
  from 82.8 to 75.3%, but the wire length from 167,859 to 182,713 um
  (+8.9%). Wires came off 4,530 nets, and the incremental global route
  of them ran on one thread from 18:31 to 20:45 without ending; it was
  stopped.
* ``ECO_DIR=build/eco_f ECO_MEND_SPREAD=none ECO_MEND_ROUNDS=20``, run
  10d (18:51 to 20:29): the hold edit and the mend's own repair. The
  log::

    [INFO FLW-1424] ingress_valid: hold5686 and hold3193 moved to the branch of _21554_/C
    [INFO FLW-1210] Sized u_ingress.beat_data\[28\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L for net _01874_
    [INFO FLW-1212] Sized slew_split6683 from BUFx4f_ASAP7_75t_SL to BUFx12_ASAP7_75t_SL for the 40 um trunk of net slew_split_net6682
    [INFO FLW-1211] Split the 1 loads of net slew_split_net6682 into 1 groups
    [INFO FLW-1314] Repair: 18 nets routed again
    route, 20 rounds: 532, 154, 157, 106, 96, 88, 88, 30, 25, 25, 25, 17, 17, 14, 14, 14, 13, 14, 13, 13
    [WARNING FLW-1208] 13 router markers remain after the route
    [INFO FLW-1220] after, slow setup: worst slack -3.0 ps, total negative slack -11.1 ps
    [INFO FLW-1221] after: 0 pins over the slew limit
    [INFO FLW-1392] 2 cells swapped faster and 4 clock cells slower for setup, 0 drivers faster for slew
    [INFO FLW-1220] after swap, slow setup: worst slack -2.1 ps, total negative slack -2.1 ps
    [INFO FLW-1220] after swap, fast hold: worst slack 10.7 ps, total negative slack 0.0 ps

The slice's views from run 10d (``make eco-top-views ECO_DIR=build/eco_f``,
one corner a session) against run 10b's, in ps, at ``ingress_valid``
(rise / fall)::

                setup SS        hold FF        hold SS
  run 10b       155.7 / 158.7   83.7 / 97.3    88.8 / 107.2
  run 10d       107.8 / 106.2   93.7 / 98.7   113.9 / 120.1

.. image:: eco_slice_mend2.png

Run 10d's placement with its 13 router markers as black squares
(``openroad -python flow/mxs_slice/image.py`` on its ``6_final.odb`` and
``6_eco_route_drc.rpt``): 8 at the VDD and VSS via stacks under the M5
straps at x 29.3, 33.8 to 34.0 and 39.2 to 39.3 um in the fanout counter
block (cyan), 5 at memory edges (g_voq[7] at x 27.6 um, the buffer's
bank 0 at (46.3, 74.6) and bank 1 at (55.2, 44.1) um).

Sign-off
--------

``signoff run signoff/mxs_slice_eco.toml -D eco=build/eco_f --out
build/eco_f/signoff_slice`` at 48b090f gave SIGNOFF FAIL with 20 passed:
frozen, since the slew repair had sized ``u_ingress.beat_data[28]`` and
legalization moved it one site (0.054 um), and electrical, which now
passes and whose pending row had to go. With ``frozen.except`` naming
that register and the pending rows of run 10d (commit da4ac82) the same
command gave::

  SIGNOFF OPEN mxs_slice_eco (not signed off): 23 passed; open: equiv, routing, drc, lvs, slack, goals, record; not applicable: antenna, rebuilt, levels, faults

Open, each a row of ``signoff/pending``::

  routing     13 router markers (run 10c: 34)
  drc         2: M4.AUX.3 at (33.92, 127.18) and (34.02, 127.18) um (run 10c: 9)
  lvs         1 short: VDD to eco_net_1211, eco_net_4927 and eco_net_6521 (run 10c: 2)
  slack       setup -2.1 ps at SS on 1 of 5,470 endpoints, drain_next_q[1] to u_free_list.u_gate_free.u_icg/ENA (run 10c: -13.8 ps on 7); hold +10.7 ps at FF
  equiv       the CRC registers' next state undecided, as before (a tool: row; also with --only equiv on run 10c again at this stop, 99 s)
  goals       setup_slack_ns -0.0021
  record      no runs/signoff.csv row

``make eco-slice-check ECO_DIR=build/eco_f ECO_SLICE_SYNTH=build/eco/slice_synth``:
every one of the 3,471 endpoints agrees with the new netlist (``cones:
PASS``), and the frozen slice differs from it, as it must.

Not done
--------

* The 13 markers, 2 DRC findings, 1 short and the -2.1 ps are not fixed.
  Spreading by padding on the routed slice did not route in the time
  (runs d and e above); a spread would need the wires of every net
  through the window off with it, or a new placement of the patch's
  cells at a lower density.
* As for 10b and 10c, a ``make eco-slice`` from scratch does not give run
  10d: it is run 10's first route session, ``eco-slice-finish
  ECO_SLICE_CONTINUE=30`` (6 threads), ``eco-slice-mend`` (8 threads) and
  ``eco-slice-mend ECO_MEND_EDITS=eco/mend.tcl ECO_MEND_SPREAD=none
  ECO_MEND_ROUNDS=20`` (7 threads).
