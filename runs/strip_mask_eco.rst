Strip-mask ECO
==============

Release 2.1 adds two strip mask entries a view (Specification, Release 2.1)
as an ECO on release 2.0's final database. ``eco/strip_mask.patch`` holds the
change to the RTL, the model and the bench, ``make mask-sources`` applies it
to a copy in ``build/mask/src``, ``make mask-synth`` synthesizes the patched
RTL whole and its two new modules alone, and ``make mask-eco`` runs
``eco/strip_mask.tcl`` (cells, places, joins, scan chains, routes),
extracts the result as sign-off does and runs ``eco/strip_mask_repair.tcl``
(setup and hold repair, fill) before the GDS.

Our own timing probe, used on the early trials, extracts with
``flow/extract.tcl`` (sign-off's cut resistances, C scaled by 1.12 slow and
0.88 fast) and times in OpenROAD with 5% derates at 6.667 ns. On trial
mask-eco-6 it gave -0.48 ns where the sign-off command's slack check gave
-0.481 ns. Trials from mask-eco-9 on were judged by the sign-off command's
slack, electrical and clocks checks (``--only``).

A stale start database
----------------------

Trials mask-eco-1 to mask-eco-6 started from the final database left in the
build folder by an earlier session, whose DEF (sha1 79eeaa9) was not release
2.0's (cf4e159). The probe of that database read -0.08 ns where release 2.0
signs off at +0.342 ns, which gave it away. ``make final`` at 3d65929 then
rebuilt release 2.0's final DEF byte for byte (sha1 cf4e159, run mask-base;
the scan enable script had moved to ``flow/`` unchanged), and every later
trial starts from it. The first six trials still decided the script's
structure, since their causes lie in the ECO, not in the start.

Trials
------

Every trial kept each release 2.0 cell's place, orientation, status and
master (the script stops otherwise), routed with no violation on Metal1 to
Metal5, and found no antenna violation. The router's 18 TopMetal1 and
TopMetal2 reports are the supply feed's straps over the pad busses, as in
every run since release 1.2.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - Setup / hold, slow, 150 MHz (ns)
     - Worst path, cause
   * - mask-eco-1
     - first run of the script (stale start)
     - 288
     - -3.73 / (probe)
     - issue fields to ``first_masked``: the match cells sat half way
       between the register block and the lanes, pulled by the mask values
   * - mask-eco-2
     - mask value nets no longer pull the initial places; the new nets are
       buffered with release 2.0 held
     - 298
     - -1.75 / +0.19 (probe)
     - ``command_addr`` to ``ack_read_data_q`` through the new read mux,
       synthesized with a loose budget (4.7 ns from address to read value)
   * - mask-eco-3
     - register block synthesized with its budget in the chip
       (``eco/strip_mask_registers.sdc``); the enable bits lose their gate
     - 293
     - -1.12 / +0.21 (probe)
     - release 2.0's read path: four new gates on the command gate's clock
       leaf made the command registers 0.38 ns later
   * - mask-eco-4
     - command registers' new loads behind buffers; the register block's
       clock from the height tables' leaves
     - 318
     - -0.55 / -0.36 (probe)
     - the read data net of a join routed at 0.07 pF for 0.05; hold from
       ``command_data`` into the entries; recovery -0.21 ns on reset nets
       that took new loads
   * - mask-eco-5
     - reset through new buffers; setup and hold repair of the new nets on
       the placement's estimates
     - 346
     - -0.59 / -0.33 (probe)
     - height table scan paths: a new gate on a leaf driven by a ``buf_1``
       made that leaf 0.38 ns later
   * - mask-eco-6
     - the register block's clock only from leaves with an 8x or 16x driver,
       at most two new loads a leaf
     - 335
     - -0.481 / +0.060 (sign-off)
     - the read paths of ``ack_read_data_q[7]`` and ``[8]``
   * - mask-eco-7
     - first start from release 2.0's database
     - 
     - 
     - stopped: release 2.0's read mux ends in sizes (``or4_2``) that the
       join table lacked, then on a scan input of a held cell
   * - mask-eco-8
     - the match kept with a hit's first group (review M1); a routed repair
       in the same session on the layout tool's own extraction
     - 526
     - +0.23 / +0.19 (probe)
     - the repair saw -3.37 ns on ``seed_data[2]``, because that extraction
       counts the bond pad's metal into the port nets, and put 119 cells on
       release 2.0's nets for it; the routed repair moved to a stage of its
       own on sign-off's extraction
   * - mask-eco-9
     - ``make mask-eco`` with its two stages, repair margin 0.05 ns
     - 427
     - +0.056 / +0.054 (sign-off); 133.3 MHz +0.511 / +0.054
     - ``ack_read_data_q[4]``: its driver was a buffer, so the join stood in
       series with the path; ``[3]`` and ``[7]`` at +0.070 and +0.085
   * - mask-eco-10
     - a buffer that drives only its flop passes the join to its driver;
       repair margin 0.3 ns, under the FIFO read's 0.342
     - 414
     - (not timed by sign-off)
     - ``make clock-report``: skew 0.578 ns at the slow corner (limit 0.6),
       between a mask entry behind its new gate (2.585 ns) and an enable bit
       hung on a gate-level leaf (2.007 ns)
   * - mask-eco-11
     - the ungated enable bits take their clock from the leaves of the
       register file's configuration registers
     - 413
     - +0.342 / +0.056 (sign-off, runs mask-signoff-150 and -133)
     - skew 0.363 ns; the worst path through new cells keeps +0.37 ns
       (``command_addr[2]`` to ``ack_read_data_q[7]``), the worst hold
       +0.09 ns fast (``command_data[7]`` into ``x0_q[7]``)

Sign-off of mask-eco-11
-----------------------

The sign-off command ran whole under both of release 2.1's configurations
on the layout of mask-eco-11 (runs mask-signoff-150 and mask-signoff-133, 2
hours side by side, commit 9afc196's sources). Both ended with 29 checks
passed, ``routing`` open on the ``top_layer`` tool row, and ``record``
failing because ``runs/signoff.csv`` holds no row of the new configurations
yet; the release run writes them with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 MHz
     - 133.3 MHz
   * - setup, slow / typical / fast (ns)
     - +0.342 (FIFO X read) / +2.568 / +3.558
     - +0.511 (``hit_busy``) / +2.568 / +3.558
   * - setup, shift and capture, slow / fast (ns)
     - +3.153 / +7.222
     - the same
   * - hold, slow / typical / fast (ns), every mode
     - +0.195 / +0.122 / +0.056
     - the same
   * - ``[frozen]``, goals
     - 9 of 9; 413 added, 0 moved, removed or resized
     - the same
   * - power of the virus, drop (sign-off)
     - 79.52 mW, 4.018 mV
     - 72.42 mW, 3.623 mV
   * - DRC, LVS
     - no marker, 25 of 25
     - no marker, 25 of 25
   * - coverage, mutants (all, control)
     - 98.88%, 98.19%; 96.7%, 85%
     - 
   * - ``vote_cycles_per_hit``
     - 4.219
     - 4.219

The mutant survivors are release 2.0's four (BIST compare of a bank SRAM,
the bank's address compare, the FIFO's write gate when full, a lane's
``vote_valid`` reset); ``marker_release`` stuck at 0, which survived at
150 MHz in release 2.0, is caught by the new ``marker_wait`` test.

Own checks on the same layout (commit 9afc196, run step by step in the order of
``make signoff``): ``make mask-equivalence`` and ``make mask-equivalence-eco``
EQUIVALENT; ``make port-compare-mask`` and ``make port-compare-4state-mask``
11 of 11, with ``spi_miso`` differing only in 5 read frames of the mask
registers in ``test=spi``; ``make port-compare-mask-fails`` stops every run
at the planted fault; scan shift (16 chains, 8,534 flip-flops, chains 7 and
8 at 560), test entry, BIST and four-state power-up on the ECO's netlist;
utilization 52.88%; ``make clock-report`` at 150 MHz 10 of 10 (insertion
2.797 ns by the tree's estimate, skew 0.363 ns); power table at 150 MHz with
the virus highest (79.68 mW, reference 74.86, spi 18.51, the new
``strip_mask`` and ``marker_wait`` run 30.54 mW); scan enable timing, drop
record, current density (0.479), pad-open, port delays and their bad inputs
at 150 MHz. At 133.3 MHz: clock report 10 of 10 (skew 0.363 ns), power
table with the virus highest (72.56 mW, reference 67.13, spi 16.59, the new
run 28.90 mW), drop at 1.25 times the virus 4.53 mV on VDD and 4.17 mV on
VSS (5.02 and 4.62 mV at 150 MHz), pad shares VDD 9.3% to 21.1% and VSS
9.5% to 28.4% at both grades, current density 0.427, scan enable timing,
pad-open, port delays, the measurement bad inputs. The hand-off views of
the ECO's layout read back within 10 ps of sign-off at both grades, and
``make sim-fails``, ``make clock-report-fails`` and ``make views-fails``
passed, as did ``make port-compare`` against release 1.0 (11 of 11), its bad
input and ``make check-fails``.

Open
----

- The new entries sit by the register file, and their 32 bits a view cross
  the core to the lanes. The path is timed like any other but serves only
  values that change between runs.
- The scan chains 7 and 8 end at 560 flip-flops, the bench's upper bound.
