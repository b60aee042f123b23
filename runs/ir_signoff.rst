IR drop record
==============

Written by ``make ir-record`` from the IR folder ``build/signoff/partridge_150/ir`` and the layout ``build/flow/results/ihp-sg13g2/partridge/final/6_final.def``.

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
     - 72.5
     - 4.01
     - 5.01
     - 5.01
     - 21%
     - (1900, 1006)
     - pass
   * - VSS
     - 72.5
     - 3.69
     - 4.61
     - 4.61
     - 19%
     - (1883, 1009)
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
     - 12.7
     - 21.1%
     - pass
   * - u_pad_vdd_4
     - sg13g2_IOPadVdd
     - north
     - TopMetal2 (536, 2140) to (606, 2210)
     - 12.0
     - 19.8%
     - pass
   * - u_pad_vdd_3
     - sg13g2_IOPadVdd
     - east
     - TopMetal2 (2510, 668) to (2580, 738)
     - 12.0
     - 19.9%
     - pass
   * - u_pad_vdd_2
     - sg13g2_IOPadVdd
     - south
     - TopMetal2 (1981, 70) to (2051, 140)
     - 5.8
     - 9.6%
     - pass
   * - u_pad_vdd_1
     - sg13g2_IOPadVdd
     - south
     - TopMetal2 (599, 70) to (669, 140)
     - 5.6
     - 9.3%
     - pass
   * - u_pad_vdd_0
     - sg13g2_IOPadVdd
     - west
     - TopMetal2 (70, 623) to (140, 693)
     - 12.3
     - 20.4%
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
     - 10.6
     - 17.5%
     - pass
   * - u_pad_vss_4
     - sg13g2_IOPadVss
     - north
     - TopMetal2 (1139, 2140) to (1209, 2210)
     - 9.7
     - 16.0%
     - pass
   * - u_pad_vss_3
     - sg13g2_IOPadVss
     - east
     - TopMetal2 (2510, 340) to (2580, 410)
     - 5.9
     - 9.7%
     - pass
   * - u_pad_vss_2
     - sg13g2_IOPadVss
     - south
     - TopMetal2 (2232, 70) to (2302, 140)
     - 5.7
     - 9.5%
     - pass
   * - u_pad_vss_1
     - sg13g2_IOPadVss
     - south
     - TopMetal2 (1353, 70) to (1423, 140)
     - 11.4
     - 18.8%
     - pass
   * - u_pad_vss_0
     - sg13g2_IOPadVss
     - west
     - TopMetal2 (70, 1394) to (140, 1464)
     - 17.2
     - 28.4%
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
     - ``clkbuf_8_9__f__00662_``
     - sg13g2_buf_16
     - (1892, 1006)
     - 4.01
     - 5.01
   * - 2
     - ``u_core.g_bank_y[1].u_bank.m_layer[1]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1895, 1005)
     - 4.01
     - 5.01
   * - 3
     - ``hold13263``
     - sg13g2_buf_1
     - (1909, 1005)
     - 3.99
     - 4.99
   * - 4
     - ``u_core.g_bank_y[1].u_bank.u_sram.u_macro_350``
     - sg13g2_tielo
     - (1913, 1005)
     - 3.99
     - 4.99
   * - 5
     - ``clkbuf_7_4__f__00662_``
     - sg13g2_buf_8
     - (1883, 1006)
     - 3.99
     - 4.99
   * - 6
     - ``u_core.g_bank_y[0].u_bank.w_data[6]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1866, 1006)
     - 3.99
     - 4.99
   * - 7
     - ``u_core.g_bank_y[1].u_bank.m_layer[4]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1878, 1005)
     - 3.99
     - 4.99
   * - 8
     - ``u_core.g_bank_y[1].u_bank.u_sram.read_data_q[2]$_DFF_P__1149``
     - sg13g2_tiehi
     - (1917, 1006)
     - 3.98
     - 4.98
   * - 9
     - ``clkbuf_2_0_0__00668_``
     - sg13g2_inv_8
     - (1936, 1005)
     - 3.98
     - 4.98
   * - 10
     - ``clkbuf_leaf_18__00662_``
     - sg13g2_buf_8
     - (1926, 1006)
     - 3.98
     - 4.98
   * - 11
     - ``clkbuf_leaf_210__00662_``
     - sg13g2_buf_2
     - (1930, 1006)
     - 3.98
     - 4.98
   * - 12
     - ``hold13245``
     - sg13g2_buf_1
     - (1921, 1006)
     - 3.98
     - 4.98
   * - 13
     - ``u_core.g_bank_y[1].u_bank.u_sram.read_data_q[2]$_DFF_P_``
     - sg13g2_sdfrbpq_1
     - (1925, 1005)
     - 3.98
     - 4.98
   * - 14
     - ``u_core.g_bank_y[1].u_bank.u_sram.read_data_q[3]$_DFF_P_``
     - sg13g2_sdfrbpq_1
     - (1940, 1006)
     - 3.98
     - 4.98
   * - 15
     - ``u_core.g_bank_y[1].u_bank.u_sram.u_macro_351``
     - sg13g2_tielo
     - (1939, 1005)
     - 3.98
     - 4.98
   * - 16
     - ``u_core.g_bank_y[0].u_bank.d_address[6]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1948, 1005)
     - 3.98
     - 4.97
   * - 17
     - ``u_core.g_bank_y[0].u_bank.d_address[0]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1956, 1006)
     - 3.98
     - 4.97
   * - 18
     - ``u_core.g_bank_y[1].u_bank.u_sram.u_macro_1167``
     - sg13g2_tiehi
     - (1958, 1005)
     - 3.97
     - 4.96
   * - 19
     - ``_26369_``
     - sg13g2_o21ai_1
     - (1966, 1006)
     - 3.96
     - 4.95
   * - 20
     - ``_25736_``
     - sg13g2_o21ai_1
     - (1970, 1006)
     - 3.95
     - 4.94

.. list-table:: Worst 20 instances on VSS
   :header-rows: 1

   * - Rank
     - Instance
     - Cell
     - Place (um)
     - Drop (mV)
     - x1.25 (mV)
   * - 1
     - ``clkbuf_7_4__f__00662_``
     - sg13g2_buf_8
     - (1883, 1009)
     - 3.69
     - 4.61
   * - 2
     - ``clkbuf_8_9__f__00662_``
     - sg13g2_buf_16
     - (1892, 1009)
     - 3.69
     - 4.61
   * - 3
     - ``u_core.g_bank_y[1].u_bank.u_sram.read_data_q[0]$_DFF_P_``
     - sg13g2_sdfrbpq_1
     - (1887, 1010)
     - 3.69
     - 4.61
   * - 4
     - ``u_core.g_bank_y[1].u_bank.u_sram.read_data_q[1]$_DFF_P_``
     - sg13g2_sdfrbpq_1
     - (1904, 1010)
     - 3.69
     - 4.61
   * - 5
     - ``clkbuf_leaf_18__00662_``
     - sg13g2_buf_8
     - (1926, 1009)
     - 3.68
     - 4.61
   * - 6
     - ``hold13245``
     - sg13g2_buf_1
     - (1921, 1009)
     - 3.68
     - 4.61
   * - 7
     - ``u_core.g_bank_y[0].u_bank.w_address[6]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1921, 1010)
     - 3.68
     - 4.61
   * - 8
     - ``u_core.g_bank_y[1].u_bank.u_sram.read_data_q[2]$_DFF_P__1149``
     - sg13g2_tiehi
     - (1917, 1009)
     - 3.68
     - 4.61
   * - 9
     - ``u_core.g_bank_y[0].u_bank.w_data[8]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1871, 1010)
     - 3.68
     - 4.60
   * - 10
     - ``clkbuf_leaf_7__00668_``
     - sg13g2_inv_2
     - (1860, 1010)
     - 3.68
     - 4.60
   * - 11
     - ``u_core.g_bank_y[0].u_bank.w_data[6]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - (1866, 1009)
     - 3.68
     - 4.60
   * - 12
     - ``clkbuf_leaf_210__00662_``
     - sg13g2_buf_2
     - (1930, 1009)
     - 3.67
     - 4.59
   * - 13
     - ``fanout12475``
     - sg13g2_buf_2
     - (1857, 1010)
     - 3.66
     - 4.58
   * - 14
     - ``_26322_``
     - sg13g2_nor2b_1
     - (1856, 1009)
     - 3.66
     - 4.58
   * - 15
     - ``_26310_``
     - sg13g2_a21oi_1
     - (1854, 1010)
     - 3.66
     - 4.58
   * - 16
     - ``_26309_``
     - sg13g2_nor2_1
     - (1852, 1010)
     - 3.59
     - 4.48
   * - 17
     - ``_31851_``
     - sg13g2_nand2_1
     - (1852, 1009)
     - 3.59
     - 4.48
   * - 18
     - ``clkbuf_8_10__f__00662_``
     - sg13g2_buf_8
     - (1933, 1010)
     - 3.58
     - 4.47
   * - 19
     - ``hold11858``
     - sg13g2_buf_1
     - (1937, 1009)
     - 3.58
     - 4.47
   * - 20
     - ``_26045_``
     - sg13g2_inv_1
     - (1941, 1010)
     - 3.58
     - 4.47

.. list-table:: Cells within 60 um of each SRAM, worst drop
   :header-rows: 1

   * - SRAM
     - VDD (mV)
     - x1.25
     - VSS (mV)
     - x1.25
     - Margin
   * - ``g_bank_x[0].u_bank``
     - 3.27
     - 4.09
     - 3.25
     - 4.06
     - 83%, pass
   * - ``g_bank_x[1].u_bank``
     - 3.34
     - 4.17
     - 3.29
     - 4.12
     - 83%, pass
   * - ``g_bank_x[2].u_bank``
     - 2.95
     - 3.69
     - 2.74
     - 3.43
     - 85%, pass
   * - ``g_bank_x[3].u_bank``
     - 3.04
     - 3.80
     - 2.92
     - 3.65
     - 84%, pass
   * - ``g_bank_y[0].u_bank``
     - 3.48
     - 4.35
     - 3.57
     - 4.46
     - 81%, pass
   * - ``g_bank_y[1].u_bank``
     - 4.01
     - 5.01
     - 3.69
     - 4.61
     - 79%, pass
   * - ``g_bank_y[2].u_bank``
     - 3.23
     - 4.03
     - 3.41
     - 4.26
     - 82%, pass
   * - ``g_bank_y[3].u_bank``
     - 3.17
     - 3.96
     - 3.31
     - 4.14
     - 83%, pass
   * - ``u_fifo_x``
     - 3.19
     - 3.98
     - 2.96
     - 3.70
     - 83%, pass
   * - ``u_fifo_y``
     - 3.03
     - 3.79
     - 2.65
     - 3.32
     - 84%, pass
   * - ``u_list_x``
     - 1.64
     - 2.05
     - 1.78
     - 2.23
     - 91%, pass
   * - ``u_list_y``
     - 1.89
     - 2.37
     - 1.79
     - 2.24
     - 90%, pass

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
     - 0.70
     - 1.70
     - 2.13
     - 91%, pass
   * - 0
     - ``link_test_delay10773``
     - sg13g2_dlygate4sd3_1
     - (991, 544)
     - 3.18
     - 2.84
     - 3.98
     - 83%, pass
   * - 1
     - ``clkbuf_2_0_0__00662_``
     - sg13g2_inv_8
     - (533, 636)
     - 2.40
     - 2.70
     - 3.38
     - 86%, pass
   * - 2
     - ``clkbuf_3_0_0__00662_``
     - sg13g2_inv_8
     - (899, 1005)
     - 3.33
     - 3.29
     - 4.17
     - 83%, pass
   * - 3
     - ``clkbuf_4_0_0__00662_``
     - sg13g2_inv_8
     - (1220, 1203)
     - 2.97
     - 2.82
     - 3.71
     - 85%, pass
