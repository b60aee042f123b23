First routed layout: timing sign-off
====================================

The placed chip went through the clock tree, global and detailed routing,
fill and GDS (run route-1). The project's clock report on the routed layout
gives a ``core_clk`` insertion delay of 2.66 ns from the pad (limit 3.5) and a
skew of 0.26 ns (limit 0.6), with every SRAM clocked 0.02 to 0.14 ns ahead of
its read-data flip-flops. The sign-off command then timed the routed DEF with
its own extraction, in every mode and corner (``--only
slack,clocks,electrical``; lock, function, layout and deck checks were not part
of this run).

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   FAIL  slack        55 of 59 items passed
         fail hold/shift/slow_1p08V_125C: -1.9609 ns, hit_data[9] to u_core.u_peak_x.right_cells[50]$_DFF_PN0_/SCD; 38 of 17842 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.89944 ns, hit_data[0] to u_core.g_bank_y[3].u_bank.queue[65]$_DFFE_PN0P_/SCD
         (capture: the same two figures)
   FAIL  clocks       22 of 24 items passed
         fail port_skew/func/slow_1p08V_125C/hit_clk: 0.63104 ns (at most 0.5), u_core.u_receiver.busy_q$_DFF_PN1_/CLK at 0.8176, mean 1.449

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - func
     - +0.370
     - +2.134
     - +0.135
     - +0.036
   * - bist
     - +0.370
     - +2.134
     - +0.135
     - +0.036
   * - shift
     - +0.936
     - +6.345
     - -1.961
     - -0.899
   * - capture
     - +0.936
     - +6.345
     - -1.961
     - -0.899

Setup is met in every mode, and hold in the functional modes. The hold misses
are the 38 scan-in paths from the ``hit_data`` pads to the first flip-flop of
each chain. The input's minimum delay is 0 at the pin, while the core clock
reaches the flip-flops about 2.7 ns after its own pad. The flow repairs hold
with the functional constraints, where ``scan_en`` is held at 0, so these paths
got no hold buffers. The cause is in the flow, and the fix is to repair hold a
second time with the shift constraints, or to leave ``scan_en`` free in the
flow's constraints, as the tool notes advise.

The port skew miss is the ``hit_busy`` flip-flop, which the plan puts on a
short ``hit_clk`` branch beside its pad to meet its 4 ns output budget. It is
clocked 0.63 ns ahead of the mean of the link's port registers, against a
limit of 0.5 ns. The fix is to bring the input registers of the link closer
to it on the tree, not to move it later, because its output path has only
about 1.4 ns of insertion to spare.

Run route-2 repaired hold a second time after the tree, under the shift
constraints. That added 200 hold buffers on the chains and halved the
failing endpoints (38 to 19), but the worst ones did not move (-2.02 ns slow,
-0.93 ns fast, from ``hit_data[0]``): the first flip-flop of each chain sits on
the pad's own net, which the repair does not buffer. Functional timing stayed
met (setup +0.357 ns, hold +0.023 ns fast). The next fix is a buffer of its
own in front of each chain's first scan input, placed by the stitching script,
so that hold repair can pad that net.

Both misses stand in ``signoff/pending``. Not run yet on this layout: the whole
sign-off (function on the final netlist, equivalence, crossings, placement,
routing, grid, power, IR drop, DRC and LVS).
