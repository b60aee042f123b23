IR drop sign-off
================

The core takes its supply from six VDD and six VSS pads, two on the north and
south sides and one on the east and west sides for each rail (Specification,
Pads). From the bond pads the current runs through the pad cells into the
10 um core ring on TopMetal1 and TopMetal2, and through the strap mesh and the
Metal1 rails to the cells. The static drop limit is 2% of 1.2 V (24 mV) at
1.25 times the virus power, fed from those twelve pads alone, which is 1.6%
(19.2 mV) at the virus power (Specification, Power). For this record a hot
spot must also keep a quarter of the limit as margin, so it may reach 18 mV at
1.25 times the power.

Every figure here is from run gate-5b, the sign-off command on the layout of
release 1.1 (run gate-5): its IR folder (node voltages, wire currents, log and
the script it ran) and the final DEF. ``make ir-record`` printed them all and
wrote the tables below (``build/measure/ir_record.rst``), and ``make ir-maps``
drew the maps::

   make ir-record IR_DIR=<gate-5b>/ir IR_DEF=build/flow/results/ihp-sg13g2/partridge/base/6_final.def
   make ir-maps IR_DIR=<gate-5b>/ir

The release run (release-1.1) gave these tables and maps again byte for byte.
Release 1.0's record is in this file at commit f902bfe.

Drop at the virus power
-----------------------

The sign-off run gives every instance its own power under the virus workload
at the typical corner, 65.0 mW for the core with the pads left out (release
1.0: 99.3 mW), and solves each rail as a resistive network with ideal sources
on the bond pads. The worst drop is 6.35 mV on VDD and 4.74 mV on VSS
(release 1.0: 9.36 and 7.07 mV). The network is linear and its sources are
ideal, so the drop scales with the load current. Solved again with every
instance at 1.25 times its sign-off power (``flow/ir_solve.tcl`` in OpenROAD,
the solver the sign-off command uses, on the final DEF with the same six
sources), the rails give 7.93 and 5.93 mV, within 0.01% of the scaled
figures, which is 33% and 25% of the 24 mV limit. The grid is that of release
1.0; only the load fell, by the clock gates.

.. figure:: ir_vdd.png

   VDD drop under the virus (run gate-5b), colour scale up to 19.2 mV.
   Feed pads in magenta, worst point ringed, SRAMs and core outlined.

.. figure:: ir_vss.png

   VSS drop under the virus (run gate-5b), drawn the same way.

Feed points and hot spots
-------------------------

A pad's current is the sum of the wire currents that cross the edge of its
bond pad in the sign-off current file. The six sum to 54.16 mA on each rail,
against 54.17 mA for the core power over 1.2 V. The load is as uneven as in
release 1.0: the west pads carry 38% of VDD and 50% of VSS, and
``u_pad_vss_0`` alone carries 26.9 mA, while ``u_pad_vss_2`` carries 0.5 mA.

We expected the worst drop in the channels beside the SRAMs, where the Metal1
rails stop at the halos, and along the ``core_clk`` trunk from the pad in the
southwest corner. The cells within 60 um of each SRAM keep 67% to 74% of the
limit at 1.25 times the power, and the trunk's first levels 70% to 85%, so
every hot spot keeps well over the quarter asked for. The link's test-clock
delay cell, which stands beside the link clock mux, is listed with level 0,
since the pad drives it directly.

Worst drop per rail
~~~~~~~~~~~~~~~~~~~

list-table::
~~~~~~~~~~~~
   :header-rows: 1

   * - Rail
     - Power (mW)
     - Drop (mV)
     - x1.25, linear (mV)
     - x1.25, solver (mV)
     - Of limit
     - Place (um)
     - Verdict
   * - VDD
     - 65.0
     - 6.35
     - 7.93
     - 7.93
     - 33%
     - (1490, 725)
     - pass
   * - VSS
     - 65.0
     - 4.74
     - 5.93
     - 5.93
     - 25%
     - (1625, 767)
     - pass

Feed points of VDD
~~~~~~~~~~~~~~~~~~

list-table::
~~~~~~~~~~~~
   :header-rows: 1

   * - Pad
     - Cell
     - Side
     - Source (um)
     - Current (mA)
     - Share
   * - u_pad_vdd_5
     - sg13g2_IOPadVdd
     - north
     - TopMetal2 (1742, 2140) to (1812, 2210)
     - 5.3
     - 9.8%
   * - u_pad_vdd_4
     - sg13g2_IOPadVdd
     - north
     - TopMetal2 (536, 2140) to (606, 2210)
     - 7.0
     - 13.0%
   * - u_pad_vdd_3
     - sg13g2_IOPadVdd
     - east
     - TopMetal2 (2510, 668) to (2580, 738)
     - 13.9
     - 25.6%
   * - u_pad_vdd_2
     - sg13g2_IOPadVdd
     - south
     - TopMetal2 (1981, 70) to (2051, 140)
     - 3.2
     - 5.9%
   * - u_pad_vdd_1
     - sg13g2_IOPadVdd
     - south
     - TopMetal2 (599, 70) to (669, 140)
     - 4.2
     - 7.8%
   * - u_pad_vdd_0
     - sg13g2_IOPadVdd
     - west
     - TopMetal2 (70, 623) to (140, 693)
     - 20.6
     - 38.0%

Feed points of VSS
~~~~~~~~~~~~~~~~~~

list-table::
~~~~~~~~~~~~
   :header-rows: 1

   * - Pad
     - Cell
     - Side
     - Source (um)
     - Current (mA)
     - Share
   * - u_pad_vss_5
     - sg13g2_IOPadVss
     - north
     - TopMetal2 (2044, 2140) to (2114, 2210)
     - 7.8
     - 14.4%
   * - u_pad_vss_4
     - sg13g2_IOPadVss
     - north
     - TopMetal2 (1139, 2140) to (1209, 2210)
     - 2.0
     - 3.6%
   * - u_pad_vss_3
     - sg13g2_IOPadVss
     - east
     - TopMetal2 (2510, 340) to (2580, 410)
     - 14.2
     - 26.2%
   * - u_pad_vss_2
     - sg13g2_IOPadVss
     - south
     - TopMetal2 (2232, 70) to (2302, 140)
     - 0.5
     - 0.9%
   * - u_pad_vss_1
     - sg13g2_IOPadVss
     - south
     - TopMetal2 (1353, 70) to (1423, 140)
     - 2.9
     - 5.3%
   * - u_pad_vss_0
     - sg13g2_IOPadVss
     - west
     - TopMetal2 (70, 1394) to (140, 1464)
     - 26.9
     - 49.6%

Worst 20 instances on VDD
~~~~~~~~~~~~~~~~~~~~~~~~~

list-table::
~~~~~~~~~~~~
   :header-rows: 1

   * - Rank
     - Instance
     - Cell
     - Place (um)
     - Drop (mV)
     - x1.25 (mV)
   * - 1
     - ``_34557_``
     - sg13g2_a22oi_1
     - (1493, 725)
     - 6.35
     - 7.93
   * - 2
     - ``_34565_``
     - sg13g2_nand2_1
     - (1521, 725)
     - 6.35
     - 7.93
   * - 3
     - ``_34756_``
     - sg13g2_nand2_1
     - (1517, 725)
     - 6.35
     - 7.93
   * - 4
     - ``_34758_``
     - sg13g2_nand2_1
     - (1519, 725)
     - 6.35
     - 7.93
   * - 5
     - ``clkbuf_leaf_88__00662_``
     - sg13g2_buf_2
     - (1514, 725)
     - 6.35
     - 7.93
   * - 6
     - ``u_core.u_gen_y.current_hit[12]$_DFFE_PN0P_``
     - sg13g2_sdfrbpq_1
     - (1515, 726)
     - 6.35
     - 7.93
   * - 7
     - ``u_core.u_gen_y.current_hit[13]$_DFFE_PN0P_``
     - sg13g2_sdfrbpq_1
     - (1504, 725)
     - 6.35
     - 7.93
   * - 8
     - ``u_core.u_gen_y.next_hit[11]$_DFFE_PN0P_``
     - sg13g2_sdfrbpq_1
     - (1497, 726)
     - 6.35
     - 7.93
   * - 9
     - ``_34566_``
     - sg13g2_nand2_1
     - (1523, 725)
     - 6.35
     - 7.93
   * - 10
     - ``_34558_``
     - sg13g2_o21ai_1
     - (1487, 725)
     - 6.34
     - 7.93
   * - 11
     - ``_34763_``
     - sg13g2_o21ai_1
     - (1528, 725)
     - 6.34
     - 7.93
   * - 12
     - ``_34764_``
     - sg13g2_o21ai_1
     - (1525, 725)
     - 6.34
     - 7.93
   * - 13
     - ``_34791_``
     - sg13g2_nand2b_1
     - (1487, 726)
     - 6.34
     - 7.93
   * - 14
     - ``u_core.u_gen_y.current_hit[15]$_DFFE_PN0P_``
     - sg13g2_sdfrbpq_1
     - (1531, 726)
     - 6.34
     - 7.93
   * - 15
     - ``_34787_``
     - sg13g2_nand2_1
     - (1484, 726)
     - 6.33
     - 7.92
   * - 16
     - ``rebuffer8456``
     - sg13g2_inv_1
     - (1485, 725)
     - 6.33
     - 7.92
   * - 17
     - ``clkbuf_8_0__f__00662_``
     - sg13g2_buf_16
     - (1810, 772)
     - 6.33
     - 7.91
   * - 18
     - ``fanout4124``
     - sg13g2_buf_1
     - (1817, 771)
     - 6.33
     - 7.91
   * - 19
     - ``u_core.g_bank_y[2].u_bank.d_layer[0]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1818, 771)
     - 6.33
     - 7.91
   * - 20
     - ``clkbuf_0__00668_``
     - sg13g2_inv_2
     - (1827, 771)
     - 6.33
     - 7.91

Worst 20 instances on VSS
~~~~~~~~~~~~~~~~~~~~~~~~~

list-table::
~~~~~~~~~~~~
   :header-rows: 1

   * - Rank
     - Instance
     - Cell
     - Place (um)
     - Drop (mV)
     - x1.25 (mV)
   * - 1
     - ``clkbuf_leaf_10__00662_``
     - sg13g2_buf_16
     - (1628, 768)
     - 4.74
     - 5.93
   * - 2
     - ``_24770_``
     - sg13g2_or2_1
     - (1636, 768)
     - 4.74
     - 5.93
   * - 3
     - ``_24767_``
     - sg13g2_nor2b_1
     - (1638, 768)
     - 4.71
     - 5.89
   * - 4
     - ``_24980_``
     - sg13g2_xnor2_1
     - (1673, 654)
     - 4.71
     - 5.89
   * - 5
     - ``clkbuf_leaf_1__00666_``
     - sg13g2_inv_4
     - (1648, 654)
     - 4.71
     - 5.89
   * - 6
     - ``clkbuf_leaf_6__00679_``
     - sg13g2_inv_4
     - (1668, 654)
     - 4.71
     - 5.89
   * - 7
     - ``load_slew7731``
     - sg13g2_buf_2
     - (1665, 654)
     - 4.71
     - 5.89
   * - 8
     - ``max_cap2840``
     - sg13g2_buf_1
     - (1650, 654)
     - 4.71
     - 5.89
   * - 9
     - ``u_core.g_lane_y[1].u_lane.first_layer[0]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1655, 654)
     - 4.71
     - 5.89
   * - 10
     - ``u_core.g_lane_y[1].u_lane.vote_slope[2]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1667, 654)
     - 4.71
     - 5.89
   * - 11
     - ``u_core.g_lane_y[1].u_lane.vote_slope[3]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1639, 654)
     - 4.71
     - 5.89
   * - 12
     - ``u_core.g_lane_y[2].u_lane.u_vote_gate.u_gate``
     - sg13g2_slgcp_1
     - (1655, 654)
     - 4.71
     - 5.89
   * - 13
     - ``fanout4200``
     - sg13g2_buf_1
     - (1626, 654)
     - 4.71
     - 5.89
   * - 14
     - ``clkbuf_0__00667_``
     - sg13g2_inv_4
     - (1620, 654)
     - 4.71
     - 5.88
   * - 15
     - ``fanout12914``
     - sg13g2_buf_1
     - (1616, 654)
     - 4.71
     - 5.88
   * - 16
     - ``u_core.g_lane_y[1].u_lane.vote_bin[0]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1617, 654)
     - 4.71
     - 5.88
   * - 17
     - ``max_cap2829``
     - sg13g2_buf_1
     - (1640, 767)
     - 4.70
     - 5.88
   * - 18
     - ``clkbuf_leaf_1__00667_``
     - sg13g2_inv_4
     - (1607, 654)
     - 4.70
     - 5.88
   * - 19
     - ``u_core.g_lane_y[0].u_lane.vote_bin[0]$_DFF_PN0_``
     - sg13g2_sdfrbpq_2
     - (1607, 654)
     - 4.70
     - 5.88
   * - 20
     - ``clkbuf_leaf_5__00679_``
     - sg13g2_inv_4
     - (1582, 654)
     - 4.70
     - 5.88

Cells within 60 um of each SRAM, worst drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

list-table::
~~~~~~~~~~~~
   :header-rows: 1

   * - SRAM
     - VDD (mV)
     - x1.25
     - VSS (mV)
     - x1.25
     - Margin
   * - ``g_bank_x[0].u_bank``
     - 5.50
     - 6.87
     - 4.19
     - 5.24
     - 71%, pass
   * - ``g_bank_x[1].u_bank``
     - 5.70
     - 7.12
     - 4.45
     - 5.57
     - 70%, pass
   * - ``g_bank_x[2].u_bank``
     - 6.11
     - 7.64
     - 4.04
     - 5.05
     - 68%, pass
   * - ``g_bank_x[3].u_bank``
     - 6.05
     - 7.56
     - 4.35
     - 5.44
     - 68%, pass
   * - ``g_bank_y[0].u_bank``
     - 6.33
     - 7.91
     - 4.74
     - 5.93
     - 67%, pass
   * - ``g_bank_y[1].u_bank``
     - 6.33
     - 7.91
     - 4.55
     - 5.69
     - 67%, pass
   * - ``g_bank_y[2].u_bank``
     - 6.01
     - 7.52
     - 4.55
     - 5.69
     - 69%, pass
   * - ``g_bank_y[3].u_bank``
     - 5.90
     - 7.38
     - 4.52
     - 5.65
     - 69%, pass
   * - ``u_fifo_x``
     - 5.30
     - 6.62
     - 4.28
     - 5.35
     - 72%, pass
   * - ``u_fifo_y``
     - 5.58
     - 6.98
     - 4.32
     - 5.40
     - 71%, pass
   * - ``u_list_x``
     - 5.00
     - 6.25
     - 3.67
     - 4.59
     - 74%, pass
   * - ``u_list_y``
     - 5.09
     - 6.37
     - 3.71
     - 4.64
     - 73%, pass

Clock trunk from the core_clk pad, levels 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

list-table::
~~~~~~~~~~~~
   :header-rows: 1

   * - Level
     - Buffer
     - Cell
     - Place (um)
     - VDD (mV)
     - VSS (mV)
     - Worst x1.25
     - Margin
   * - 0
     - ``clkbuf_0__00662_``
     - sg13g2_inv_8
     - (353, 370)
     - 2.13
     - 2.87
     - 3.59
     - 85%, pass
   * - 0
     - ``link_test_delay10536``
     - sg13g2_dlygate4sd3_1
     - (976, 545)
     - 5.02
     - 4.19
     - 6.28
     - 74%, pass
   * - 1
     - ``clkbuf_2_0_0__00662_``
     - sg13g2_inv_16
     - (672, 583)
     - 3.99
     - 3.80
     - 4.99
     - 79%, pass
   * - 2
     - ``clkbuf_3_0__f__00662_``
     - sg13g2_inv_16
     - (948, 1051)
     - 5.83
     - 4.23
     - 7.28
     - 70%, pass
   * - 3
     - ``clkbuf_leaf_0__00662_``
     - sg13g2_inv_16
     - (1318, 1436)
     - 5.51
     - 3.71
     - 6.88
     - 71%, pass
