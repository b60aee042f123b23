Release run of release 1.1
==========================

Run release-1.1 is ``SIGNOFF_ARGS=--record make signoff`` in a fresh clone of
commit 3ec8c53, placed beside the project checkout so that the sign-off
command finds the locked limits and the locked testbench and compares them.
It rebuilt the layout from the committed sources (synthesis to GDS in 206 s,
a DEF equal to run gate-5's), ran the whole sign-off command at 8 cores
(80 minutes, most of it in DRC with the kit's extra rules), built the hand-off
views, and ran each of the project's own checks, then each once on a bad
input.

A first run of the same kind, run pre-release-1.1 on commit 934bc90, gave the
same layout and the same sign-off verdict and figures, but its
``measure-fails`` step failed. The bad input of ``make ir-record`` scaled
every VSS drop by 3.5, which took release 1.0's 7.07 mV over the 24 mV limit
but left release 1.1's 4.74 mV at 16.6 mV, so the record found the planted
hot spots but no drop over the limit, and the check stopped on that. The bad
input now scales the drops so that the worst is 30 mV whatever the layout
(commit 8f419c0), and ``make measure-fails`` on the clone and layout of
pre-release-1.1 then passed. The release run was made again on the commit
with the mend.

Sign-off command
----------------

.. code-block:: text

   PASS  lock         3 of 3 items passed (the limits, the bench and its cases)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design, size, structure, bench (16 of 16), placement, equiv, antenna,
         crossings, grid, coverage, parasitics, electrical, corners,
         slack (59 of 59), rtl, clocks (24 of 24), constrained, exceptions, sdc,
         lvs (25 of 25), power, gatesim (22 of 22), macros, ir (2 of 2), mutants
   OPEN  routing      5 of 6 items passed
         fail top_layer: 48 nets above Metal5: core_clk on TopMetal2 at 105.000 368.000 um, ...
         [open: tool: the 48 nets counted above Metal5 are the chip's signal ports, ...]
   PASS  drc          3 of 3 items passed
         note: not counted: 857 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=32539 logic_cells=31200 placed_cells=43109 cell_area_um2=860657
            die_area_um2=6.042e+06 utilisation_pct=52.47 power_mw=71.51 ir_drop_mv=6.346
            setup_slack_ns=0.4405 hold_slack_ns=0.005629 port_skew_ns=1.211 router_violations=0
   SIGNOFF OPEN partridge (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open item is the routing check's ``top_layer``, the row of
``signoff/pending`` whose reason starts with "tool:". The check counts each
signal port as a net above Metal5, because each port is a pin on the kit's
bond pad, whose opening is TopMetal2, and the bond pad is the chip's
terminal. ``make signal-layers`` stands in for it and passes.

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
     - +0.441
     - +2.396
     - +3.371
     - +0.193
     - +0.118
     - +0.046
   * - bist
     - +0.441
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

The worst setup path in func and bist is the ``hit_busy`` output (release
1.0: +0.352 ns); the next is the ``hit_data[15]`` input at +0.621 ns. In shift
and capture the worst path is ``rst_n`` to the registers, which the
constraints hold within 10 ns. The worst hold path is the ``hit_valid`` input
at the fast corner in shift and capture. Port skew of ``hit_clk`` is 0.356 ns
(busy flop at 0.960 ns, mean 1.315 ns) and of ``core_clk`` in the test modes
1.211 ns (divider flop at 1.377 ns, mean 2.589 ns); clock slew at typical is
102.2 ps; mutants 29 of 30 (96.7%) and 17 of 20 in control logic (85%);
coverage 98.8% of lines and 98.1% of branches; the virus power 71.51 mW; the
static drop 6.35 mV on VDD and 4.74 mV on VSS; DRC no marker in 863 rules
with density, LVS 25 of 25 (131,470 instances, 43,625 nets, 52 ports).

Own checks
----------

.. code-block:: text

   PASS layout (206 s)            PASS netlist (1 s)             FAIL command (4808 s)
   PASS views (67 s)              PASS port-compare (148 s)      PASS clock-report (132 s)
   PASS utilization (7 s)         PASS signal-layers (7 s)       PASS topmetal-spacing (4 s)
   PASS scan-sim (11 s)           PASS bist-sim (2 s)            PASS xsim (1 s)
   PASS power-table (723 s)       PASS ir-maps (15 s)            PASS ir-record (268 s)
   PASS gate-picture (11 s)       PASS clock-report-fails (149 s) PASS floorplan-fails (4 s)
   PASS sim-fails (16 s)          PASS measure-fails (217 s)     PASS views-fails (1 s)
   PASS port-compare-fails (125 s)
   signoff: 21 passed, 1 failed (command)

In run pre-release-1.1 the same steps gave the same results, but for
``measure-fails``, which failed on the IR record's bad input (above).

The ``command`` step fails because it passes only with SIGNOFF PASS, and the
verdict is SIGNOFF OPEN, so ``make signoff`` exits with an error. Every other
step passes, each bad input included.

The own checks gave the figures of the README: every output port equal to
release 1.0 in every cycle of the 11 bench runs, ``core_clk`` insertion
2.846, 1.904 and 1.355 ns and skew 0.274, 0.199 and 0.159 ns at the slow,
typical and fast corners, gate enable setup +2.465 ns and hold +0.354 ns
(``make clock-report``), utilization 52.3%, no signal wire or via above
Metal5, TopMetal2 spacing met, scan through all 16 chains, BIST passing on
all 12 SRAMs, no control output unknown after reset, every workload within
its target and the virus at 71.61 mW as the highest of 11 (``power_table.rst``),
and the static drop of ``ir_signoff.rst``. The power table, the IR record,
the maps and the clock report of this run equal those of runs gate-5, gate-5b
and pre-release-1.1 byte for byte, and so do its sign-off figures and
``runs/signoff.csv``. The views read back to the sign-off figures to 0.0 ps,
and the timing models came within 4.2 ps.
