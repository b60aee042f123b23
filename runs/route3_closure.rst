Routed layout at 53% with timing met in every mode
==================================================

Run route-3 is the flow from floorplan to GDS at commit 5b7e0f7. It changed
five things against route-2, each from a miss that route-2 or its sign-off
run showed.

The core was 100 um too tall. Route-1 held 0.88 mm2 of cells, 3.6% more than
at placement rather than the 17.5% that the core had been sized for, and
reached 49.8%. The core is now 1,950 x 1,580 um and the die 2,650 x 2,280 um.
The 100 um came from the two rows of logic with room to spare, and the bank
channels kept their 300 um.

The scan inputs missed hold by 2.02 ns in shift and capture. The tester may
change a scan input at the clock edge, and the tree reaches the flip-flops
2.6 ns after its pad. Route-2 repaired hold under the shift constraints after
the tree, but the repair after global routing, which sees only the functional
constraints, took those buffers back, because in the functional modes the same
pins are a ``set_max_delay`` path from ``hit_data``. Each chain's input now
passes an AND with ``test_mode`` and four delay cells. With ``test_mode`` held
at 0 the path is constant in the functional modes, so no repair there touches
it. Hold is repaired a second time under the shift constraints after global
routing as well.

The link inputs missed hold in the test modes. The tree builder had hung the
link clock mux's test input on a leaf of the core tree, so the link tree
started 2.5 ns after the ``core_clk`` pad. The test input now comes from the
pad itself. The ``hit_busy`` flip-flop gets buffers on its clock pin until it
lies within 0.45 ns of the link port registers' mean or reaches 1.3 ns, since
its output has about 1.4 ns of insertion to spare. The seed divider's register
and the busy flip-flop end their chains, because repair leaves a clock net
alone and rebuffers the busy output.

Global routing was 980 tracks over the Metal2 reserve at the mouths of the
gaps between bank columns. The reserve is now 0.5, and one track is left over
on one gcell under a TopMetal1 strap, with free physical tracks. Decap cells
now fill the rows ahead of detailed routing, for Activ and GatPoly density.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
   * - Setup, func slow (ns)
     - +0.357
     - +0.720
   * - ``hit_busy`` output setup, slow (ns)
     - +0.542
     - +0.144
   * - Hold, func fast (ns)
     - +0.023
     - +0.042
   * - Hold, shift and capture, slow / fast (ns)
     - -2.019 / -0.926
     - +0.208 / +0.042
   * - Port skew of ``hit_clk``, slow (ns)
     - 0.637
     - 0.386
   * - Utilization
     - 49.8%
     - 53.2%
   * - Global route over the reserves (tracks)
     - 796
     - 1

The figures come from the sign-off command with its own extraction (``--only
slack,clocks`` on route-3). Port skew in shift and capture, where the limit is
1.5 ns, is 1.02 ns at the slow corner, from the busy flip-flop against the
core tree's port registers. The busy output keeps only 0.14 ns of setup slack,
and no change to the link tree was tried that would widen it.

.. code-block:: text

   PASS  slack        59 of 59 items passed
   PASS  clocks       24 of 24 items passed
   figures: period_ns=7.5 setup_slack_ns=0.14433 hold_slack_ns=0.042321
