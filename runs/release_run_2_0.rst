Release run of release 2.0
==========================

Run release-2.0 is ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of
commit 45cce1e, placed beside the project checkout so that the sign-off
command finds the locked limits of both grades and the locked testbench and
compares them. It built the layout at 150 MHz from the committed sources
(synthesis to GDS in 232 s), ran the scan enable stage (139 s, four delay
cells; final DEF sha1 cf4e159, equal to run grade-rc-1), ran the sign-off
command on ``signoff/partridge_150.toml`` and ``signoff/partridge.toml`` side
by side at 6 jobs each (102 minutes for the 150 MHz configuration, most of it
in DRC), built the hand-off views at both grades, and ran each of the
project's own checks on the final layout and netlist, at both grades where
the figure follows the clock, and each once on a bad input.

Sign-off command
----------------

Both configurations end SIGNOFF OPEN with 28 checks passed. The one open item
of each is the routing check's ``top_layer``, a row of ``signoff/pending``
whose reason starts with "tool:". It was tried again and fails as before:
the 48 signal ports are pins on the kit's bond pads, whose opening is
TopMetal2. ``make signal-layers`` stands in for it and passes.

.. code-block:: text

   PASS  lock (3 of 3), design (14 of 14), size, structure, equiv, placement,
         bench (16 of 16), grid (11 of 11), antenna, crossings (18 of 18),
         rtl, coverage, power, lvs (25 of 25), parasitics, electrical
         (28 of 28), slack (59 of 59), corners (18 of 18), ir (2 of 2),
         macros (15 of 15), clocks (24 of 24), exceptions, constrained
         (33 of 33), sdc (40 of 40), gatesim (22 of 22), mutants, drc (3 of 3)
   OPEN  routing      5 of 6 items passed; top_layer open (tool row)
   N/A   frozen, rebuilt, levels, faults; record (26 figures each written to
         runs/signoff.csv)
   SIGNOFF OPEN partridge_150 (not signed off): 28 passed; open: routing
   SIGNOFF OPEN partridge (not signed off): 28 passed; open: routing

DRC found no marker in either run (857 ``Pad.fR`` markers inside the kit's
bond pad and I/O cells are not counted, as before).

.. list-table:: Worst slack (ns), sign-off command
   :header-rows: 1

   * - Mode, corner
     - Setup, 150 MHz
     - Setup, 133.3 MHz
     - Hold, both grades
   * - func, slow
     - +0.342 (FIFO X read data)
     - +0.511 (``hit_busy`` output)
     - +0.145
   * - func, typical
     - +2.568
     - +2.568
     - +0.099
   * - func, fast
     - +3.558
     - +3.558
     - +0.023 (``link_data[2]`` to FIFO X ``A_DIN[2]``)
   * - bist, slow and fast
     - +0.342, +3.558
     - +0.511, +3.558
     - +0.145, +0.023
   * - shift and capture, slow
     - +3.167 (``rst_n`` bound)
     - +3.167
     - +0.145
   * - shift and capture, fast
     - +7.229
     - +7.229
     - +0.023

At 133.3 MHz the FIFO read keeps +1.171 ns (run grade-rc-1) and the worst
setup path is the ``hit_busy`` output of the link clock, as in release 1.3.
Hold does not depend on the grade. Port skew: ``hit_clk`` 0.349 ns (busy
flop at 0.917 ns, mean 1.266 ns), ``core_clk`` in the test modes 1.044 ns;
clock slew 97.6 ps at the typical corner.

.. list-table:: Power and drop, sign-off command (virus)
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 133.3 MHz
   * - Power
     - 79.30 mW
     - 72.23 mW
   * - Worst static drop
     - 4.01 mV (0.334%, limit 1.6%)
     - 3.62 mV (0.301%)
   * - Virus in the bench
     - ``hit_busy`` 0.507, fill 251, votes 0.652
     - ``hit_busy`` 0.563, fill 251, votes 0.652
   * - Mutants, all and control
     - 96.7%, 80.0%
     - 96.7%, 85.0%

Own checks
----------

``make clock-report`` passed 10 of 10 runs at each grade: insertion 2.522 ns
slow, 1.638 typical, 1.121 fast (2.797 ns by the tree's estimate), skew
0.316, 0.185 and 0.117 ns, every SRAM's read clock pins together and no macro
more than 0.1 ns after its earliest read register. Gate enables: setup
+1.564 ns at 150 MHz and +2.397 ns at 133.3 MHz (routed, slow), hold
+0.353 ns (fast). ``make scan-enable-timing``: ``scan_en`` hold +0.846 ns
slow and +0.334 ns fast at the scan flip-flops, +4.274 and +1.583 ns at the
clock gates, setup at least +31.447 ns; ``rst_n`` bound +3.167 ns.

``make power-table`` at 150 MHz (final netlist, typical, sign-off's typical
SPEF): virus 79.46 mW, the highest of 11 workloads; ``reference`` 74.70 mW
(target 90.0); ``spi`` 18.40 mW (target 45.0). ``make ir-record`` at
150 MHz: drop 4.01 mV on ``VDD`` and 3.69 mV on ``VSS``, 5.01 and 4.61 mV at
1.25 times the virus (21% and 19% of 24 mV); pad shares ``VDD`` 9.3% to
21.1%, ``VSS`` 9.5% to 28.4%. ``make em-check``: worst 0.478 of half the
kit's limit (``VSS``, Metal1). Utilization 52.60%. Views read back to within
0.0 ps and timing models within 3.6 ps of sign-off at both grades.

``make signoff`` ended with 42 of its 45 steps passed (178 minutes). The two
sign-off command steps fail on any verdict but SIGNOFF PASS. The third,
``ir-record-133``, failed on a fault of ``scripts/signoff.sh``:

.. code-block:: text

   FAIL VDD: the solver gives 5.012 mV at 1.25 times the power, linear scaling 4.520 mV
   FAIL VSS: the solver gives 4.609 mV at 1.25 times the power, linear scaling 4.157 mV

Both grades' own checks wrote to one folder. The 150 MHz grade's drop
record solved the grid at 1.25 times its loads into ``build/measure/ir_scaled``,
and at 133.3 MHz make took those files, newer than the 133.3 MHz IR folder,
as up to date, so the record compared the 133.3 MHz sign-off drop with the
150 MHz solve and failed, as it should. The 133.3 MHz grade's single-pad-open
solves and bad inputs reused the 150 MHz loads the same way and passed on
them. Commit 10fa591 gives each grade a measurement folder of its own. Run
release-2.0-fix ran the 133.3 MHz grade's clock-dependent checks and their
bad inputs again, as ``scripts/signoff.sh`` at 10fa591 runs them, on the
release run's build, and every step passed: ``scan-enable-timing``,
``power-table`` (virus 72.37 mW, the highest; ``reference`` 66.99 mW,
``spi`` 16.49 mW), ``ir-maps``, ``ir-record`` (3.62 and 3.33 mV, 4.52 and
4.16 mV at 1.25 times, pad shares as at 150 MHz), ``em-check`` (0.426 of half
the kit's limit), ``pad-open``, ``port-delays`` and the bad inputs of
``measure-fails``, ``pad-open-fails``, ``port-delays-fails`` and
``scan-enable-timing-fails``. It also ran the 150 MHz grade's drop record
again into its own folder for ``runs/ir_signoff.rst``. No whole ``make
signoff`` of 10fa591 has run.

The landing checks (``.ci/run`` with an empty HOME, in a fresh clone) passed
10 of 10 on a5b3549 and on 10fa591.

Not done in this run: a capture cycle of a real pattern; crosstalk analysis;
the netlist simulations at 6.667 ns (the locked netlist benches run at their
own clocks, and the sign-off command's gate-level runs are at 6.667 ns).
