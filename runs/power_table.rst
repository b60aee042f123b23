Power of every workload
=======================

Each of the eleven bench workloads runs in the simulator on the routed netlist,
and the switching activity of ``dut`` over the whole run goes into a power
analysis at the typical corner (1.2 V, 25 C) with the extracted parasitics.
The virus workload must draw the most, since the static drop limit is set at
its power (Specification, Power), and ``make power-table`` fails otherwise.

Release run of release 1.0 (commit f902bfe, layout of route-6), made by
``make signoff`` with::

   make power-table POWER_NETLIST=build/sim/final.v \
     POWER_SPEF=build/signoff/partridge/parasitics/typ_1p20V_25C.spef

The window is the simulated time from reset to the end of the run, and the
core cycles are that window at 7.5 ns. The power report groups every cell as
sequential, combinational, clock network, macro or pad. The table keeps the
internal, switching and leakage power of the logic (sequential and
combinational cells, register clock pins included), and gives the clock
network (tree buffers and clock gates with their nets), the 12 SRAMs and the
pads as one figure each. These six parts add up to the total, and the script
fails when they miss it by more than 0.01%.

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (us)
     - Core cycles
     - Total (mW, estimate)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Clock (mW)
     - SRAMs (mW, estimate)
     - Pads (mW)
   * - virus
     - 603.9
     - 80,518
     - 106.53
     - 49.24
     - 4.13
     - 0.010
     - 17.64
     - 29.02
     - 6.48
   * - reference
     - 1170.0
     - 156,004
     - 97.06
     - 48.14
     - 2.20
     - 0.010
     - 17.64
     - 23.61
     - 5.47
   * - random
     - 413.1
     - 55,074
     - 86.80
     - 46.71
     - 1.37
     - 0.010
     - 17.64
     - 15.92
     - 5.15
   * - back_to_back
     - 408.1
     - 54,418
     - 77.48
     - 47.14
     - 0.40
     - 0.010
     - 17.64
     - 7.47
     - 4.82
   * - directed
     - 162.9
     - 21,726
     - 71.96
     - 44.56
     - 0.50
     - 0.010
     - 17.64
     - 3.57
     - 5.68
   * - bist
     - 216.8
     - 28,913
     - 70.80
     - 46.48
     - 0.31
     - 0.010
     - 17.64
     - 1.40
     - 4.95
   * - resets
     - 1917.4
     - 255,650
     - 70.77
     - 47.82
     - 0.14
     - 0.010
     - 17.64
     - 0.23
     - 4.93
   * - fifo_full
     - 235.5
     - 31,404
     - 70.06
     - 45.24
     - 0.29
     - 0.010
     - 17.64
     - 0.54
     - 6.34
   * - no_conflict
     - 178.0
     - 23,728
     - 69.89
     - 46.28
     - 0.26
     - 0.010
     - 17.64
     - 0.86
     - 4.83
   * - pairing
     - 185.9
     - 24,782
     - 69.56
     - 45.94
     - 0.22
     - 0.010
     - 17.64
     - 0.52
     - 5.23
   * - spi
     - 1712.1
     - 228,276
     - 69.48
     - 46.81
     - 0.10
     - 0.010
     - 17.64
     - 0.09
     - 4.83

The virus draws 106.53 mW, 9.5 mW more than the reference run and 37 mW more
than the quietest runs. About 70 mW is spent whatever the data: the register
clock pins (most of the 45 to 49 mW of logic internal power), the clock network
(17.6 mW) and the pads. The workloads differ mainly in SRAM traffic, from
0.09 mW in the spi run to 29.02 mW under the virus. All activity was
annotated (172,317 pins).

The sign-off run's own power figure for the same layout and workload is
105.84 mW, 0.6% under this one. The virus traffic fills 10.2 to 544.0 us of
its 603.9 us window, so the power during the traffic alone is higher than the
average over the window. With the rest of the window at the idle 70 mW, it
works out at about 111 mW, which the 1.25 factor of the drop limit covers
(``ir_signoff.rst``).
