Release 1.3 rebuilt from its commit
===================================

Run r13-rebuild shows that release 1.3 still builds from its own commit once
release 2.0 has replaced its flow at the head. In a fresh clone of a98394e
(release 1.3, f6af895, with the mended bad-input step of ``make signoff``)
beside the project checkout, with an empty ``build/``, we ran the targets that
build release 1.3's layout and its netlist, and then the ``measure-fails``
step that failed in release 1.3's release run.

.. code-block:: text

   make gds                 synthesis to release 1.1's GDS (199 s)
   make eco                 release 1.2's supply feed ECO (39 s)
   make scan-eco            release 1.3's scan enable ECO (38 s)
   make build/sim/scan.v    release 1.3's netlist

   922ac453b18a83c9f461cacfc061fd9f346f0a2b  base/6_final.def
   2f5c9e76eb1a9bbcdc6235d31a717a1ecb9da64d  eco/6_final.def
   2130fd21c34c1fc88f3f9ef03500677d934d1a79  scan/6_final.def

The three DEFs equal those of run release-1.3 byte for byte (sha1 922ac45,
2f5c9e7 and 2130fd2), so release 1.1's, 1.2's and 1.3's layouts rebuild from
a98394e.

The sign-off command was not run in the clone. Its lock check compares every
locked file, and the lock now holds the 150 MHz grade's limits, which release
1.3 does not carry, so the check would fail for a reason that is not release
1.3's. ``measure-fails`` reads the sign-off command's IR folder, so it was
given that of run release-1.3 (``SIGNOFF_ARGS=--record make signoff`` on
f6af895), which was made from the same DEF. Its first attempt stopped at
``power-table-fails``, which needs the power table's activity files, because
``make signoff`` runs ``power-table`` earlier. With ``power-table``,
``utilization`` and ``gate-picture`` run first, as ``make signoff`` orders
them, every bad input of ``measure-fails`` failed for its reason and the step
passed (exit 0, 1,199 s for the four steps), among them the clock gate
picture's bad input, which had failed the release run on release 1.1's
netlist.

Not done in this run: the sign-off command, the hand-off views, and the other
own checks of ``make signoff`` on the rebuilt layout. They are those of run
release-1.3 on the same DEF.
