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

Every figure here is from run release-1.0, commit f902bfe, layout of route-6:
the sign-off command's IR folder (node voltages, wire currents, log and the
script it ran) and the final DEF. ``make ir-record`` prints them all, and
``make ir-maps`` draws the maps. Both take ``IR_DIR=`` and ``IR_DEF=``, so the
record can be made again for another layout.

Drop at the virus power
-----------------------

The sign-off run gives every instance its own power under the virus workload
at the typical corner, 99.3 mW for the core with the pads left out, and solves
each rail as a resistive network with ideal sources on the bond pads.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop (mV)
     - Place (um)
     - At 1.25 times, linear (mV)
     - At 1.25 times, solved (mV)
     - Share of 24 mV
   * - VDD
     - 9.36
     - (1506, 1149)
     - 11.70
     - 11.70
     - 49%
   * - VSS
     - 7.07
     - (1739, 1198)
     - 8.84
     - 8.84
     - 37%

The network is linear and its sources are ideal, so the drop scales with the
load current. To check this once, we solved both rails again with every
instance at 1.25 times its sign-off power (``flow/ir_solve.tcl`` in OpenROAD,
the solver the sign-off command uses, on the final DEF with the same six
sources). The solved figures match the scaled ones to 0.01% (VDD 1.00002,
VSS 1.00006). Both rails pass with 51% and 63% of the limit to spare.

Route-6 keeps each rail's via stack under a TopMetal1 strap to 6 cuts across,
so that the straps leave upright tracks open to the router
(``link_tree_closure.rst``). A stack now has about three times the resistance,
and the drop rose by about 1 mV against route-3, which gave 8.25 mV on VDD and
6.13 mV on VSS. VDD rose by 1.11 mV and VSS by 0.94 mV. The worst VSS point
stayed below ``g_bank_y[2]``, and the worst VDD point moved from the row above
``g_bank_x[3]`` to the channel below ``g_bank_y[2]`` (Hot spots).

.. figure:: ir_vdd.png

   VDD drop under the virus (run release-1.0), colour scale up to 19.2 mV.
   Feed pads in magenta, worst point ringed, SRAMs and core outlined.

.. figure:: ir_vss.png

   VSS drop under the virus (run release-1.0), drawn the same way.

Feed points
-----------

The sign-off script names six sources for each rail, each a 70 x 70 um box on
TopMetal2 that is exactly the bond pad of one of the rail's supply pads
(``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss``). No other pad, port or strap
feeds the grid. A pad's current is the sum of the wire currents that cross
the edge of its bond pad in the sign-off current file. The six sum to
82.76 mA on each rail, against 82.75 mA for the core power over 1.2 V.

.. list-table::
   :header-rows: 1

   * - Side
     - VDD pad
     - Current (mA)
     - Share
     - VSS pad
     - Current (mA)
     - Share
   * - West
     - ``u_pad_vdd_0``
     - 31.0
     - 37.4%
     - ``u_pad_vss_0``
     - 41.2
     - 49.8%
   * - South
     - ``u_pad_vdd_1``
     - 6.3
     - 7.7%
     - ``u_pad_vss_1``
     - 4.2
     - 5.1%
   * - South
     - ``u_pad_vdd_2``
     - 4.8
     - 5.8%
     - ``u_pad_vss_2``
     - 0.7
     - 0.9%
   * - East
     - ``u_pad_vdd_3``
     - 20.7
     - 25.0%
     - ``u_pad_vss_3``
     - 20.9
     - 25.3%
   * - North
     - ``u_pad_vdd_4``
     - 11.4
     - 13.8%
     - ``u_pad_vss_4``
     - 3.2
     - 3.9%
   * - North
     - ``u_pad_vdd_5``
     - 8.5
     - 10.3%
     - ``u_pad_vss_5``
     - 12.5
     - 15.1%

The load is far from even. The west and east pads carry 62% of VDD and 75% of
VSS, and ``u_pad_vss_0`` alone carries 41.2 mA, more than twice the 18 mA a
pad of the specification's estimate, while ``u_pad_vss_2`` carries 0.7 mA.
Against route-3 no pad's current changed by more than 1.6 mA. The east VDD
pad lost the most (1.6 mA) and the west VDD pad gained 1.3 mA.

Hot spots
---------

We expected the worst drop in the channels beside the SRAMs, where the Metal1
rails stop at the halos, and along the ``core_clk`` trunk, which runs from the
pad in the southwest corner to the middle of the core. The first table gives
the worst drop among the cells within 60 um of each SRAM (the 40 um halo and
about five rows beyond it), the second the buffers of the trunk, levels 0 to 3
below the pad.

.. list-table::
   :header-rows: 1

   * - SRAM
     - VDD (mV)
     - VSS (mV)
     - Worst at 1.25 times (mV)
     - Margin
   * - ``g_bank_x[0].u_bank``
     - 8.29
     - 5.90
     - 10.36
     - 57%
   * - ``g_bank_x[1].u_bank``
     - 8.93
     - 6.61
     - 11.17
     - 53%
   * - ``g_bank_x[2].u_bank``
     - 8.71
     - 5.77
     - 10.89
     - 55%
   * - ``g_bank_x[3].u_bank``
     - 9.03
     - 6.63
     - 11.28
     - 53%
   * - ``g_bank_y[0].u_bank``
     - 9.07
     - 6.69
     - 11.34
     - 53%
   * - ``g_bank_y[1].u_bank``
     - 8.97
     - 6.57
     - 11.22
     - 53%
   * - ``g_bank_y[2].u_bank``
     - 9.34
     - 7.07
     - 11.67
     - 51%
   * - ``g_bank_y[3].u_bank``
     - 8.92
     - 6.68
     - 11.15
     - 54%
   * - ``u_fifo_x``
     - 7.58
     - 5.97
     - 9.48
     - 61%
   * - ``u_fifo_y``
     - 8.02
     - 5.98
     - 10.02
     - 58%
   * - ``u_list_x``
     - 8.03
     - 5.73
     - 10.04
     - 58%
   * - ``u_list_y``
     - 8.35
     - 6.18
     - 10.43
     - 57%

.. list-table::
   :header-rows: 1

   * - Level
     - Buffer
     - Cell
     - Place (um)
     - VDD (mV)
     - VSS (mV)
     - Worst at 1.25 times (mV)
     - Margin
   * - 0
     - ``clkbuf_0__00655_``
     - ``sg13g2_buf_8``
     - (357, 370)
     - 3.40
     - 4.26
     - 5.33
     - 78%
   * - 1
     - ``clkbuf_2_0_0__00655_``
     - ``sg13g2_buf_16``
     - (554, 1006)
     - 8.19
     - 5.13
     - 10.23
     - 57%
   * - 2
     - ``clkbuf_3_0_0__00655_``
     - ``sg13g2_buf_16``
     - (1139, 1436)
     - 8.85
     - 5.73
     - 11.06
     - 54%
   * - 3
     - ``clkbuf_4_0_0__00655_``
     - ``sg13g2_buf_1``
     - (855, 1444)
     - 8.79
     - 5.58
     - 10.99
     - 54%
   * - 3
     - ``clkbuf_4_1__f__00655_``
     - ``sg13g2_buf_16``
     - (1271, 1195)
     - 9.03
     - 6.63
     - 11.29
     - 53%
   * - 3
     - ``clkbuf_4_2_0__00655_``
     - ``sg13g2_buf_16``
     - (1424, 1443)
     - 8.97
     - 6.32
     - 11.22
     - 53%

Both hot spots keep well over a quarter of the limit: at least 51% beside the
SRAMs and 53% along the trunk. The worst point of each rail lies in the
channel between the lower and the upper Y banks, under ``g_bank_y[2]``. The
worst VSS point is 57 um below that bank, inside its 60 um band, so the band's
7.07 mV is the rail's worst. The worst VDD point is 106 um below the bank and
outside every band, but the band of ``g_bank_y[2]`` comes within 0.02 mV of
it. On the trunk the level 1 buffer already sits in the channel above
``g_bank_x[0]``, and the worst is the level 3 buffer
``clkbuf_4_1__f__00655_``, 60 um below the east end of ``g_bank_x[3]``. Over
the whole ``core_clk`` tree (1,372 buffers) the worst figures are the same as
the design's, 9.36 mV on VDD (``clkbuf_leaf_178__00655_``, level 9) and
7.07 mV on VSS (``clkbuf_leaf_569__00655_``, level 10).

Worst instances
---------------

Only instances that draw current count here, so fill cells are left out. The
worst twenty of each rail lie along one cell row, as the maps show. At 1.25
times the power they reach 11.69 to 11.70 mV on VDD and 8.83 to 8.84 mV on
VSS.

.. list-table::
   :header-rows: 1

   * - Rank
     - VDD instance
     - Cell
     - Place (um)
     - Drop (mV)
     - VSS instance
     - Cell
     - Place (um)
     - Drop (mV)
   * - 1
     - ``clkbuf_leaf_178__00655_``
     - ``sg13g2_buf_4``
     - (1504, 1150)
     - 9.36
     - ``clkbuf_leaf_569__00655_``
     - ``sg13g2_buf_4``
     - (1739, 1198)
     - 7.07
   * - 2
     - ``_38675_``
     - ``sg13g2_nand2_1``
     - (1507, 1150)
     - 9.36
     - ``_30948_``
     - ``sg13g2_a22oi_1``
     - (1736, 1198)
     - 7.07
   * - 3
     - ``_38446_``
     - ``sg13g2_inv_1``
     - (1518, 1149)
     - 9.36
     - ``_30953_``
     - ``sg13g2_a22oi_1``
     - (1745, 1198)
     - 7.07
   * - 4
     - ``_38639_``
     - ``sg13g2_nor2b_1``
     - (1496, 1149)
     - 9.36
     - ``_30954_``
     - ``sg13g2_o21ai_1``
     - (1742, 1198)
     - 7.07
   * - 5
     - ``_38640_``
     - ``sg13g2_a21o_1``
     - (1494, 1150)
     - 9.36
     - ``_36151_``
     - ``sg13g2_inv_1``
     - (1750, 1198)
     - 7.07
   * - 6
     - ``_38660_``
     - ``sg13g2_nor2b_1``
     - (1516, 1149)
     - 9.36
     - ``_36154_``
     - ``sg13g2_nor3_1``
     - (1755, 1198)
     - 7.07
   * - 7
     - ``_38676_``
     - ``sg13g2_o21ai_1``
     - (1509, 1149)
     - 9.36
     - ``_36155_``
     - ``sg13g2_a21oi_1``
     - (1752, 1198)
     - 7.07
   * - 8
     - ``_41686_``
     - ``sg13g2_nor2_1``
     - (1526, 1149)
     - 9.36
     - ``_36156_``
     - ``sg13g2_o21ai_1``
     - (1757, 1198)
     - 7.07
   * - 9
     - ``u_core.u_regs.g_height[6].value_y[11]$_DFFE_PN0P_``
     - ``sg13g2_sdfrbpq_1``
     - (1501, 1149)
     - 9.36
     - ``_37896_``
     - ``sg13g2_inv_1``
     - (1749, 1198)
     - 7.07
   * - 10
     - ``u_core.u_regs.g_height[7].value_y[11]$_DFFE_PN0P_``
     - ``sg13g2_sdfrbpq_1``
     - (1519, 1150)
     - 9.36
     - ``_37901_``
     - ``sg13g2_a22oi_1``
     - (1766, 1198)
     - 7.07
   * - 11
     - ``_38683_``
     - ``sg13g2_inv_1``
     - (1536, 1149)
     - 9.36
     - ``load_slew7444``
     - ``sg13g2_buf_1``
     - (1747, 1198)
     - 7.07
   * - 12
     - ``clkbuf_leaf_179__00655_``
     - ``sg13g2_buf_4``
     - (1534, 1150)
     - 9.36
     - ``u_core.g_bank_y[2].u_bank.m_forward_data[12]$_DFF_PN0_``
     - ``sg13g2_sdfrbpq_1``
     - (1743, 1199)
     - 7.07
   * - 13
     - ``load_slew7354``
     - ``sg13g2_buf_1``
     - (1530, 1149)
     - 9.36
     - ``u_core.g_bank_y[2].u_bank.w_data[14]$_DFF_PN0_``
     - ``sg13g2_sdfrbpq_1``
     - (1759, 1199)
     - 7.07
   * - 14
     - ``load_slew7436``
     - ``sg13g2_buf_1``
     - (1492, 1149)
     - 9.36
     - ``_30946_``
     - ``sg13g2_a22oi_1``
     - (1733, 1198)
     - 7.07
   * - 15
     - ``u_core.u_regs.g_height[8].value_y[2]$_DFFE_PN0P_``
     - ``sg13g2_sdfrbpq_1``
     - (1535, 1149)
     - 9.36
     - ``_30667_``
     - ``sg13g2_nor2_2``
     - (1716, 1199)
     - 7.07
   * - 16
     - ``_38682_``
     - ``sg13g2_a22oi_1``
     - (1538, 1150)
     - 9.35
     - ``_30947_``
     - ``sg13g2_o21ai_1``
     - (1730, 1198)
     - 7.07
   * - 17
     - ``_34529_``
     - ``sg13g2_inv_1``
     - (1489, 1149)
     - 9.35
     - ``_30949_``
     - ``sg13g2_o21ai_1``
     - (1728, 1198)
     - 7.07
   * - 18
     - ``_34755_``
     - ``sg13g2_a22oi_1``
     - (1474, 1150)
     - 9.35
     - ``read_clock10379``
     - ``sg13g2_buf_2``
     - (1713, 1199)
     - 7.07
   * - 19
     - ``clkbuf_8_9_0__00655_``
     - ``sg13g2_buf_16``
     - (1484, 1150)
     - 9.35
     - ``u_core.g_bank_y[2].u_bank.m_forward_data[10]$_DFF_PN0_``
     - ``sg13g2_sdfrbpq_1``
     - (1718, 1198)
     - 7.07
   * - 20
     - ``u_core.u_regs.g_height[5].value_y[9]$_DFFE_PN1P_``
     - ``sg13g2_sdfrbpq_1``
     - (1480, 1149)
     - 9.35
     - ``u_core.g_bank_y[2].u_bank.m_forward_data[11]$_DFF_PN0_``
     - ``sg13g2_sdfrbpq_1``
     - (1726, 1199)
     - 7.07

The VDD row runs from x 1474 to 1538 um at y 1149 um, near the middle of the
core. It holds scan flip-flops of ``u_regs`` (``value_y`` of
``g_height[5]`` to ``g_height[8]``), small gates, two leaf clock buffers and
the level 8 tree buffer ``clkbuf_8_9_0__00655_``. Route-3 had its
second VDD cluster in almost the same place (x 1497 to 1531 um, y 1142 um,
8.14 mV), and the row above the east end of ``g_bank_x[3]``, its worst at
8.25 mV, now reaches 8.97 mV. The VSS row runs from x 1713 to 1766 um at
y 1198 um, 57 um below ``g_bank_y[2]``. It holds scan flip-flops of that
bank (``m_forward_data`` and ``w_data``), small gates, two buffers and one
leaf clock buffer.

Open points
-----------

* The router's own grid analysis, given the same loads and the final DEF,
  gives 10.48 mV on VDD and 7.68 mV on VSS, 12% and 9% over OpenROAD's
  figures (route-3: 15% and 17%). Its networks have 61,900 (VDD) and 64,500
  (VSS) resistors against OpenROAD's 624,900 and 719,500. The record uses
  OpenROAD's figures, which the sign-off command makes. On the flow's final
  database the router gives 15.6 mV on VDD, because that database holds the
  per-length resistances of the parasitic estimate in place of the sheet
  resistances. ``flow/ir_solve.tcl`` therefore reads the DEF with the
  technology LEF.
* The pads share the current unevenly. The west VSS pad ``u_pad_vss_0``
  carries half of its rail's current, 41.2 mA under the virus and about
  52 mA at 1.25 times, while ``u_pad_vss_2`` carries 0.7 mA. The kit gives no
  current rating for its supply pads, so these currents are unchecked.
* Electromigration in the ring and straps is not checked. The largest wire
  currents are 23.7 mA (VDD) and 31.6 mA (VSS), both on TopMetal2 at the edge
  of the west bond pads.
* The drop is static, from the power averaged over the whole 603.9 us of the
  virus run. The traffic fills 88% of it (10.2 to 544.0 us), and the power
  during the traffic is about 111 mW (``power_table.rst``), 4.5% over the
  average of 106.53 mW, which the 1.25 factor covers. Dynamic drop was not
  analysed.
* Each SRAM's current enters the grid at its supply pins, one node a pin, and
  the drop inside the macro is not modelled.
