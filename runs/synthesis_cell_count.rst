Cell count at the first synthesis
=================================

The plan puts the chip at about 32,000 cells, with ``PAIR_ENTRIES`` (8 to 32)
as the knob. The first synthesis of the full RTL (run synth-1, commit 2bd5405,
``PAIR_ENTRIES`` 16) gave 37,264 cells, 35,237 without buffers and ties, with
8,573 flip-flops and 0.684 mm2 of standard cells.

Synthesis pointed at where the cells go:

.. code-block:: text

   by a rough count 28% of the gates come from the module peak_finder in 2 copies
   11% from rtl/peak_finder.v:48: 1088 register bits such as line_buffer in 2 copies
   9% from rtl/accumulator_bank.v:127: a choice of 14 bits in 8 copies

The line buffers of the peak finders, the vote queues and the height tables
are all function the plan asks for, so nothing was cut. ``PAIR_ENTRIES`` was
set to 8, the smallest allowed value, which is the value nearest 32,000 (run
synth-2, commit 5f835a8).

.. list-table::
   :header-rows: 1

   * - Run
     - ``PAIR_ENTRIES``
     - Cells
     - Without buffers and ties
     - Flip-flops
   * - synth-1
     - 16
     - 37,264
     - 35,237
     - 8,573
   * - synth-2
     - 8
     - 35,851
     - about 33,900
     - 8,394

The count stays about 6% above the planned 32,000 without buffers, and 12%
with them. The specification now plans 36,000 cells. The locked ceiling of
64,000 is far off.
