Whole sign-off run
==================

Run signoff-1 is one whole run of the sign-off command, every check in every
mode and corner, on the routed layout of run route-3 (commit 5b7e0f7). It took
73 minutes at 8 cores, most of it in DRC with the kit's extra rules.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock, design, size, structure, bench, placement, antenna, grid,
         crossings, coverage, equiv, parasitics, electrical, slack, corners,
         exceptions, constrained, clocks, sdc, macros, rtl, gatesim, power,
         lvs (25 of 25), ir (2 of 2), mutants, drc (3 of 3), goals
   FAIL  routing      5 of 6 items passed
         fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 105.000 368.000 um, ...
   N/A   levels, faults
         note: not counted: 857 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   figures: synth_cells=36589 die_area_um2=6.042e+06 core_area_um2=3.0726e+06 cell_area_um2=8.878e+05
            power_mw=105.75 ir_drop_mv=8.253 drc_violations=0 router_violations=0
            setup_slack_ns=0.14433 hold_slack_ns=0.042321
   SIGNOFF FAIL partridge (not signed off): 28 passed; failed: routing, record

Two checks failed. ``record`` failed because ``runs/signoff.csv`` did not
exist yet, and is written by the next whole run with ``--record``. The routing
check's ``top_layer`` item counts every signal port as a net above Metal5,
since each port is a pin on the kit's bond pad, whose opening is TopMetal2.
No routed signal wire or via lies above Metal5 (``make signal-layers``), so
the item stands in ``signoff/pending`` as a tool row.

DRC found no marker in the main, extra and density rules. The GDS of route-3
was filled by an earlier version of ``flow/fill.py``. The final version, which
the kit's density deck alone passed with every layer at least 5.6 points over
its minimum (Activ 43.5%, GatPoly 24.0%, Metal1 46.8%, Metal2 40.7%), is
judged again by the next whole run.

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
     - +0.144
     - +2.334
     - +3.395
     - +0.219
     - +0.127
     - +0.042
   * - bist
     - +0.144
     - 
     - +3.395
     - +0.219
     - 
     - +0.042
   * - shift
     - +9.703
     - 
     - +9.879
     - +0.208
     - 
     - +0.042
   * - capture
     - +9.703
     - 
     - +9.879
     - +0.208
     - 
     - +0.042

The worst setup figure in func and bist is the ``hit_busy`` output (+0.144 ns);
the worst register-to-register path has +0.720 ns. The static drop under the
virus workload (105.75 mW at the typical corner) is 8.25 mV on VDD (0.69%) and
6.13 mV on VSS (0.51%), against 19.2 mV (``make ir-maps``, maps in
``ir_vdd.png`` and ``ir_vss.png``).

Second run, from a clean checkout
---------------------------------

Run signoff-2 is ``make signoff`` in a fresh clone of commit 0192346, with
``SIGNOFF_ARGS=--record``. It rebuilt synthesis and the layout from the
committed sources; the final DEF equals route-3's byte for byte, and the GDS
carries the final fill. The sign-off command then ran every check, in 78
minutes at 8 cores.

.. code-block:: text

   PASS  design, size, structure, bench, placement, crossings, antenna,
         parasitics, equiv, electrical, slack (59 of 59), coverage, corners,
         grid, exceptions, constrained, clocks (24 of 24), sdc, rtl,
         gatesim, power, macros, ir, lvs (25 of 25), mutants, drc (3 of 3), goals
   OPEN  routing      5 of 6 items passed
         fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 105.000 368.000 um, ...
   N/A   lock         (no locked copy beside the clean checkout)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   N/A   frozen, rebuilt, levels, faults
   figures: power_mw=105.75 setup_slack_ns=0.14433 hold_slack_ns=0.042321
   SIGNOFF OPEN partridge (not signed off): 27 passed; open: routing

The verdict is SIGNOFF OPEN: everything that fails stands in
``signoff/pending``, and the only such item is the tool row for the bond pad
ports. The clean checkout has no copy of the specification's locked limits
beside it, so ``lock`` was not compared there; it passed in signoff-1.
``runs/signoff.csv`` is the file that this run wrote with ``--record``.

The project's own checks in the same ``make signoff`` run, on the final
layout and netlist of the clean checkout:

.. code-block:: text

   PASS layout (186 s)            PASS scan-sim (10 s)
   PASS netlist (1 s)             PASS bist-sim (6 s)
   FAIL command (4698 s)          PASS xsim (3 s)
   PASS clock-report (107 s)      PASS power-table (423 s)
   PASS utilization (9 s)         PASS ir-maps (3 s)
   PASS signal-layers (5 s)       PASS clock-report-fails (87 s)
   PASS topmetal-spacing (4 s)    PASS floorplan-fails (2 s)
   PASS sim-fails (13 s)          FAIL measure-fails (2 s)
   signoff: 14 passed, 2 failed (command measure-fails)

``command`` fails because the verdict is OPEN, not PASS, as ``make signoff``
requires. ``measure-fails`` failed because the bad input of the TopMetal2
spacing check moved the inner ring's north side by its coordinates on the
first, taller core, so on this core it changed nothing and the check rightly
passed it. The bad input is now made by ``scripts/move_ring.py``, which finds
the ring side in the DEF; ``make measure-fails`` then passes on route-3 (each
of its five checks fails on its bad input). The whole ``make signoff`` was not
run again after that fix.
