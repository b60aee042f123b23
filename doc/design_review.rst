Design review
=============

The plan was reviewed against the customer's requirements before any design
work, with concrete cases worked through it. A second review of the plan added
the cases S1 to S4. Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hits read every 4 cycles with a 9-cycle pipeline give 4n + 9 cycles an
       event (5.0 at n = 9), the scan waits for the slower view, and a layer
       near zero height sends all 16 votes of a hit into one bank.
     - blocking
     - The figure is defined per view with scans excluded, votes bypass empty
       queues, the generators prefetch during the scan, and the bank
       interleave rotates by slope bin. Chosen with the model on the
       reference event set.
     - model figure; bench run ``test=reference`` against the goal of 5.0
   * - R2
     - The last slope group of a hit was written at cycle 12, against a limit
       of 10.
     - serious
     - 7-cycle pipeline: the first group is written at cycle 7, the last at 10.
     - bench run ``test=no_conflict`` (vote-cycle counter exactly
       4(n - 1) + 11)
   * - R3
     - An isolated last hit before end-of-event: the scan started while its 16
       votes were still in the lanes.
     - serious
     - The end-of-event marker follows the last vote into every bank queue, and
       the scan waits until all eight banks stop at their markers.
     - bench run ``test=directed``
   * - R4
     - A seed-heavy event keeps pairing busy while the next short event starts
       its scan and overwrites the peak list being read.
     - serious
     - The scan also waits for pairing to release both peak lists.
     - bench run ``test=pairing``
   * - R5
     - Two X peaks against two overlapping Y peaks make two seeds in one cycle,
       and the port drains one seed in four cycles.
     - serious
     - The X peak is held while a priority encoder issues one match a cycle,
       and pairing stalls on the nearly full seed FIFO.
     - bench run ``test=pairing``
   * - R6
     - Votes C, D, C in consecutive cycles: the second C missed the first C's
       update.
     - serious
     - Forwarding from every vote ahead that is not yet written (see S1).
     - bench run ``test=directed``
   * - R7
     - Banks cleared only behind a scan, so the first event after power-up,
       reset or BIST adds to random contents.
     - blocking
     - A clear-only scan after every core reset and after BIST.
     - bench runs ``test=resets`` and ``test=bist``; sign-off ``gatesim``
       from random and all-ones starts on the synthesized and the final
       netlist (run signoff-1); four-state power-up simulation on the final
       netlist, ``make xsim`` (run route-3)
   * - R8
     - A reset synchronizer on ``spi_sclk`` dropped the first bits after
       reset, and resetting the whole SPI domain on ``spi_cs_n`` faked
       requests.
     - blocking
     - ``spi_cs_n`` resets only the bit counter and shift register; toggles,
       held data and the acknowledge synchronizer reset on ``rst_n``.
     - bench runs ``test=spi`` and ``test=resets``; crossings check
   * - R9
     - BIST with the link running lost writes, fed March patterns to the
       generators and sent garbage seeds.
     - serious
     - BIST only with the readout stopped, ``hit_busy`` high, generators idle
       and seed outputs low while it runs, reset after it.
     - bench run ``test=bist``; BIST simulation of all 12 macros on the final
       netlist, ``make bist-sim`` (run route-3)
   * - R10
     - Two bank tiles side by side did not fit a 1,700 um core.
     - serious
     - Core 1,950 x 1,580 um with the tiles side by side.
     - routed layout (run route-3) and its sign-off placement and macro
       checks (run signoff-1); floorplan check in CI
   * - R11
     - A core sized from the synthesis area ends near 61% utilization after
       scan, the clock tree and repair.
     - serious
     - The core is sized from the expected final cell area.
     - ``make utilization`` on the final layout: 53.2% (run route-3). The
       first core, sized for 17.5% growth after placement, reached only 49.8%
       (run route-1), and was made 100 um lower
   * - R12
     - A 300 um margin put the core under the pad ring.
     - serious
     - Die is the core plus about 350 um a side.
     - sign-off placement, macros, grid and LVS checks on the routed chip
       with its pad ring (run signoff-1); legal placement in CI
   * - R13
     - The output pads allow 2.1 pF, and the board load is 5 pF.
     - minor
     - The pads' outside pins are listed with the board load as reason; the
       pad tables reach 15 pF.
     - sign-off electrical check, 28 of 28 items on the routed layout (run
       signoff-1)
   * - R14
     - The throughput figure could be read from the wrong run.
     - minor
     - Only the reference run prints it.
     - bench runs' output
   * - R15
     - The locked cell count is twice the estimate.
     - minor
     - No change. The lock holds a ceiling; the planned count is held by the
       README and ``PAIR_ENTRIES``.
     - cell count recorded in runs/
   * - R16
     - Insertion delay, skew and utilization have no locked goal.
     - minor
     - No change to the limits. The project's own scripts measure them.
     - ``make clock-report`` and ``make utilization``, both run by
       ``make signoff`` (run route-3)
   * - S1
     - A vote that reads a cell three votes after another vote to that cell
       reads it at the edge where the first one writes it, and nothing is
       forwarded, so an update is lost.
     - serious
     - Forwarding from the three votes ahead (M, W and one stage after W), and
       no macro read of the address being written.
     - bench run ``test=directed`` (distances 1, 2 and 3)
   * - S2
     - Votes of the next event entered a bank that had passed its marker
       before the scan, and were counted in the wrong event and cleared.
     - serious
     - A bank stops at its marker, with the bypass blocked, until the scan has
       cleared the view's last cell.
     - bench runs ``test=directed`` and ``test=pairing``
   * - S3
     - Scan capture was in no timing mode, so hold between the link and core
       trees in capture went unchecked.
     - serious
     - A ``capture`` mode (``test_mode`` 1, ``scan_en`` 0, 50 ns) is timed at
       both corners.
     - sign-off slack in mode ``capture`` at both corners on the routed
       layout (run signoff-1)
   * - S4
     - Whether a word sent while ``hit_busy`` is high is accepted was
       undefined.
     - serious
     - A word transfers only with ``hit_valid`` high and ``hit_busy`` low at
       the edge; the readout holds a refused word.
     - bench link driver and every bench run

Clock gating review
-------------------

The gating plan of release 1.1 (Specification, Clocks, Clock gating) was
reviewed before it was built, from the specification alone and apart from
its writing, with concrete cases worked through it cycle by cycle. Rows G1
to G23 are its findings. Rows marked "holds" are cases that the plan
passed, kept with the condition they rely on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An enable reaches a gate that is clocked ahead of its group by the
       gate and its subtree, so a long enable (the bank's vote in R, through
       the crossbar and the bypass) has that much less than a period.
     - serious
     - Every enable is timed against the gate cell's setup arc in every mode
       and corner, and the worst is reported apart.
     - ``make clock-report`` (gate enable setup per mode and corner); sign-off
       slack, where the GATE pins are endpoints
   * - G2
     - Hold at a gate of a small group (12 or 20 flip-flops) driven through a
       short decode, when the launching register is early.
     - serious
     - The gate's lead helps hold; enables are hold-repaired with the other
       endpoints, and the worst gate hold is reported apart.
     - ``make clock-report`` (gate enable hold); sign-off hold at the fast
       corner
   * - G3
     - If the cell's Liberty had no setup and hold arcs on GATE and SCE, or a
       constraint disabled them, 141 endpoints would leave every report and
       nothing would fail.
     - blocking
     - The kit's ``sg13g2_slgcp_1`` is a ``latch_posedge_precontrol`` gating
       cell with setup and hold arcs on GATE and SCE. The clock report fails
       when it finds no gate check in a session, or a constraint that disables
       or relaxes one.
     - ``make clock-report`` and ``make clock-report-fails`` (a disabled gate
       check and a tightened gate, each seen to fail)
   * - G4
     - "Sampled while core_clk is low" read as the low phase at the pad;
       only the value at the rising edge at the gate's own pin counts.
     - minor
     - Reworded.
     - specification
   * - G5
     - "Each gate is a sink" contradicted "balanced through the gates": taken
       as sinks, the gated registers would all come late by the gate's lead.
     - serious
     - The tree builder balances registers and SRAMs through the gates; the
       gates are not sinks. The specification says so, and the trunk's buffer
       spacing was set so that the deeper tree still meets its limits.
     - ``make clock-report`` at every mode and corner; sign-off clocks
   * - G6
     - A latency report that stops at a gate, or runs in one mode only, misses
       most registers without failing.
     - serious
     - The clock report measures every register and SRAM clock pin through
       the gates in every mode and corner, lists the gates apart with their
       counts, and fails when a register behind a gate is missing.
     - ``make clock-report``
   * - G7
     - ``scan_en`` is a constant in every timing mode, so its change between
       shift and capture is never timed at an SCE or SE pin.
     - serious
     - Release 1.3: ``capture`` times ``scan_en`` as a test input (0 to
       10 ns after the test clock at the pin), which showed hold failing at
       the scan flip-flops by 1.722 ns slow and 0.814 ns fast on release 1.2
       (run scan-1). An ECO puts five delay cells and a buffer at the root of
       its distribution, under its pad. The one-period rule is replaced by
       the test timing of Specification, Modes; ``rst_n`` changes only with
       the test clock stopped, a period from any edge.
     - closed: the sign-off command's timing of ``capture`` and ``make
       scan-enable-timing`` (hold at scan flip-flop ``SCE`` +1.059 ns slow,
       +0.388 ns fast; clock gate ``SCE`` +4.540 and +1.699 ns; runs scan-2
       and release-1.3); ``make entry-sim`` for the rule
       of ``rst_n`` and ``test_mode``
   * - G8
     - Scan chains that pass between the link, SPI and seed registers and the
       gated core registers, in shift and capture.
     - serious
     - In the test modes every register takes ``core_clk``; hold is repaired
       and timed under the shift and capture constraints. The link's test
       clock is taken from the pad through a delay cell, so its registers
       stay within the port skew limit of the deeper core tree.
     - sign-off slack and clocks in shift and capture
   * - G9
     - Capture with a gate closed: a gated register keeps its shifted value.
     - holds
     - Holds if test patterns model the gate's latch; the Modes section says
       so.
     - specification
   * - G10
     - If the SRAM wrappers' read-data registers were gated by the bank
       pipeline's enable, the peak scan and BIST would read stale data.
     - holds
     - They are on the free clock with the BIST compare; the specification
       says so.
     - bench runs ``bist`` and ``reference``; ``make port-compare``
   * - G11
     - ``rst_n`` alone, and the first cycle after it.
     - holds
     - Holds if ``core_clk`` runs while ``rst_n`` is low, which Resets now
       states.
     - bench run ``resets``; four-state power-up run on the final netlist
   * - G12
     - ``spi_cs_n`` alone.
     - holds
     - No gated register or enable depends on the SPI shift logic.
     - bench run ``spi``; ``make port-compare``
   * - G13
     - The link reset alone.
     - holds
     - No gated group depends on a link register.
     - bench run ``resets``
   * - G14
     - Unknown values at power-up through the gate's latch; an enable from an
       asynchronous pin or from unreset data could stay unknown.
     - serious
     - No enable depends on SRAM data or an asynchronous pin; ``scan_en`` is
       held low by the board in function; every gated register has its
       reset.
     - four-state power-up run on the final netlist (``make xsim``)
   * - G15
     - An SPI write to a height entry in the cycle in which the lanes read it.
     - holds
     - The entry's group is exact and loads at the same edge as in release
       1.0.
     - ``make port-compare`` (bench runs ``spi`` and ``random``)
   * - G16
     - The last vote of an event into a gated bank pipeline, and the first
       vote of the next event on the same cell.
     - holds
     - Holds because the three compares in D and the read suppression check
       each use the valid bit of the stage compared; the specification names
       them.
     - bench runs ``directed`` and ``back_to_back``; ``make port-compare``
   * - G17
     - The peak finder's scan tail: the groups must stay clocked until the
       last clearing write.
     - minor
     - The finder's enable holds while it runs, while its peak buffer holds
       words and while a scan write, ``cleared`` or ``done`` is pending, so it
       is exact for all but the refilled window.
     - ``make port-compare``
   * - G18
     - A counter enabled one cycle late would drop its first count.
     - serious
     - Each counter's enable is its release 1.0 increment in the same cycle,
       or the SPI write to it.
     - bench run ``back_to_back`` (vote-cycle counters exactly against the
       cycle model); ``make port-compare``
   * - G19
     - A pairing gate opened by the scan's start pulse would never let the
       pairing leave idle.
     - serious
     - The pairing's enable takes its own ``start`` input, the signal that
       starts it in release 1.0.
     - every bench run with events; ``make port-compare``
   * - G20
     - Pairing Y slots in a partial pass keep the peaks of the pass before.
     - holds
     - The slots' valid bits are cleared at each pass and stay on the free
       clock.
     - bench run ``pairing``
   * - G21
     - Coverage of the frozen RTL says nothing of the new enable terms, and
       equivalence cannot match the valid-qualified registers.
     - serious
     - Every output port is compared with release 1.0 in every cycle of every
       bench run. Per-group assertions were not added, because the bench is
       locked.
     - ``make port-compare``; sign-off coverage on the new RTL
   * - G22
     - With gating, a scan-bound workload might draw more than the virus,
       and the drop limit rests on the virus being the highest.
     - serious
     - ``make power-table`` fails unless the virus is the highest of the
       eleven workloads. No new workload can be added, because the bench is
       locked.
     - ``make power-table``
   * - G23
     - The 40 mW target for ``spi`` cannot be judged from the plan alone.
     - minor
     - Measured on the final netlist with extracted parasitics.
     - ``make power-table``

Supply feed review
------------------

The supply feed plan of release 1.2 (Specification, Power, Supply feed) was
reviewed from the specification alone and apart from its writing, with the
layout as measured, and P1 to P12 are its findings. P1 to P3 were
design-rule faults of the first ECO layout, which the plan and the script
then fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - At 17 of the ring joints of the carried-on TopMetal2 straps, a new 4 x
       5 TopVia2 array lay over the pdn generator's array of the same net on
       another cut grid (three of them left behind by the removed pad
       connections): 195 TV2.b markers and 220 merged cuts that are not 0.9
       um squares, e.g. cuts 0.56 um apart at (2323.69, 1109.51).
     - serious
     - A new array goes only where no cut lies within 1.06 um; the extension
       then uses the existing array. The removed pad connections take their
       arrays with them.
     - sign-off ``drc`` on release 1.2's GDS (TV2.a, TV2.b); the review's own
       TV2.b count on the fixed layout: 0
   * - P2
     - Four strap extensions stopped 0.46 to 1.46 um short of a pad
       connection of their own net (VDD at y 1405.54 against the stripe at
       1397 to 1405), a TM2.b notch under 2.0 um.
     - serious
     - A gap of less than 2 um to the same net is closed with metal.
     - sign-off ``drc`` (TM2.b); ``make topmetal-spacing`` covers TM2.bR only
   * - P3
     - The 16 south ``VSS`` TopMetal1 straps end at y 349.04 and TopMetal1
       fill started at 351.54 above them: 82 TM1Fil.c markers (3.0 um). The
       plan moved only TopMetal2 fill.
     - serious
     - Fill on TopMetal1 and TopMetal2 within 4.9 um of any new metal is
       removed.
     - sign-off ``drc`` (TM1Fil.c, TM2Fil.c)
   * - P4
     - The plan named the pad-open drops as a figure to judge the ECO by, but
       gave no limit.
     - moderate
     - They are reported for the package's bonding and have no target; the
       specification says so. Worst with one pad open at 1.25 times the virus
       power: 5.05 mV on ``VDD`` (``u_pad_vdd_3``), 4.99 mV on ``VSS``
       (``u_pad_vss_0``), against 10.1 and 10.4 mV in release 1.1.
     - ``make pad-open``; integration notes
   * - P5
     - ``u_pad_vdd_2`` carries 8.9% of ``VDD``, 0.6 points above the band,
       and the band holds only under the virus load; a load shifted north or
       west could take it out.
     - minor (holds)
     - None in metal above TopMetal1 short of straps into the core on
       TopMetal1. The margin is stated in the IR record.
     - ``make ir-record`` (band per pad)
   * - P6
     - The new TopMetal1 and TopMetal2 pass over signal wires: 17 pad-to-core
       nets run under the north and south ``VSS`` straps for up to 60 um on
       Metal5 (``spi_miso``, ``seed_data[3]``), ``hit_busy``'s net 29 um on
       Metal4, and core Metal5 for up to 148 um under the TopMetal2
       extensions. About 3 fF at most on a net, 1 fF on ``hit_busy`` against
       its +0.441 ns.
     - holds
     - Timed with parasitics extracted from the changed layout.
     - sign-off ``slack`` and ``parasitics`` on release 1.2
       (``signoff/partridge_eco.toml``); ``make port-delays``
   * - P7
     - A new TopMetal2 shape beside one of the other net: the closest
       approach is exactly 5.000 um (each north and south ``VDD`` strap to
       the inner ``VSS`` ring over a 30 um run), and straps are exactly 30 um
       wide against Slt.c.
     - holds, no margin
     - TM2.bR flags under 5 um over more than 50 um only; the straps are
       drawn at 30 um and the ring gap is the pdn generator's 5 um.
     - ``make topmetal-spacing`` (TM2.bR); sign-off ``drc``
   * - P8
     - Density of TopMetal1 and TopMetal2 after fill: the deck checks both
       globally (25% to 70%); 50.0% to 50.5% and 45.2% to 45.9%.
     - holds
     - None.
     - sign-off ``drc`` with ``density = true``
   * - P9
     - A via stack landing on a routed signal: signal nets use Metal1 to
       Metal5 only, and the ECO adds no TopVia1, so no new via reaches signal
       metal. No ``VDD`` shape meets a ``VSS`` shape on TopMetal1, TopVia2 or
       TopMetal2.
     - holds
     - None.
     - ``make signal-layers``; sign-off ``lvs`` and ``routing``
   * - P10
     - Current through the ring's corners and the pad ring's corner cells: at
       most 2.6 mA on the TopMetal1 bus (north-west, ``VDD``) and 0.5 mA on
       Metal3 to Metal5, down from 6.4 and 1.3 mA; worst ratio to half the
       kit's limit 0.087 on TopMetal1, 0.033 on TopVia2, 0.40 on Metal1 over
       the whole grid.
     - holds
     - None.
     - ``make em-check``
   * - P11
     - The worst drop beside the SRAMs and along the ``core_clk`` trunk: 4.41
       mV ``VDD`` and 3.73 mV ``VSS`` in the channel between the FIFOs and
       the lower banks, 3.65 mV at ``clkbuf_3_0`` on the trunk (release 1.1:
       7.93, 5.93 and 7.28 mV).
     - holds
     - None.
     - ``make ir-record`` (SRAM channels and trunk, 25% margin)
   * - P12
     - A supply pad left open with the pdn's pad joints gone beside
       ``u_pad_vss_3``: the largest share left is 34.3% (``u_pad_vss_0`` with
       ``u_pad_vss_4`` open), over the band, which applies with every pad
       bonded.
     - minor
     - None; the band is a target with all pads bonded.
     - ``make pad-open`` (currents per case)

Weaknesses found since
----------------------

The mutant run on the RTL left seven survivors. A full row of peaks in the
directed case now catches the one in the peak finder's output buffer, and two
new bench runs catch three more (mutant run tb-mut: 29 of 30 caught, and 18
of 20 in control logic):

- Bit 4 of a FIFO's free count stuck at 0. In ``test=fifo_full`` a long
  pairing holds the reads of the next event, which fills a FIFO from empty
  with words of one view. With a busy margin of 4, exactly 254 words must go
  in before ``hit_busy`` is seen high, and the mutant lets in 238. While
  ``hit_busy`` is high the link offers other words, and none may be taken.
- The generator's marker count when a marker is issued in the cycle that a
  bank releases one, and the generator's read rule stuck open.
  ``test=back_to_back`` sends events back to back, empty ones among them, and
  compares the vote-cycle counters with the cycle model, run with the RTL's
  scan of 257 cycles. A sweep of empty events puts a marker into the release
  cycle, where the first mutant stops the generator for good, and the second
  counts the cycles in which a view waits for the other view's scan.

Three survivors remain:

- The FIFO's write gate on a full FIFO stuck open. No input sequence tells it
  apart. The receiver writes a word only in the cycle after it took the word
  with ``hit_busy`` low, so at least 4 entries were free one edge before and at
  most one write came between, and the free count is at least 3 at every
  write. The free count lags the reads, so the true count is higher still.
  The sign-off proof does not settle it.
- The BIST compare of an SRAM wrapper stuck at "no mismatch", and the
  suppression of a macro read at the address being written. The kit's models
  have no fault, and forwarding hides a read that returns old data, so only a
  fault in a macro's read data or a monitor at its pins shows them. The
  sign-off bench must not reach inside the design, and the mutant check and
  the netlist runs use flattened netlists, where the RTL hierarchy is gone.
  ``tb/run_internal.sh`` runs ``tb/partridge_internal_tb.sv`` on the RTL
  instead. It holds bit 5 of the read data of bank X0, FIFO X and peak list Y
  at 1 during the first march and expects ``BIST_FAIL`` to name exactly these
  macros, and it fails on a read and a write of one address in one cycle at
  any bank macro. Both mutants, applied by hand, make it fail.

The routed layouts showed three more weaknesses. Runs route-4 to route-6
(``runs/link_tree_closure.rst``) closed two and left one:

- The ``hit_busy`` output had 0.144 ns of setup slack at the slow corner (run
  route-3), because the shared tree clocked the link registers about 1.8 ns
  after the edge and sign-off holds the busy flop within 0.5 ns of their mean.
  The link domain now has a shallow tree of its own from the link clock mux,
  the mean is 1.361 ns, and the output keeps 0.352 ns with 0.353 ns of port
  skew (route-6).
- Global routing ended two tracks over the reserve under a TopMetal1 strap
  (route-3), where each rail's via stack spanned the strap and closed the
  upright tracks beneath. With the stacks kept to 6 cuts across, no edge is
  over its reserve (route-4 to route-6).
- The busy flop's delay buffers are still counted from the placement
  estimate, which puts the link registers about 0.2 ns later than extraction,
  and the busy flop about 0.1 ns later. A placement that moves the link
  registers may need another setting. Hold at the fast corner fell to
  +0.014 ns on the ``hit_data[10]`` input (route-6), because the port
  registers are clocked earlier and repair sees a shorter wire from the west
  pad than extraction does.

Release 1.1 left these (runs gate-1 to gate-5, ``runs/clock_gating_closure.rst``):

- The mutant draw on the gated RTL has one new survivor in control logic, a
  lane's ``vote_valid`` with its reset removed, so control logic scores 17 of
  20 (85%) against 18 of 20 before, and all mutants 29 of 30. No input
  sequence that the specification allows tells it apart: ``core_clk`` runs
  while ``rst_n`` is low, the lane's first stage is held in reset, and the
  first edge clears ``vote_valid``, gate or no gate. The bench is locked, so
  no test was added; the two other control survivors and the BIST compare
  are those listed above.
- Hold at the fast corner keeps 6 ps on the ``hit_valid`` input in shift and
  capture, for the reason given for ``hit_data[10]`` above.
- The delay cell on the link's test clock and the divider's clock buffers
  are counted from the placement estimate, as the busy flop's are.
- The port comparison with release 1.0 covers the input sequences of the 11
  bench runs, not every sequence, and runs in two states, so an unknown value
  at a port is not seen by it. No formal proof of the ports was made.

Release 1.3 left these (runs scan-1 to scan-3, ``runs/scan_enable_eco.rst``):

- ``rst_n`` in the test modes is bounded from its pin and ruled, not timed
  against the test clock: a tester that changes it near an edge is outside
  the specification, and no timing check would see it. The rule is checked
  only in the test entry simulation, on the sequence that it drives.
- The test entry simulation and the scan simulation shift only; no capture
  cycle of a real pattern is simulated, so the capture timing of ``scan_en``
  rests on static timing alone.
- The chain delays the whole distribution, so registers far from the pad see
  ``scan_en`` up to about 2.8 ns later than their hold needs; setup keeps
  more than 28 ns, and no other limit is near.
- The ECO's script accepts the router's 18 reports on TopMetal1 and TopMetal2,
  where release 1.2's straps overlap the pads' own busses on the same net,
  and stops on any other; the sign-off DRC decides.
- The scan shift bench is locked, so the test entry rules got a bench of
  their own rather than a change to it.

150 MHz grade review
--------------------

The plan of the 150 MHz grade (Specification, Clocks, Speed grades, and
Release 2.0) was reviewed before its layout exists, from the specification
and the integration notes alone, with figures worked from the kit's Liberty
tables and release 1.3's measured figures. Rows H1 to H15 are its findings.
Rows marked "holds" are cases that the plan passed, kept with the condition
they rely on. H1, H3, H7, H11 and H13 are faults of the plan that need a
change before the 150 MHz layout is made. None of the runs in the last column
has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A FIFO read at the slow corner. The macro gives rising data 5.331 ns
       after its clock (5.597 ns derated) and the read register needs
       0.302 ns, which leaves 0.518 ns of the 6.417 ns. The tree may still
       clock any two sinks 0.6 ns apart, so a FIFO macro clocked 0.6 ns after
       its read register misses by 0.082 ns, and by 0.182 ns when 1 ns of
       their clock paths is not shared. The peak lists end at +0.053 and
       -0.047 ns, the banks at +0.107 and +0.007 ns. With release 1.3's skew
       of 0.274 ns all against a FIFO and 1 ns not shared, 0.144 ns is left.
       The plan says that a macro must not be clocked after its register, but
       no limit, tree setting or report holds the tree to it. The slow
       corner's clock transition, longer than the 0.192 ns read from the
       tables, costs about 0.02 ns more at 0.35 ns.
     - serious
     - Each macro's clock pin and its read-data registers hang on one leaf
       buffer, so only that leaf's wires are not shared. The clock report
       gives for each of the 12 macros its clock arrival less the latest
       arrival at its read-data registers, and fails above 0.1 ns at any
       corner, which keeps about 0.4 ns at the FIFOs. The 0.6 ns limit stays
       for the other sinks.
     - ``make clock-report`` at both grades (macro against its read
       registers); the sign-off command's timing check under
       ``signoff/partridge_150.toml`` (SRAM read paths, slow corner)
   * - H2
     - A hit read from the FIFO in cycle c is registered in c+1, passes the
       lane stages in c+2 and c+3, the crossbar and bank read (R) in c+4, and
       D, M and W in c+5 to c+7. Slope group 3 is written at the edge that
       ends c+10, ten cycles after the read, as the counter's 4(n - 1) + 11
       checks. The count is in cycles and holds at any period, and with
       release 1.1's RTL no stage can be added. The plan watches the lane
       first stage and the queue entries, but two paths of this chain end at
       a macro's setup rather than a flip-flop's. In R the crossbar's bypass
       and the compare with the address in W decide the bank's read enable
       (setup up to 0.447 ns), and the generator's read rule drives the
       FIFO's read enable. Both lose the full 0.833 ns, and the plan gives
       neither a figure.
     - moderate
     - Add both to the classes to watch, with the BIST bus from the
       controller near the north pads to the FIFOs in the south row (about
       1.4 mm), which meets the macros' BIST pins at the core period. The
       cycle count needs no change.
     - the sign-off command's timing check under
       ``signoff/partridge_150.toml`` (``func`` and ``bist``, slow corner);
       bench group at 6.667 ns, ``test=no_conflict``
   * - H3
     - The plan starts from release 1.3's +0.785 ns between registers and
       expects about -0.05 ns at 6.667 ns. The integration notes give
       +0.621 ns at the slow corner for the path after ``hit_busy`` in
       ``func`` and ``bist``, and neither document names its clock. If it is
       a core-clock path, such as a macro's read or input or the BIST bus, it
       becomes -0.212 ns. That is four times the gap that the growth
       allowance of 0.083 mm2 was judged against, and it must be closed by
       sizing and buffers alone.
     - serious
     - Time release 1.3's routed database under the 150 MHz configuration
       before the new layout is made. The plan then gives the failing
       classes, their worst slack and the clock of the +0.621 ns path in
       place of the subtraction.
     - the sign-off command's timing check under
       ``signoff/partridge_150.toml``, on release 1.3's layout and then on
       the 150 MHz layout; ``make utilization``
   * - H4
     - The seed port at 75 MHz has 13.334 - 6 - 0.25 = 7.084 ns. Release
       1.3's latest change, 3.13 ns after ``seed_clk`` at the pins at the
       slow corner, leaves 3.95 ns, and 1.27 ns at the fast corner leaves
       5.81 ns. Hold is 0.28 - 0.05 = 0.23 ns at the fast corner at either
       period. At 5 pF the output pad rises in about 3.40 ns and falls in
       3.25 ns at the slow corner, so ``seed_clk`` is high for about 6.52 ns
       of each period, with transitions of about 2.1 ns.
     - holds
     - None. The 150 MHz layout repairs the hold of the seed outputs again,
       so both figures are measured on it.
     - ``make port-delays`` at both grades; the sign-off command's timing
       check under ``signoff/partridge_150.toml`` (seed port, slow and fast)
   * - H5
     - A Gray pointer must not have two bits in flight at once. The read
       pointer moves at most once in four core cycles (26.7 ns at 150 MHz)
       and the write pointer at most once a link cycle (10 ns). The bound of
       6.667 ns without clock latency stays below both, even with the launch
       tree's skew of 0.274 ns added. ``BUSY_MARGIN`` is counted in the link
       domain from its synchronized read pointer and the receiver's pipeline,
       which the core period does not enter. The core sees a write after its
       two flip-flops in 13.3 ns instead of 15 ns, and a faster core only
       frees entries sooner.
     - holds
     - None. The bound is tighter than the pointers need.
     - the sign-off command's timing check under
       ``signoff/partridge_150.toml`` (crossing bounds); bench group at
       6.667 ns, ``test=fifo_full``
   * - H6
     - The SPI request toggle changes at most once a frame (3.25 us with the
       gap), the acknowledge once a request, and the BIST-active level once a
       BIST run. Each is a held level, so no pulse width depends on the
       ratio. A read answer has the eight turnaround bits (800 ns), of which
       the core's synchronizer, the register read and the acknowledge take
       about five core cycles (33 ns) and two ``spi_sclk`` edges. The first
       flip-flop of a core-side synchronizer has 0.833 ns less to resolve,
       and without the kit's data no failure rate follows at either grade.
     - holds
     - None.
     - the sign-off command's timing check under
       ``signoff/partridge_150.toml`` (crossing and ``rst_n`` bounds); bench
       group at 6.667 ns, ``test=spi`` and ``test=bist``
   * - H7
     - The macros' Liberty tables give the read data an arc only from the
       functional clock pin of a port (``B_CLK``, or ``A_CLK`` of the
       single-port macro), and none from a BIST clock pin. The march reads
       through the BIST port, so in ``bist`` its read into the wrapper's
       registers is timed from ``B_CLK`` while the macro is clocked at
       ``B_BIST_CLK``. The plan does not say that the two pins share a net.
       A BIST clock pin reached later than the functional one takes that
       delay unseen off the 0.518 ns of H1. At 0.52 ns, inside the tree's
       0.6 ns, a good FIFO fails BIST at the slow corner at 150 MHz while
       sign-off shows the read met.
     - serious
     - Each wrapper clocks the functional and BIST clock pins of its read
       port from one net at the macro. The clock report fails when the two
       pins of a port differ by more than 0.01 ns at any corner.
     - ``make clock-report`` at both grades (both clock pins of each read
       port); ``make bist-sim`` on the final netlist at a core period of
       6.667 ns
   * - H8
     - The kit's tables give each macro clock pin a minimum pulse width of
       0.4 ns and no minimum period. At the slow corner the access alone
       takes 5.33 ns, which leaves 1.34 ns of the 6.667 ns cycle against
       2.17 ns at 7.5 ns, and the banks and the march read and write a macro
       in every cycle. No check of sign-off would show a macro that cannot
       cycle at 6.667 ns.
     - moderate
     - The plan names it as an open item of the 150 MHz grade. BIST at
       6.667 ns on the tester at low supply and high temperature is the only
       measurement of it.
     - no run before silicon; an open item of the release run of release
       2.0
   * - H9
     - The worst gate enable kept +2.465 ns at the slow corner at 7.5 ns, so
       about +1.632 ns at 6.667 ns. The gate's setup arc (0.04 to 0.37 ns at
       the slow corner) and its lead (about 0.3 ns of ``sg13g2_slgcp_1`` into
       a subtree root, then the subtree) do not depend on the period, but the
       lead is that of release 1.3's tree. A 150 MHz tree with one more level
       under the largest groups (260 and 272 flip-flops) lengthens it by that
       level. The seed counter's enable, ``seed_sent``, starts in the seed
       port behind the divider register and its buffer, and loses that delay
       as well.
     - holds
     - None. The lead of each gate and the worst enable are reported at both
       grades.
     - ``make clock-report`` at both grades (gate enable setup per mode and
       corner)
   * - H10
     - Drawn in the grid step, the supply feed equals release 1.2's metal
       only if the step meets the same grid. The 40 strap ends, the gaps
       between the upright TopMetal1 strap pairs and the pad connections
       beside ``u_pad_vss_3`` follow from the pdn generator and the macro
       places. If the 150 MHz floorplan moves a macro, or a later step
       rebuilds or reconnects the grid, shapes drawn at release 1.2's
       coordinates leave notches, metal near the other net or straps that
       join nothing. A lost feed shows only in the shares (release 1.1's
       ``u_pad_vss_2`` carried 0.5 mA). Fill needs no removal, since it is
       laid later with its clearance to the straps, and signal routes end at
       Metal5 below the new metal.
     - minor
     - The step finds the ends and gaps in the grid that it is given and
       stops when it finds other than 40 ends. No later step changes the
       grid.
     - ``make ir-record`` and ``make em-check`` at both grades; ``make
       topmetal-spacing``; the sign-off command's DRC and LVS under both
       configurations
   * - H11
     - On release 1.2's tree ``scan_en`` hold at the scan flip-flops failed
       by 1.72 ns slow and 0.81 ns fast, and release 1.3's five delay cells
       and buffer turned that into +1.059 and +0.388 ns. The base flow times
       ``scan_en`` in ``capture`` from the start and repairs hold under the
       capture constraints (G8), so repair meets that hold at 8,458
       flip-flop and 141 gate ``SCE`` pins before the chain exists, since the
       plan sizes the chain on the routed database. Three
       ``sg13g2_dlygate4sd3_1`` (16.3 um2, about 0.29 ns each at the fast
       corner) on a repaired net come to about 0.014 mm2 at one net in 30
       sinks and 0.42 mm2 at every sink, against a growth allowance of
       0.083 mm2. The chain also stood in a free row under the pad, which a
       full placement need not leave. A chain sized after routing follows the
       150 MHz tree. Its cells slow 2.3 times from the fast to the slow
       corner against 2.1 times for the tree, so sizing for the fast corner
       leaves more at the slow one, with setup over 28 ns at the 50 ns test
       clock of both grades.
     - serious
     - The flow puts release 1.3's chain at the root of ``scan_en`` before
       the first hold repair, in a row kept free under the pad, and resizes
       it after routing at the slow and fast corners. Hold repair is kept off
       the scan enable net, and the stage fails when it finds a repair cell
       there.
     - ``make scan-enable-timing`` on the 150 MHz layout; the sign-off
       command's timing check in ``capture`` at slow and fast; ``make
       utilization``
   * - H12
     - The 150 MHz targets of 45.0 and 90.0 mW take 40.0 and 80.0 mW as an
       energy a core cycle (300 and 600 pJ), which eases them by 12.5%. The
       estimates, ``spi`` 17.8 and ``reference`` 74.5 mW, already meet 40.0
       and 80.0 mW, the latter with 7% to spare. They err high by the link,
       SPI and pads, which keep their clocks (4.8 to 6.5 mW of pads), and low
       by the stronger cells of the 150 MHz netlist, up to a tenth more cell
       area.
     - minor
     - Keep 40.0 and 80.0 mW at both grades and report the energy a cycle
       beside them. No target needs easing for the faster grade.
     - ``make power-table`` at both grades
   * - H13
     - A virus event takes 754 core cycles (496 of votes and 258 of scan)
       and 249 link words (124 hits a view and the end-of-event word). At
       6.667 ns that is 5,027 ns or 502.7 link cycles, so with both FIFOs
       full at most 0.495 of the offered edges can take a word, and
       ``hit_busy`` is high at about 0.505 of them against the threshold of
       0.50. The same count gives 0.560 at 7.5 ns, where the run reached
       0.563. The plan keeps its thresholds 4 to 11% under what the run
       reaches, and this one would be 1% under, so a few edges at the ends
       of the window decide whether the virus meets its definition. The fill
       (240 words) and vote share (0.60) are counted in words and core cycles
       and hold, because the link's 100 million words a second stay above
       the 75 million that the core takes.
     - serious
     - The busy threshold is set per grade, 0.45 at 6.667 ns (about 11%
       under 0.505) and 0.50 at 7.5 ns. The virus power stands for the
       150 MHz grade only once its run at 6.667 ns passes.
     - bench group at 6.667 ns, ``test=virus``; ``make power-table`` at both
       grades
   * - H14
     - Scaled by 1.125 from release 1.3, the drop at 1.25 times the virus is
       4.71 mV on ``VDD`` and 4.21 mV on ``VSS``, 20% and 18% of 24 mV and
       under release 1.1's 7.93 and 5.93 mV, and the worst current density
       0.39 of its limit. A drop solved from the activity of the 7.5 ns run
       would take 11% less current than the 150 MHz grade draws, and the
       larger cells of the new layout could add a tenth (about 5.2 mV).
     - holds
     - None, provided the 150 MHz configuration solves the drop from the
       virus run at 6.667 ns.
     - the sign-off command's drop under ``signoff/partridge_150.toml``;
       ``make ir-record`` and ``make em-check`` at both grades
   * - H15
     - Specification, Resets, and the integration notes give the 40 ns of
       ``rst_n`` as five ``core_clk`` periods, which is true at 7.5 ns only.
       At 6.667 ns it is six. The rule that matters, the core reset released
       two ``core_clk`` edges after ``rst_n`` so that every gate's latch has
       taken its enable, is counted in edges and holds at both grades.
     - minor
     - Give the minimum as 40 ns with both clocks running, at least five
       ``core_clk`` periods at either grade.
     - specification; bench group at 6.667 ns, ``test=resets``

Outcome of the 150 MHz review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows were taken up as follows. The release run's figures are in
``runs/release_run_2_0.rst`` (run release-2.0).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - What was done, and the run that covers it
   * - H1
     - ``make clock-report`` now fails when an SRAM comes more than 0.1 ns after
       the earliest register that takes its read data, or when its read
       port's functional and BIST clock pins are more than 0.1 ns apart, in
       every mode and corner, and fails on its bad input (a 0.3 ns lead
       required). The tree keeps the read-data leaves behind their macro by
       the buffers of the clock tree step. On the first 150 MHz layout the
       latest macro came 0.042 ns after its read register (FIFO X), and the
       FIFO read kept +0.338 ns of setup on sign-off's extraction (run
       grade-rc-1).
   * - H2
     - Both macro-input paths are a class of ``make path-classes`` (SRAM
       inputs). The bank's memory enable missed by 0.016 ns on sign-off's SPEF
       of the first layout and met once the flow's estimates took sign-off's
       values (runs grade-signoff-1 and grade-rc-1).
   * - H3
     - The +0.621 ns path was the ``hit_data[15]`` input, a link path, so the
       subtraction holds for core paths. The 150 MHz layout was timed class by
       class at placement and after routing instead (runs grade-place-1 and
       grade-route-1); the read mux's miss came from the estimates (H2).
   * - H4
     - Covered by ``make port-delays`` at both grades and the sign-off timing
       check under both configurations, which passed in run release-2.0.
   * - H5, H6
     - No change. The sign-off timing check covers the one-period bounds at
       6.667 ns, and the bench's ``fifo_full``, ``spi`` and ``bist`` runs at
       6.667 ns passed (run grade-signoff-1).
   * - H7
     - The read port's functional and BIST clock pins share ``core_clk`` and
       arrived 0.000 ns apart on the first layout; the clock report now checks
       it (H1). ``make bist-sim`` runs the locked BIST bench at its own 7.5 ns
       clock, and the bench's ``bist`` run at 6.667 ns is the sign-off
       command's.
   * - H8
     - Open. Nothing before silicon checks a macro's cycle time at 6.667 ns.
   * - H9
     - ``make clock-report`` at both grades: gate enable setup +1.564 ns at
       6.667 ns and +2.397 ns at 7.5 ns, hold +0.353 ns (run release-2.0).
   * - H10
     - The supply feed step finds the busses, rings and straps in the grid it
       is given, and stops when a side has no supply pad. Its counts were those
       of release 1.2's ECO (36 ``VDD`` and 32 ``VSS`` straps, 30 TopMetal2
       straps carried to the ring). At 150 MHz the pads carry 9.3% to 21.1%
       of ``VDD`` and 9.5% to 28.4% of ``VSS``, and the worst current density
       is 0.478 of half the kit's limit (run release-2.0).
   * - H11
     - No change needed. The flow repairs hold under the func and shift
       constraints, which hold ``scan_en`` by case analysis, so no repair
       cell lands on the scan enable net; the chain's first trial of three
       cells still missed hold by 0.166 ns on the first layout (run
       grade-final-1). The stage searches rows near the pad for a window of
       decap and fill cells.
   * - H12
     - The grade's targets stay at 45.0 and 90.0 mW as the specification
       gives them (the same energy a cycle). ``make power-table`` reports
       each workload at both grades against its grade's targets.
   * - H13
     - The locked bench keeps its thresholds. At 6.667 ns the virus met them
       with ``hit_busy`` high on 0.507 of the link edges (threshold 0.50),
       which stays an open item for its small margin (runs grade-signoff-1
       and release-2.0).
   * - H14
     - The 150 MHz configuration solves the drop from the virus run at
       6.667 ns, because it reads ``design_150.json``: 4.01 mV on ``VDD`` and
       3.69 mV on ``VSS``, 5.01 and 4.61 mV at 1.25 times (run release-2.0).
   * - H15
     - The specification and the integration notes now give 40 ns as five
       core periods at 133.3 MHz and six at 150 MHz.

Strip mask review
-----------------

The plan of release 2.1 (Specification, Release 2.1, with Voting, SPI and
registers, Resets and Throughput counters, and the interface's requests that
meet) was reviewed from those two documents alone, by working concrete cases
through it. Rows M1 to M14 are its findings. Cases that showed no fault: a
hit that matches in each view at once, a hit that matches both entries of its
view, an end-of-event word equal to an entry, a mask write in a hit's FIFO
read cycle or last issue cycle, a view with every hit masked (hit counters,
scan start, peaks, seeds and the next event), the masks after each kind of
reset and after BIST, the clock gate size and reset rules, the average chain
length, the added area and the 600-cell goal.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Each lane registered the match in every issue cycle, so a mask write
       in cycle i, i+1 or i+2 of a hit issued from cycle i masks groups 0,
       0 and 1, or 0 to 2, and the hit votes in 12, 8 or 4 of its 16 bins.
     - high
     - The match is taken with a hit's first slope group (issue group 0) and
       kept for the other three (``vote_lane``; in the ECO one ``nor2`` a
       view and one ``mux2`` a lane).
     - equivalence of the ECO's netlist with the patched RTL
       (``make mask-equivalence``, ``make mask-equivalence-eco``)
   * - M2
     - New loads on release 2.0 nets that start tight paths: the issue
       fields (lane first stage through the height lookup), the lanes'
       first-stage clock (launches ``in_range``) and the command registers
       (register read, 0.338 ns at 150 MHz).
     - medium
     - The command registers' new loads hang behind buffers of their own.
       The issue fields take two loads a bit, the lane clocks one.
     - sign-off timing of the ECO at both grades, class by class against
       release 2.0
   * - M3
     - The height table gates' leaves do start tight paths (height lookup,
       register read), so new clock pins on them make those flops later.
     - medium
     - Only leaves with an 8x or 16x driver, at most two new loads a leaf,
       and never a leaf of the command or read-data gates.
     - sign-off timing; ``make clock-report`` on the ECO
   * - M4
     - The entries have loads at the register file and at the lanes, so one
       single-cycle path crosses most of the core, and the plan's margins
       left the wire out.
     - medium
     - The entries sit by the register file and their 32 bits a view run to
       the lanes, where the match sits beside the issue fields; the long
       nets are buffered and timed like any path.
     - sign-off timing of entry to ``first_masked`` and of the read value
   * - M5
     - A join on a driver input chosen by slack alone can block the mask
       value (a NOR, AND, AOI or mux input that does not decide D at the new
       addresses), and 0x07 would read 0.
     - medium
     - The script joins only through inputs where the identity holds
       (a NAND input takes old and not value, an OR, buffer or inverted NAND
       input takes old or value, a NOR input takes old or mask) and stops on
       any other driver.
     - ``make mask-equivalence-eco``; the bench's read-back of the five
       registers in the gate-level run
   * - M6
     - If the vote stage held its vote through a stall, anding the whole D
       with the mask could drop a held vote.
     - high if the stage holds
     - No fault: the vote stage's clock is gated off in a stall, so its D is
       not taken then, and the next state equals the RTL's.
     - ``make mask-equivalence-eco``
   * - M7
     - No equivalence check, no mask case and no port comparison in the plan.
     - medium
     - Added: both equivalence steps, the ``strip_mask`` case and bench test,
       and ``make port-compare`` of the ECO's netlist against release 2.0.
     - those steps in ``make signoff``
   * - M8
     - How a view's vote-cycle window closes without a bank write was not
       shown; with a masked strip it happens in most events.
     - medium
     - As in release 2.0 for a hit whose votes all fall out of range: the
       window's cycles are committed only by bank writes, and an event's
       pending cycles are dropped when its marker is released. The model
       follows the RTL (Throughput counters).
     - the ``strip_mask`` case's all-masked event, with ``VOTE_CYCLES``
       against the model
   * - M9
     - The new gates and buffers hang on the tree by hand and nothing checks
       their insertion delay or skew.
     - medium
     - ``make clock-report`` runs on the ECO's layout with the new flops and
       gates among the sinks.
     - ``make clock-report`` at both grades
   * - M10
     - The new flops' scan enable, chains, reset and patterns are unchecked;
       the nearest-chain rule can clash with the 560 limit.
     - medium
     - The script stops before a chain passes 560 and puts a flop on its
       next nearest chain with room. The shift, capture and reset timing of
       sign-off covers the new sinks. The project has no ATPG, so patterns
       are not generated.
     - sign-off timing in ``shift`` and ``capture``; ``make scan-sim`` and
       ``make entry-sim`` on the ECO's netlist
   * - M11
     - The estimate left out the command registers' 25 buffers and the
       reset buffers.
     - low
     - The estimate counts them (Release 2.1).
     - the sign-off configurations' ``cells_added`` goal
   * - M12
     - The reset after BIST clears the masks, and setting an enable bit to
       probe a release 2.1 chip masks layer 0, strip 0 while the entry is 0.
     - low
     - The integration notes say to write the masks again after every
       ``rst_n`` and to clear the enable after the probe.
     - integration notes
   * - M13
     - The unit table, clock gate counts and flip-flop figures were release
       2.0's.
     - low
     - Updated for release 2.1 (Specification, Clock gating).
     - specification
   * - M14
     - Masked hits are counted as hits but their cycles after the last bank
       write are not, so ``vote_cycles_per_hit`` reads lower with masks on.
     - low
     - The specification says so under Throughput counters; the figure is
       measured on the virus, which has no masks.
     - specification
