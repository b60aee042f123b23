Global routing without overflow, and a shallow link tree
=========================================================

Runs route-4 to route-6 start from route-3 and change two things: the power
grid's via stacks under the TopMetal1 straps, and the clock tree of the link
domain. The RTL and the constraints are unchanged.

Global routing overflow
-----------------------

Route-3's global route ended two tracks over the reserve on two upright gcell
edges at x 691 to 698 um, y 677 to 691 um, which lie under the VSS strap of a
TopMetal1 pair (692.5 to 700.5 um). Every Metal1 rail met the 8 um strap with
a via stack as wide as the strap, 19 cuts of Via1 to Via4 and 9 of TopVia1, so
the stacks closed every upright Metal2 and Metal4 track under both straps of
each pair. The upright routes of the cells beneath had to leave through the
10 um gap between the two straps, and at this spot three of them met. Every
strap in the core has the same stacks, so the fix is made in the grid rather
than with a blockage at one spot. ``add_pdn_connect`` between Metal1 and
TopMetal1 now takes at most 6 cuts across, which keeps 5.7 um of each strap
open to upright routes on Metal2 to Metal4.

Run grt-1 moved only the link port registers (below) on route-3's grid and
ended three tracks over. Route-4, with the narrower stacks, ended with no edge
over its reserve, and Metal2 and Metal4 gained 5% and 6% of capacity. The
resistance of a rail's stack rises about three times, and the static drop
rose by about 1 mV. The whole sign-off run on route-4's layout (run check-4)
passed the grid, DRC (no marker, 863 rules with density) and LVS (25 of 25)
checks, and gave 9.46 mV on VDD and 6.88 mV on VSS at 105.4 mW, against
8.25 and 6.13 mV for route-3 and a limit of 19.2 mV.

The link clock tree
-------------------

The ``hit_busy`` output kept 0.144 ns of setup slack in route-3. Its flip-flop
is clocked about 1.3 ns after the ``hit_clk`` pad, and the output pad takes
3.7 ns into the 5 pF board load. The tree builder's link tree spans the core,
from the FIFO registers along the south edge to the link reset synchronizer in
the north, and clocked the link registers about 1.8 ns after the edge. The
busy flip-flop could not be clocked much earlier than that, because sign-off
holds each link port register within 0.5 ns of the mean clock arrival over
every link register.

Route-4 hung only the 19 port registers on a tree of their own. Sign-off then
failed port skew by 0.20 ns: the busy flop sat at 0.857 ns and the mean, which
takes every link register, at 1.557 ns. The post-tree script now rebuilds the
whole link tree. It removes the tree builder's 30 buffers under the link clock
mux and hangs the 117 sinks on a root buffer beside the mux, three branch
buffers and 18 leaf buffers, one for every eight sinks in each 200 um square.
A variant without the root buffer (run cts-1) put the mux itself on the three
long branch nets and raised the mean by 0.24 ns, so the root stays. The busy
flop stays on the mux output, behind delay buffers until it lies 0.5 ns or
less ahead of the mean by the placement estimate (route-6), which gives one
buffer. Route-5 used 0.4 ns and two buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
     - route-5
     - route-6
   * - Link mean clock arrival, slow (ns)
     - about 1.75
     - 1.557
     - 1.353
     - 1.361
   * - Busy flop clock arrival, slow (ns)
     - about 1.36
     - 0.857
     - 1.091
     - 1.007
   * - Port skew of ``hit_clk``, slow (ns, limit 0.5)
     - 0.386
     - 0.700 (fail)
     - 0.261
     - 0.353
   * - ``hit_busy`` output setup, slow (ns)
     - +0.144
     - not judged
     - +0.295
     - +0.352
   * - Hold, fast, every mode (ns)
     - +0.042
     - not judged
     - +0.035
     - +0.014
   * - Global route over the reserves (tracks)
     - 2
     - 0
     - 0
     - 0

The figures are the sign-off command's, with its own extraction: a whole run
on route-4 and ``--only slack,clocks`` on route-5 and route-6. Route-3's
arrivals are from the placement estimate. Route-6 is the layout that the
closure keeps.

.. code-block:: text

   route-4  FAIL  clocks  22 of 24 items passed
            fail port_skew/func/slow_1p08V_125C/hit_clk: 0.69989 ns (at most 0.5),
            u_core.u_receiver.busy_q$_DFF_PN1_/CLK at 0.8571, mean 1.557
   route-6  PASS  slack   59 of 59 items passed
            PASS  clocks  24 of 24 items passed
            figures: period_ns=7.5 setup_slack_ns=0.35236 hold_slack_ns=0.014244
            port_skew/func/slow_1p08V_125C/hit_clk 0.35339 ns (at most 0.5),
            u_core.u_receiver.busy_q$_DFF_PN1_/CLK at 1.007, mean 1.361

Hold
----

The worst hold path of route-6 is the ``hit_data[10]`` input to its port
register at the fast corner, +0.014 ns, down from +0.042 ns, because the port
registers are now clocked about 0.4 ns earlier. Repair works with 0.1 ns of
margin on the estimated wires, and the long wire from the west pad is
estimated shorter than it is extracted. Hold buffers added by repair, by stage
and mode:

.. list-table::
   :header-rows: 1

   * - Stage, mode
     - route-3
     - route-6
   * - placement, func (ideal clocks)
     - 254
     - 258
   * - after the tree, func
     - 380
     - 420
   * - after the tree, shift
     - 185
     - 232
   * - after global routing, func
     - 117
     - 118
   * - after global routing, shift
     - 43
     - 52
   * - total
     - 979
     - 1,080

The earlier port registers need about 100 more hold buffers on their paths
into the FIFOs and along the scan chains.
