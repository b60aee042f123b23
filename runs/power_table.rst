Power of every workload
=======================

Each of the nine bench workloads runs in the simulator on the routed netlist,
and the switching activity of ``dut`` over the whole run goes into a power
analysis at the typical corner (1.2 V, 25 C) with the extracted parasitics.
The virus workload must draw the most, since the static drop limit is set at
its power (Specification, Power), and ``make power-table`` fails otherwise.

Run signoff-2 (commit 0192346, layout of route-3), made with::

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
     - 606.3
     - 80,845
     - 106.41
     - 49.19
     - 4.18
     - 0.010
     - 17.83
     - 28.80
     - 6.40
   * - reference
     - 1170.0
     - 156,004
     - 97.27
     - 48.13
     - 2.23
     - 0.010
     - 17.83
     - 23.61
     - 5.47
   * - random
     - 413.1
     - 55,074
     - 86.92
     - 46.62
     - 1.39
     - 0.010
     - 17.83
     - 15.92
     - 5.15
   * - directed
     - 162.9
     - 21,726
     - 71.93
     - 44.33
     - 0.51
     - 0.010
     - 17.84
     - 3.57
     - 5.68
   * - bist
     - 216.8
     - 28,913
     - 70.95
     - 46.44
     - 0.31
     - 0.010
     - 17.84
     - 1.40
     - 4.95
   * - resets
     - 1917.4
     - 255,650
     - 70.94
     - 47.79
     - 0.14
     - 0.010
     - 17.84
     - 0.23
     - 4.93
   * - no_conflict
     - 178.0
     - 23,728
     - 69.90
     - 46.09
     - 0.26
     - 0.010
     - 17.84
     - 0.86
     - 4.84
   * - spi
     - 1712.1
     - 228,276
     - 69.61
     - 46.74
     - 0.10
     - 0.010
     - 17.84
     - 0.09
     - 4.83
   * - pairing
     - 185.9
     - 24,782
     - 69.55
     - 45.73
     - 0.22
     - 0.010
     - 17.84
     - 0.52
     - 5.23

The SRAM figures, and the totals that hold them, are estimates. The SRAMs'
Liberty models give one fixed energy for each clock edge of a read or a write
(20 to 38 pJ, by macro) and for each pin edge, without the slew and load tables
of the standard cells, and a single leakage figure.

The virus draws 106.41 mW, 9.1 mW more than the reference run and 37 mW more
than the quietest runs. About 70 mW is spent whatever the data: the register
clock pins (most of the 44 to 49 mW of logic internal power), the clock network
(17.8 mW) and the pads. The workloads differ mainly in SRAM traffic, from
0.09 mW in the spi run to 28.80 mW under the virus. All activity was
annotated (173,347 pins).

The sign-off run's own power figure for the same layout and workload is
105.75 mW, 0.6% under this one. The virus traffic fills 10.2 to 544.0 us of
its 606.3 us window, so the power during the traffic alone is higher than the
average over the window. With the rest of the window at the idle 70 mW, it
works out at about 111 mW, which the 1.25 factor of the drop limit covers
(``ir_signoff.rst``).
