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
