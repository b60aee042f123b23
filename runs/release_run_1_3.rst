Release run of release 1.3
==========================

Run release-1.3 is ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of
commit f6af895, placed beside the project checkout so that the sign-off
command finds the locked limits and the locked testbench and compares them.
It rebuilt release 1.1's layout from the committed sources (synthesis to GDS
in 294 s, DEF 922ac45, equal to the release runs of release 1.1 and 1.2),
applied release 1.2's supply feed ECO (``make eco``, 38 s, DEF 2f5c9e7, equal
to run release-1.2) and release 1.3's scan enable ECO (``make scan-eco``,
43 s, DEF 2130fd2, equal to run scan-2), ran the sign-off command on release
1.3's and release 1.2's configurations side by side at 6 jobs each (97 minutes
for release 1.3's, most of it in DRC), built the hand-off views of release
1.3, and ran each of the project's own checks on release 1.3's layout and
netlist, then each once on a bad input.

Sign-off command, release 1.3 (``signoff/partridge_scan.toml``)
---------------------------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed (the limits, the bench and its cases)
   PASS  frozen       11 of 11 items passed: ports, logic, clock_tree, placement,
                      pins, pin_order, outline, TopVia1, TopMetal1, TopVia2 and
                      TopMetal2, 0 changes each; cells added 6, removed,
                      resized and moved 0; nets rerouted 8
   PASS  design, size, structure, equiv, placement, bench (16 of 16), grid,
         antenna, crossings (18 of 18), parasitics, electrical (28 of 28),
         corners, slack (59 of 59), rtl, coverage, exceptions, clocks
         (24 of 24), constrained, sdc, power, ir (2 of 2), macros, gatesim
         (22 of 22), lvs (25 of 25), mutants
   OPEN  routing      5 of 6 items passed
         fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 105.000 368.000 um, ...
   PASS  drc          3 of 3 items passed
         note: not counted: 857 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   PASS  goals        3 of 3 items passed
         ir_drop_mv pass 3.355 (at most 3.355)
   N/A   rebuilt, levels, faults; record (26 figures written to runs/signoff.csv)
   ir: drop/VDD 0.27958 % (at most 1.6), 3.35 mV at _34557_ (1492.8, 725.34)
       drop/VSS 0.24942 % (at most 1.6), 2.99 mV at _24770_ (1635.79, 767.52)
   SIGNOFF OPEN partridge_scan (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The only open item is the routing check's ``top_layer``, a row of
``signoff/pending`` whose reason starts with "tool:"; it was tried again and
fails as before. ``make signal-layers`` stands in for it and passes on
release 1.3's DEF.

Release 1.2's configuration (``signoff/partridge_eco.toml``) on release 1.2's
rebuilt layout, under the constraints that now time ``scan_en``, gave SIGNOFF
OPEN with 28 passed: ``top_layer`` as above, and ``slack`` 57 of 59 with
``hold/capture/slow_1p08V_125C`` at -1.7221 ns (3,436 of 26,526 endpoints)
and ``hold/capture/fast_1p32V_m40C`` at -0.81413 ns (4,325), both at
``u_core.u_pairing.g_slot[0].entry[6]$_DFF_PN0_/SCE`` and both rows of
``signoff/pending`` with these figures. Every other figure equals release
1.2's release run. Its rows of ``runs/signoff.csv`` are rewritten with its
hold figure of -1.722 ns.

.. list-table:: Release 1.3, worst slack (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.440
     - +2.396
     - +3.371
     - +0.193
     - +0.118
     - +0.046
   * - bist
     - +0.440
     - 
     - +3.371
     - +0.193
     - 
     - +0.046
   * - shift
     - +2.108
     - 
     - +6.834
     - +0.066
     - 
     - +0.006
   * - capture
     - +2.108
     - 
     - +6.834
     - +0.066
     - 
     - +0.006

In ``capture`` the worst setup is ``rst_n``'s 10 ns bound and the worst hold
the ``hit_valid`` input, as in release 1.2; ``scan_en`` is no longer the
worst anywhere. Port skew of ``hit_clk`` is 0.362 ns slow (busy flop at
0.968 ns, mean 1.33 ns), 0.234 typical, 0.162 fast; of ``core_clk`` in the
test modes 1.211 ns slow and 0.516 fast; clock slew at typical 105.6 ps;
mutants 29 of 30 (96.7%) and 17 of 20 in control logic (85%); coverage 98.8%
of lines and 98.1% of branches; the virus power 71.51 mW by the sign-off
command; utilization 52.48% by its count.

Own checks
----------

.. code-block:: text

   PASS layout (294 s)           PASS eco (38 s)               PASS scan-eco (43 s)
   PASS netlist (0 s)            FAIL command (5796 s)         FAIL command-eco (0 s)
   PASS views (59 s)             PASS scan-enable-timing (2 s) PASS port-compare (131 s)
   PASS clock-report (107 s)     PASS utilization (5 s)        PASS signal-layers (4 s)
   PASS topmetal-spacing (5 s)   PASS scan-sim (8 s)           PASS entry-sim (9 s)
   PASS bist-sim (2 s)           PASS xsim (1 s)               PASS power-table (726 s)
   PASS ir-maps (13 s)           PASS ir-record (291 s)        PASS em-check (70 s)
   PASS pad-open (578 s)         PASS port-delays (33 s)       PASS gate-picture (10 s)
   PASS clock-report-fails (139 s)PASS floorplan-fails (3 s)    PASS sim-fails (28 s)
   FAIL measure-fails (360 s)    PASS pad-open-fails (216 s)   PASS port-delays-fails (11 s)
   PASS views-fails (2 s)        PASS port-compare-fails (159 s)PASS scan-enable-timing-fails (4 s)
   signoff: 30 passed, 3 failed (command command-eco measure-fails)
   
   then, at commit a98394e in the same clone (run release-1.3-fix):
   PASS measure-fails (482 s)

The ``command`` and ``command-eco`` steps fail because each passes only with
SIGNOFF PASS, and both verdicts are SIGNOFF OPEN, so ``make signoff`` exits
with an error. ``measure-fails`` failed in this run for a fault of the
script, not of the layout: ``scripts/signoff.sh`` at f6af895 gave the
measurement checks' bad inputs no netlist, and the clock gate picture's bad
input then read ``build/sim/final.v``, release 1.1's netlist, which ``make
signoff`` no longer builds (``sed: can't read build/sim/final.v``). Its other
seven bad inputs had passed before it. Commit a98394e passes release 1.3's
netlist, DEF and GDS to that step; the step, run again in the same clone at
that commit on the same build (run release-1.3-fix), passed, every bad input
failing for its reason. Every other step passed, each bad input included.

The own checks on release 1.3's layout gave the figures of the README:

- ``scan_en`` in ``capture`` (``make scan-enable-timing``): 8,458 scan
  flip-flop ``SCE`` pins and 141 clock gate ``SCE`` pins timed, no other sink;
  hold +1.059 ns slow and +0.388 ns fast at the scan flip-flops
  (``u_core.u_pairing.g_slot[0].entry[6]$_DFF_PN0_``), +4.540 and +1.699 ns at
  the gates; setup +31.535 and +36.571 ns at the flip-flops, +28.326 and
  +35.478 ns at the gates. ``rst_n``'s bound +2.115 ns slow and +6.834 ns
  fast. On its bad inputs it failed on release 1.2's layout (hold -1.722 and
  -0.814 ns at the scan flip-flops) and on constraints that hold ``scan_en``
  at 0 (no timed path).
- Test entry (``make entry-sim``): ``test_mode`` raised in reset with the
  clocks stopped, ``rst_n`` released with the test clock stopped, no rule
  broken, all 16 chains at their length (8,458 flip-flops); its bad input,
  the clock started 25 ns after ``rst_n`` rose, stopped on the rule monitor.
- Every output port equal to release 1.0 in every cycle of the 11 bench runs
  (``make port-compare``).
- ``core_clk`` insertion 2.846, 1.905 and 1.355 ns and skew 0.274, 0.199 and
  0.159 ns at the slow, typical and fast corners, every mode; gate enable
  setup +2.465 ns and hold +0.354 ns; in ``capture`` the gates' ``SCE`` pins
  are timed too (setup +28.798 ns slow), from release 1.3's DEF (``make
  clock-report``).
- Utilization 52.3%, no signal wire or via above Metal5, TopMetal2 wide-line
  spacing met on release 1.3's GDS.
- Scan through all 16 chains, BIST passing on all 12 SRAMs, no control output
  unknown after reset.
- Every workload within its target and the virus at 71.61 mW as the highest
  of 11, the same table as release 1.2's.
- The IR record ``ir_signoff.rst``, as ``make ir-record`` wrote it: 4.19 and
  3.74 mV at 1.25 times the virus power, every supply pad within 8.3% to
  33.3% (9.1% to 21.3% on ``VDD``, 9.4% to 28.5% on ``VSS``), each figure
  equal to release 1.2's.
- Current density: the worst wire or via at 0.349 of half the kit's limit
  (a ``VSS`` Metal1 rail at (441, 1206) um), TopMetal1 0.087, TopVia2 0.029,
  TopMetal2 0.127, no row left unassigned (``make em-check``).
- With one pad open: 4.30 to 4.98 mV on ``VDD`` (worst ``u_pad_vdd_3``) and
  3.81 to 5.00 mV on ``VSS`` (worst ``u_pad_vss_0``) (``make pad-open``).
- The seed outputs change 1.28 to 3.13 ns after ``seed_clk`` at the pins at
  the slow corner and 0.28 to 1.27 ns at the fast one; output pads 3.09 to
  3.90 ns into 5 pF (slow), input pads 0.11 to 1.01 ns (``make
  port-delays``).
- The views read back to the sign-off figures to 0.0 ps, and the timing
  models came within 4.2 ps.

Release 1.2 from its own commit (run r12-rebuild): ``make eco`` in a fresh
clone of 165b91e gave DEF 2f5c9e7, release 1.2's, byte for byte.

``runs/signoff.csv`` holds the rows that the sign-off command's ``--record``
wrote in this run: release 1.3's (``partridge_scan``) new, and release 1.2's
(``partridge_eco``) under the timed constraints.

Not run or not checked: a capture cycle of a real pattern; crosstalk on the
new nets; the current inside the pad cells and the contacts, which the drop
solution leaves out.

The landing checks (``make ci`` through ``.ci/run``, with an empty HOME, in a
fresh clone) passed 10 of 10 on commit 2c0c640 and again on 5250fcc, which
carry the test entry simulation and release 1.3's configuration.
