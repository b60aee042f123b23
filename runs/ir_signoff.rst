IR drop record
==============

Written by ``make ir-record`` from the IR folder ``build/signoff/partridge_scan/ir`` and the layout ``build/flow/results/ihp-sg13g2/partridge/scan/6_final.def``.

.. list-table:: Worst drop per rail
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
     - 3.35
     - 4.19
     - 4.19
     - 17%
     - (1490, 725)
     - pass
   * - VSS
     - 65.0
     - 2.99
     - 3.74
     - 3.74
     - 16%
     - (1625, 767)
     - pass

.. list-table:: Feed points of VDD, each within 8.3% to 33.3% of the rail
   :header-rows: 1

   * - Pad
     - Cell
     - Side
     - Source (um)
     - Current (mA)
     - Share
     - Verdict
   * - u_pad_vdd_5
     - sg13g2_IOPadVdd
     - north
     - TopMetal2 (1742, 2140) to (1812, 2210)
     - 11.5
     - 21.3%
     - pass
   * - u_pad_vdd_4
     - sg13g2_IOPadVdd
     - north
     - TopMetal2 (536, 2140) to (606, 2210)
     - 10.9
     - 20.1%
     - pass
   * - u_pad_vdd_3
     - sg13g2_IOPadVdd
     - east
     - TopMetal2 (2510, 668) to (2580, 738)
     - 10.8
     - 19.9%
     - pass
   * - u_pad_vdd_2
     - sg13g2_IOPadVdd
     - south
     - TopMetal2 (1981, 70) to (2051, 140)
     - 5.1
     - 9.5%
     - pass
   * - u_pad_vdd_1
     - sg13g2_IOPadVdd
     - south
     - TopMetal2 (599, 70) to (669, 140)
     - 4.9
     - 9.1%
     - pass
   * - u_pad_vdd_0
     - sg13g2_IOPadVdd
     - west
     - TopMetal2 (70, 623) to (140, 693)
     - 10.9
     - 20.1%
     - pass

.. list-table:: Feed points of VSS, each within 8.3% to 33.3% of the rail
   :header-rows: 1

   * - Pad
     - Cell
     - Side
     - Source (um)
     - Current (mA)
     - Share
     - Verdict
   * - u_pad_vss_5
     - sg13g2_IOPadVss
     - north
     - TopMetal2 (2044, 2140) to (2114, 2210)
     - 9.5
     - 17.6%
     - pass
   * - u_pad_vss_4
     - sg13g2_IOPadVss
     - north
     - TopMetal2 (1139, 2140) to (1209, 2210)
     - 8.8
     - 16.3%
     - pass
   * - u_pad_vss_3
     - sg13g2_IOPadVss
     - east
     - TopMetal2 (2510, 340) to (2580, 410)
     - 5.2
     - 9.7%
     - pass
   * - u_pad_vss_2
     - sg13g2_IOPadVss
     - south
     - TopMetal2 (2232, 70) to (2302, 140)
     - 5.1
     - 9.4%
     - pass
   * - u_pad_vss_1
     - sg13g2_IOPadVss
     - south
     - TopMetal2 (1353, 70) to (1423, 140)
     - 10.0
     - 18.6%
     - pass
   * - u_pad_vss_0
     - sg13g2_IOPadVss
     - west
     - TopMetal2 (70, 1394) to (140, 1464)
     - 15.5
     - 28.5%
     - pass

.. list-table:: Worst 20 instances on VDD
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
     - 3.35
     - 4.19
   * - 2
     - ``_34565_``
     - sg13g2_nand2_1
     - (1521, 725)
     - 3.35
     - 4.19
   * - 3
     - ``_34756_``
     - sg13g2_nand2_1
     - (1517, 725)
     - 3.35
     - 4.19
   * - 4
     - ``_34758_``
     - sg13g2_nand2_1
     - (1519, 725)
     - 3.35
     - 4.19
   * - 5
     - ``clkbuf_leaf_88__00662_``
     - sg13g2_buf_2
     - (1514, 725)
     - 3.35
     - 4.19
   * - 6
     - ``u_core.u_gen_y.current_hit[12]$_DFFE_PN0P_``
     - sg13g2_sdfrbpq_1
     - (1515, 726)
     - 3.35
     - 4.19
   * - 7
     - ``u_core.u_gen_y.current_hit[13]$_DFFE_PN0P_``
     - sg13g2_sdfrbpq_1
     - (1504, 725)
     - 3.35
     - 4.19
   * - 8
     - ``u_core.u_gen_y.next_hit[11]$_DFFE_PN0P_``
     - sg13g2_sdfrbpq_1
     - (1497, 726)
     - 3.35
     - 4.19
   * - 9
     - ``_34566_``
     - sg13g2_nand2_1
     - (1523, 725)
     - 3.35
     - 4.19
   * - 10
     - ``_34558_``
     - sg13g2_o21ai_1
     - (1487, 725)
     - 3.35
     - 4.19
   * - 11
     - ``_34791_``
     - sg13g2_nand2b_1
     - (1487, 726)
     - 3.35
     - 4.19
   * - 12
     - ``_34763_``
     - sg13g2_o21ai_1
     - (1528, 725)
     - 3.35
     - 4.18
   * - 13
     - ``_34764_``
     - sg13g2_o21ai_1
     - (1525, 725)
     - 3.35
     - 4.18
   * - 14
     - ``u_core.u_gen_y.current_hit[15]$_DFFE_PN0P_``
     - sg13g2_sdfrbpq_1
     - (1531, 726)
     - 3.35
     - 4.18
   * - 15
     - ``_34787_``
     - sg13g2_nand2_1
     - (1484, 726)
     - 3.34
     - 4.18
   * - 16
     - ``rebuffer8456``
     - sg13g2_inv_1
     - (1485, 725)
     - 3.34
     - 4.18
   * - 17
     - ``_32356_``
     - sg13g2_inv_1
     - (1386, 771)
     - 3.26
     - 4.08
   * - 18
     - ``clkbuf_leaf_1__00662_``
     - sg13g2_buf_16
     - (1376, 771)
     - 3.26
     - 4.08
   * - 19
     - ``u_core.u_regs.g_height[6].u_gate_y.u_gate``
     - sg13g2_slgcp_1
     - (1372, 771)
     - 3.26
     - 4.08
   * - 20
     - ``u_core.u_regs.g_height[7].u_gate_y.u_gate``
     - sg13g2_slgcp_1
     - (1383, 771)
     - 3.26
     - 4.08

.. list-table:: Worst 20 instances on VSS
   :header-rows: 1

   * - Rank
     - Instance
     - Cell
     - Place (um)
     - Drop (mV)
     - x1.25 (mV)
   * - 1
     - ``_24770_``
     - sg13g2_or2_1
     - (1636, 768)
     - 2.99
     - 3.74
   * - 2
     - ``clkbuf_leaf_10__00662_``
     - sg13g2_buf_16
     - (1628, 768)
     - 2.99
     - 3.74
   * - 3
     - ``clkbuf_8_2_0__00662_``
     - sg13g2_buf_16
     - (993, 1009)
     - 2.97
     - 3.71
   * - 4
     - ``clkbuf_leaf_0__00795_``
     - sg13g2_inv_4
     - (984, 1010)
     - 2.97
     - 3.71
   * - 5
     - ``rebuffer9997``
     - sg13g2_inv_8
     - (984, 1009)
     - 2.97
     - 3.71
   * - 6
     - ``_24767_``
     - sg13g2_nor2b_1
     - (1638, 768)
     - 2.96
     - 3.71
   * - 7
     - ``max_cap2829``
     - sg13g2_buf_1
     - (1640, 767)
     - 2.96
     - 3.70
   * - 8
     - ``clkbuf_7_0__f__00662_``
     - sg13g2_buf_16
     - (1540, 1001)
     - 2.94
     - 3.67
   * - 9
     - ``u_core.g_bank_y[0].u_bank.u_sram.u_macro_1139``
     - sg13g2_tiehi
     - (1547, 1002)
     - 2.94
     - 3.67
   * - 10
     - ``u_core.u_regs.g_height[12].value_y[8]$_DFF_PN1_``
     - sg13g2_sdfrbpq_1
     - (1540, 1002)
     - 2.94
     - 3.67
   * - 11
     - ``u_core.u_regs.g_height[12].value_y[9]$_DFF_PN1_``
     - sg13g2_sdfrbpq_1
     - (1525, 1001)
     - 2.94
     - 3.67
   * - 12
     - ``u_core.u_regs.g_height[13].value_y[9]$_DFF_PN1_``
     - sg13g2_sdfrbpq_1
     - (1524, 1002)
     - 2.94
     - 3.67
   * - 13
     - ``u_core.g_bank_x[1].u_bank.x_data[5]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (973, 1009)
     - 2.93
     - 3.66
   * - 14
     - ``u_core.g_bank_x[1].u_bank.m_forward_data[4]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (967, 1010)
     - 2.93
     - 3.66
   * - 15
     - ``load_slew5932``
     - sg13g2_buf_1
     - (1549, 1001)
     - 2.93
     - 3.66
   * - 16
     - ``u_core.u_regs.g_height[11].value_y[3]$_DFF_PN1_``
     - sg13g2_sdfrbpq_1
     - (1558, 1002)
     - 2.91
     - 3.64
   * - 17
     - ``u_core.u_regs.g_height[11].value_y[5]$_DFF_PN1_``
     - sg13g2_sdfrbpq_1
     - (1559, 1001)
     - 2.91
     - 3.64
   * - 18
     - ``clkbuf_6_0_0__00662_``
     - sg13g2_buf_16
     - (1420, 1199)
     - 2.91
     - 3.63
   * - 19
     - ``fanout12870``
     - sg13g2_buf_2
     - (1408, 1198)
     - 2.91
     - 3.63
   * - 20
     - ``hold12093``
     - sg13g2_dlygate4sd3_1
     - (1428, 1198)
     - 2.91
     - 3.63

.. list-table:: Cells within 60 um of each SRAM, worst drop
   :header-rows: 1

   * - SRAM
     - VDD (mV)
     - x1.25
     - VSS (mV)
     - x1.25
     - Margin
   * - ``g_bank_x[0].u_bank``
     - 2.72
     - 3.40
     - 2.81
     - 3.51
     - 85%, pass
   * - ``g_bank_x[1].u_bank``
     - 3.03
     - 3.78
     - 2.97
     - 3.71
     - 84%, pass
   * - ``g_bank_x[2].u_bank``
     - 3.05
     - 3.81
     - 2.74
     - 3.42
     - 84%, pass
   * - ``g_bank_x[3].u_bank``
     - 2.99
     - 3.73
     - 2.83
     - 3.54
     - 84%, pass
   * - ``g_bank_y[0].u_bank``
     - 3.26
     - 4.08
     - 2.99
     - 3.74
     - 83%, pass
   * - ``g_bank_y[1].u_bank``
     - 3.23
     - 4.04
     - 2.88
     - 3.59
     - 83%, pass
   * - ``g_bank_y[2].u_bank``
     - 2.86
     - 3.57
     - 2.91
     - 3.63
     - 85%, pass
   * - ``g_bank_y[3].u_bank``
     - 2.76
     - 3.45
     - 2.81
     - 3.52
     - 85%, pass
   * - ``u_fifo_x``
     - 2.59
     - 3.24
     - 2.49
     - 3.11
     - 87%, pass
   * - ``u_fifo_y``
     - 2.75
     - 3.43
     - 2.38
     - 2.97
     - 86%, pass
   * - ``u_list_x``
     - 1.46
     - 1.83
     - 1.50
     - 1.87
     - 92%, pass
   * - ``u_list_y``
     - 1.59
     - 1.99
     - 1.52
     - 1.90
     - 92%, pass

.. list-table:: Clock trunk from the core_clk pad, levels 0 to 3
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
     - 0.67
     - 1.52
     - 1.90
     - 92%, pass
   * - 0
     - ``link_test_delay10536``
     - sg13g2_dlygate4sd3_1
     - (976, 545)
     - 2.59
     - 2.44
     - 3.23
     - 87%, pass
   * - 1
     - ``clkbuf_2_0_0__00662_``
     - sg13g2_inv_16
     - (672, 583)
     - 1.97
     - 2.16
     - 2.70
     - 89%, pass
   * - 2
     - ``clkbuf_3_0__f__00662_``
     - sg13g2_inv_16
     - (948, 1051)
     - 2.84
     - 2.74
     - 3.55
     - 85%, pass
   * - 3
     - ``clkbuf_leaf_0__00662_``
     - sg13g2_inv_16
     - (1318, 1436)
     - 2.19
     - 1.96
     - 2.74
     - 89%, pass
