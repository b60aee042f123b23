Supply feed ECO
===============

Release 1.1's drop record showed each rail fed mostly from its west and east
pads: under the virus the pads carried 0.9% to 49.6% of their rail, and
``u_pad_vss_0`` alone half of ``VSS`` (run gate-5b, ``runs/ir_signoff.rst``
as it stood then). Release 1.2 changes the supply feed in metal only, on
release 1.1's routed database. This record gives the cause, the trials that
chose the change (runs feed-1 to feed-12) and the result before the release
run.

Cause (run diag-1)
------------------

Each pad was solved alone as the only source of its rail, at 1.25 times the
virus power (``make supply-diagnosis`` on release 1.1's layout, run diag-1).
The path from each bond pad splits at the pad's own bus node on TopMetal1 and
at the nearest node of the core ring:

.. list-table:: Each supply pad alone, release 1.1 (mOhm)
   :header-rows: 1

   * - Pad
     - Side
     - Share, all pads
     - Bond pad to bus
     - Bus to core ring
     - Ring to loads
     - Whole path
   * - ``u_pad_vdd_0``
     - west
     - 38.0%
     - 2.4
     - 73.8
     - 126.4
     - 202.6
   * - ``u_pad_vdd_3``
     - east
     - 25.6%
     - 2.9
     - 58.6
     - 222.1
     - 283.7
   * - ``u_pad_vdd_1``
     - south
     - 7.8%
     - 2.4
     - 291.6
     - 85.9
     - 379.9
   * - ``u_pad_vdd_2``
     - south
     - 5.9%
     - 2.4
     - 325.2
     - 98.3
     - 425.9
   * - ``u_pad_vdd_4``
     - north
     - 13.0%
     - 3.1
     - 322.5
     - 83.7
     - 409.3
   * - ``u_pad_vdd_5``
     - north
     - 9.8%
     - 3.1
     - 441.1
     - 48.5
     - 492.7
   * - ``u_pad_vss_0``
     - west
     - 49.6%
     - 2.5
     - 27.9
     - 107.5
     - 137.9
   * - ``u_pad_vss_3``
     - east
     - 26.2%
     - 3.2
     - 44.2
     - 188.6
     - 236.0
   * - ``u_pad_vss_1``
     - south
     - 5.3%
     - 2.4
     - 488.2
     - 22.6
     - 513.2
   * - ``u_pad_vss_2``
     - south
     - 0.9%
     - 2.4
     - 162.3
     - 130.4
     - 295.2
   * - ``u_pad_vss_4``
     - north
     - 3.6%
     - 3.1
     - 465.7
     - 26.4
     - 495.2
   * - ``u_pad_vss_5``
     - north
     - 14.4%
     - 3.1
     - 272.4
     - 83.4
     - 359.0

The pad cells themselves cost 2 to 3 mOhm. From the bus into the core ring
the west and east pads see 28 to 74 mOhm, because the pdn generator joined
their busses to the ring every 97 to 110 um, and the north and south pads see
160 to 490 mOhm, the length of bus to the nearest corner and round it. That
part sets the order of the shares. The ring-to-load part is the grid and is
lower for the north and south pads, whose ring sides reach the upright
TopMetal1 straps directly. The load itself lies in the middle: 61% of each
rail's power is in the middle third of the core (the banks), 19% in the
north third and 20% in the south third, and its centroid is at (1328, 1104),
36 um from the core's centre. A pad's share is not its own resistance
alone: ``u_pad_vss_2`` alone reaches the load through 295 mOhm, less than
``u_pad_vss_1``, yet carried 0.9%, because ``u_pad_vss_3`` stands 40 um from
it on the other side of the south-east corner, on the same bus, and its joints
to the ring take that corner's current first.

So the reading that the north and south pads share their side's TopMetal1
straps was not the cause. The cause was the missing joint between the pad
busses and the core ring on the north and south sides, with the two pads at
the south-east corner competing for one bus.

Trials (runs feed-1 to feed-12)
-------------------------------

Each trial ran the ECO script on release 1.1's ``6_final.odb`` and solved
both rails with ``flow/ir_solve.tcl`` at 1.25 times the virus power (the
sign-off loads of the release run). The ECO touches no signal net and
``[frozen]`` holds every signal wire, so there was no global route to judge.
Shares are of the rail's current, west to east for the north and south pads.

.. list-table:: Trials at 1.25 times the virus power
   :header-rows: 1

   * - Run
     - Change against release 1.1
     - VDD drop (mV)
     - VDD shares (%)
     - VSS drop (mV)
     - VSS shares (%)
   * - release 1.1
     - none
     - 7.93
     - 5.9 to 38.0
     - 5.93
     - 0.9 to 49.6
   * - feed-1
     - north and south pad busses joined to the core ring by one 30 um
       strap pair in each of the 14 gaps between TopMetal1 strap pairs
     - 5.40
     - 10.8 to 25.7
     - 3.87
     - 5.4 (``u_pad_vss_2``) to 29.1
   * - feed-2
     - feed-1 and the two end gaps beside the ring's corners
     - 5.40
     - 10.8 to 25.6
     - 3.85
     - 7.2 to 29.0
   * - feed-3
     - feed-2 with two strap pairs in each gap
     - 5.33
     - 11.1 to 25.5
     - 3.82
     - 7.0 to 28.5
   * - feed-4
     - feed-3 and 28 short core TopMetal2 straps carried on to the ring
     - 4.40
     - 9.2 to 22.2
     - 3.64
     - 6.5 to 27.8 (``u_pad_vss_3`` 14.0)
   * - feed-5
     - feed-3, only ``VDD`` straps carried on
     - 4.40
     - 9.2 to 22.2
     - 3.82
     - 7.1 to 28.6
   * - feed-6
     - feed-5 without the two ``VSS`` pad joints next to ``u_pad_vss_3``
     - 4.40
     - 9.2 to 22.2
     - 3.83
     - 8.0 to 28.6
   * - feed-7
     - feed-4 without five joints below 520 um
     - 4.40
     - 9.2 to 22.2
     - 3.67
     - 8.9 to 28.0
   * - feed-8
     - feed-7 with one strap pair a gap
     - 4.45
     - 8.9 to 22.3
     - 3.70
     - 9.0 to 28.4
   * - feed-9
     - feed-8 without eight joints below 630 um
     - 4.45
     - 8.9 to 22.3
     - 3.73
     - 9.5 to 28.5
   * - feed-10
     - feed-9 with two strap pairs a gap
     - 4.40
     - 9.2 to 22.2
     - 3.70
     - 9.4 to 28.1
   * - feed-11
     - the script as committed with one ``VDD`` strap on each ``VDD`` pad's
       pin: ``VDD`` straps off the pads' pins, one ``VSS`` strap a gap, joints
       within 250 um of ``u_pad_vss_3`` removed
     - 4.42
     - 8.8 to 21.8
     - 3.73
     - 9.5 to 28.5
   * - feed-12
     - feed-11 with two straps on each ``VDD`` pad's pin (``make eco``)
     - 4.41
     - 8.9 to 22.0
     - 3.73
     - 9.5 to 28.5

The north and south joints (feed-1) halved the spread and took both drops
down by a third. The pad next to a corner stayed low: ``u_pad_vss_2`` and
``u_pad_vss_3`` stand 40 um either side of the south-east corner cell, on
one bus, and share that corner's load. More straps (feed-3) changed nothing,
so the straps were not the limit. Carrying the short TopMetal2 straps on to
the ring (feed-4) lowered ``VDD`` by another mV but gave the corner to
``u_pad_vss_3``, whose side the straps reach. Taking out ``u_pad_vss_3``'s own
joints to the ring (feed-6, feed-7, feed-9) sends its current further along
the bus, and the two pads then split the corner (9.5% and 9.7%). The strap
count was then set by the margin to the band: the ``VDD`` straps at the gaps
beside a ``VDD`` pad were moved onto the pad's own TopMetal2 pin, which needs
no via and keeps the pad's own TopVia2 clear (feed-11, feed-12). The
weakest pad of feed-12 was ``u_pad_vdd_2`` at 8.9%, 0.6 points above the
band.

Sign-off on feed-12 and the review (eco-1, feed-13)
---------------------------------------------------

The sign-off command ran on feed-12 with ``signoff/partridge_eco.toml`` in
groups of its own (run eco-1). Timing came out as release 1.1's within
0.3 ps (``hit_busy`` +0.4402 ns against +0.4405 ns, fast hold +0.0056 ns
against +0.0056 ns), ``[frozen]`` passed all 19 items once its start was
given as release 1.1's DEF (the sign-off's reader could not open the flow's
database), and the command's drop was 3.53 mV, against 3.53 mV from the own
solve. The DRC deck found what the review had found from the specification
alone (``doc/design_review.rst``, P1 to P3):

.. code-block:: text

    220 TV2.a    195 TV2.b    84 TM1Fil.c    7 TM2.b
    (and the kit's Pad.fR at its bond pads, as in release 1.1, not counted)

New TopVia2 arrays at 17 ring joints sat on the pdn's own arrays on another
cut grid, four strap extensions stopped 0.46 to 1.46 um short of a pad
connection of their own net, and TopMetal1 fill stood 2.5 um from the south
``VSS`` straps. The script now places an array only where no cut lies within
1.06 um, closes a same-net gap under 2 um, removes the vias of the pad
connections that it takes out, and clears fill on TopMetal1 as well as
TopMetal2 (feed-13, commit 38c4c50). On feed-13's GDS the review's own counts
of these rules and of TM2.bR are 0. More straps now reach the ring (30), and
the drops fell to 4.19 and 3.74 mV.

Each pad alone on release 1.2 (run diag-2, on feed-13, the release layout):

.. list-table:: Each supply pad alone, release 1.1 and 1.2 (mOhm)
   :header-rows: 1

   * - Pad
     - Share 1.1
     - Share 1.2
     - Bus to ring 1.1
     - Bus to ring 1.2
     - Ring to loads 1.2
     - Whole path 1.1
     - Whole path 1.2
   * - ``u_pad_vdd_0``
     - 38.0%
     - 20.1%
     - 73.8
     - 67.4
     - 100.2
     - 202.6
     - 170.0
   * - ``u_pad_vdd_1``
     - 7.8%
     - 9.1%
     - 291.6
     - 6.4
     - 179.4
     - 379.9
     - 188.0
   * - ``u_pad_vdd_2``
     - 5.9%
     - 9.5%
     - 325.2
     - 5.5
     - 183.0
     - 425.9
     - 190.7
   * - ``u_pad_vdd_3``
     - 25.6%
     - 19.9%
     - 58.6
     - 52.9
     - 120.4
     - 283.7
     - 176.1
   * - ``u_pad_vdd_4``
     - 13.0%
     - 20.1%
     - 322.5
     - 4.8
     - 149.6
     - 409.3
     - 157.2
   * - ``u_pad_vdd_5``
     - 9.8%
     - 21.3%
     - 441.1
     - 0.8
     - 143.5
     - 492.7
     - 147.1
   * - ``u_pad_vss_0``
     - 49.6%
     - 28.5%
     - 27.9
     - 27.7
     - 105.7
     - 137.9
     - 135.9
   * - ``u_pad_vss_1``
     - 5.3%
     - 18.6%
     - 488.2
     - 16.5
     - 132.9
     - 513.2
     - 152.0
   * - ``u_pad_vss_2``
     - 0.9%
     - 9.4%
     - 162.3
     - 15.6
     - 159.1
     - 295.2
     - 177.2
   * - ``u_pad_vss_3``
     - 26.2%
     - 9.7%
     - 44.2
     - 85.0
     - 109.5
     - 236.0
     - 197.6
   * - ``u_pad_vss_4``
     - 3.6%
     - 16.3%
     - 465.7
     - 36.9
     - 112.5
     - 495.2
     - 152.5
   * - ``u_pad_vss_5``
     - 14.4%
     - 17.6%
     - 272.4
     - 37.4
     - 131.5
     - 359.0
     - 172.0

The north and south pads now reach the ring through 1 to 37 mOhm, and every
pad's whole path lies between 136 and 198 mOhm, so the grid itself, ring to
loads, is now the largest part for every pad. ``u_pad_vss_3`` went the other
way on purpose (44 to 85 mOhm), which gives half of the south-east corner to
``u_pad_vss_2``. The weakest pads stay close to the band's 8.3%:
``u_pad_vdd_1`` (9.1%), ``u_pad_vss_2`` (9.4%), ``u_pad_vdd_2`` (9.5%) and
``u_pad_vss_3`` (9.7%). The split divides node drops by the rail current, so
its parts are not true series resistances, and ring to loads is what is left.

Not tried: straps from the south ring into the core on TopMetal1, which would
give the south pads more than the margin of about one point. The release run
is recorded in ``runs/release_run_1_2.rst``.
