Power of every workload
=======================

Each of the eleven bench workloads runs in the simulator on the routed netlist,
and the switching activity of ``dut`` over the whole run goes into a power
analysis at the typical corner (1.2 V, 25 C) with the extracted parasitics.
The virus workload must draw the most, since the static drop limit is set at
its power (Specification, Power). From release 1.1 ``spi`` must draw 40.0 mW
or less and ``reference`` 80.0 mW or less, and ``make power-table`` fails
otherwise.

Run gate-5, the layout of release 1.1, with the typical extraction of the
sign-off command's run gate-5b, made as ``make signoff`` makes it (the
release run, release-1.1, gave this table again byte for byte)::

   make power-table POWER_NETLIST=build/sim/final.v \
     POWER_SPEF=build/signoff/partridge/parasitics/typ_1p20V_25C.spef

The rows of release 1.0 come from its release run (commit f902bfe), kept in
``power_release_1_0.csv``. The window is the simulated time from reset to the
end of the run, and the core cycles are that window at 7.5 ns. The power
report groups every cell as sequential, combinational, clock network, macro
or pad. The table keeps the internal, switching and leakage power of the
logic (sequential and combinational cells, register clock pins included),
and gives the clock network (tree buffers and the 141 clock gates with their
nets), the 12 SRAMs and the pads as one figure each. These six parts add up
to the total, and the script fails when they miss it by more than 0.01%. The
two tables below are written by ``make power-table``
(``build/measure/power/power_table.rst``).

.. list-table::
   :header-rows: 1

   * - Workload
     - Release
     - Window (us)
     - Core cycles
     - Total (mW, estimate)
     - Target (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Clock tree and gates (mW)
     - SRAMs (mW, estimate)
     - Pads (mW)
   * - virus
     - 1.0
     - 603.9
     - 80,518
     - 106.53
     -
     - 49.24
     - 4.13
     - 0.010
     - 17.64
     - 29.02
     - 6.48
   * - virus
     - 1.1
     - 603.9
     - 80,518
     - 71.61
     - highest
     - 22.57
     - 3.64
     - 0.010
     - 9.91
     - 29.02
     - 6.46
   * - reference
     - 1.0
     - 1170.0
     - 156,004
     - 97.06
     -
     - 48.14
     - 2.20
     - 0.010
     - 17.64
     - 23.61
     - 5.47
   * - reference
     - 1.1
     - 1170.0
     - 156,004
     - 66.22
     - 80.0
     - 24.44
     - 2.05
     - 0.010
     - 10.65
     - 23.61
     - 5.47
   * - random
     - 1.0
     - 413.1
     - 55,074
     - 86.80
     -
     - 46.71
     - 1.37
     - 0.010
     - 17.64
     - 15.92
     - 5.15
   * - random
     - 1.1
     - 413.1
     - 55,074
     - 52.24
     -
     - 20.21
     - 1.31
     - 0.010
     - 9.64
     - 15.92
     - 5.14
   * - back_to_back
     - 1.0
     - 408.1
     - 54,418
     - 77.48
     -
     - 47.14
     - 0.40
     - 0.010
     - 17.64
     - 7.47
     - 4.82
   * - back_to_back
     - 1.1
     - 408.1
     - 54,418
     - 36.09
     -
     - 15.09
     - 0.43
     - 0.010
     - 8.27
     - 7.47
     - 4.82
   * - directed
     - 1.0
     - 162.9
     - 21,726
     - 71.96
     -
     - 44.56
     - 0.50
     - 0.010
     - 17.64
     - 3.57
     - 5.68
   * - directed
     - 1.1
     - 162.9
     - 21,726
     - 28.16
     -
     - 11.23
     - 0.51
     - 0.010
     - 7.16
     - 3.57
     - 5.68
   * - no_conflict
     - 1.0
     - 178.0
     - 23,728
     - 69.89
     -
     - 46.28
     - 0.26
     - 0.010
     - 17.64
     - 0.86
     - 4.83
   * - no_conflict
     - 1.1
     - 178.0
     - 23,728
     - 20.35
     -
     - 8.24
     - 0.28
     - 0.010
     - 6.13
     - 0.86
     - 4.83
   * - fifo_full
     - 1.0
     - 235.5
     - 31,404
     - 70.06
     -
     - 45.24
     - 0.29
     - 0.010
     - 17.64
     - 0.54
     - 6.34
   * - fifo_full
     - 1.1
     - 235.5
     - 31,404
     - 20.27
     -
     - 7.23
     - 0.32
     - 0.010
     - 5.84
     - 0.54
     - 6.34
   * - bist
     - 1.0
     - 216.8
     - 28,913
     - 70.80
     -
     - 46.48
     - 0.31
     - 0.010
     - 17.64
     - 1.40
     - 4.95
   * - bist
     - 1.1
     - 216.8
     - 28,913
     - 19.51
     -
     - 7.08
     - 0.34
     - 0.010
     - 5.73
     - 1.40
     - 4.95
   * - pairing
     - 1.0
     - 185.9
     - 24,782
     - 69.56
     -
     - 45.94
     - 0.22
     - 0.010
     - 17.64
     - 0.52
     - 5.23
   * - pairing
     - 1.1
     - 185.9
     - 24,782
     - 19.23
     -
     - 7.36
     - 0.25
     - 0.010
     - 5.87
     - 0.52
     - 5.23
   * - resets
     - 1.0
     - 1917.4
     - 255,650
     - 70.77
     -
     - 47.82
     - 0.14
     - 0.010
     - 17.64
     - 0.23
     - 4.93
   * - resets
     - 1.1
     - 1917.4
     - 255,650
     - 17.54
     -
     - 6.61
     - 0.17
     - 0.010
     - 5.58
     - 0.23
     - 4.94
   * - spi
     - 1.0
     - 1712.1
     - 228,276
     - 69.48
     -
     - 46.81
     - 0.10
     - 0.010
     - 17.64
     - 0.09
     - 4.83
   * - spi
     - 1.1
     - 1712.1
     - 228,276
     - 15.79
     - 40.0
     - 5.47
     - 0.14
     - 0.010
     - 5.26
     - 0.09
     - 4.83

.. list-table::
   :header-rows: 1

   * - Clock gates
     - Flip-flops
     - Behind a gate
     - Share
   * - 141
     - 8,458
     - 7,392
     - 87.4%

The gates take the clock off 87% of the flip-flops while they hold, and the
power falls in every workload. The quiet workloads lose the most: ``spi``
falls from 69.48 to 15.79 mW, of which 4.83 mW is the pads, and the logic's
internal power falls from 46.81 to 5.47 mW. The clock network falls from
17.64 mW in every workload to 5.26 mW in ``spi`` and 10.65 mW in
``reference``, since the tree below a closed gate stops with it. The gates
themselves draw 0.29 to 0.38 mW of that column. The ``reference`` workload
falls from 97.06 to 66.22 mW and the virus from 106.53 to 71.61 mW, which is
still the highest of the eleven. The SRAMs are not gated and draw what they
drew before, so they are now 41% of the virus's power.

Under ``reference`` the clock network and the logic draw more than under the
virus (10.65 and 24.44 mW against 9.91 and 22.57 mW), because the reference
events keep the peak finders and the pairing busy for a larger share of the
run, while the virus spends its power in the SRAMs (29.02 against 23.61 mW).

The sign-off command's own power figure for the same layout and the virus
workload is 71.51 mW, 0.1% under this one (run gate-5b). The virus traffic
fills 10.2 to 544.0 us of its 603.9 us window. With the gates, the power in
the idle rest of the window is about 16 mW, so the power during the traffic
alone works out at about 79 mW, which the 1.25 factor of the drop limit
covers (``ir_signoff.rst``).
