Release run of release 1.2
==========================

Run release-1.2 is ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of
commit 165b91e, placed beside the project checkout so that the sign-off
command finds the locked limits and the locked testbench and compares them.
It rebuilt release 1.1's layout from the committed sources (synthesis to GDS
in 196 s, a DEF equal to release 1.1's release run, 922ac45), applied the
supply feed ECO (``make eco``, 35 s, the DEF of run feed-13, 2f5c9e7), ran
the sign-off command on both configurations side by side at 6 jobs each
(84 minutes for release 1.1's, 99 minutes for release 1.2's, most of it in
DRC), built the hand-off views of release 1.2, and ran each of the project's
own checks on release 1.2's layout, then each once on a bad input.

Sign-off command, release 1.2 (``signoff/partridge_eco.toml``)
--------------------------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed (the bench and its cases; the limits
                      file is compared under release 1.1's name)
   PASS  frozen       19 of 19 items passed: ports, netlist, clock_tree, logic,
                      placement, base_layers, pins, pin_order, outline and
                      Metal1 to TopVia1, 0 changes each; cells added, removed,
                      resized and moved 0
   PASS  design, size, structure, equiv, placement, crossings, antenna,
         parasitics, electrical (28 of 28), corners, slack (59 of 59), grid,
         rtl, clocks (24 of 24), constrained, exceptions, sdc, coverage,
         power, bench (16 of 16), ir (2 of 2), macros, lvs (25 of 25),
         gatesim (22 of 22), mutants
   OPEN  routing      5 of 6 items passed
         fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 105.000 368.000 um, ...
   PASS  drc          3 of 3 items passed
         note: not counted: 857 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   PASS  goals        3 of 3 items passed
         ir_drop_mv pass 3.355 (at most 6.35)
   N/A   rebuilt, levels, faults; record (26 figures written to runs/signoff.csv)
   ir: drop/VDD 0.27958 % (at most 1.6), 3.35 mV at _34557_ (1492.8, 725.34)
       drop/VSS 0.24942 % (at most 1.6), 2.99 mV at _24770_ (1635.79, 767.52)
   SIGNOFF OPEN partridge_eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Release 1.1's configuration (``signoff/partridge.toml``) on the rebuilt
database gave SIGNOFF OPEN with 28 passed and the same open item, and every
figure of release 1.1's own release run (setup +0.4405 ns, hold
+0.005629 ns, drop 6.346 mV). Its rows of ``runs/signoff.csv`` are equal to
those of run release-1.1.

The only open item of each is the routing check's ``top_layer``, a row of
``signoff/pending`` whose reason starts with "tool:". ``make signal-layers``
stands in for it and passes on release 1.2's DEF.

.. list-table:: Release 1.2, worst slack (ns)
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

Against release 1.1 the new top metal moved the ``hit_busy`` output by
0.3 ps (+0.4405 to +0.4402 ns) and the fast hold of ``hit_valid`` by 0.01 ps;
no other figure changed in its fourth decimal. Port skew of ``hit_clk`` is
0.362 ns (busy flop at 0.968 ns, mean 1.33 ns), of ``core_clk`` in the test
modes 1.211 ns; clock slew at typical 105.6 ps; mutants 29 of 30 (96.7%) and
17 of 20 in control logic (85%); coverage 98.8% of lines and 98.1% of
branches; the virus power 71.51 mW; DRC no marker in 863 rules with
density, LVS 25 of 25 (131,470 instances, 43,625 nets, 52 ports).

Own checks
----------

.. code-block:: text

   PASS layout (196 s)           PASS eco (35 s)               PASS netlist (1 s)
   FAIL command (5011 s)         FAIL command-eco (953 s)      PASS views (69 s)
   PASS port-compare (156 s)     PASS clock-report (108 s)     PASS utilization (5 s)
   PASS signal-layers (4 s)      PASS topmetal-spacing (3 s)   PASS scan-sim (8 s)
   PASS bist-sim (2 s)           PASS xsim (1 s)               PASS power-table (647 s)
   PASS ir-maps (11 s)           PASS ir-record (259 s)        PASS em-check (56 s)
   PASS pad-open (519 s)         PASS port-delays (39 s)       PASS gate-picture (13 s)
   PASS clock-report-fails (187 s)PASS floorplan-fails (3 s)    PASS sim-fails (22 s)
   PASS measure-fails (397 s)    PASS pad-open-fails (225 s)   PASS port-delays-fails (10 s)
   PASS views-fails (2 s)        PASS port-compare-fails (165 s)
   signoff: 27 passed, 2 failed (command command-eco)

The ``command`` and ``command-eco`` steps fail because each passes only with
SIGNOFF PASS, and both verdicts are SIGNOFF OPEN, so ``make signoff`` exits
with an error. Every other step passes, each bad input included.

The own checks on release 1.2's layout gave the figures of the README:

- Every output port equal to release 1.0 in every cycle of the 11 bench runs
  (``make port-compare``).
- ``core_clk`` insertion 2.846, 1.905 and 1.355 ns and skew 0.274, 0.199 and
  0.159 ns at the slow, typical and fast corners, gate enable setup
  +2.465 ns and hold +0.354 ns, from release 1.2's DEF (``make clock-report``).
- Utilization 52.3%, no signal wire or via above Metal5, TopMetal2 wide-line
  spacing met on release 1.2's GDS.
- Scan through all 16 chains, BIST passing on all 12 SRAMs, no control output
  unknown after reset.
- Every workload within its target and the virus at 71.61 mW as the highest
  of 11. The table equals ``power_table.rst`` (run gate-5) but for the clock
  network of ``test=directed``, 7.17 against 7.16 mW.
- The IR record ``ir_signoff.rst``, as ``make ir-record`` wrote it, and the
  maps ``ir_vdd.png`` and ``ir_vss.png``: 4.19 and 3.74 mV at 1.25 times the
  virus power, every supply pad within 8.3% to 33.3% (9.1% to 21.3% on
  ``VDD``, 9.4% to 28.5% on ``VSS``), the SRAM channels and the ``core_clk``
  trunk with their 25% margin.
- Current density: the worst wire or via at 0.349 of half the kit's limit
  (a ``VSS`` Metal1 rail at (441, 1206) um), TopMetal1 0.087, TopVia2 0.029,
  TopMetal2 0.127, no row left unassigned in 615,610 (``VDD``) and 716,582
  (``VSS``) rows (``make em-check``).
- With one pad open: 4.30 to 4.98 mV on ``VDD`` (worst ``u_pad_vdd_3``) and
  3.81 to 5.00 mV on ``VSS`` (worst ``u_pad_vss_0``) (``make pad-open``).
- The seed outputs change 1.28 to 3.13 ns after ``seed_clk`` at the pins at
  the slow corner and 0.28 to 1.27 ns at the fast one; output pads 3.09 to
  3.90 ns into 5 pF (slow), input pads 0.11 to 1.01 ns (``make
  port-delays``).
- The views read back to the sign-off figures to 0.0 ps, and the timing
  models came within 4.2 ps.

``runs/signoff.csv`` holds the rows that the sign-off command's ``--record``
wrote: release 1.1's equal to run release-1.1's, and release 1.2's new.

Not run or not checked: the current inside the pad cells and the contacts,
which the drop solution leaves out; a DRC of the trial layouts feed-1 to
feed-11, which were judged by the drop solve alone.
