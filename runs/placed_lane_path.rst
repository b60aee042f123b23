Placed timing: the lane's first stage
=====================================

The first placement of the full chip (run place-1, commit 5f835a8) missed the
core clock by 1.69 ns at the slow corner, with 256 failing endpoints. Nearly
all were the first-stage registers of the vote lanes and the queue entries of
the Y banks:

.. code-block:: text

   u_core.g_lane_x[1].u_lane.first_low[12]  required 6.90  arrival 8.58  slack -1.69
   u_core.g_bank_y[1].u_bank.queue[94]      required 6.88  arrival 8.05  slack -1.17

The lane path started at the generator's ``active`` register, which selects
the hit from the current, next or FIFO word. The selected layer then drove the
32-entry height lookup, and the first multiply stage added two partial
products in two carry-propagate adders of 14 and 16 bits. About 2 ns of the
path was weak drivers with large loads that the placement stage had not sized,
and about 2.8 ns was the adders.

We made two changes. In the RTL (commit 58a2ef6) the generator looks the
height up as a word arrives from the FIFO and keeps it with the hit, so the
lane sees either a register or one lookup, and the first multiply stage
leaves a sum and a carry word from two carry-save levels. The second stage
adds them to the strip with one more carry-save level and one adder. A random
comparison of the old and new lanes, 400,000 inputs for each of three lanes,
found no difference. In the flow, the placement stage now ends with timing
repair on the legal placement, before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - place-1
     - first placement
     - -1.69
     - -172.6
     - -0.58
   * - place-1r
     - timing repair after placement
     - +0.62
     - 0
     - +0.03
   * - place-2
     - carry-save first stage, height kept with the hit, timing repair
     - +0.74
     - 0
     - +0.07

The queue paths of the banks were fixed by repair alone. The hold figures at
placement use ideal clocks and say little until the tree is built. Not yet
checked: the fast corner, and the same paths after the clock tree and routing.
