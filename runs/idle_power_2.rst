Idle power on the routed netlists of both levels
================================================

``scripts/idle_power.py`` (``make check-idle-power``) on top run 5 after
its post-route stage (``build/top_eco``, commit 38df8d0) and slice build B
after its post-route stage (``build/flow/slice_eco``, commit 9d398eb), both
with their extracted parasitics, at the typical corner. The run took 548 s
(commit cd9d5e3, which gives the clock gates of other threshold voltages
that the top's repair swaps in the modelled gate's function; before it the
check stopped with ``no simulation model of ICGx2_ASAP7_75t_L``)::

  level      parasitics      load mW   idle mW  idle %   annotated pins
  top        extracted        26.623     2.233    8.39      89995/90733
  u_slice_0  extracted         8.720     1.894   21.72      68609/68609
  ...
  slices                      69.734    15.151   21.73
  total                       96.358    17.384   18.04
  idle_power: idle power: logic dynamic 1.517 mW, leakage 0.644 mW, register dynamic 3.699 mW, clock dynamic 11.520 mW, slice output nets dynamic 0.005 mW
  idle_power: FAIL idle power is 18.04% of full load, over 15%

The load window runs from 1,241.6 to 3,232.5 ns and the idle window from
3,731.3 to 5,953.3 ns of the workload. The figure replaces the provisional
14.93% of ``runs/idle_power_1.rst``, which came from slice build A, whose
RTL held an uncommitted leaf clock-gate edit, and a top at its clock tree.

Two thirds of the idle power (11.5 of 17.4 mW) is the clock trees' own
switching, and 3.7 mW the clock pins of the registers; the slices give
15.2 mW of it. The leaf gates and the pads below them on branch
``idle-gating`` (a static estimate of about 16.3% in this check's terms,
``runs/idle_power_1.rst``) would not reach 15% alone, since the slices'
trees above the leaf gates keep switching while the cluster is idle. Not
done: a gate over each slice's tree, or deeper in it, that closes while the
slice holds no cell in flight; it is an RTL change after freeze and would
need the slice rebuilt and signed off again, then the top and both ECOs.

After the top's second post-route pass
--------------------------------------

``make check-idle-power`` on top run 5 after the second pass of its
post-route stage (``build/top_eco``, commit c6258b9) and slice build B::

  level      parasitics      load mW   idle mW  idle %   annotated pins
  top        extracted        26.867     2.339    8.71      90613/91351
  slices                      69.734    15.151   21.73
  total                       96.601    17.490   18.11
  idle_power: FAIL idle power is 18.11% of full load, over 15%

The top's idle share rose from 8.39% to 8.71% with the pass's 264 hold
buffers, 36 port repeaters and the pads on the ungated tap; the slices are
unchanged.

On top run 6 and slice build D
------------------------------

``make check-idle-power`` at commit cc640f7 on top run 6 after its swap
pass (``build/top_eco``) and slice build D (``build/flow/slice_eco``)::

  level      parasitics      load mW   idle mW  idle %   annotated pins
  top        extracted        28.057     2.446    8.72      94617/95379
  u_slice_0  extracted         8.720     1.896   21.74      68745/68745
  ...
  slices                      69.732    15.165   21.75
  total                       97.789    17.611   18.01
  idle_power: idle power: logic dynamic 1.561 mW, leakage 0.648 mW, register dynamic 3.699 mW, clock dynamic 11.678 mW, slice output nets dynamic 0.025 mW
  idle_power: FAIL idle power is 18.01% of full load, over 15%

The load window is the same as above. The slices' idle share moved from
21.73% to 21.75% with build D's post-route repair; the top's full load
rose by 1.2 mW with run 6's tree and passes, which takes the share from
18.11% to 18.01%. The clock trees' own switching is still two thirds of
the idle power (11.7 of 17.6 mW), so the cause and the fix named above
stand; neither was changed.
