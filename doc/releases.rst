partridge releases
==================

partridge has four releases at 133.3 MHz, release 2.0, a 150 MHz grade
laid out once and signed off at both clocks, and releases 2.1 and 2.2,
functional ECOs on release 2.0's and release 2.1's layouts. Release 1.0 is the RTL of the
freeze, and release 1.1 adds clock gating and closes the layout again.
Releases 1.2 and 1.3 are ECOs on release 1.1's routed database, the first in
the supply metal and the second in the scan enable distribution. Each release
run is ``make signoff`` in a fresh clone of the release commit, and each
earlier release still builds from its own commit. The make targets, sign-off
configurations and scripts named under a release are those of its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off verdict of the release run
     - Power, virus / reference / spi (mW)
     - Supply pads' shares of their rail
   * - 1.0
     - f902bfe
     - SIGNOFF OPEN, on the ``top_layer`` tool row alone
     - 106.53 / 97.06 / 69.48
     - not measured
   * - 1.1
     - 3ec8c53
     - SIGNOFF OPEN, on the ``top_layer`` tool row alone
     - 71.61 / 66.22 / 15.79
     - 0.9% to 49.6%
   * - 1.2
     - 165b91e
     - SIGNOFF OPEN for both configurations, on the ``top_layer`` tool row
       alone; ``[frozen]`` passes
     - 71.61 / 66.22 / 15.79
     - 9.1% to 28.5%
   * - 1.3
     - f6af895
     - SIGNOFF OPEN, on the ``top_layer`` tool row alone; ``[frozen]``
       passes; ``scan_en`` timed
     - 71.61 / 66.22 / 15.79
     - 9.1% to 28.5%
   * - 2.0
     - 45cce1e
     - SIGNOFF OPEN at 133.3 and 150 MHz, on the ``top_layer`` tool row
       alone
     - 150 MHz 79.46 / 74.70 / 18.40; 133.3 MHz 72.37 / 66.99 / 16.49
     - 150 MHz 9.3% to 28.4%
   * - 2.1
     - c48e83b
     - SIGNOFF OPEN at 133.3 and 150 MHz, on the ``top_layer`` tool row
       alone; ``[frozen]`` passes
     - 150 MHz 79.68 / 74.86 / 18.51; 133.3 MHz 72.56 / 67.13 / 16.59
     - 150 MHz 9.3% to 28.4% (both grades)
   * - 2.2
     - e5dee6e
     - SIGNOFF OPEN at 133.3 and 150 MHz, on the ``top_layer`` tool row
       alone; ``[frozen]`` passes
     - 150 MHz 79.68 / 74.86 / 18.51; 133.3 MHz 72.56 / 67.13 / 16.59
     - 150 MHz 9.3% to 28.4% (both grades)

The power figures are those of ``make power-table`` on the final netlist at
the typical corner, and the shares are those of ``make ir-record`` under the
virus load. The README gives the figures of the released state against their
targets.

Release 2.2
-----------

Release 2.2 lets software run the memory BIST again without a reset: a
``bist_start`` after BIST has ended runs a full march and reports its own
result (Specification, Memory BIST and Release 2.2). It is an ECO on release
2.1's final database: ``eco/bist_restart.patch`` changes the BIST sequencer
and adds two runs with no reset between to the bench and the netlist BIST
bench, in a copy of release 2.1's patched sources (``make
restart-sources``), and ``make restart-eco`` adds three cells to release
2.1's routed layout without moving a cell, repairs it with release 2.1's
repair stage and writes the GDS. Releases 2.0 and 2.1 stay as they were.
Its sign-off configurations are ``signoff/partridge_restart.toml`` (133.3
MHz) and ``signoff/partridge_restart_150.toml`` (150 MHz), each with a
``[frozen]`` table on release 2.1's final DEF. The ECO is recorded in
``runs/bist_restart_eco.rst``.

Release 2.2 is commit e5dee6e. Its release run, ``make signoff`` in a fresh
clone of that commit beside the locked limits and the locked testbench,
rebuilt release 2.0 (final DEF cf4e159), release 2.1 (3cb3d55) and release
2.2 (ffd6a1e, equal to run restart-eco-1), and ended SIGNOFF OPEN under both
of release 2.2's configurations with 29 checks passed and ``top_layer`` open
(run release-2.2, ``runs/release_run_2_2.rst``). All 53 of its own steps
passed; the two sign-off command steps fail as they ask for SIGNOFF PASS.
From release 2.2 on,
``make signoff`` runs the sign-off command on the head release's two
configurations only; releases 2.0 and 2.1 keep the verdicts of their own
release runs, and their layouts are rebuilt as its first stages. The README
gives release 2.2's figures.

Release 2.1
-----------

Release 2.1 adds two strip mask entries a view, so that software can mask a
noisy strip over SPI (Specification, Voting and Release 2.1). It is an ECO on
release 2.0's final database: ``eco/strip_mask.patch`` changes the RTL, the
model and the bench in a copy (``make mask-sources``), and ``make mask-eco``
inserts the synthesized new logic into release 2.0's routed layout without
moving a cell, repairs it on sign-off's extraction and writes the GDS.
Release 2.0's RTL, scripts and configurations stay as they were, and its
final DEF still rebuilds byte for byte (run mask-base). Its sign-off
configurations are ``signoff/partridge_mask.toml`` (133.3 MHz) and
``signoff/partridge_mask_150.toml`` (150 MHz), each with a ``[frozen]`` table
on release 2.0's final DEF. The trials are in ``runs/strip_mask_eco.rst``.

Release 2.1 is commit c48e83b. Its release run, ``make signoff`` in a fresh
clone of that commit beside the locked limits and the locked testbench,
rebuilt release 2.0 (final DEF cf4e159, byte for byte) and the ECO on it
(final DEF 3cb3d55, equal to run mask-eco-11), and ended SIGNOFF OPEN under
both of release 2.1's configurations with 29 checks passed and ``top_layer``
open (run release-2.1, ``runs/release_run_2_1.rst``). Release 2.0's two
configurations, run in the same release run on release 2.0's rebuilt
layout, ended SIGNOFF OPEN with 28 checks passed and ``top_layer`` open, as
in run release-2.0, and wrote the same figures to ``runs/signoff.csv``. All
51 of its own steps passed; the four sign-off command steps fail as they ask
for SIGNOFF PASS.

Release 2.0
-----------

Release 2.0 lays the chip out at 150 MHz from release 1.3's RTL, with release
1.2's supply feed drawn in the grid step and release 1.3's scan enable chain
as the flow's last stage, and signs the one layout off at 133.3 MHz
(``signoff/partridge.toml``) and at 150 MHz (``signoff/partridge_150.toml``).
The flow's parasitic estimates take sign-off's via resistances and corner
scaling, which closed the register read mux that a first sign-off run found
0.079 ns short (``runs/grade_150_layout.rst``). No RTL change was needed.

Release 2.0 is commit 45cce1e. Its release run, ``make signoff`` in a fresh
clone of that commit beside the locked limits and the locked testbench, built
the layout from RTL to GDS (final DEF cf4e159, equal to run grade-rc-1) and
ended SIGNOFF OPEN at both grades with 28 checks passed and ``top_layer`` open
(run release-2.0, ``runs/release_run_2_0.rst``). Of its 45 steps, the two
sign-off command steps fail as they ask for SIGNOFF PASS, and the 133.3 MHz
grade's drop record failed on a fault of ``scripts/signoff.sh``, mended in
10fa591 and passed when that grade's checks were run again (run
release-2.0-fix). The README gives release 2.0's figures. Release 1.3's
configurations and ECO scripts left the head with release 2.0 and stay at
their commits.

Release 1.3
-----------

Release 1.3 times ``scan_en`` in the ``capture`` mode as the test input that
it is, and sets the tester's timing of ``scan_en``, ``rst_n`` and
``test_mode`` (Specification, Modes, Test timing). A cell ECO on release 1.2
delays the scan enable distribution at its root. It keeps every other cell in
its place and release 1.2's ports, pins, outline, clock tree and TopVia1 to
TopMetal2.

.. image:: ../runs/scan_enable.png
   :width: 400

Release 1.3's ECO (``make scan-picture``, the layout of runs scan-2 and
release-1.3): the ``scan_en`` pad at the top, the chain of five delay cells
and a buffer in the row under it, and the net that it drives to the old
distribution, highlighted.

Release 1.3 is commit f6af895. Its release run, ``make signoff`` in a fresh
clone of that commit beside the locked limits and the locked testbench,
rebuilt release 1.1's routed layout and release 1.2's ECO (DEFs 922ac45 and
2f5c9e7, equal to release 1.2's release run), applied the scan enable ECO
(``make scan-eco``, DEF 2130fd2, equal to run scan-2) and gave every figure
below (run release-1.3, ``runs/release_run_1_3.rst``). Release 1.3 still builds from
its commit once release 2.0 has replaced the flow at the head: in a fresh
clone of a98394e the three DEFs came out byte for byte, and the
``measure-fails`` step passed (run r13-rebuild,
``runs/release_1_3_rebuild.rst``). The first timing of
``scan_en``, the sizing of its delay chain and the ECO are in
``runs/scan_enable_eco.rst``.

The design is **not signed off**. Release 1.3's sign-off configuration
(``signoff/partridge_scan.toml``) ends SIGNOFF OPEN with 29 checks passed.
Its one open item is the routing check's ``top_layer``, which stands in
``signoff/pending`` as a fault of the sign-off command (below). Its
``[frozen]`` check passes 11 of 11 items, because ports, logic, clock tree,
every cell's place, pins, outline and TopVia1 to TopMetal2 are release 1.2's.
The sign-off command counts 6 cells added, none removed, resized or moved.
Release 1.2's configuration (``signoff/partridge_eco.toml``), run on release
1.2's layout under the same constraints, ends SIGNOFF OPEN with 28 passed and
the ``scan_en`` hold misses of ``capture`` open beside ``top_layer``, each a
row of ``signoff/pending`` with its figure.

Every own check of ``make signoff`` passed on release 1.3's layout, and every
bad input failed for its reason, but one step of the run failed for a fault
of ``scripts/signoff.sh``. The script gave the measurement checks' bad inputs
no netlist, so the clock gate picture's bad input read release 1.1's netlist,
which ``make signoff`` no longer builds. Commit a98394e mends the script, and
the step, run again at that commit on the same build, passed (run
release-1.3-fix, ``runs/release_run_1_3.rst``). ``make signoff`` exits with
an error, because its two sign-off steps ask for SIGNOFF PASS. Only SIGNOFF
PASS is a sign-off. Timing figures are the sign-off command's, with its own
extraction of release 1.3's layout, at the slow corner unless a corner is
named.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
     - Release 1.3 (release run)
   * - Setup, func and bist, worst path
     - 7.5 ns, 0.25 ns uncertainty
     - +0.440 ns slow (``hit_busy``)
     - +0.440 ns slow at the ``hit_busy`` output, +2.396 typical, +3.371 fast
   * - Setup, func and bist, other paths
     - 
     - +0.621 ns slow (``hit_data[15]`` input), +0.785 ns between registers
     - as release 1.2
   * - Setup, shift and capture
     - 50 ns; ``rst_n`` within 10 ns
     - +2.108 ns slow, +6.834 fast
     - +2.108 ns slow (``rst_n`` to the registers), +6.834 fast
   * - Hold, every mode
     - 50 ps uncertainty
     - func and bist +0.193 ns slow, +0.118 typical, +0.046 fast; shift and
       capture +0.066 slow, +0.006 fast; ``capture`` with ``scan_en`` timed
       -1.722 slow, -0.814 fast
     - func and bist +0.193 ns slow, +0.118 typical, +0.046 fast; shift and
       capture +0.066 slow, +0.006 fast (``hit_valid``)
   * - ``scan_en`` setup and hold at every sink, capture, slow and fast
     - positive, 0 to 10 ns after the test clock at the pin, 0.25 and 0.05 ns
       uncertainty, 5% derates
     - not timed (constant); timed: hold -1.722 ns slow, -0.814 fast at the
       scan flip-flops (run scan-1)
     - scan flip-flop ``SCE`` (8,458): hold +1.059 ns slow, +0.388 fast, setup
       +31.535 and +36.571; clock gate ``SCE`` (141): hold +4.540 and +1.699,
       setup +28.326 and +35.478; no other sink (``make
       scan-enable-timing``)
   * - ``rst_n`` in the test modes
     - timed, or ruled with a simulation that keeps the rule
     - bounded at 10 ns, no hold check, no rule
     - ruled: changed only with the test clock stopped, a period from any
       edge (Specification, Modes, Test timing); bound +2.108 ns slow,
       +6.834 fast; ``make entry-sim`` drives a test entry by the rule and
       fails on a change against it
   * - Scan, test entry, BIST and four-state simulations on the final netlist
     - pass
     - pass
     - pass: 16 chains, 8,458 flip-flops; rules kept; 12 SRAMs; no control
       output unknown after reset
   * - Gate enable setup and hold
     - Liberty arcs of ``sg13g2_slgcp_1``, every mode and corner
     - setup +2.465 ns, hold +0.354 ns
     - setup +2.465 ns (routed, slow), hold +0.354 ns (fast); in capture the
       ``SCE`` pins are timed too (``make clock-report``)
   * - Link, seed port and SPI budgets
     - 4.5 ns in and 4 ns out; 6 ns of 15 ns; 45 ns
     - met; ``hit_busy`` output +0.440 ns
     - met; ``hit_busy`` output +0.440 ns; the seed outputs change 1.28 to 3.13
       ns (slow) and 0.28 to 1.27 ns (fast) after ``seed_clk`` at the pins
       (``make port-delays``)
   * - Port skew of the link registers
     - 0.5 ns
     - 0.362 ns slow
     - 0.362 ns slow, 0.234 typical, 0.162 fast
   * - Port skew in shift and capture
     - 1.5 ns
     - 1.211 ns
     - 1.211 ns slow, 0.516 fast
   * - Core clock insertion delay from the pad, through the gates
     - 3.5 ns or less, every mode and corner
     - 2.846 ns slow
     - 2.846 ns slow, 1.905 typical, 1.355 fast (``make clock-report``)
   * - Core clock skew, through the gates
     - 0.6 ns or less, every mode and corner
     - 0.274 ns slow
     - 0.274 ns slow, 0.199 typical, 0.159 fast (``make clock-report``)
   * - Clock slew at the registers
     - 150 ps, typical
     - 105.6 ps
     - 105.6 ps
   * - Core utilization
     - 53% +/- 2 points
     - 52.3%
     - 52.3% (``make utilization``)
   * - Die area
     - 6,042,000 um2 or less
     - 6,042,000 um2
     - 6,042,000 um2 (2,650 x 2,280 um, core 1,950 x 1,580 um)
   * - Power, ``spi`` workload
     - 40.0 mW or less
     - 15.79 mW
     - 15.79 mW (``make power-table``, final netlist, typical, extracted from
       release 1.3's layout)
   * - Power, ``reference`` workload
     - 80.0 mW or less
     - 66.22 mW
     - 66.22 mW
   * - Virus is the highest-power workload
     - 
     - 71.61 mW
     - 71.61 mW, against 66.22 mW for the next of 11 workloads
   * - Static IR drop, VDD and VSS
     - 1.6% (19.2 mV) at the virus power; 2% (24 mV) at 1.25 times
     - 3.35 and 2.99 mV; 4.19 and 3.74 mV at 1.25 times
     - VDD 3.35 mV, VSS 2.99 mV under the virus (71.51 mW by the sign-off
       command); 4.19 and 3.74 mV at 1.25 times (``make ir-record``,
       ``runs/ir_signoff.rst`` at commit 0dcfee1)
   * - Static IR drop against release 1.2, at 1.25 times the virus power
     - no higher than 4.19 mV (VDD) and 3.74 mV (VSS)
     - 4.19 and 3.74 mV
     - 4.19 and 3.74 mV; VDD also as a goal of the sign-off configuration
       (3.355 mV at the virus power, at most 3.355)
   * - Each supply pad's share of its rail, under the virus
     - 8.3% to 33.3%, every pad of both rails
     - VDD 9.1% to 21.3%, VSS 9.4% to 28.5%
     - VDD 9.1% to 21.3%, VSS 9.4% to 28.5% (``make ir-record``)
   * - Current density of every VDD and VSS wire and via, at 1.25 times the
       virus power
     - half of the kit's maximum DC current
     - 0.35 of it at worst
     - 0.35 of it at worst (VSS Metal1 rail); TopMetal1 0.09, TopVia2 0.03,
       TopMetal2 0.13 (``make em-check``)
   * - Release 1.2 kept where the ECO does not change it
     - ports, pins, outline, clock tree, logic, every other cell's place,
       TopVia1 to TopMetal2
     - 
     - ``[frozen]`` 11 of 11 items, no change; 6 cells added
   * - DRC, LVS
     - no marker; every pin on its net
     - no marker; LVS 25 of 25
     - no marker in the main, extra and density decks (the kit's bond pad
       against its I/O cell is not counted); LVS 25 of 25
   * - ``vote_cycles_per_hit``
     - 5.0 or less
     - 4.219
     - 4.219 (bench on the RTL), 4.18 (model)
   * - Cells
     - 64,000 ceiling, 32,000 planned
     - 32,539
     - 32,539 by synthesis (31,200 without buffers and ties), 6 added by the
       ECO
   * - Coverage
     - 90% of lines and branches
     - 98.8% and 98.1%
     - 98.8% and 98.1%
   * - Mutants
     - 85% caught, 70% in control logic
     - 96.7%, control 85%
     - 96.7% (29 of 30), control logic 85% (17 of 20)

What is closed in the release run, for release 1.3's configuration: lock (the
limits, the bench and its cases), design, size, structure, bench, coverage,
mutants, gatesim on the synthesized and the final netlist, equivalence of the
final netlist with the synthesized one and with the RTL, crossings,
placement, macros, grid, antenna, power, IR drop, DRC with density, LVS,
parasitics, corners, slack, clocks, electrical, SDC, constrained paths,
exceptions, goals (the die-area goal of the locked limits and the drop goal)
and the ``[frozen]`` check. On the final netlist, scan shifts through all 16
chains, the test entry keeps its rules, BIST passes on all 12 macros, and no
control output is unknown after reset in the four-state run. Every own check
of ``make signoff`` passed on release 1.3's layout, ``scan_en`` per kind of
sink, the supply pad shares, the current density, the port comparison with
release 1.0 and the power targets among them, and so did every bad input,
those of the measurement checks once the script was mended (run
release-1.3-fix).

What is open:

- The routing check counts the 48 signal ports as nets above Metal5, because
  each is a pin on the kit's bond pad, whose opening is TopMetal2. The bond
  pad is the chip's terminal, so the ports stay there. This is a row of
  ``signoff/pending`` for each configuration, whose reason starts with
  "tool:", and ``make signal-layers`` stands in for it: no signal wire or via
  lies above Metal5, and every signal port above it is on a bond pad.
- The release run's ``measure-fails`` step failed on a fault of
  ``scripts/signoff.sh`` at f6af895, and passed when run again alone at
  a98394e on the same build; no whole ``make signoff`` of a98394e has run.
- Release 1.2's configuration keeps its two ``scan_en`` hold misses as rows of
  ``signoff/pending`` with their figures; release 1.3 is the release that
  closes them.
- ``rst_n`` in the test modes is ruled, not timed against the test clock: a
  tester that changes it within a period of an edge is outside the
  specification, and only the test entry simulation checks the rule, on its
  own sequence. No capture cycle of a real pattern is simulated, so the
  capture timing of ``scan_en`` rests on static timing alone (Design review,
  Weaknesses found since).
- The weakest supply pads keep about one point above the share band's 8.3%
  (``u_pad_vdd_1`` 9.1%, ``u_pad_vss_2`` 9.4%), under the virus load only.
  The kit gives no current rating for its supply pads, the current inside a
  pad cell is not in the drop solution, and the straps stand at exactly
  30 um (Slt.c) and 5 um from the other net (TM2.bR), with no margin
  (Design review, Supply feed review, P5 and P7).
- Four mutants survive in the sign-off count, one of the 30 drawn over the
  whole design and three of the 20 in control logic (``doc/design_review.rst``).
  The FIFO write gate stuck open cannot be reached by any input the link
  allows, and a lane's ``vote_valid`` without its reset cannot be told apart
  while ``core_clk`` runs during reset. The BIST compare is caught only by
  the RTL-only bench (``tb/run_internal.sh``), which the sign-off mutant
  check cannot run; so is the read suppression at the address being written,
  which survives in the control count. The bench is locked, so no test was
  added.
- The port comparison with release 1.0 covers the input sequences of the 11
  bench runs; no formal proof of the ports was made.
- Hold at the fast corner keeps 6 ps on the ``hit_valid`` input in shift and
  capture, and the delay cells of the busy flop, the link's test clock and
  the divider are chosen from the placement estimate.

Flat timing across levels does not arise, because the chip is one level.

Release 1.2
-----------

Release 1.2 is a metal-only ECO of release 1.1 that feeds each core supply
rail from all six of its pads (Specification, Power, Supply feed). It keeps
release 1.1's cells, places, nets, clock tree and every layer up to TopVia1,
and joins the pad ring's supply busses to the core ring on the north and
south sides. Only ``VDD`` and ``VSS`` change, on TopMetal1, TopVia2 and
TopMetal2, as ``runs/supply_feed.png`` (``make supply-picture``) shows. The
cause of the uneven supply feed and the trials that chose the change are in
``runs/supply_feed_eco.rst``.

Release 1.2 is commit 165b91e. Its release run (run release-1.2,
``runs/release_run_1_2.rst``) rebuilt release 1.1's routed layout, applied
the ECO (``make eco``) and gave SIGNOFF OPEN for both configurations, on the
``top_layer`` tool row alone, with ``[frozen]`` passing. Its figures stand
beside release 1.3's in the table of release 1.3 above. The ECO brings the
supply pads' shares of their rail from 0.9% to 49.6% in release 1.1 into
9.1% to 28.5%.

Release 1.2 still builds from its commit. ``make eco`` in a fresh clone of
165b91e gave its DEF byte for byte (run r12-rebuild).

Release 1.1
-----------

From release 1.1, 141 clock gates hold the clock off 87% of the flip-flops
while they have nothing to load. Release 1.1 adds the clock gates
(Specification, Clocks, Clock gating), with every output port equal to
release 1.0 in every cycle of every bench run (``make port-compare``), and
closes the layout again with every target of release 1.0 met. The closure is
recorded in ``runs/clock_gating_closure.rst``.

The routed layout of release 1.1 is that of run gate-5, shown in
``runs/routed.png``: FIFOs in the south row, the X and Y bank tiles in the
middle, peak lists in the north row, under the TopMetal grid.
``runs/gates.png`` shows where the clock gates stand among their registers.

Release 1.1 is commit 3ec8c53. Its release run (run release-1.1,
``runs/release_run.rst``) gave SIGNOFF OPEN on the ``top_layer`` tool row
alone. Release 1.1 still builds from its own commit, because ``make gds`` in
a fresh clone of 3ec8c53 gave the DEF of its release run byte for byte (run
r11-rebuild). Release 1.1's configuration was taken out of ``signoff/``
(commit 95605a1) and stays at its release commit.

Release 1.0
-----------

Release 1.0 is commit f902bfe, with the RTL of the freeze. Its release run
(run release-1.0, ``runs/release_run_1_0.rst``) rebuilt the routed layout of
run route-6 and gave SIGNOFF OPEN on the ``top_layer`` tool row alone. Its
power, with every workload drawing 62 to 67 mW in the register clock pins and
the clock tree, is the reason for release 1.1's clock gates (Specification,
RTL freeze). Release 1.0 still builds from its own commit, because
``make gds`` in a fresh clone of f902bfe gave the DEF of its release run byte
for byte (run r10-rebuild).
