Release run of release 2.1
==========================

Run release-2.1 is ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of
commit c48e83b (whose sources and scripts are those of 9afc196; the later
commits change documents and records only), placed beside the project
checkout so that the sign-off command finds the locked limits of both
grades and the locked testbench and compares them. It ran from 14:18 to
19:44 UTC (326 minutes), four configurations in two pairs at 6 jobs
each.

Layout
------

``make signoff`` built release 2.0 from the committed sources, synthesis to
GDS in 234 s and the scan enable stage in 102 s: the final DEF has sha1
cf4e159, release 2.0's byte for byte. It then applied ``eco/strip_mask.patch``
to a copy of the sources and synthesized it (70 s) and ran the ECO on
release 2.0's final database (``make mask-eco``, 340 s): the ECO's final DEF
has sha1 3cb3d55, equal to run mask-eco-11, on which the records of
``runs/strip_mask_eco.rst`` were made.

Sign-off command
----------------

Both of release 2.1's configurations end SIGNOFF OPEN with 29 checks passed.
The one open item of each is the routing check's ``top_layer``, a row of
``signoff/pending`` whose reason starts with "tool:": the 48 signal ports are
pins on the kit's bond pads, whose opening is TopMetal2. ``make
signal-layers`` stands in for it. ``record`` wrote 26 figures of each
configuration to ``runs/signoff.csv`` and compared none, as a first record
does. Release 2.0's two configurations, run after them on release 2.0's
final layout of the same build, ended SIGNOFF OPEN with 28 checks passed
and ``top_layer`` open, and their 26 recorded figures each came out equal to
those of run release-2.0 (``runs/signoff.csv`` unchanged for them).

.. code-block:: text

   PASS  lock (2 of 2), design (14 of 14), size, structure, equiv, placement,
         bench (17 of 17), antenna, crossings (18 of 18), frozen (9 of 9),
         rtl, parasitics, grid (11 of 11), electrical (28 of 28),
         slack (59 of 59), corners (18 of 18), coverage, lvs (25 of 25),
         power, exceptions, clocks (24 of 24), constrained (33 of 33),
         sdc (40 of 40), macros (15 of 15), ir (2 of 2), gatesim (24 of 24),
         mutants, drc (3 of 3)
   OPEN  routing      5 of 6 items passed; top_layer open (tool row)
   N/A   rebuilt, levels, faults; record (26 figures written)
   SIGNOFF OPEN partridge_mask_150 (not signed off): 29 passed; open: routing
   SIGNOFF OPEN partridge_mask (not signed off): 29 passed; open: routing
   SIGNOFF OPEN partridge_150 (not signed off): 28 passed; open: routing
   SIGNOFF OPEN partridge (not signed off): 28 passed; open: routing

.. list-table:: Worst slack (ns) of release 2.1, sign-off command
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
     - +0.056 (bank Y3 write address to its SRAM's ``A_ADDR[7]``)
   * - bist, slow and fast
     - +0.342, +3.558
     - +0.511, +3.558
     - +0.195, +0.056
   * - shift and capture, slow
     - +3.153 (``rst_n`` bound)
     - +3.153
     - +0.195
   * - shift and capture, fast
     - +7.222
     - +7.222
     - +0.056

The ECO added 413 cells and moved, removed or resized none of release
2.0's; ``[frozen]`` passed 9 of 9 at both grades. The worst path through
new cells keeps +0.37 ns at 150 MHz (``command_addr[2]`` to
``ack_read_data_q[7]`` through the new read mux) and the worst new hold
+0.09 ns fast (``runs/strip_mask_eco.rst``). Port skew 1.054 ns (test
modes). The clock slew at the typical corner is 140.0 ps against 150 ps
(release 2.0: 97.6 ps), at the two enable flip-flops of the Y entries and
the three ``threshold_y_q`` flip-flops that share their leaf buffer, an
``sg13g2_buf_1``, with them.

.. list-table:: Power and drop of release 2.1, sign-off command (virus)
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 133.3 MHz
   * - Power
     - 79.52 mW
     - 72.42 mW
   * - Worst static drop
     - 4.018 mV (0.335%, limit 1.6%)
     - 3.623 mV (0.302%)
   * - Virus in the bench
     - ``hit_busy`` 0.507, fill 251, votes 0.652
     - ``hit_busy`` 0.563, fill 251, votes 0.652
   * - Coverage, lines and branches
     - 98.88%, 98.19%
     - 98.88%, 98.19%
   * - Mutants, all and control
     - 96.7%, 85.0%
     - 96.7%, 85.0%
   * - ``vote_cycles_per_hit``
     - 4.219
     - 4.219

DRC found no marker in either run (the 857 ``Pad.fR`` markers inside the
kit's bond pad and I/O cells are not counted, as before), and LVS matched 25
of 25 at each grade.

Own checks
----------

The views and own checks ran on the ECO's final layout and netlist, at
both grades where the figure follows the clock, each grade in its own
measurement folder, and each once on a bad input:

- Hand-off views at both grades: read-back within 0.0 ps of sign-off, timing
  models within 3.6 ps (150 MHz) and 3.5 ps (133.3 MHz); every RTL port a LEF
  pin of its direction.
- ``make mask-equivalence`` and ``make mask-equivalence-eco``: equivalent,
  the patched synthesis against the patched RTL and the ECO's netlist
  against the patched synthesis.
- ``make port-compare`` (release 1.0 against the head's RTL): 11 of 11 bench
  runs equal. ``make port-compare-mask`` and ``make
  port-compare-4state-mask`` (release 2.0 against the patched RTL, masks
  off): 11 of 11 each, ``spi_miso`` differing only in the 5 read frames of
  the new registers in ``test=spi`` (3,311 samples).
- Utilization 52.88%; signal layers and TopMetal spacing pass.
- Scan shift (16 chains, chains 7 and 8 at 560 flip-flops), test entry, BIST
  and four-state power-up on the ECO's netlist pass.
- ``make scan-enable-timing``: ``scan_en`` hold +0.845 ns slow and +0.334 ns
  fast at the scan flip-flops, +4.248 and +1.567 ns at the clock gates, setup
  at least +31.261 ns; ``rst_n`` bound +3.153 ns.
- ``make clock-report``, 10 of 10 runs at each grade: insertion 2.582 ns
  slow, 1.704 typical, 1.176 fast (2.797 ns by the tree's estimate), skew
  0.363, 0.238 and 0.155 ns; gate enables setup +1.418 ns at 150 MHz and
  +2.251 ns at 133.3 MHz, hold +0.370 ns (fast).
- ``make power-table``, 12 workloads with the new ``test=strip_mask`` and
  ``marker_wait`` run: at 150 MHz virus 79.68 mW (the highest), reference
  74.86, the new run 30.54, spi 18.51 mW; at 133.3 MHz 72.56, 67.13, 28.90
  and 16.59 mW.
- ``make ir-record``: ``VDD`` 4.02 and ``VSS`` 3.70 mV at 150 MHz, 5.02 and
  4.62 mV at 1.25 times the virus; 3.62 and 3.33 mV, 4.53 and 4.17 mV at
  133.3 MHz. Pad shares ``VDD`` 9.3% to 21.1%, ``VSS`` 9.5% to 28.4% at
  both grades. ``make em-check``: 0.479 (150 MHz) and 0.427 (133.3 MHz) of
  half the kit's limit, ``VSS`` Metal1.
- ``make pad-open`` and ``make port-delays`` at both grades: ``hit_busy``
  4.54 to 5.24 ns after ``hit_clk`` at its pin, slow; link port skew
  0.355 ns by the sign-off command.
- Bad inputs, each failing its check as it should: ``make
  clock-report-fails``, ``make check-fails``, ``make sim-fails``, ``make
  views-fails``, ``make port-compare-fails``, ``make
  port-compare-mask-fails``, and at each grade ``make measure-fails``,
  ``make pad-open-fails``, ``make port-delays-fails`` and ``make
  scan-enable-timing-fails``.

``make signoff`` ended with 51 of its 55 steps passed. The four that failed
are the sign-off command steps, which pass only on SIGNOFF PASS; each ended
SIGNOFF OPEN on ``top_layer`` alone. Every own step passed, so the script as
mended in 10fa591 ran whole for the first time.

Found in the run's figures: the clock slew at the typical corner is 140.0 ps
against release 2.0's 97.6 ps (limit 150 ps). The worst sinks are the
enable bits of the Y entries (``enable_q[2]`` and ``[3]``) and three
``threshold_y_q`` flip-flops of release 2.0 on the same leaf net,
``clknet_leaf_93__00662_``, whose driver is an ``sg13g2_buf_1``: the ECO
added two loads to a weak leaf. It is within the limit and listed as a
weakness; a leaf with a stronger driver would restore the margin.
