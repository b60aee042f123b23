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

Every figure here is from run signoff-2, commit 0192346, layout of route-3:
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
     - 8.25
     - (1259, 1436)
     - 10.32
     - 10.32
     - 43%
   * - VSS
     - 6.13
     - (1754, 1205)
     - 7.67
     - 7.67
     - 32%

The network is linear and its sources are ideal, so the drop scales with the
load current. To check this once, we solved both rails again with every
instance at 1.25 times its sign-off power (``flow/ir_solve.tcl`` in OpenROAD,
the solver the sign-off command uses, on the final DEF with the same six
sources). The solved figures match the scaled ones to 0.01% (VDD 1.00007,
VSS 0.99993). Both rails pass with 57% and 68% of the limit to spare.

.. figure:: ir_vdd.png

   VDD drop under the virus (run signoff-2), colour scale up to 19.2 mV.
   Feed pads in magenta, worst point ringed.

.. figure:: ir_vss.png

   VSS drop under the virus (run signoff-2), drawn the same way.

Feed points
-----------

The sign-off script names six sources for each rail, each a 70 x 70 um box on
TopMetal2 that is exactly the bond pad of one of the rail's supply pads
(``sg13g2_IOPadVdd`` or ``sg13g2_IOPadVss``). No other pad, port or strap
feeds the grid. A pad's current is the sum of the wire currents that cross
the edge of its bond pad in the sign-off current file. The six sum to
82.75 mA on each rail, which is the core power over 1.2 V.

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
     - 29.7
     - 35.9%
     - ``u_pad_vss_0``
     - 40.5
     - 48.9%
   * - South
     - ``u_pad_vdd_1``
     - 5.9
     - 7.2%
     - ``u_pad_vss_1``
     - 4.2
     - 5.0%
   * - South
     - ``u_pad_vdd_2``
     - 4.9
     - 6.0%
     - ``u_pad_vss_2``
     - 0.7
     - 0.9%
   * - East
     - ``u_pad_vdd_3``
     - 22.3
     - 27.0%
     - ``u_pad_vss_3``
     - 21.9
     - 26.4%
   * - North
     - ``u_pad_vdd_4``
     - 11.5
     - 13.9%
     - ``u_pad_vss_4``
     - 3.1
     - 3.8%
   * - North
     - ``u_pad_vdd_5``
     - 8.3
     - 10.0%
     - ``u_pad_vss_5``
     - 12.4
     - 14.9%

The load is far from even. The west and east pads carry 63% of VDD and 75% of
VSS, and ``u_pad_vss_0`` alone carries 40.5 mA, more than twice the 18 mA a
pad of the specification's estimate.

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
   * - ``g_bank_x[0]``
     - 7.38
     - 5.34
     - 9.23
     - 62%
   * - ``g_bank_x[1]``
     - 7.47
     - 5.80
     - 9.34
     - 61%
   * - ``g_bank_x[2]``
     - 7.43
     - 4.94
     - 9.28
     - 61%
   * - ``g_bank_x[3]``
     - 8.25
     - 5.79
     - 10.32
     - 57%
   * - ``g_bank_y[0]``
     - 7.58
     - 5.86
     - 9.48
     - 61%
   * - ``g_bank_y[1]``
     - 7.63
     - 5.75
     - 9.53
     - 60%
   * - ``g_bank_y[2]``
     - 8.04
     - 6.13
     - 10.05
     - 58%
   * - ``g_bank_y[3]``
     - 7.67
     - 5.83
     - 9.58
     - 60%
   * - ``u_fifo_x``
     - 6.42
     - 5.34
     - 8.03
     - 67%
   * - ``u_fifo_y``
     - 6.65
     - 5.29
     - 8.31
     - 65%
   * - ``u_list_x``
     - 7.18
     - 5.01
     - 8.98
     - 63%
   * - ``u_list_y``
     - 7.26
     - 5.49
     - 9.07
     - 62%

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
     - (354, 367)
     - 2.84
     - 3.94
     - 4.92
     - 79%
   * - 1
     - ``clkbuf_2_0_0__00655_``
     - ``sg13g2_buf_8``
     - (808, 669)
     - 6.05
     - 5.43
     - 7.56
     - 69%
   * - 2
     - ``clkbuf_3_0__f__00655_``
     - ``sg13g2_buf_8``
     - (1301, 1069)
     - 7.72
     - 5.87
     - 9.65
     - 60%
   * - 3
     - ``clkbuf_4_0__f__00655_``
     - ``sg13g2_buf_16``
     - (1270, 1436)
     - 8.25
     - 5.55
     - 10.32
     - 57%
   * - 3
     - ``clkbuf_leaf_0__00655_``
     - ``sg13g2_buf_16``
     - (1483, 676)
     - 6.98
     - 5.51
     - 8.72
     - 64%

Both hot spots keep well over a quarter of the limit: at least 57% beside the
SRAMs and along the trunk. They meet at one place. The worst VDD point is the
level 3 trunk buffer ``clkbuf_4_0__f__00655_``, 43 um above the east end of
``g_bank_x[3]``, next to the gap between the X and Y upper banks. The worst VSS
point lies 50 um below ``g_bank_y[2]`` in the Y bank channel. Over the whole
``core_clk`` tree (1,342 buffers) the worst figures are the same as the
design's, 8.25 mV on VDD and 6.13 mV on VSS (``read_clock10025``, level 9).

Worst instances
---------------

Only instances that draw current count here, so fill cells are left out. The
worst twenty of each rail sit in two clusters, as the maps show.

.. list-table::
   :header-rows: 1

   * - Rank
     - VDD instance
     - Place (um)
     - Drop (mV)
     - VSS instance
     - Place (um)
     - Drop (mV)
   * - 1
     - ``clkbuf_4_0__f__00655_``
     - (1270, 1436)
     - 8.25
     - ``hold9910``
     - (1760, 1206)
     - 6.13
   * - 2
     - ``rebuffer10115``
     - (1277, 1436)
     - 8.25
     - ``read_clock10025``
     - (1751, 1206)
     - 6.13
   * - 3
     - ``u_core.u_regs.g_height[31].value_x[10]$_DFFE_PN0P_``
     - (1265, 1437)
     - 8.25
     - ``_30672_``
     - (1763, 1206)
     - 6.13
   * - 4
     - ``_43711_``
     - (1278, 1437)
     - 8.17
     - ``hold9792``
     - (1739, 1206)
     - 6.13
   * - 5
     - ``_43710_``
     - (1281, 1437)
     - 8.17
     - ``u_core.g_bank_y[2].u_bank.u_sram.read_data_q[11]$_DFF_P__1146``
     - (1733, 1206)
     - 6.13
   * - 6
     - ``_42294_``
     - (1283, 1436)
     - 8.17
     - ``u_core.g_bank_y[2].u_bank.u_sram.read_data_q[12]$_DFF_P_``
     - (1742, 1206)
     - 6.13
   * - 7
     - ``fanout12457``
     - (1283, 1437)
     - 8.17
     - ``u_core.g_bank_y[2].u_bank.u_sram.read_data_q[13]$_DFF_P_``
     - (1759, 1206)
     - 6.13
   * - 8
     - ``_42245_``
     - (1287, 1436)
     - 8.17
     - ``hold9796``
     - (1730, 1206)
     - 6.13
   * - 9
     - ``_42292_``
     - (1285, 1437)
     - 8.17
     - ``u_core.g_bank_y[2].u_bank.u_sram.read_data_q[10]$_DFF_P_``
     - (1719, 1206)
     - 6.13
   * - 10
     - ``_42341_``
     - (1288, 1437)
     - 8.17
     - ``u_core.g_bank_y[2].u_bank.u_sram.read_data_q[11]$_DFF_P_``
     - (1723, 1206)
     - 6.13
   * - 11
     - ``_38660_``
     - (1516, 1142)
     - 8.14
     - ``max_cap3655``
     - (1714, 1206)
     - 6.13
   * - 12
     - ``_38661_``
     - (1519, 1142)
     - 8.14
     - ``hold11978``
     - (1779, 1206)
     - 6.13
   * - 13
     - ``_41686_``
     - (1521, 1142)
     - 8.14
     - ``hold9969``
     - (1777, 1206)
     - 6.13
   * - 14
     - ``_42372_``
     - (1531, 1142)
     - 8.14
     - ``u_core.g_bank_y[2].u_bank.x_data[15]$_DFF_PN0_``
     - (1778, 1206)
     - 6.13
   * - 15
     - ``u_core.u_regs.g_height[7].value_y[1]$_DFFE_PN0P_``
     - (1525, 1141)
     - 8.14
     - ``_39068_``
     - (1494, 1032)
     - 6.10
   * - 16
     - ``_38672_``
     - (1515, 1141)
     - 8.14
     - ``_39069_``
     - (1492, 1032)
     - 6.10
   * - 17
     - ``_34532_``
     - (1509, 1142)
     - 8.14
     - ``clkbuf_8_86__f__00655_``
     - (1492, 1032)
     - 6.10
   * - 18
     - ``_38446_``
     - (1512, 1142)
     - 8.14
     - ``fanout5007``
     - (1489, 1032)
     - 6.09
   * - 19
     - ``clkbuf_leaf_594__00655_``
     - (1497, 1142)
     - 8.14
     - ``_56516_``
     - (1788, 1205)
     - 6.09
   * - 20
     - ``max_cap3522``
     - (1512, 1141)
     - 8.14
     - ``u_core.g_bank_y[2].u_bank.u_sram.u_macro_1182``
     - (1787, 1206)
     - 6.09

Open points
-----------

* The router's own grid analysis, given the same loads and the final DEF,
  gives 9.46 mV on VDD and 7.18 mV on VSS, 15% and 17% over OpenROAD's
  figures. Its networks have 108,000 (VDD) and 110,000 (VSS) resistors
  against OpenROAD's 699,000 and 793,000. The record uses OpenROAD's
  figures, which the sign-off command makes. On the flow's final database the router gives 14.7 mV,
  because that database holds the per-length resistances of the parasitic
  estimate in place of the sheet resistances. ``flow/ir_solve.tcl`` therefore
  reads the DEF with the technology LEF.
* The kit gives no current rating for its supply pads, so the 40.5 mA in
  ``u_pad_vss_0`` is unchecked. Electromigration in the ring and straps is not
  checked either. The largest wire currents are 22.8 mA (VDD) and 31.0 mA
  (VSS).
* The drop is static, from the power averaged over the whole 606.3 us of the
  virus run. The traffic fills 88% of it, and the power during the traffic is
  about 111 mW (``power_table.rst``), 5% over the average, which the 1.25
  factor covers. Dynamic drop was not analysed.
* Each SRAM's current enters the grid at its supply pins, one node a pin, and
  the drop inside the macro is not modelled.
