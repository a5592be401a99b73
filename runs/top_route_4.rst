Top run 6: the top on slice build D
===================================

Run 6 is ``make top-all`` from a clean worktree of commit d9adc46, on
slice build D (``runs/slice_route_3.rst``), with 8 threads
(``TOP_THREADS``), on the machine that built build D. From the slice views
to the end of the second post-route pass it took 2 hours 5 minutes
(19:41 to 21:59 with the slice's drain ECO running beside it on 6 to 8
threads).

From synthesis to the route
---------------------------

* Synthesis: 16,798 cells, 16,790 in the spine and eight slice instances.
* Clock tree stage: hold repair used its buffer budget (1,728 buffers,
  RSZ-0060) and stopped at -67.5 ps on the scan input of
  ``u_spine/u_reset_control/u_core_reset_sync/stage1``, as in runs 4 and
  5 (``runs/top_route_2.rst``); the post-route stage closes that path.
* Global route: no overflow (M3 37.8%, M5 33.7%, M7 4.2%).
* Detailed route in 5 rounds to no marker: 8,977, 1,384, 1,193, 43, 0.

Post-route stage
----------------

The stage's own figures (``FLW-1340``), on the parasitics extracted from
each route, each corner read on its own. Slack in ps, at SS, FF and TT;
"spine less slice" is the spine's mean register clock arrival less the
slices' at SS.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS
     - Hold SS / FF / TT
     - Slew pins at SS
     - Spine less slice
   * - routed top
     - -113.5
     - -60.6 / -113.2 / -94.1
     - 314
     - +42.1
   * - first pass, after the clock balance
     - -57.5
     - -11.6 / -11.2 / -14.8
     - 314
     - +31.0
   * - first pass, after its repair (1,378 cells added, 269 resized)
     - +10.0
     - +11.5 / -4.7 / +11.6
     - 12
     - +31.0
   * - first pass, routed (3 rounds to 0 markers) and extracted
     - -14.5
     - -12.5 / -11.3 / -5.4
     - 1
     - +32.3
   * - second pass, after the clock balance
     - -14.5
     - -34.3 / -35.6 / -29.2
     - 1
     -
   * - second pass, after its repair (253 cells added, 18 resized)
     - +12.3
     - +24.3 / -11.1 / +12.0
     - 0
     -
   * - second pass, routed and extracted
     - -10.5
     - +24.4 / -10.2 / +2.5
     - 0
     - +35.5

In the second pass the clock balance cost 24 ps of hold at FF, and the
hold repair added 229 buffers but stopped at -11.1 ps.

Sign-off of the second pass
---------------------------

``signoff run signoff/mxs_top.toml`` on the second pass's result
(``build/signoff_top``): every check that had finished when this was
written passed except ``slack``:

* setup at SS: -10.5 ps on one endpoint of 7,758, the enable of the
  crossbar's output 7 clock gate from the core reset synchronizer's output
  (``u_spine/u_reset_control/u_core_reset_sync/sync_out`` through six
  BUFx2 hold buffers, 180 ps, the reset fan-out tree and an OR2x2 driving
  30 fF at 151 ps of slew);
* hold at FF: -8.1 ps on seven endpoints: the slice pins
  ``u_slice_0`` to ``u_slice_4``/``ingress_valid`` behind their port
  buffers (setup at SS 27 to 35 ps), and two crossbar input registers
  from ``u_slice_7/xbar_tx_data`` (setup 866 ps); the same in the
  scan_shift mode.

Hold at SS and TT, slew, capacitance, clock slew, port skew, IR drop, LVS
and routing passed. The run 5 setup miss on the grant paths (-17.5 ps) is
gone: the sizing-only setup repair of 409f02b held them.
