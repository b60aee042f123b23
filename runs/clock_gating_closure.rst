Layout closure with clock gates
===============================

The gated RTL of commit 77aa2e1 went through the release 1.0 flow unchanged
(run gate-1), and four more runs closed it (gate-2 to gate-5, commit
5db98aa). Each run rebuilt the layout from placement, and each was judged by
``signoff run --only slack,clocks`` on its routed layout, with its own output
folder. Synthesis gave 32,571 cells against 36,621 in release 1.0, since the
gates took over the load enables of 7,392 flip-flops.

Clock tree and the link clock mux (gate-1)
------------------------------------------

The tree builder balances every register through the gates, so a gated
register waits for the gate and one more level of buffers below it, because
the gate's single drive cannot feed the leaves. The tree went from 12 to 16
levels, and its latency from 1.78 to 2.41 ns to 2.28 to 3.04 ns (placement
estimate at the slow corner):

.. code-block:: text

   [INFO CTS-0017]     Max level of the clock tree: 16.
   [INFO CTS-0901]  Latency 2284.2 - 3036.9 ps, skew 752.7 ps, largest slew at a register 84.8 ps
   hit_busy clock at 2.067 ns after 3 buffers, link registers at 2.531 ns on average

Independently, the placer took the link clock mux from (961, 582) to
(973, 1433) um, 850 um north of the receiver, towards the middle of all the
link registers with the FIFO write sides and the link reset. The ``hit_busy``
output then missed by 0.746 ns after the tree. The mux now goes to the middle
of the receiver's registers after global placement (gate-2), which put the
busy flop back at 1.03 ns.

Gates beside their groups (gate-3)
----------------------------------

In gate-2 the placer had pulled the gates towards their enable logic, which a
peak finder shares among nine gates. Half the gates stood within 14 um of
the middle of their registers, but the peak finders' line-buffer gates stood
300 to 411 um away, so the subtrees below them, which are gated too, ran
across the finder. Each gate now goes to the middle of the registers it
clocks after global placement. The tree's latency did not change with it.

Trunk and test clocks (gate-4, gate-5)
--------------------------------------

Port skew in the test modes failed in gate-2 and gate-3. In shift and capture
every register takes ``core_clk``, and sign-off holds the port registers
within 1.5 ns of their mean. The link registers take it from the pad through
their own shallow tree, and the seed divider is clocked early on purpose, so
both lay about 1 ns after the edge against a mean of 2.5 to 2.9 ns.

The deeper tree was the cause, so the trunk was taken first. Trials of the
tree builder alone on the placement of gate-3 gave these mean register
arrivals (placement estimate, slow):

.. list-table::
   :header-rows: 1

   * - Tree builder setting
     - Mean register arrival (ns)
   * - as release 1.0
     - 3.136
   * - slew aim at the registers 0.2 ns
     - 3.478
   * - leaf clusters at most 60 um across, buffers 500 um apart
     - 3.072
   * - trunk buffers up to 400 / 500 / 600 / 700 / 800 / 1000 um apart
     - 3.033 / 2.659 / 2.871 / 2.676 / 2.663 / 3.336

Spacing trunk buffers up to 800 um apart keeps the slew at the registers
(102 ps by the estimate) and gives 2.66 ns. The builder's result moves by up
to 0.2 ns between neighbouring settings, so this is where the trials settle,
not an optimum. The link's test clock now comes from the pad through one
delay cell (gate-4). The divider flop gets buffers of about 0.1 ns until it
lies 1.3 ns or less ahead of the mean of the core's registers, four in
gate-5, and the seed port registers move with it, so the seed port keeps its
timing to ``seed_clk``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, worst (ns)
     - Hold, worst (ns)
     - Port skew, shift (ns, 1.5 at most)
     - Port skew, ``hit_clk`` (ns, 0.5 at most)
     - Verdict of slack and clocks
   * - release-1.0
     - +0.352 (``hit_busy``)
     - +0.014
     - 
     - 0.353
     - pass
   * - gate-1
     - -0.746 after the tree (``hit_busy``)
     - 
     - 
     - 
     - judged at the tree
   * - gate-2
     - +0.494 (``hit_busy``)
     - -0.024 (``hit_valid``, shift fast)
     - 1.542 (divider)
     - 0.349
     - fail
   * - gate-3
     - +0.433
     - -0.043 (``hit_valid``)
     - 1.883 (busy flop, 15 of 58 over)
     - 
     - fail
   * - gate-4
     - +0.391 (``hit_busy``)
     - +0.007
     - 1.594 (divider)
     - 
     - slack pass, clocks fail
   * - gate-5
     - +0.441 (``hit_busy``); +0.621 elsewhere
     - +0.006 (``hit_valid``, shift fast)
     - 1.211
     - 0.356
     - pass, 59 of 59 and 24 of 24

In gate-5 the whole sign-off command but DRC and LVS passed too, with the
routing check open on its ``top_layer`` tool row alone (run gate-5b). The
clock report of gate-5 gives 2.846 ns insertion and 0.274 ns skew at the slow
corner, routed (release 1.0: 2.629 and 0.247), and the worst gate enable
slacks are +2.465 ns for setup and +0.354 ns for hold. The flow inserted
1,073 hold buffers (release 1.0: 1,100).

Left open
---------

- Hold at the fast corner keeps only 6 ps on the ``hit_valid`` input in
  shift and capture. The router's hold repair aims at 0.1 ns but sees a
  shorter wire from the west pad than extraction does.
- The delay cell of the link's test clock and the divider's buffers are
  sized from the placement estimate, so a placement that moves the link or
  the seed port may need them again.
- The trunk setting was chosen from six trials of one placement.
