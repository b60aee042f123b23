The 150 MHz layout
==================

Release 2.0 lays the chip out at a core period of 6.667 ns. We started from
release 1.3's RTL, constraints and flow scripts with the period changed, the
supply feed drawn in the grid step and the scan enable's delay chain as the
last stage, and read the worst paths by class at each stage before going on.
No class failed at placement or after routing by the flow's own extraction,
but the sign-off command found the register read mux 0.079 ns short at
150 MHz. The cause was the flow's parasitic estimates, which left out sign-off's
via resistances and corner scaling of capacitance, so the fix went into the
flow's estimates and no RTL or floorplan change was needed. Runs grade-place-1
to grade-final-1 were made at commit 270de05 (the flow) with 8 threads, and the whole flow was run twice with the same DEFs at every stage
(``placed.def`` sha256 ffc1e2ed, ``routed.def`` dff84377), the second time
because a change to the flow's tool include reran it from the floorplan.

Synthesis and placement (run grade-place-1)
-------------------------------------------

Synthesis at 6.667 ns gave 32,522 cells, 8,458 of them registers, against
32,539 at 7.5 ns, and its estimate of the layout met the period with 3 ps to
spare. The supply feed step drew 36 ``VDD`` and 32 ``VSS`` straps from the
north and south pad busses, removed 8 ``VSS`` pad connections beside
``u_pad_vss_3`` and carried 30 TopMetal2 straps to the ring, as release 1.2's
ECO did. Repair after placement removed 2,015 buffers, inserted 1,654,
resized 6,840 cells and rebuilt 174 cones, and ended at +0.365 ns by its own
margin; hold repair inserted 276 buffers. Utilization at placement was 50.5%.

``make path-classes PATH_STAGE=place`` (slow corner, ideal clocks, placement
estimate), worst setup slack by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ns)
     - Routed (ns)
   * - SRAM read data (FIFO X)
     - +0.365
     - +0.219
   * - SRAM inputs (bank memory enable)
     - +0.603
     - +0.262
   * - Lanes, Y
     - +0.558
     - +0.327
   * - Registers and SPI
     - +0.538
     - +0.337
   * - Vote generators, Y
     - +0.584
     - +0.370
   * - Ports (``hit_busy``)
     - +1.357
     - +0.539
   * - Banks, X
     - +0.793
     - +0.612
   * - Lanes, X
     - +0.563
     - +0.659
   * - Peak finders, Y
     - +0.741
     - +0.695

Every class met at placement, so the run went on to the clock tree.

Clock tree and routing (run grade-route-1)
------------------------------------------

After the tree the placement estimate gave -0.54 ns, all of it on three
``hit_data`` inputs of the link domain, whose 10 ns period does not change
with the grade; the core classes kept +0.212 ns and more. Global routing
ended with one track of overflow on one edge and detailed routing with no
violation. ``make layout-timing`` on the routed DEF, extracted as sign-off
extracts it, and ``make path-classes PATH_STAGE=routed``:

.. code-block:: text

   routed: corner slow  worst slack max 0.22  worst slack min 0.19  tns max 0.00
   routed: corner fast  worst slack max 3.41  worst slack min 0.07  tns max 0.00
   CLASS setup sram read data  worst 0.219 ns, 0 failing,
         u_core.u_fifo_x.u_sram.u_macro/B_DOUT[1] -> u_core.u_fifo_x.u_sram.read_data_q[1]$_DFF_P_/D
   CLASS hold port  worst 0.123 ns, 0 failing (shift, fast),
         hit_data[10] -> u_core.u_receiver.link_data[10]$_DFF_PN0_/D

The FIFO read is the closest class, as the specification expected (Timing
budgets, 150 MHz grade), with 0.219 ns of the 0.518 ns that the Liberty
tables leave. The routed table above gives the other classes.

Scan enable chain (run grade-final-1)
-------------------------------------

``make final`` grows the chain at the root of ``scan_en`` until its hold at
every sink in ``capture`` reaches 0.25 ns at the slow and fast corners, on
each trial routed and extracted:

.. list-table::
   :header-rows: 1

   * - Delay cells
     - Worst hold, slow (ns)
     - Worst hold, fast (ns)
     - Taken
   * - 3
     - -0.098
     - -0.166
     - no
   * - 4
     - +0.436
     - +0.066
     - no
   * - 5
     - +0.968
     - +0.297
     - yes

The chain stands in ``ROW_416_2`` at y 1924.02 um, from x 1066.08 to
1091.52 um, 37 um from the pad's pin, where 8 decap cells made way and 2 fill
cells close the gaps. The script changed no other cell. The final layout
reaches 52.24% utilization (``make utilization``: 42,804 standard cells,
0.8578 mm2, and 12 SRAMs, 0.7517 mm2, in the 3.081 mm2 core), against 52.3%
for release 1.3.

``make clock-report`` on the final DEF passed 10 of 10 runs: insertion
2.781 ns slow, 1.856 typical, 1.312 fast, skew 0.270, 0.199 and 0.150 ns
(3.123 and 0.297 ns by the tree's estimate), worst gate enable setup
+1.600 ns routed and hold +0.340 ns (fast). Each SRAM's functional and BIST
read clock pins arrive together (0.000 ns apart), and the latest macro comes
0.042 ns after its earliest read register (FIFO X, slow), within the 0.1 ns
that the report allows.

Sign-off extraction (runs grade-signoff-1 and grade-rc-1)
---------------------------------------------------------

Run grade-signoff-1 ran the sign-off command on this layout under both
configurations (commits c104ce3 and 61058e0, 6 jobs each). At 133.3 MHz
slack passed 59 of 59 items (func setup +1.738 ns slow by the timing report,
test-mode hold +0.062 ns fast). At 150 MHz slack failed two items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.078964 ns (at least 0),
        u_core.u_regs.command_addr[1]$_DFF_PN0_/Q to u_core.u_regs.ack_read_data_q[10]$_DFF_PN0_/D;
        4 of 17914 endpoints miss, by 0.1637 ns in all
   fail setup/bist/slow_1p08V_125C: -0.078964 ns (the same path)

The run was stopped after its routing check (``top_layer`` failing as before,
a tool row) and before DRC, LVS and the drop, since the layout had to change.
Its first start under the 150 MHz configuration also failed the power check:
the bench ran the virus at design.json's 7.5 ns, and func signs off at
6.667 ns. The 150 MHz configuration now reads ``design_150.json`` (commit
61058e0), and the bench then passed 16 of 16 runs at 6.667 ns. The virus met
its definition with ``hit_busy`` high on 0.507 of the link edges (threshold
0.50; 0.563 at 7.5 ns), a FIFO fill of 251 words (240) and a vote share of
0.655 (0.60).

Timing the layout on the sign-off command's own slow SPEF reproduced
-0.079 ns, and on the flow's extraction +0.336 ns. The SPEFs differ in two
ways. Sign-off sets the cut resistances to 20 ohm on Via1 to Via4, 4 and
2.2 ohm on TopVia1 and TopVia2 and 22 ohm on Cont, ten times the kit's
estimate, and it scales capacitance by 1.12 at the slow corner and by 0.88 at
the fast one (``*C_UNIT 1.12 PF``). The read mux ends in a chain of
single-strength NAND4, NOR4 and OR4 cells on nets up to 60 fF, which the
flow left unrepaired because its estimate gave them 0.34 ns to spare.

``flow/layer_rc.tcl`` now gives every stage of the flow sign-off's values,
per corner, and the final stage extracts with the same cut resistances and
times scaled copies (commits ffdb690 to 45cce1e). The layout was made again in
a fresh clone (run grade-rc-1, 8 threads). Repair did more (after placement
1,904 buffers inserted and 7,827 cells resized, against 1,654 and 6,840), and
the final layout reaches 52.60% utilization (43,687 standard cells,
0.8689 mm2). The chain needed one cell less: 3 cells gave +0.313 ns slow and
+0.103 ns fast, 4 cells +0.846 and +0.334 ns, so 4 were taken (``ROW_416_2``,
x 1063.68 to 1084.80 um, 32 um from the pin). Two faults of the stage were
found and mended on the way: a fill cell named after a cell that made way was
counted as a changed cell, and a window could run past the end of its row
segment.

Worst slack of run grade-rc-1 by class, timed on the final stage's scaled
extraction (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner, period
     - Setup
     - Hold
   * - func, slow, 6.667
     - +0.338 (FIFO X read data); +0.506 read mux; +0.515 ``hit_busy``
     - +0.145 (FIFO X write data)
   * - func, fast, 6.667
     - +3.559 (``hit_busy``)
     - +0.023 (FIFO X write data, ``link_data[2]`` to ``A_DIN[2]``)
   * - shift and capture, slow
     - +3.167 (``rst_n`` bound)
     - +0.145
   * - shift and capture, fast
     - +7.228
     - +0.023 (as in func)
   * - func, slow, 7.5
     - +0.515 (``hit_busy``); +1.171 FIFO X read data
     - +0.145

The release run (``runs/release_run_2_0.rst``) gives the sign-off command's
figures for this layout.

Fast hold of hit_valid (analysis hv-1)
--------------------------------------

Release 1.3 held ``hit_valid`` by 6 ps at the fast corner in shift and
capture. We timed release 1.3's routed database in one fast-corner session
each way, under the shift constraints:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Pad output net
     - First hold cell
     - Hold slack
   * - Global-route estimate, kit's values (as the flow repaired)
     - 0.28 pF
     - 0.75 ns
     - +0.477 ns
   * - Global-route estimate, sign-off's values (``flow/layer_rc.tcl``)
     - 0.24 pF
     - 0.73 ns
     - +0.400 ns
   * - Sign-off's extraction of the routed layout
     - 0.12 pF
     - 0.33 ns
     - +0.008 ns

The global route of the net from the west pad to the first hold cell is
about twice as long as its detailed route, so the slow input edge into the
delay cell made the estimate 0.4 ns too generous, and the hold repair, which
aims at 0.1 ns, left the path alone. Sign-off's parasitic values do not
change that. In release 2.0's layouts the setup repair put a buffer on that
net (``rebuffer8139`` in grade-final-1, ``rebuffer8437`` in grade-rc-1), and
the path holds by +0.129 ns (grade-final-1, on sign-off's SPEF) and +0.229 ns
(grade-rc-1, on the final stage's scaled extraction), so the 6 ps does not
recur; but
the cause stays, and a hold repair on the extracted, routed layout is what
would remove it. It is listed as open.
