Release run of release 2.2
==========================

Run release-2.2 is ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of
commit e5dee6e, placed beside the project checkout so that the sign-off
command finds the locked limits of both grades and the locked testbench and
compares them. It ran from 02:28 to 05:04 UTC (156 minutes), the two
configurations of release 2.2 side by side at 6 jobs each.

Layout
------

``make signoff`` built release 2.0 from the committed sources (synthesis to
GDS 146 s, the scan enable stage 74 s), release 2.1's ECO on it (213 s) and
release 2.2's on that (55 s), each final DEF equal to the one it must be:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, sha1
     - Equal to
   * - 2.0
     - cf4e159
     - run release-2.0, byte for byte
   * - 2.1
     - 3cb3d55
     - run mask-eco-11 and release-2.1
   * - 2.2
     - ffd6a1e
     - run restart-eco-1 (``runs/bist_restart_eco.rst``)

Sign-off command
----------------

Both of release 2.2's configurations end SIGNOFF OPEN with 29 checks passed.
The one open item of each is the routing check's ``top_layer``, a row of
``signoff/pending`` whose reason starts with "tool:": the 48 signal ports are
pins on the kit's bond pads, whose opening is TopMetal2. ``make
signal-layers`` stands in for it. ``record`` wrote 26 figures of each
configuration to ``runs/signoff.csv`` and compared none, as a first record
does. Releases 2.0 and 2.1 were not run through the command again; their
layouts were rebuilt as above and keep the verdicts of their own release
runs.

.. code-block:: text

   PASS  lock (2 of 2), design (14 of 14), size, structure, equiv, placement,
         bench (17 of 17), antenna, crossings (18 of 18), frozen (9 of 9),
         rtl, parasitics, grid (11 of 11), electrical (28 of 28),
         slack (59 of 59), corners (18 of 18), coverage, lvs (25 of 25),
         power, exceptions, clocks (24 of 24), constrained (33 of 33),
         sdc (40 of 40), macros (15 of 15), ir (2 of 2), gatesim (24 of 24),
         mutants, drc (3 of 3), goals (5 of 5)
   OPEN  routing      5 of 6 items passed; top_layer open (tool row)
   N/A   rebuilt, levels, faults; record (26 figures written)
   SIGNOFF OPEN partridge_restart_150 (not signed off): 29 passed; open: routing
   SIGNOFF OPEN partridge_restart (not signed off): 29 passed; open: routing

.. list-table:: Worst slack (ns) of release 2.2, sign-off command
   :header-rows: 1

   * - Mode, corner
     - Setup, 150 MHz
     - Setup, 133.3 MHz
     - Hold, both grades
   * - func, slow
     - +0.342 (FIFO X read data)
     - +0.511 (``hit_busy`` output)
     - +0.195
   * - func, typical
     - +2.568
     - +2.568
     - +0.122
   * - func, fast
     - +3.558
     - +3.558
     - +0.058 (bank X1 write data to its SRAM's ``A_DIN[15]``)
   * - bist, slow and fast
     - +0.342, +3.558
     - +0.511, +3.558
     - +0.195, +0.058
   * - shift and capture, slow
     - +3.153 (``rst_n`` bound)
     - +3.153
     - +0.195
   * - shift and capture, fast
     - +7.222
     - +7.222
     - +0.058

Every figure is release 2.1's but the fast hold, which rose from +0.056 to
+0.058 ns: the ECO's repair put a hold buffer on ``A_ADDR[7]`` of bank Y3's
SRAM, release 2.1's worst endpoint, and the worst is now bank X1's
``A_DIN[15]``. The goals pass: 4 cells added (at most 20), none moved or
removed; ``[frozen]`` passed 9 of 9 against release 2.1's final DEF at both
grades. Clock slew at the typical corner 139.97 ps (limit 150), at the
enable flip-flops of the Y mask entries, as in release 2.1. Port skew
0.355 ns (link) and 1.054 ns (test modes). The bench's ``test=bist`` run
includes the two BIST runs with no reset between, at both grades.

.. list-table:: Power and drop of release 2.2, sign-off command (virus)
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 133.3 MHz
   * - Power
     - 79.52 mW
     - 72.42 mW
   * - Worst static drop
     - 4.02 mV VDD, 3.70 mV VSS (0.335%, limit 1.6%)
     - 3.62 mV VDD, 3.33 mV VSS (0.302%)
   * - Virus in the bench
     - ``hit_busy`` 0.507, fill 251, votes 0.652
     - ``hit_busy`` 0.563, fill 251, votes 0.652
   * - Coverage, lines and branches
     - 98.88%, 98.19%
     - 98.88%, 98.19%
   * - Mutants, all and control
     - 96.7% (29 of 30), 85.0% (17 of 20)
     - 96.7%, 85.0%
   * - ``vote_cycles_per_hit``
     - 4.219
     - 4.219
   * - Cells, sign-off count (patched synthesis)
     - 31,959
     - 31,959

DRC found no marker in either run (the 857 ``Pad.fR`` markers inside the
kit's bond pad and I/O cells are not counted, as before), and LVS matched 25
of 25 at each grade, 131,526 instances and 44,622 nets.

Own checks
----------

The views and own checks ran on the ECO's final layout and netlist, at
both grades where the figure follows the clock, each grade in its own
measurement folder, and each once on a bad input:

- Hand-off views at both grades: read-back within 0.0 ps of sign-off, timing
  models within 3.6 ps (150 MHz) and 3.5 ps (133.3 MHz); every RTL port a LEF
  pin of its direction.
- ``make restart-equivalence`` and ``make restart-equivalence-eco``:
  equivalent, the patched synthesis against the patched RTL and the ECO's
  netlist against the patched synthesis, register by register.
- ``make port-compare`` (release 1.0 against the head's RTL): 11 of 11 bench
  runs equal. ``make port-compare-mask`` and ``make
  port-compare-4state-mask`` (release 2.0 against release 2.1's patched RTL,
  masks off): 11 of 11 each, ``spi_miso`` differing only in the 5 read
  frames of the mask registers in ``test=spi`` (3,311 samples).
- Utilization 52.88%; signal layers and TopMetal spacing pass.
- On the ECO's netlist with release 2.2's patched benches: scan shift (16
  chains, 8,534 flip-flops, chains 7 and 8 at 560), test entry, BIST (two
  runs with no reset between, each done with pass and ``BIST_FAIL`` 0x000)
  and four-state power-up pass.
- ``make scan-enable-timing``: ``scan_en`` hold +0.845 ns slow and +0.334 ns
  fast at the scan flip-flops, +4.248 and +1.567 ns at the clock gates, setup
  at least +31.261 ns; ``rst_n`` bound +3.153 ns slow.
- ``make clock-report``, 10 of 10 runs at each grade: insertion 2.582 ns
  slow, 1.704 typical, 1.176 fast (2.797 ns by the tree's estimate), skew
  0.363, 0.238 and 0.155 ns; gate enables setup +1.418 ns at 150 MHz and
  +2.251 ns at 133.3 MHz, hold +0.370 ns (fast).
- ``make power-table``, 12 workloads: at 150 MHz virus 79.68 mW (the
  highest), reference 74.86, ``bist`` 22.50 (release 2.1: 22.31, the run now
  holds two more marches), spi 18.51 mW; at 133.3 MHz 72.56, 67.13, 20.49 and
  16.59 mW.
- ``make ir-record``: ``VDD`` 4.02 and ``VSS`` 3.70 mV at 150 MHz, 5.02 and
  4.62 mV at 1.25 times the virus; 3.62 and 3.33 mV, 4.53 and 4.17 mV at
  133.3 MHz. Pad shares ``VDD`` 9.3% to 21.1%, ``VSS`` 9.5% to 28.4%.
  ``make em-check``: 0.479 (150 MHz) and 0.427 (133.3 MHz) of half the
  kit's limit, ``VSS`` Metal1.
- ``make pad-open`` and ``make port-delays`` at both grades: ``hit_busy``
  4.54 to 5.24 ns after ``hit_clk`` at its pin, slow.
- Bad inputs, each failing its check as it should: ``make
  clock-report-fails``, ``make check-fails``, ``make sim-fails`` (with the
  patched benches; the stuck SRAM bit gives ``BIST_FAIL`` 0x800), ``make
  views-fails``, ``make port-compare-fails``, ``make
  port-compare-mask-fails``, and at each grade ``make measure-fails``,
  ``make pad-open-fails``, ``make port-delays-fails`` and ``make
  scan-enable-timing-fails``.

``make signoff`` ended with 53 of its 55 steps passed. The two that failed
are the sign-off command steps, which pass only on SIGNOFF PASS; each ended
SIGNOFF OPEN on ``top_layer`` alone. Every own step passed.

Not run in the release run: the sign-off command on releases 2.0 and 2.1
(``make signoff`` runs it on the head release alone from release 2.2 on),
and a port comparison of release 2.2 against release 2.1.

CI
--

Run ci-23 is ``.ci/run`` in a fresh clone of fb47501 with an empty HOME,
during the sign-off pair of this run: 15 of 15 steps passed in 25 minutes,
release 2.2's bench, coverage and mutants (412 s) among them. CI has since
dropped release 2.1's own function step (450 s), whose sources and bench
release 2.2's contain, to stay near its 20 minutes. Run ci-24 is the same
on bfeaa45 with nothing else running: 14 of 14 steps passed in 15 minutes.
