Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in mode ``func``, with 0.25 ns setup uncertainty and 5%
derates. Placed figures use the router's placement estimate of the wires and
ideal clocks. Cell counts are those of synthesis, and area is standard-cell
area without pads and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - synth-1
     - 2bd5405
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 37,264
     - 0.684
   * - synth-2
     - 5f835a8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 35,851
     - 0.666
   * - place-1
     - 5f835a8
     - detailed placement
     - -1.69
     - -172.6
     - -0.58
     - not run
     - not run
     - 35,851
     - 0.845
   * - place-1r
     - 5f835a8
     - placement with timing repair
     - +0.62
     - 0
     - +0.03
     - not run
     - not run
     - 35,851
     - 0.838
   * - place-2
     - 58a2ef6
     - placement with timing repair
     - +0.74
     - 0
     - +0.07
     - not run
     - not run
     - 36,621
     - 0.850
   * - route-1
     - 431df89
     - GDS; timing sign-off in every mode
     - +0.37
     - 0
     - -1.96 (scan-in, shift and capture); +0.036 func
     - 796 tracks over the reserves, none over physical tracks
     - 0 router; density rules and Pad.fR open
     - 36,621
     - 0.877
   * - route-2
     - c65a8f0
     - GDS; timing sign-off in every mode
     - +0.36
     - 0
     - -2.02 (scan-in, shift and capture); +0.023 func
     - as route-1
     - as route-1
     - 36,621
     - 0.88

   * - route-3
     - 5b7e0f7
     - GDS; core 1,950 x 1,580 um; timing sign-off in every mode
     - +0.72
     - 0
     - +0.042 (fast, every mode)
     - 1 track over the Metal2 reserve, none over physical tracks
     - 0 router; see signoff-1
     - 36,621
     - 0.888
   * - signoff-1
     - 5b7e0f7
     - whole sign-off run on route-3, every check, mode and corner
     - +0.72
     - 0
     - +0.042
     - 
     - 0 markers, main, extra and density rules; LVS 25 of 25
     - 36,621
     - 0.888

   * - signoff-2
     - 0192346
     - ``make signoff`` in a clean checkout: same layout as route-3, final
       fill, whole sign-off run with ``--record``
     - +0.72
     - 0
     - +0.042
     - 1 track, as route-3
     - 0 markers; SIGNOFF OPEN (routing:top_layer, a tool row)
     - 36,621
     - 0.888

   * - route-4
     - b31ff7e
     - GDS; rail via stacks of 6 cuts under TopMetal1, link port registers
       on a tree of their own
     - 
     - 0
     - not judged
     - 0
     - see check-4
     - 36,621
     - 
   * - check-4
     - b31ff7e
     - whole sign-off run on route-4
     - +0.479
     - 0
     - 
     - 
     - 0 markers; LVS 25 of 25; port skew 0.700 ns (fail)
     - 36,621
     - 0.885
   * - route-5
     - c4b900c, busy threshold 0.4 ns
     - GDS; whole link tree rebuilt from the link clock mux
     - +0.295
     - 0
     - +0.035 (fast)
     - 0
     - not run
     - 36,621
     - 
   * - route-6
     - c4b900c
     - GDS; as route-5, busy threshold 0.5 ns
     - +0.352 (``hit_busy``); +0.944 between registers
     - 0
     - +0.014 (fast, ``hit_data[10]``)
     - 0
     - see release-1.0
     - 36,621
     - 0.884
   * - pre-release
     - 5567fb7
     - ``make signoff`` in a fresh clone beside the locked limits, with
       ``--record``; same layout as route-6; ``measure-fails`` failed
     - +0.352
     - 0
     - +0.014
     - 0
     - 0 markers; LVS 25 of 25; SIGNOFF OPEN (routing:top_layer, a tool row)
     - 36,621
     - 0.884
   * - release-1.0
     - f902bfe
     - as pre-release, with the power table's bad input on the final
       netlist; the release run of release 1.0
     - +0.352
     - 0
     - +0.014
     - 0
     - 0 markers; LVS 25 of 25; SIGNOFF OPEN (routing:top_layer, a tool row); every own check passes
     - 36,621
     - 0.884

   * - gate-1
     - 77aa2e1
     - clock tree; gated RTL on the release 1.0 flow
     - -0.746 after the tree (``hit_busy``)
     - 
     - not judged
     - 
     - not run
     - 32,571
     - 
   * - gate-2
     - 5db98aa, link clock mux placed only
     - GDS; link clock mux at the middle of the receiver
     - +0.494 (``hit_busy``)
     - 0
     - -0.024 (``hit_valid``, shift fast)
     - 
     - not run; port skew shift 1.542 ns (fail)
     - 32,571
     - 
   * - gate-3
     - 5db98aa, gates placed, as release 1.0 tree
     - GDS; each gate at the middle of its group
     - +0.433
     - 0
     - -0.043 (``hit_valid``)
     - 
     - not run; port skew shift 1.883 ns (fail)
     - 32,571
     - 
   * - gate-4
     - 5db98aa, no divider buffers
     - GDS; trunk buffers up to 800 um apart, link test clock through a
       delay cell
     - +0.391 (``hit_busy``)
     - 0
     - +0.007 (shift fast)
     - 
     - not run; port skew shift 1.594 ns (fail)
     - 32,571
     - 
   * - gate-5
     - 5db98aa
     - GDS; divider flop behind four buffers
     - +0.441 (``hit_busy``); +0.621 elsewhere
     - 0
     - +0.006 (``hit_valid``, shift fast)
     - 
     - see gate-5b; slack 59 of 59, clocks 24 of 24
     - 32,539
     - 0.861
   * - gate-5b
     - 5db98aa
     - sign-off command on gate-5 without DRC and LVS
     - 
     - 
     - 
     - 
     - every check passes but routing (``top_layer``, the tool row)
     - 32,539
     - 0.861
   * - r10-rebuild
     - f902bfe
     - ``make gds`` in a fresh clone of release 1.0
     - 
     - 
     - 
     - 
     - 6_final.def equal to release-1.0's
     - 36,621
     - 0.884
   * - port4-1
     - 888271a
     - ``make port-compare-4state`` and its bad input on the RTL
     - 
     - 
     - 
     - 
     - 11 of 11 runs equal at every port in four states
     - 
     - 
   * - pre-release-1.1
     - 934bc90
     - ``make signoff`` in a fresh clone beside the locked limits and
       testbench, with ``--record``; same layout as gate-5;
       ``measure-fails`` failed
     - +0.441
     - 0
     - +0.006
     - 0
     - 0 markers; LVS 25 of 25; SIGNOFF OPEN (routing:top_layer, a tool row)
     - 32,539
     - 0.861
   * - release-1.1
     - 3ec8c53
     - as pre-release-1.1, with the IR record's bad input mended; the
       release run of release 1.1
     - +0.441
     - 0
     - +0.006
     - 0
     - 0 markers; LVS 25 of 25; SIGNOFF OPEN (routing:top_layer, a tool row); every own check passes
     - 32,539
     - 0.861
   * - diag-1
     - ad302d1
     - each supply pad alone, drop solve on release 1.1 (``make supply-diagnosis``); north and south pads 162 to 488 mOhm from bus to ring, west and east 28 to 74
     - 
     - 
     - 
     - 
     - 
     - 32,539
     - 0.861
   * - feed-1 to feed-12
     - working copies up to 8bb283f
     - supply feed ECO on release 1.1 and drop solve at 1.25 times the virus power; feed-12 (``make eco`` of 8bb283f): VDD 4.41 mV, VSS 3.73 mV, shares 8.9% to 28.5%
     - 
     - 
     - 
     - 
     - 
     - 32,539
     - 0.861
   * - eco-1
     - 8bb283f
     - sign-off command on feed-12 with ``signoff/partridge_eco.toml``, groups apart (timing, layout with frozen, decks)
     - +0.440
     - 0
     - +0.006
     - 0
     - TV2.a 220, TV2.b 195, TM1Fil.c 84, TM2.b 7 (review P1 to P3); LVS 25 of 25; frozen 19 of 19; IR 3.53 mV
     - 32,539
     - 0.861
   * - feed-13
     - 38c4c50
     - the ECO fixed after the review; drop solve and the review's rule checks on its GDS
     - 
     - 
     - 
     - 
     - TV2.a, TV2.b, TM1Fil.c, TM2.b, TM2.bR: 0; VDD 4.19 mV, VSS 3.74 mV, shares 9.1% to 28.5%
     - 32,539
     - 0.861
   * - diag-2
     - ad302d1
     - each supply pad alone on feed-13 (``make supply-diagnosis``); every
       whole path 136 to 198 mOhm, bus to ring 1 to 85 mOhm
     - 
     - 
     - 
     - 
     - 
     - 32,539
     - 0.861
   * - r11-rebuild
     - 3ec8c53
     - ``make gds`` in a fresh clone of release 1.1's commit: its DEF byte for
       byte (922ac45)
     - 
     - 
     - 
     - 
     - 
     - 32,539
     - 0.861
   * - release-1.2
     - 165b91e
     - ``make signoff`` in a fresh clone: release 1.1's layout rebuilt (DEF
       922ac45), the ECO (DEF 2f5c9e7), both sign-off configurations, every
       own check; the release run of release 1.2
     - +0.440
     - 0
     - +0.006
     - 0
     - 0 markers; LVS 25 of 25; SIGNOFF OPEN for both configurations
       (routing:top_layer, a tool row), frozen 19 of 19; drop 3.35 and 2.99 mV;
       shares 9.1% to 28.5%; 27 of 29 steps, every own check passes
     - 32,539
     - 0.861
   * - scan-1
     - 09008d1
     - sign-off command, timing only, on release 1.2's layout with the
       capture constraints that time ``scan_en``
     - +0.440
     - 0
     - -1.722 (capture, ``scan_en`` to an ``SCE`` pin; fast -0.814)
     - 
     - 
     - 32,539
     - 0.861
   * - scan-trial-1
     - 3ac5f0e's script with three delay cells
     - the chain placed, not routed; release 1.2's parasitics elsewhere
     - 
     - 
     - -0.031 (fast -0.090), at ``scan_en``'s worst ``SCE`` pin
     - 
     - 
     - 
     - 
   * - scan-2
     - 3ac5f0e
     - ``make scan-eco`` (five delay cells and a buffer, routed, Metal1 to
       Metal5 fill again); sign-off command ``--only timing,frozen`` and
       ``--only frozen,crossings,placement,antenna``; ``make
       scan-enable-timing``
     - +0.440
     - 0
     - +0.006 (fast, ``hit_valid``); ``scan_en`` +1.059, fast +0.388
     - 0
     - router: none on Metal1 to Metal5; frozen 11 of 11
     - 32,539
     - 0.861
   * - scan-3
     - 3ac5f0e
     - sign-off command ``--only drc,lvs`` on the layout of scan-2
     - 
     - 
     - 
     - 
     - DRC 0 markers (857 ``Pad.fR`` of the kit's bond pad not counted);
       LVS 25 of 25
     - 
     - 
   * - release-1.3
     - f6af895
     - ``make signoff`` in a fresh clone: release 1.1's and 1.2's layouts
       rebuilt (DEFs 922ac45, 2f5c9e7), the scan enable ECO (DEF 2130fd2),
       release 1.3's and 1.2's sign-off configurations, every own check; the
       release run of release 1.3
     - +0.440
     - 0
     - +0.006; ``scan_en`` +1.059, fast +0.388
     - 0
     - 0 markers; LVS 25 of 25; SIGNOFF OPEN (routing:top_layer, a tool row),
       frozen 11 of 11; 30 of 33 steps, ``measure-fails`` failed on a script
       fault
     - 32,539
     - 0.861
   * - release-1.3-fix
     - a98394e
     - ``make measure-fails`` again in the clone of release-1.3, with release
       1.3's netlist, DEF and GDS
     - 
     - 
     - 
     - 
     - every bad input fails for its reason
     - 
     - 
   * - r12-rebuild
     - 165b91e
     - ``make eco`` in a fresh clone of release 1.2's commit
     - 
     - 
     - 
     - 
     - DEF 2f5c9e7, release 1.2's byte for byte
     - 
     - 
   * - r13-rebuild
     - a98394e
     - ``make gds eco scan-eco`` and ``measure-fails`` in a fresh clone of
       release 1.3's mended commit
     - 
     - 
     - 
     - 
     - DEFs 922ac45, 2f5c9e7, 2130fd2, release 1.3's byte for byte;
       ``measure-fails`` passed
     - 
     - 
   * - grade-place-1
     - 270de05
     - placement at 6.667 ns (150 MHz)
     - +0.365
     - 0.000
     - 
     - 
     - 
     - 32,522
     - 
   * - grade-route-1
     - 270de05
     - routed at 6.667 ns, own extraction
     - +0.22
     - 0.00
     - +0.19; +0.07 fast
     - 1 track
     - 0
     - 32,522
     - 
   * - grade-final-1
     - 270de05
     - scan enable chain sized, 5 cells; final GDS
     - 
     - 
     - ``scan_en`` +0.297 fast
     - 
     - 
     - 
     - 0.858
   * - grade-signoff-1
     - 61058e0
     - sign-off command at both grades on grade-final-1, stopped after routing
     - -0.079 at 150 MHz (read mux); 133.3 MHz met
     - -0.164
     - +0.062 fast, test modes
     - 
     - 
     - 
     - 
   * - grade-rc-1
     - 45cce1e
     - the flow with sign-off's parasitic values; chain of 4 cells
     - +0.338 (sign-off's extraction method)
     - 0.000
     - +0.023 fast
     - 1 track
     - 0
     - 32,522
     - 0.869
   * - release-2.0
     - 45cce1e
     - ``make signoff`` in a fresh clone; both grades SIGNOFF OPEN on
       ``top_layer``; 42 of 45 steps passed (178 minutes)
     - +0.342 at 150 MHz, +0.511 at 133.3 MHz
     - 0.000
     - +0.023 fast
     - 
     - 0 markers; LVS 25 of 25
     - 32,490 (sign-off count)
     - 0.869
   * - release-2.0-fix
     - 10fa591
     - the 133.3 MHz grade's clock-dependent checks and bad inputs again,
       each grade in its own folder, on release-2.0's build
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - mask-eco-1 to mask-eco-6
     - 33ea737 (script as it grew)
     - strip-mask ECO trials on a stale start database (DEF 79eeaa9), routed; ``runs/strip_mask_eco.rst``
     - -3.73 to -0.48 (probe, sign-off on mask-eco-6)
     - 
     - -0.36 to +0.21
     - 
     - 0
     - 288 to 335 added
     - 
   * - mask-base
     - 3d65929
     - ``make final``: release 2.0's final DEF rebuilt byte for byte (sha1 cf4e159)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - mask-eco-7, mask-eco-8
     - 33ea737 (script as it grew)
     - first trials on release 2.0's database; mask-eco-8's in-session repair chased the pad nets
     - +0.23 (probe)
     - 
     - +0.19 (probe)
     - 
     - 0
     - 526 added
     - 
   * - mask-eco-9
     - 33ea737
     - ``make mask-eco``, two stages, repair margin 0.05 ns; sign-off slack, electrical and clocks
     - +0.056 at 150 MHz, +0.511 at 133.3 MHz
     - 
     - +0.054
     - 
     - 0
     - 427 added
     - 
   * - mask-eco-10
     - working tree
     - buffer drivers pass the join up; repair margin 0.3 ns; clock skew 0.578 ns from the ungated enable bits on gate-level leaves
     - 
     - 
     - 
     - 
     - 0
     - 414 added
     - 
   * - mask-eco-11
     - working tree
     - enable bits on register-level leaves; skew 0.363 ns; sign-off runs mask-signoff-150 and mask-signoff-133
     - +0.342 (sign-off)
     - 
     - 
     - 
     - 0
     - 413 added
     - 
   * - mask-signoff-150
     - 9afc196
     - sign-off command under ``signoff/partridge_mask_150.toml`` on mask-eco-11: 29 passed, ``top_layer`` open, ``record`` failed (no row yet)
     - +0.342
     - 0.000
     - +0.056 fast
     - 
     - 0 markers; LVS 25 of 25
     - 32,121 (sign-off count), 413 added
     - 
   * - mask-signoff-133
     - 9afc196
     - the same under ``signoff/partridge_mask.toml``
     - +0.511
     - 0.000
     - +0.056 fast
     - 
     - 0 markers; LVS 25 of 25
     - 32,121 (sign-off count), 413 added
     - 
   * - release-2.1
     - c48e83b
     - ``make signoff`` in a fresh clone: release 2.0 rebuilt (DEF cf4e159),
       the ECO (DEF 3cb3d55), four configurations, own checks; both of
       release 2.1's configurations SIGNOFF OPEN on ``top_layer``; 51 of 55 steps passed, the four failing being the sign-off command steps (326 minutes)
     - +0.342 at 150 MHz, +0.511 at 133.3 MHz
     - 0.000
     - +0.056 fast
     - 
     - 0 markers; LVS 25 of 25
     - 32,121 (sign-off count), 413 added
     - 
   * - restart-eco-1
     - 0d7ed1f
     - ``make restart-eco`` on release 2.1's final database (DEF 3cb3d55):
       3 cells, one hold buffer by the repair, DEF ffd6a1e; both equivalence
       proofs pass
     - +0.34 (repair estimate)
     - 
     - +0.20 (estimate)
     - 
     - 0
     - 4 added
     - 
   * - ci-23
     - fb47501
     - local CI in a fresh clone, empty HOME, beside the sign-off pair of
       release-2.2: 15 of 15 passed in 25 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-24
     - bfeaa45
     - local CI in a fresh clone, empty HOME, after dropping release 2.1's
       function step: 14 of 14 passed in 15 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-2.2
     - e5dee6e
     - ``make signoff`` in a fresh clone: releases 2.0, 2.1 and 2.2 rebuilt
       (DEF cf4e159, 3cb3d55, ffd6a1e), release 2.2's two configurations
       SIGNOFF OPEN on ``top_layer``; 53 of 55 steps passed, the two failing
       being the sign-off command steps (156 minutes)
     - +0.342 at 150 MHz, +0.511 at 133.3 MHz
     - 0.000
     - +0.058 fast
     - 
     - 0 markers; LVS 25 of 25
     - 31,959 (sign-off count), 4 added
     - 

Records: ``synthesis_cell_count.rst`` (synth-1, synth-2) and
``placed_lane_path.rst`` (place-1 to place-2) and
``route_timing_signoff.rst`` (route-1, route-2), ``route3_closure.rst``
(route-3), ``signoff_run.rst`` (signoff-1), ``link_tree_closure.rst``
(route-4 to route-6, check-4, grt-1, cts-1), ``release_run_1_0.rst``
(pre-release, release-1.0), ``clock_gating_closure.rst`` (gate-1 to gate-5,
gate-5b), ``release_run.rst`` (pre-release-1.1, release-1.1),
``supply_feed_eco.rst`` (diag-1, diag-2, feed-1 to feed-13, eco-1) and
``release_run_1_2.rst`` (release-1.2), ``scan_enable_eco.rst`` (scan-1,
scan-trial-1, scan-2, scan-3) and ``release_run_1_3.rst`` (release-1.3,
release-1.3-fix, r12-rebuild), ``release_1_3_rebuild.rst`` (r13-rebuild),
``grade_150_layout.rst`` (grade-place-1, grade-route-1, grade-final-1,
grade-signoff-1, grade-rc-1, hv-1) and ``release_run_2_0.rst``
(release-2.0, release-2.0-fix), ``strip_mask_eco.rst`` (mask-base, mask-eco-1 to
mask-eco-11, mask-signoff-150, mask-signoff-133) and ``release_run_2_1.rst``
(release-2.1), ``bist_restart_eco.rst`` (restart-eco-1) and
``release_run_2_2.rst`` (release-2.2, ci-23, ci-24); ``mask_2_1.png`` is the picture
of ``make mask-picture`` (mask-eco-11, the same layout as release-2.1) and
``restart_2_2.png`` that of ``make restart-picture`` (restart-eco-1, the same
layout as release-2.2). Runs r11-rebuild and r12-rebuild are recorded
in their rows and in the README. ``power_table.rst`` is from run gate-5, which runs
release-1.1 and release-1.2 gave again but for one figure
(``release_run_1_2.rst``).
``ir_signoff.rst`` is the record exactly as ``make ir-record`` wrote it for
the 150 MHz grade in run release-2.0-fix (on run release-2.0's sign-off drop
data), and ``ir_vdd.png`` and ``ir_vss.png`` are the maps of ``make ir-maps``
on the same data. ``routed.png`` is the routed picture of
``make routed-picture`` (run gate-5), ``final_2_0.png`` that of ``make
final-picture`` (the layout of run grade-rc-1), ``gates.png`` that of ``make
gate-picture``, ``supply_feed.png`` that of ``make supply-picture`` and
``scan_enable.png`` that of ``make scan-picture`` (the layout of scan-2 and
release-1.3), each reduced with ImageMagick (``convert -resize 700x -colors
128``).
``signoff.csv`` is written by the sign-off command's ``--record``: the rows
of ``partridge_restart`` (release 2.2 at 133.3 MHz) and
``partridge_restart_150`` by run release-2.2, those of ``partridge_mask``
(release 2.1 at 133.3 MHz) and ``partridge_mask_150`` by run release-2.1, those of ``partridge`` (release 2.0 at 133.3 MHz) and
``partridge_150`` by run release-2.0 (written again, unchanged, by run release-2.1), and those of ``partridge_eco`` and ``partridge_scan`` by run
release-1.3, release 1.2's under the constraints that time ``scan_en``. Timing of route-1 is the
sign-off command's, with its own extraction.
