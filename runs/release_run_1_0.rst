Release run of release 1.0
==========================

Run release-1.0 is ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of
commit f902bfe, placed beside the project checkout so that the sign-off
command finds the locked limits and compares them. It rebuilt the layout from
the committed sources (synthesis to GDS in 266 s, a DEF equal to run
route-6's), ran the whole sign-off command at 8 cores (95 minutes, most of
it in DRC with the kit's extra rules), built the hand-off views, and ran each
of the project's own checks, then each once on a bad input.

A first run of the same kind, run pre-release on commit 5567fb7, gave the same
layout and the same sign-off verdict and figures, but its ``measure-fails``
step failed. Its bad input for the power table ran on the synthesized netlist
with the final netlist's activity, and the group powers of two workloads
missed their total by just over 0.01%, so the check stopped on that rather
than on the planted fault (``parts add to 77.2386 mW, total 77.2278 mW``).
``make signoff`` now gives that step the final netlist (commit 45e5c1b), and
``make measure-fails`` on the pre-release layout then passed.

Sign-off command
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design, size, structure, bench (16 of 16), placement, antenna, equiv,
         crossings, parasitics, electrical, slack (59 of 59), corners,
         coverage, grid, clocks (24 of 24), constrained, sdc, exceptions,
         power, rtl, macros, ir (2 of 2), gatesim (22 of 22), lvs (25 of 25)
   OPEN  routing      5 of 6 items passed
         fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 105.000 368.000 um, ...
         [open: tool: the 48 nets counted above Metal5 are the chip's signal ports, ...]
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: not counted: 857 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=36589 die_area_um2=6.042e+06 core_area_um2=3.0726e+06 cell_area_um2=8.8429e+05
            wire_length_um=2.8416e+06 power_mw=105.84 period_ns=7.5 setup_slack_ns=0.35236
            hold_slack_ns=0.014244 ...
   SIGNOFF OPEN partridge (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the routing check's ``top_layer``, the row of
``signoff/pending`` whose reason starts with "tool:". The check counts each
signal port as a net above Metal5, because each port is a pin on the kit's
bond pad, whose opening is TopMetal2, and the bond pad is the chip's
terminal. ``make signal-layers`` stands in for it and passes. The ``record``
check wrote ``runs/signoff.csv`` in this run and compares it in the next.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup typical (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold typical (ns)
     - Hold fast (ns)
   * - func
     - +0.352
     - +2.475
     - +3.508
     - +0.087
     - +0.033
     - +0.014
   * - bist
     - +0.352
     - 
     - +3.508
     - +0.087
     - 
     - +0.014
   * - shift
     - +2.576
     - 
     - +7.012
     - +0.063
     - 
     - +0.018
   * - capture
     - +2.576
     - 
     - +7.012
     - +0.063
     - 
     - +0.018

The worst setup path in func and bist is the ``hit_busy`` output. Between
registers the slack is +0.944 ns slow, +3.430 typical and +4.757 fast. In
shift and capture the worst path is ``rst_n`` to the registers, which the
constraints hold within 10 ns (route-3: +3.80 ns). The worst hold path is the
``hit_data[10]`` input at the fast corner. Port skew of ``hit_clk`` is
0.353 ns (busy flop at 1.007 ns, mean 1.361 ns), clock slew at typical is
88.8 ps, mutants 29 of 30 (96.7%) and 18 of 20 in control logic (90%),
coverage 98.8% of lines and 98.0% of branches, the virus power 105.84 mW, and
the static drop 9.36 mV on VDD and 7.07 mV on VSS.

Own checks
----------

.. code-block:: text

   PASS layout (266 s)            PASS netlist (0 s)             FAIL command (5695 s)
   PASS views (87 s)              PASS clock-report (141 s)      PASS utilization (6 s)
   PASS signal-layers (4 s)       PASS topmetal-spacing (3 s)    PASS scan-sim (11 s)
   PASS bist-sim (3 s)            PASS xsim (2 s)                PASS power-table (532 s)
   PASS ir-maps (14 s)            PASS ir-record (283 s)         PASS clock-report-fails (101 s)
   PASS floorplan-fails (2 s)     PASS sim-fails (14 s)          PASS measure-fails (206 s)
   PASS views-fails (2 s)
   signoff: 18 passed, 1 failed (command)

The ``command`` step fails because it passes only with SIGNOFF PASS, and the
verdict is SIGNOFF OPEN, so ``make signoff`` exits with an error. Every other
step passes, each bad input included.

The own checks gave the figures of the README: ``core_clk`` insertion 2.629,
1.729 and 1.213 ns and skew 0.247, 0.170 and 0.145 ns at the slow, typical and
fast corners in every mode (``make clock-report``), utilization 53.1%, no
signal wire or via above Metal5, TopMetal2 spacing met, scan through all 16
chains, BIST passing on all 12 SRAMs, no control output unknown after reset,
the virus at 106.53 mW as the highest of 11 workloads (``power_table.rst``),
and the static drop of ``ir_signoff.rst``. The views read back to the sign-off
figures. Their manifest names the commit "with changes", because
``--record`` rewrites ``runs/signoff.csv`` before the views are built.
The power table, the IR record and the maps of this run equal those of run
pre-release byte for byte, and its sign-off figures are the same.
