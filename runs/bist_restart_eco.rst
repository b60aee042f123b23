BIST restart ECO
================

A second ``bist_start`` with no ``rst_n`` since the first BIST run did not
run BIST. ``STATUS`` read 0x0006 at once and ``hit_busy`` stayed low, so the
first run's pass stood as the second's result. The sequencer in
``rtl/mbist.v`` took a start only when ``start && !active_q && !done_q``, and
``done_q`` was set at the end of the first run and cleared only by the core
reset. Release 2.2 takes a start whenever BIST is not active and clears
``done_q`` and ``pass_q`` as it does (Specification, Memory BIST and Release
2.2).

The RTL was searched for other state that is set once after reset and
blocks a later request of the same kind: every register of the patched RTL
that is only set, or whose clear waits on a condition, in the register
file, scan control, pairing, peak finders and lists, seed port, receiver,
FIFOs, vote generators and lanes, banks, SPI slave, strip mask registers and
the SRAM wrappers. None does. The wrappers' sticky fail bits are cleared by
``bist_clear`` at every start that is taken, the clear-only scan follows the
fall of ``bist_active`` after every run, and ``hit_busy`` and the readout's
hold follow ``bist_active`` alone. ``BIST_FAIL`` is loaded at the end of
every run and not cleared at a start, so during a second run it still shows
the first run's mask, as the specification now says.

Test before the mend
--------------------

``eco/bist_restart.patch`` adds to ``+test=bist`` two BIST runs with no reset
between. Each must read ``STATUS`` 0x0001 at its first poll, keep
``hit_busy`` high and the seed port quiet between the first and last busy
reads, and end with done, pass and ``BIST_FAIL`` 0. The netlist BIST bench
gets a second run after the first in the same way. Both fail on release
2.1's design and pass on release 2.2's:

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 2.1
     - Release 2.2
   * - ``+test=bist`` (RTL, Verilator)
     - ``BENCH FAIL STATUS 0006 at the first read after bist_start 2,
       expected 0001``
     - ``BIST ran again with no reset between, 7 STATUS polls in the second
       run``, BENCH PASS
   * - ``make bist-sim`` (final netlist, patched bench)
     - ``BIST FAIL STATUS reads 0x0006 at the first read of the second
       run``, second run done 3.3 us after the start at the first poll
     - both runs done 23.0 us after the start, 7 polls, ``STATUS`` 0x000e,
       ``BIST_FAIL`` 0x000, BIST PASS

Release 2.1's RTL ran the patched bench in a copy with release 2.1's
``rtl/mbist.v`` put back; release 2.1's netlist is ``build/sim/mask.v``.

The ECO
-------

In release 2.1's netlist the start term is ``_33735_``, an
``sg13g2_nand3b_1`` with ``done_q`` on ``A_N``. Its output ``_09897_``
drives five gates, through which it reaches every register that a start
loads: ``clear_q`` and the address, ``element``, ``active_q``, ``marching``
and ``second_op`` registers.
``done_q``'s D is an ``or2`` of the drain's end and ``done_q``, and
``pass_q``'s D an ``o21ai`` whose hold input is an inverter of ``pass_q``.
``eco/bist_restart.tcl`` finds the three by query from the flops, stops if
their structure differs, and adds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Joins
     - Effect
   * - ``u_core.u_mbist.bist_eco_tie`` (``sg13g2_tielo``)
     - ``_33735_/A_N``
     - start term ``start && !active_q``
   * - ``u_core.u_mbist.bist_eco_done_gate`` (``sg13g2_and2_1``)
     - ``done_q`` and the start term into the ``or2``'s A
     - ``done_q`` clears at a taken start
   * - ``u_core.u_mbist.bist_eco_pass_gate`` (``sg13g2_and2_1``)
     - ``pass_q`` and the start term into the hold inverter
     - ``pass_q`` clears at a taken start

Run restart-eco-1 (``make restart-eco``, commit 0d7ed1f's scripts, on
release 2.1's final database rebuilt byte for byte, DEF 3cb3d55):

.. code-block:: text

   BIST_ECO start term _09897_ (_33735_), done hold _48104_, pass hold _48129_
   BIST_ECO start term loads 7, done_q loads 3, pass_q loads 3
   BIST_ECO u_core.u_mbist.bist_eco_tie at 987.84 1147.23 um, 2.64 um from its gate
   BIST_ECO u_core.u_mbist.bist_eco_done_gate at 1001.52 1154.79 um, 2.4 um from its gate
   BIST_ECO u_core.u_mbist.bist_eco_pass_gate at 1360.08 1200.15 um, 8.1 um from its gate
   MASK_ECO placed: 6 nets routed again
   MASK_ECO cells added 3, fill and decap removed 3, laid 2, other cells changed 0, lost 0
   MASK_ECO repair added 1 cells
   MASK_ECO repaired: 2 nets routed again
   MASK_ECO cells added 4, fill and decap removed 5, laid 2, other cells changed 0, lost 0

The repair stage is release 2.1's (``eco/strip_mask_repair.tcl``, whose
messages keep their ``MASK_ECO`` prefix). It found no setup or hold
violation at the slow corner and padded two endpoints that met hold too
narrowly, with one buffer, ``hold13523``, on ``A_ADDR[7]`` of bank Y3's SRAM,
the endpoint of release 2.1's worst fast hold (+0.056 ns). Worst slack by
the repair's own estimate stayed +0.34 ns setup and +0.20 ns hold at the
slow corner, before and after. The router reported no violation on Metal1
to Metal5 and no antenna violation; its 18 TopMetal1 and TopMetal2 reports
are the supply feed's straps over the pad busses, as in every ECO since
release 1.2. The final DEF has sha1 ffd6a1e.

Checks of run restart-eco-1
---------------------------

- ``make restart-equivalence``: the patched synthesis equals the patched RTL
  (EQUIVALENT, exit 0). ``make restart-equivalence-eco``: the ECO's final
  netlist equals the patched synthesis, register by register (EQUIVALENT,
  exit 0).
- On the ECO's netlist with the patched benches: scan shift, test entry,
  BIST (both runs) and four-state power-up pass; ``make sim-fails`` finds
  each planted fault, the stuck SRAM bit giving ``BIST_FAIL`` 0x800.
- The synthesis of the patched RTL whole has 33,370 cells, 8,534 of them
  registers, as sign-off's synthesized netlist.

Not run: a port comparison of release 2.2's RTL against release 2.1's in
every bench run. The change rests on the two equivalence proofs, on release
2.1's bench running whole within release 2.2's, and on the new test.
