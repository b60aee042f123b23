Scan enable ECO
===============

Release 1.2 held ``scan_en`` constant in every timing mode, so its change
between shift and capture was never timed (design review, G7). Release 1.3
times it in the ``capture`` mode as the test input that it is, finds hold
failing at the scan flip-flops, and delays the whole distribution at its root
by an ECO on release 1.2's routed database. This record gives the first timing
(run scan-1), the sizing of the chain (run scan-trial-1), and the ECO layout
before the release run (runs scan-2 and scan-3).

Constraints
-----------

``constraints/capture.sdc`` leaves ``scan_en`` free, with input delays of 0 and
10 ns against ``core_clk`` at the pin, the board's drive
(``sg13g2_buf_4``), 0.25 and 0.05 ns of uncertainty and 5% derates, as every
other test input. Both of its transitions are then timed at every pin it
reaches, and the mode times the shift paths (``SCD``) and the capture paths
(``D``) alike. ``shift`` still holds it at 1 and ``func`` and ``bist`` at 0.
The base flow reads only the functional and shift constraints, so releases
1.1 and 1.2 build as before.

``rst_n`` keeps its bound of 10 ns from the pin in the test modes and its hold
exception, now with the rule that justifies them written beside them: the
tester changes it only with the test clock stopped, a period from any rising
edge (Specification, Modes, Test timing). ``make entry-sim`` drives a pattern
by that rule on the final netlist and fails on any change against it; its bad
input starts the clock half a period after ``rst_n`` rises and fails on the
rule monitor (``make sim-fails``).

First timing (run scan-1)
-------------------------

``signoff run signoff/partridge_eco.toml --only timing`` on release 1.2's layout
with these constraints (commit 09008d1's constraints, the sign-off command's
own extraction): every check passed but ``slack``, with two items failing.

.. list-table:: Release 1.2, capture mode, the sign-off command
   :header-rows: 1

   * - Item
     - Worst
     - Endpoints that miss
   * - ``hold/capture/slow_1p08V_125C``
     - -1.722 ns, ``scan_en`` to ``u_core.u_pairing.g_slot[0].entry[6]$_DFF_PN0_/SCE``
     - 3,436 of 26,526, 2,033 ns in all
   * - ``hold/capture/fast_1p32V_m40C``
     - -0.814 ns at the same pin
     - 4,325 of 26,526, 1,345 ns in all

The same layout and parasitics, per kind of sink (``make scan-enable-timing``
on release 1.2, its bad input):

.. list-table:: Release 1.2, ``scan_en`` per kind of sink (ns)
   :header-rows: 1

   * - Sink
     - Pins
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - scan flip-flop ``SCE``
     - 8,458
     - +34.696
     - +37.906
     - -1.722
     - -0.814
   * - clock gate ``SCE``
     - 141
     - +31.414
     - +36.813
     - +1.746
     - +0.492
   * - any other cell
     - 0
     - 
     - 
     - 
     - 

The worst path at the slow corner: ``scan_en`` reaches the pad's core side at
0.416 ns, and two repair inverters bring it to the ``SCE`` pin of a pairing
register at 0.800 ns. The clock reaches that register at 2.759 ns, through the
pad, twelve levels of the tree, the slot's clock gate and two more inverters;
with the library's hold of -0.287 ns and 0.05 ns of uncertainty it needs the
data at 2.522 ns. The whole distribution is early, not one branch: registers
near the pad fail first, since the inverter tree of ``scan_en`` is shortest
there. Setup has more than 31 ns to spare everywhere, so delay costs nothing.

Sizing (run scan-trial-1)
-------------------------

The needed delay is 1.722 ns at the slow corner and 0.814 ns at the fast one,
a ratio of 2.12. ``eco/scan_enable.tcl`` with three ``sg13g2_dlygate4sd3_1`` and
an ``sg13g2_buf_4`` placed, not routed, timed with release 1.2's parasitics for
every other net (the new nets short and unannotated): each delay cell gave
0.229 to 0.236 ns at the fast corner and about 0.56 ns at the slow one, a ratio
of about 2.4, so the fast corner sets the length. The worst hold moved to
-0.031 ns (slow) and -0.090 ns (fast). Four cells would leave about +0.14 ns at
the fast corner on this estimate; five leave about +0.37 ns, kept as margin for
the routing of the new nets and the extraction, with setup still over 28 ns.
The chain is five ``sg13g2_dlygate4sd3_1`` and an ``sg13g2_buf_4``, which
drives the four loads that the pad drove (0.08 pF) with a 62 ps edge.

The ECO (run scan-2)
--------------------

``make scan-eco`` on release 1.2's routed database (the DEF of run
release-1.2):

- The pad's output net ``_00822_`` loses the pad and takes ``scan_en_drive``
  as its driver; the pad drives ``scan_en_root`` into the chain
  (``scan_en_delay_0`` to ``scan_en_delay_4``, nets ``scan_en_chain_0`` to
  ``scan_en_chain_4``).
- The chain lies in row ``ROW_416_2`` at y 1,924.02 um, x 1,063.68 to
  1,089.12 um, the row nearest the pad's ``p2c`` pin, 34.6 um below it. Eight
  ``sg13g2_decap_8`` cells made way; an ``sg13g2_fill_2`` and an
  ``sg13g2_fill_1`` close the gaps. No other cell changes its place,
  orientation, status or master (the script checks every cell and stops
  otherwise).
- Global routing is incremental; the nets whose pins changed are routed again
  and detailed routing is the flow's own command. The router reports no
  violation on Metal1 to Metal5; it lists 10 on TopMetal1 and 8 on TopMetal2,
  where release 1.2's supply straps overlap the busses of the pads and pad
  fillers that they join, on the same net, which the sign-off DRC does not
  count. No antenna violation.
- The metal fill of Metal1 to Metal5 (383,380 shapes) is removed before
  routing and laid again afterwards by the flow's rules for those layers
  (383,393 shapes); the fill of TopMetal1 and TopMetal2 stays.

Rerouted nets, DEF against release 1.2's: ``_00822_`` changed, six new nets,
no other signal net changed. The sign-off command counts 6 cells added, none
removed, resized or moved, 8 nets rerouted (run scan-2, ``--only
frozen,crossings,placement,antenna``).

Timing of the ECO layout (sign-off command, ``--only timing,frozen``, its own
extraction): every timing check passed, 59 of 59 slack items, with the same
worst figures as release 1.2 elsewhere (setup +0.440 ns at ``hit_busy``, hold
+0.0056 ns fast at ``hit_valid``). ``[frozen]`` passed 11 of 11 items once
the list of removed decap cells was taken out: the placement item does not
count physical cells, and an ``except`` entry that matches no change fails.

.. list-table:: Release 1.3's ECO layout, ``scan_en`` per kind of sink (ns, run scan-2)
   :header-rows: 1

   * - Sink
     - Pins
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - scan flip-flop ``SCE``
     - 8,458
     - +31.535
     - +36.571
     - +1.059
     - +0.388
   * - clock gate ``SCE``
     - 141
     - +28.326
     - +35.478
     - +4.540
     - +1.699
   * - any other cell
     - 0
     - 
     - 
     - 
     - 

``rst_n``'s bound in ``capture``: +2.115 ns slow and +6.834 ns fast at
``u_core.u_receiver.busy_q$_DFF_PN1_/RESET_B`` (release 1.2: +2.108 and
+6.834 ns).

Decks (run scan-3)
------------------

``signoff run signoff/partridge_scan.toml --only drc,lvs`` on the ECO layout:
DRC 3 of 3 items, no marker in the main, extra and density decks (857
``Pad.fR`` markers where the kit's bond pad meets its I/O cell not counted, as
in release 1.2), 86 minutes; LVS 25 of 25. The metal fill laid again on
Metal1 to Metal5 so passes the density rules as the base flow's did.

What was not done
-----------------

- No hold fix at single endpoints: the whole distribution takes the delay, so
  the registers far from the pad carry up to 2.8 ns more than they need.
- The new nets run on Metal2 to Metal4 beside the existing wiring; their
  coupling to neighbours is in the extraction, and no crosstalk analysis was
  made.
- The scan patterns themselves are not simulated through a capture cycle; the
  test entry simulation shifts only.
