partridge specification
=======================

partridge is the track-seed trigger chip of one tracker tower. It takes the
strip hits of the tower's X and Y views from a 100 MHz link, fills a Hough
accumulator of 16 slope bins by 64 intercept bins per view, finds the 3x3 local
maxima after each event, pairs X peaks with Y peaks whose layer ranges overlap,
and sends the pairs out as seeds with a trigger-accept. It is one flat chip in
IHP SG13G2 with 68 pads, 12 SRAM macros and about 36,000 cells, clocked at
133.3 MHz, or at 150 MHz in the faster of its two speed grades.

The chip is one level, ``partridge``. The RTL top ``partridge`` holds the pads
and one instance ``u_core`` of ``partridge_core``, which holds everything else.

Data flow
---------

A hit word enters on the link, is registered at the pads on ``hit_clk`` and is
written into its view's FIFO. Every later stage runs on ``core_clk``. The X and
Y paths are identical up to the pairing.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``hit_receiver``
     - 1
     - Registers the link word, writes a hit into its view's FIFO and an
       end-of-event word into both, drives ``hit_busy``. Link clock.
   * - ``hit_fifo``
     - 2
     - 256x32 two-port SRAM as an asynchronous FIFO. Gray pointers, two-flop
       synchronizers.
   * - ``vote_generator``
     - 2
     - Reads one hit every four cycles and drives four ``vote_lane``\ s.
   * - ``vote_lane``
     - 8
     - One slope bin's intercept bin per cycle, in two stages.
   * - ``strip_mask_match``
     - 2
     - From release 2.1, compares the issued hit with its view's two strip
       mask entries.
   * - ``vote_crossbar``
     - 2
     - Routes the four votes of a cycle into four bank queues, stalls the
       lanes when a queue lacks room.
   * - ``accumulator_bank``
     - 8
     - Vote queue, read-modify-write pipeline and one 256x16 two-port SRAM.
   * - ``peak_finder``
     - 2
     - Scans and clears its view's four banks after each event and writes
       the peaks into the peak list.
   * - ``peak_list``
     - 2
     - 256x32 single-port SRAM with one event's peaks of one view.
   * - ``scan_control``
     - 1
     - Starts the scan of both views when every bank has reached its
       end-of-event marker and pairing has released the peak lists.
   * - ``pairing``
     - 1
     - Holds up to ``PAIR_ENTRIES`` Y peaks and streams the X list past them.
   * - ``seed_output``
     - 1
     - Seed FIFO, the seed port at half the core clock, ``seed_clk`` and
       ``trigger_accept``.
   * - ``spi_slave``, ``register_file``
     - 1 each
     - SPI slave and the core-clock registers behind it.
   * - ``mbist``
     - 1
     - March C- over all 12 SRAMs. The compare logic sits in each SRAM
       wrapper.

Wrappers: ``sram_2p_256x32``, ``sram_2p_256x16``, ``sram_1p_256x32``,
``clock_gate``, ``clock_mux``, ``clock_divider``, ``sync_2ff``,
``reset_sync``. No other module below the top instantiates a kit cell. Every
SRAM wrapper registers its read data in flip-flops at the macro pins, so a
read issued in cycle ``c`` gives registered data in cycle ``c + 2``.

Hit word and events
-------------------

A hit word is 18 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 17
     - ``view``
     - 0 for X, 1 for Y
   * - 16
     - ``end_of_event``
     - 1 closes the event in both views; the other fields are ignored
   * - 15:11
     - ``layer``
     - layer number, 0 to 31
   * - 10:0
     - ``strip``
     - strip number, 0 to 2047

An event is the hits sent between two end-of-event words. An event may be
empty in one view or in both. A word transfers at a rising edge of ``hit_clk``
at which ``hit_valid`` is high and ``hit_busy`` is low, both as seen at the
pins at that edge. When ``hit_busy`` is high the word is refused and the
readout must hold it. ``hit_busy`` is driven by a flip-flop on ``hit_clk``, so
the readout sees it one edge ahead.

Inside the chip the receiver registers ``hit_valid``, ``hit_data`` and the
value of ``hit_busy`` at each edge, and writes the word into the FIFOs in the
next cycle if it was valid and not refused. ``hit_busy`` rises when either FIFO
has fewer than ``BUSY_MARGIN`` = 4 free entries counted with the words still in
the receiver, and is high while the link domain is in reset and while BIST
runs. With the reads stopped and every word for one view, an empty FIFO
takes 254 words before ``hit_busy`` refuses one (253 when the word offered at
the edge where ``hit_busy`` rises is for the other view). The FIFO word is
the hit word in bits 17:0 with bits 31:18 zero.

Voting
------

Each view has a layer height table ``height[layer]`` of 12-bit unsigned values
in units of the strip pitch. Slope bin ``s`` (0 to 15) stands for the slope
``t(s) = c(s) / 16`` with the odd coefficient ``c(s) = 2s - 15``. For a hit
at ``layer``, ``strip`` the vote of slope bin ``s`` is

.. code-block:: text

   u = 16 * strip - c(s) * height[layer]        (signed, 19 bits)
   valid = 0 <= u < 32768
   b = u[14:9]                                    (intercept bin, 0 to 63)

A vote with ``valid`` low is dropped in the lane and takes no bank slot.

Lane ``l`` (0 to 3) of a view computes slope bin ``s = 4k + l`` in the ``k``-th
cycle of a hit (slope group ``k``, 0 to 3). A lane has two stages: the height
lookup with the first multiply stage, then the last multiply stage with the
subtraction, bin and range check.

Strip masks. A tracker strip that turns noisy fires in nearly every event and
votes the same line of bins each time, and where that line crosses a real
track the peak finder reports false peaks. From release 2.1 each view has two
mask entries (``STRIP_MASK_X0`` and ``_X1``, ``STRIP_MASK_Y0`` and ``_Y1``)
with an enable bit each in ``STRIP_MASK_ENABLE``. A hit whose bits 15:0
(``layer`` and ``strip``) equal an enabled entry of its own view is masked and
casts no vote in any slope bin. It is still read from the FIFO and issued
over its four cycles, and behaves exactly like a hit whose votes all fall out
of range. An end-of-event word is never masked. ``strip_mask_match`` compares
the generator's issue fields (``issue_layer``, ``issue_strip``) with the
view's entries once a view. Each of the view's four lanes registers the
result as ``first_masked`` in its first stage, on that stage's gated clock,
and the second stage drops the vote
(``vote_valid <= first_valid && in_range && !first_masked``).

Accumulator cell and bank mapping
---------------------------------

An accumulator cell is 16 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Update by a vote of ``layer``
   * - 15:10
     - ``count``
     - ``min(count + 1, 63)``
   * - 9:5
     - ``first``
     - ``min(first, layer)``
   * - 4:0
     - ``last``
     - ``max(last, layer)``

An empty cell is ``count = 0``, ``first = 31``, ``last = 0`` (16'h03E0), so
the first vote loads both layer fields through the same min and max.

Cell ``(s, b)`` of a view lies in bank ``(b + r(s)) mod 4`` at address
``{s[3:0], b[5:2]}``, with the rotation ``r(s) = (s[1:0] + 2 s[3:2]) mod 4``.
Four adjacent bins of a row are always in four banks. The rotation spreads the
votes of a hit over the banks for every layer height. It was chosen with the
cycle model (see Throughput).

Accumulator bank pipeline
-------------------------

Each bank takes one vote a cycle from the head of its queue, or straight from
the crossbar when the queue is empty (bypass). The stages of a vote that reads
in cycle ``t``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - read address at the macro (R)
   * - t+1
     - read data registered at the pins (D); forward compares
   * - t+2
     - modify: forward mux, saturating increment, min and max (M)
   * - t+3
     - write address and data at the macro (W)

The macro writes at the edge that ends W. A vote that reads in cycle ``t`` can
therefore meet the results of the three votes that read in ``t-1``, ``t-2``
and ``t-3``: the first two are not yet written and the third is written at the
same edge as the read. In D the bank compares the vote's address with the
addresses in M, W and the stage after W (X, which holds the last written
address and data one cycle longer), and registers the result. In M the newest
match wins: the value leaving M, else the one in W, else the one in X, else
the read data. A read whose address equals the address being written in that
cycle is not issued to the macro, so the macro never serves a read and a write
of one address together. Votes to one cell commute, so a queue may apply them
in any order, and every vote is counted exactly once.

End-of-event marker and peak scan
---------------------------------

An end-of-event word reaches the lanes as a marker behind the last vote of the
event and enters all four bank queues of its view. A bank stops when the
marker reaches the head of its queue and its R, D, M and W stages are empty.
It then takes neither a vote nor the bypass until the scan of that event has
cleared the view's last cell, and then drops the marker. A generator that has
issued an end-of-event marker reads no hit of the next event until the scan of
the closed event has started. During the scan it reads on, the votes of the
next event wait in the queues, and the lanes stall once a queue lacks room.

``scan_control`` starts the scan of both views together when all eight banks
are stopped at a marker and pairing has released both peak lists. During the
scan the peak finder owns both ports of its four banks. It reads address
``a = 0 .. 255`` in order, which gives row ``s = a[7:4]`` and bins
``4 a[3:0] .. 4 a[3:0] + 3`` from the four banks, and writes the empty value to
each address behind the read. A scan takes 256 read cycles plus its pipeline.

Peak rule. Cell ``(s, b)`` with count ``c`` is a peak when ``c`` is at least the
view's threshold and, for each of its up to eight neighbours ``(s', b')``
inside the grid, ``c > c'`` when the neighbour comes first in scan order
(``s' < s``, or ``s' = s`` and ``b' < b``) and ``c >= c'`` otherwise.
Neighbours outside the 16 x 64 grid are ignored. Two neighbouring cells are
never both peaks, so a grid holds at most 256. A plateau of equal counts gives
its first cell in scan order as a peak, and a further cell of the plateau only
when none of that cell's own neighbours that come first has its count (a
V-shaped plateau, for example, gives two).

A peak is written to the next address of the view's peak list, in scan order.
The peak word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:26
     - zero
   * - 25:20
     - ``count``
   * - 19:15
     - ``first``
   * - 14:10
     - ``last``
   * - 9:6
     - slope bin ``s``
   * - 5:0
     - intercept bin ``b``

The 3x3 rule leaves at most 256 peaks in a 16 x 64 grid, so the list never
overflows. After every release of the core reset and after BIST, both views
run one clear-only scan (no peak writes) before the generators start, because
the SRAMs power up with random contents.

Pairing
-------

When a scan ends, pairing takes both peak lists (``nx`` X peaks, ``ny`` Y
peaks) and releases them when it has finished. It works in passes. Pass ``p``
loads Y peaks ``p * PAIR_ENTRIES`` up to ``PAIR_ENTRIES`` more into registers
and then streams the X list in order. An X peak and a Y peak match when their
layer ranges overlap in at least ``min_overlap`` layers:

.. code-block:: text

   overlap = min(x.last, y.last) - max(x.first, y.first) + 1
   match   = overlap >= min_overlap

Each X peak is held while a priority encoder issues its matches, lowest Y
index first, one a cycle. Seeds therefore come in the order pass, X index, Y
index. Pairing stalls while the seed FIFO is nearly full. With ``ny = 0`` or
``nx = 0`` there is no pass and no seed. ``PAIR_ENTRIES`` is 8, and 8 to 32
is allowed.

Seed port
---------

A seed is two 16-bit words sent on consecutive rising edges of ``seed_clk``
with ``seed_valid`` high.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 15:0
   * - 0
     - ``{x_slope[3:0], x_bin[5:0], y_slope[3:0], y_bin[5:4]}``
   * - 1
     - ``{y_bin[3:0], overlap_first[4:0], overlap_last[4:0], event[1:0]}``

``overlap_first`` and ``overlap_last`` bound the shared layers, and ``event``
is the low two bits of the event number (events counted from 0 after reset).
``trigger_accept`` is high with word 1 of the last seed of each event that
has at least one seed, and low otherwise. The port sends at most one seed in
two ``seed_clk`` cycles, which is one seed in four core cycles.

``seed_div_clk`` is ``core_clk`` divided by two. ``seed_clk`` is
``seed_div_clk`` on its output pad, a generated clock on the port. The seed
port registers launch on the rising edge of ``seed_div_clk``. While the core
is in reset, ``seed_clk`` is low and ``seed_data``, ``seed_valid`` and
``trigger_accept`` are low.

SPI and registers
-----------------

The SPI slave runs in mode 0 (``spi_sclk`` low when idle, ``spi_mosi``
sampled on the rising edge). ``spi_miso`` changes after the rising edge and is
sampled by the master on the next rising edge, so the first bit is driven from
the fall of ``spi_cs_n``. Every frame is 32 bits, most significant first.

.. list-table::
   :header-rows: 1

   * - Bits (in order sent)
     - Content
   * - 1
     - ``read`` (1) or write (0)
   * - 7
     - register address
   * - 8
     - turnaround, ignored; ``spi_miso`` is 0
   * - 16
     - write data from the master, or read data from the slave

A write takes effect only when all 32 bits have been received. A read frame
samples the register when the address is complete, and the data crosses to
the SPI domain during the eight turnaround bits. A write frame cut short by
``spi_cs_n`` does nothing. A read frame is taken once its address is complete,
so a read of ``VOTE_CYCLES_X_LO`` or ``VOTE_CYCLES_Y_LO`` cut after that still
copies the high half into the shadow. ``spi_miso`` is 0 in every bit but the 16
data bits of a read, and low while ``spi_cs_n`` is high.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x5048
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``bist_start``: 1 starts BIST (reads 0)
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - bit 0 ``bist_busy``, bit 1 ``bist_done``, bit 2 ``bist_pass``, bit 3
       ``clearing`` (clear-only scan in progress); done and pass clear at the
       next ``bist_start``
   * - 0x03
     - ``BIST_FAIL``
     - R
     - 0
     - bit ``i`` set when macro ``i`` failed (0 to 3 X banks, 4 to 7 Y banks,
       8 and 9 FIFO X and Y, 10 and 11 peak list X and Y), loaded when BIST
       ends and held until the next run ends
   * - 0x04
     - ``THRESHOLD_X``
     - RW
     - 6
     - 6-bit peak threshold of view X, the lowest count that a peak may have
   * - 0x05
     - ``THRESHOLD_Y``
     - RW
     - 6
     - 6-bit peak threshold of view Y, the lowest count that a peak may have
   * - 0x06
     - ``MIN_OVERLAP``
     - RW
     - 3
     - 5-bit pairing overlap count
   * - 0x07
     - ``STRIP_MASK_ENABLE``
     - RW
     - 0
     - strip mask enables: bit 0 X entry 0, bit 1 X entry 1, bit 2 Y entry
       0, bit 3 Y entry 1 (release 2.1)
   * - 0x08
     - ``EVENT_COUNT``
     - RW
     - 0
     - events whose pairing finished, 16-bit, wraps; every event counts, one
       without peaks too
   * - 0x09
     - ``HIT_COUNT_X``
     - RW
     - 0
     - X hits read from the FIFO, 16-bit, wraps
   * - 0x0A
     - ``HIT_COUNT_Y``
     - RW
     - 0
     - Y hits read from the FIFO, 16-bit, wraps
   * - 0x0B
     - ``SEED_COUNT``
     - RW
     - 0
     - seeds sent, 16-bit, wraps
   * - 0x0C
     - ``PEAK_COUNT_X``
     - R
     - 0
     - X peaks of the last event's scan, 9-bit; a clear-only scan leaves it
   * - 0x0D
     - ``PEAK_COUNT_Y``
     - R
     - 0
     - Y peaks of the last event's scan, 9-bit; a clear-only scan leaves it
   * - 0x14
     - ``STRIP_MASK_X0``
     - RW
     - 0
     - X mask entry 0, ``{layer[4:0], strip[10:0]}`` (release 2.1)
   * - 0x15
     - ``STRIP_MASK_X1``
     - RW
     - 0
     - X mask entry 1, as 0x14
   * - 0x16
     - ``STRIP_MASK_Y0``
     - RW
     - 0
     - Y mask entry 0, as 0x14
   * - 0x17
     - ``STRIP_MASK_Y1``
     - RW
     - 0
     - Y mask entry 1, as 0x14
   * - 0x40 to 0x5F
     - ``HEIGHT_X[0..31]``
     - RW
     - reference geometry
     - 12-bit layer height of view X
   * - 0x60 to 0x7F
     - ``HEIGHT_Y[0..31]``
     - RW
     - reference geometry
     - 12-bit layer height of view Y

Unused addresses read 0 and ignore writes. Unused upper data bits read 0. A
counter written by SPI takes the written value; an increment in the same core
cycle as the write is lost. A counter read returns its value in the core cycle
in which the request was taken.

A write of a strip mask register takes effect for hits issued from the next
core cycle on. Which hits in flight see the old value is free, as for the
height tables, so software changes the masks between events with the
readout stopped. The ID stays 0x5048 in release 2.1. Software finds the masks
by writing ``STRIP_MASK_ENABLE`` and reading it back, since a release 2.0 chip
reads 0 at 0x07.

The reference geometry, the reset value of the height tables, has 18 layers:
``HEIGHT_X[i] = 64 + 144 i`` and ``HEIGHT_Y[i] = 72 + 144 i`` for ``i`` = 0
to 17, and 0 for layers 18 to 31.

Memory BIST
-----------

Writing ``bist_start`` starts March C- on all 12 macros in parallel through
their BIST ports, at the core clock: up(w0); up(r0, w1); up(r1, w0);
down(r0, w1); down(r1, w0); down(r0), with all-zero and all-one data. Each
wrapper compares its registered read data with the expected value and keeps a
sticky fail bit. BIST is started only with the readout stopped and no event in
flight. While it runs ``hit_busy`` is high, the generators do not read the
FIFOs, and ``seed_valid`` and ``trigger_accept`` stay low. When it ends,
``bist_done`` is set, ``bist_pass`` is high when no macro failed and
``BIST_FAIL`` is loaded. Both views then run a clear-only scan. A
``bist_start`` written while BIST runs is ignored, and one written after it
has ended runs it again. ``bist_done`` and ``bist_pass`` hold until the next
``bist_start`` or ``rst_n``, and ``BIST_FAIL`` until the next run ends or
``rst_n``. The FIFO contents are lost, because
``A_BIST_EN`` switches the FIFO's write port to the core clock. The chip must
be reset with ``rst_n`` before traffic resumes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, 133.3 MHz grade
     - Period, 150 MHz grade
     - Domain
   * - ``core_clk``
     - pad, southwest corner
     - 7.5 ns
     - 6.667 ns
     - everything but the link input, SPI shift logic and seed port
   * - ``hit_clk``
     - pad
     - 10 ns
     - 10 ns
     - ``hit_receiver``, FIFO write ports
   * - ``spi_sclk``
     - pad, runs only in a frame
     - 100 ns
     - 100 ns
     - ``spi_slave`` shift logic
   * - ``seed_div_clk``
     - ``core_clk`` divided by 2
     - 15 ns
     - 13.334 ns
     - seed port registers
   * - ``seed_clk``
     - ``seed_div_clk`` on the output pad
     - 15 ns
     - 13.334 ns
     - forwarded clock

The three pad clocks are mutually asynchronous. The crossings are the FIFO
pointers (Gray code, two flip-flops), the SPI request and acknowledge toggles
(held data qualified by a synchronized toggle), the BIST-active level into the
link domain (two flip-flops), the resets, and the static configuration.

Speed grades
~~~~~~~~~~~~

The chip has two speed grades, with ``core_clk`` at 133.3 MHz or 150 MHz and
the seed clocks at half that, 66.7 or 75 MHz. Both grades are the same die
from one layout, tested at two speeds. The core period is the only
constraint that differs between them. The link, SPI and test clocks, the
uncertainties and derates, the port budgets, the drop limit, the cell
ceiling, the layers, the outline and the pads are the same at both grades,
and the seed port keeps its 6 ns output delay, now out of 13.334 ns. The
limits of the grades are ``signoff/partridge.limits.toml`` and
``signoff/partridge_150.limits.toml``.

The functional constraints (``constraints/functional.tcl``, read by the
``func`` and ``bist`` modes) take the core period from the environment
variable ``CORE_PERIOD``, 7.5 or 6.667 ns. Each sign-off configuration sets
it in the variables of its modes. Synthesis and layout always run at the
layout's period, 6.667 ns (``LAYOUT_PERIOD`` in the Makefile), and the make
variable ``CORE_PERIOD`` (6.667 unless given) sets the period of the
measurements, so ``CORE_PERIOD=7.5`` times the one layout at 133.3 MHz. The core clock
and every exception that follows it, the one-period bounds on the crossings
and on ``rst_n``, are written once in terms of it, and the seed clocks follow
through their generated clocks. No constraint file is kept for one grade
alone. The test modes keep their 50 ns clock at both grades. Each
configuration also names its design description, ``design.json`` at
133.3 MHz and ``design_150.json`` at 150 MHz, which differ only in the core
clock's period, because the testbench, its gate-level runs and the virus's
power run at the period of that file's first clock.

Clock gating
~~~~~~~~~~~~

From release 1.1 the core clock reaches most registers through a clock gate,
because in release 1.0 the clock pins of every register and the clock tree
drew 62 to 67 mW in every workload, whether the chip was waiting or voting.
A gate is the ``clock_gate`` wrapper around one ``sg13g2_slgcp_1``. The
cell's latch holds the enable (or'ed with the test enable, ``scan_en``) that
is present at the rising edge of the clock at the gate's own CLK pin, and
the group below sees that edge only if it was high. A gate drives one register group of at least 12 flip-flops and
nothing else. There are 141 gates, and 7,392 of the 8,458 flip-flops (87%)
are behind them. Release 2.1 adds four gates for the strip mask entries (16
flip-flops each) and one flip-flop to each lane's first-stage group, so 145
gates hold 7,464 of 8,534 flip-flops (87%).

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Flip-flops a gate
     - Enable
     - Enable from
     - Kind
   * - height table entry, X and Y
     - 64
     - 12
     - SPI write to that entry
     - ``command_valid``, ``command_read`` and ``command_addr`` registers
     - exact
   * - SPI command (read flag, address, data)
     - 1
     - 24
     - new request
     - request toggle synchronizer and ``request_seen``
     - exact
   * - event, hit and seed counters
     - 4
     - 16
     - SPI write to the counter, or its increment (``event_done``,
       ``hit_read_x``, ``hit_read_y``, ``seed_sent``)
     - command registers, pairing, generators, seed port
     - exact
   * - vote cycle counters, X and Y
     - 2
     - 32
     - SPI clear, or the increment (``vote_active_x``, ``vote_active_y``)
     - command registers, scan control
     - exact
   * - vote cycle shadows, X and Y
     - 2
     - 16
     - SPI read of the low half
     - command registers
     - exact
   * - SPI read data
     - 1
     - 16
     - SPI read
     - command registers
     - exact
   * - peak finder, per view: control, list write, window, peak buffer
       (two halves), line buffer (four quarters)
     - 18
     - 23 to 272
     - ``start``, or the finder running, its peak buffer not empty, or a
       list write, ``done``, ``cleared`` or scan write pending
     - scan control (``start``) and the finder's own registers
     - exact, but for the window and the line buffer (refilled)
   * - bank vote queue
     - 8
     - 116
     - a vote or marker arriving, or the queue head taken
     - lanes through the crossbar, the queue count, ``stopped``,
       ``scan_own``
     - exact
   * - bank pipeline data (D, M, W and X stages)
     - 8
     - 92
     - a vote in R, D, M or W
     - queue head, bypass and the stage valid bits
     - valid-qualified
   * - lane first stage and vote stage
     - 16
     - 54 and 17
     - no stall, and a vote or marker in the stage or the one before
     - generator issue registers, the lane's own registers, bank
       ``room_low``
     - exact, but for slope, layer and sums (valid-qualified)
   * - pairing Y slot
     - 8
     - 20
     - Y load into that slot
     - ``y_pipe_valid`` and ``y_pipe_slot1`` registers
     - exact
   * - pairing, the rest
     - 1
     - 260
     - the pairing's own ``start`` input, or not idle, a Y or X read in
       flight, ``seed_push`` or ``event_done``
     - scan control (``start``) and the pairing's own registers
     - exact, but for the Y slot numbers (valid-qualified)
   * - seed FIFO entry
     - 8
     - 33
     - push into that entry
     - pairing ``seed_push``, the write pointer
     - exact

An exact group is clocked in every cycle in which a register of it would load
a value other than the one it holds, so it holds the same values as in
release 1.0 in every cycle. In a valid-qualified group a register that is
not clocked would have loaded a value that nothing reads before the next load
(a stage's address or data while its valid bit is low, or a Y slot number
with no Y read in flight). The peak finder's window and line buffer would
follow the bank data while the finder is idle. The scan refills them before
the first peak is decided, because the finder decides a row only when the
row below it arrives and the first row is taken without the row above.
The enables are the very signals that release 1.0 used as load enables or
increments, in the same cycle, so an exact group loads at the same edges as
before. The bank's address compares in D (against M, W and X) and its check
of a read at the address being written are each qualified by the valid bit of
the stage compared, so a held address in a stage whose valid bit is low is
never matched. Every output port is therefore the same in every cycle as in
release 1.0 (``make port-compare``, and in four states
``make port-compare-4state``). The valid bits, the queue's ``room_low`` and ``stopped``, ``command_valid``,
``ack_toggle``, the thresholds and the other small registers stay on the
free-running clock, as do the link, SPI and seed port domains, the hit FIFOs,
the generators, the BIST controller, every SRAM and the read-data registers
and BIST compare of every SRAM wrapper.

Every gated register keeps its asynchronous reset and its reset value. The
gated registers are all in the core domain, so only the core reset reaches
them, and ``spi_cs_n`` and the link reset leave them alone. The gate's latch
starts unknown at power-up. While ``rst_n`` is low every enable is a function
of registers in reset and of ``scan_en``, which the board holds low in
function, and no enable depends on an SRAM's data or an asynchronous pin.
``core_clk`` runs while ``rst_n`` is low (Resets), and the core reset is
released two ``core_clk`` edges after ``rst_n``, so every latch has taken a
known enable in a low phase of the clock before a gated register leaves
reset.

Each gate is placed at the middle of its group, with a subtree of its own
below it. The tree builder balances the registers and SRAMs through the
gates, so a gate's clock pin is reached earlier than the others by the gate's
own delay and its subtree, and insertion delay and skew are measured at the
registers and SRAMs, never at a gate (``make clock-report``, which lists the
gates apart). An enable path therefore has that lead less than a period for
setup, and gains it for hold. The enables are timed against the gate cell's
own setup and hold arcs on GATE and SCE in every mode and corner, with the
uncertainty and derating of the register paths, and no constraint disables
or relaxes them.

Resets
------

``rst_n`` is the chip reset. It is asserted asynchronously and released
through a ``reset_sync`` in the core and link domains. It must be low for at
least 40 ns (four ``hit_clk`` periods, five ``core_clk`` periods at 133.3 MHz
and six at 150 MHz) with both clocks running, and must be released while ``spi_cs_n`` is high. While it is low, and until the core has
finished its clear-only scan, no event is processed. While the link domain is
in reset ``hit_busy`` is high, so no word transfers. While the core domain is
in reset the seed port sends nothing.

``spi_cs_n`` high resets the SPI bit counter and shift register
asynchronously. It must be high for at least 50 ns between frames. The request
toggle, held address and data and the acknowledge synchronizer are reset by
``rst_n`` alone. A reset of either kind ends any transfer in progress, and
a hit word not yet written to a FIFO is dropped. An SPI frame cut by
``rst_n`` does nothing, and so does a write frame cut by ``spi_cs_n`` (SPI and
registers).

The core reset, ``rst_n`` through the core's reset synchronizer, clears every
strip mask register to 0. ``spi_cs_n`` and the link reset leave the masks
alone, and BIST neither uses nor changes them.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` at 50 ns on every flip-flop
   * - ``capture``
     - 1
     - 0
     - ``core_clk`` at 50 ns on every flip-flop
   * - ``bist``
     - 0
     - 0
     - as ``func``, with the macros' BIST enables held at 1

In test mode ``clock_mux`` cells put ``core_clk`` on the link, SPI and seed
domains, and ``rst_n`` reaches every flip-flop directly. There are 16 scan
chains; chain ``i`` enters on ``hit_data[i]`` and leaves on ``seed_data[i]``.
Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``
(Clocks, Clock gating). In ``shift`` every gate is open, so every chain shifts
on every edge. In ``capture`` a gate follows its enable as in ``func``, so a
gated register takes the capture edge only when its enable is high, and test
patterns must model the gate's latch. In ``bist`` the gates work as in
``func``; the BIST controller and the macros are not gated.

Test timing
~~~~~~~~~~~

The tester runs ``core_clk`` at 50 ns and times every test pin against its
rising edge at the pin:

.. list-table::
   :header-rows: 1

   * - Pin
     - When it may change
     - How it is checked
   * - ``hit_data``, ``hit_valid``, ``spi_cs_n``, ``spi_mosi``
     - 0 to 10 ns after a rising edge
     - setup and hold in ``shift`` and ``capture``, slow and fast corners
   * - ``scan_en``
     - 0 to 10 ns after a rising edge, like any test input: low after the
       last shift edge of a pattern, high again after its last capture edge
     - setup and hold at every scan flip-flop's ``SCE`` pin and every clock
       gate's ``SCE`` pin in ``capture``, where it is free; ``shift`` holds it
       at 1
   * - outputs (``seed_data``, ``hit_busy``, ``seed_valid``,
       ``trigger_accept``, ``spi_miso``)
     - settled 10 ns before the next rising edge, held until it
     - output delay of 10 ns (setup) and 0 ns (hold) in both test modes
   * - ``rst_n``
     - only with the test clock stopped: at least one period (50 ns) after
       the last rising edge and at least one period before the next
     - reaches every flip-flop within 10 ns of the pin (``set_max_delay``);
       the test entry simulation (``make entry-sim``) drives it so and
       fails on any change closer to an edge
   * - ``test_mode``
     - only while ``rst_n`` is low and ``core_clk``, ``hit_clk`` and
       ``spi_sclk`` are stopped low, at least one period before ``rst_n``
       rises
     - a static mode pin in timing; the test entry simulation checks the rule

A pattern so enters test mode with ``rst_n`` low and every clock stopped,
sets ``test_mode``, releases ``rst_n`` and starts the test clock a period
later. While ``test_mode`` changes, every flip-flop with a reset is held in
it (through the reset synchronizers in ``func``, directly in test mode), the
clock muxes switch without an edge, since every clock is stopped, and the
outputs keep their reset values: ``hit_busy`` high, ``seed_clk``,
``seed_valid`` and ``trigger_accept`` low. Once ``test_mode`` is high,
``seed_data`` shows the last flip-flop of each chain. Flip-flops without a
reset in the RTL keep an unknown value until the chains are loaded. A change of ``scan_en`` needs no
idle period: the edge after it may be a shift or a capture edge. The
``capture`` mode times both of its transitions against ``core_clk``, with the
0 to 10 ns budget, 0.25 ns and 0.05 ns of uncertainty and 5% derates
(Release 1.3).

Floorplan
---------

The floorplan follows the data flow from the southwest to the northeast. The
two FIFOs sit in the south row, flush with the south core edge and flipped so
that their pins face north, next to the link pads. Above them each view has a
bank tile: two banks with pins up facing two banks with pins down across a
channel of about 300 um, which holds that view's crossbar, queues,
read-modify-write pipelines and peak finder. The X tile is on the west half and
the Y tile on the east half. The peak lists sit in the north row with pins
facing south, with pairing between them, the SPI slave, registers and BIST
near the north pads, and the seed output in the northeast. Every SRAM keeps a
halo of 40 um, and the narrow strips left between halos are kept free of
cells.

Sizing
~~~~~~

The core width is set by the four banks of a row and their halos:
4 x 420 um plus three gaps of 90 um gives 1,950 um. The height follows from
53% utilization on the final layout, macros included. Synthesis gives
0.67 mm2 of cells and scan, the tree and repair bring that to 0.85 mm2 at
placement (run place-2). We first allowed another 17.5% for the clock tree and
the repairs after it and sized the core at 1,950 x 1,680 um, but the routed
layout of that core held only 0.88 mm2 of cells, 3.6% more than at placement,
and reached 49.8% (run route-1). The final core is sized from the routed cell
area, with fill and decap cells left out:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - Standard cells, routed (run route-3)
     - 0.888
   * - SRAMs, 12 macros
     - 0.752
   * - Total
     - 1.640
   * - Core at 53%: 1.640 / 0.53
     - 3.094

With the width fixed at 1,950 um the height is 1,587 um. The core is
1,950 x 1,580 um, a whole number of 10 um, which gives 53.2% (run route-3,
``make utilization``). The 100 um came out of the two rows of logic that have room
to spare, 50 um between the FIFOs and the lower banks and 50 um between the
upper banks and the peak lists, and the bank channels keep their 300 um.

The pad ring starts 140 um inside the die edge (70 um of seal ring and 70 um
of bond pad), the pads are 180 um deep, and the core ring needs 30 um more, so
the die is the core plus 350 um on each side: 2,650 x 2,280 um.

The 150 MHz grade keeps this outline. Release 1.3's layout reached 52.3%
(``make utilization``, run release-1.3), inside the band of 51 to 55%, and
the 150 MHz netlist can only grow from there, where synthesis and repair
choose stronger cells and add buffers for the shorter period. One point of
utilization is 0.031 mm2 of the 3.081 mm2 core, and the 2.7 points up to 55%
leave 0.083 mm2 for growth, about a tenth of the 0.861 mm2 of routed standard
cells. For scale, moving all 8,458 scan flip-flops from ``sg13g2_sdfrbpq_1``
(63.5 um2) to ``sg13g2_sdfrbpq_2`` (72.6 um2) would add 0.077 mm2, and
0.083 mm2 holds about 5,700 ``sg13g2_buf_4`` buffers (14.5 um2 each). A
layout above 55% would need a larger core, and with it a new die and pad
ring, which is why the growth must stay within that allowance. The 150 MHz
layout reaches 52.24% (``make utilization``, run grade-final-1), against
52.3% for release 1.3, so the outline stays.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6627ce9, the last change to ``rtl/``, with the
bench covering 98.8% of its lines and 98.0% of its branches. The routed
layouts since then needed no RTL change. A change to ``rtl/`` after the freeze
needs a reason from a report, a review or a failing test, named in its commit.

Release 1.1 changes the RTL after the freeze, for the clock gating of
Clocks, Clock gating. Its reason is the power table of release 1.0
(``runs/power_table.rst``, run release-1.0): every workload drew 62 to 67 mW
in the register clock pins and the clock tree, and the quietest, ``spi``,
drew 69.48 mW of the virus's 106.53 mW. The change adds the gates and their
enables, removes the load enables that the gates take over, and changes no
output port in any cycle.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit f902bfe, with the RTL of the freeze. Its release run,
``make signoff`` in a fresh clone of that commit, rebuilt the routed layout of
run route-6 and gave SIGNOFF OPEN, with the routing check's ``top_layer`` item
as the only open item, a fault of the sign-off command recorded in
``signoff/pending``. The README gives its figures against these targets, and
``runs/release_run_1_0.rst`` the run itself.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit 3ec8c53. It adds the clock gates of Clocks, Clock
gating, for the power table's reason given under RTL freeze, and changes no
output port in any cycle of any bench run (``make port-compare``, against
release 1.0's RTL read from commit f902bfe). The gates took over the load
enables of their registers, so synthesis gives 32,539 cells against 36,589,
and the routed standard cells cover 0.861 mm2 against 0.888 mm2. The core
keeps its size: the layout reaches 52.3% utilization (``make utilization``),
inside the 51 to 55% of Sizing, so the core and the die stay as derived
there. Its release run, ``make signoff`` in a fresh clone of that commit, rebuilt
the routed layout of run gate-5 and gave SIGNOFF OPEN, with the routing
check's ``top_layer`` item as the only open item, the tool row of
``signoff/pending``. The README gives its figures against these targets,
and ``runs/release_run.rst`` the run itself.

Release 1.2
~~~~~~~~~~~

Release 1.2 is an ECO on release 1.1's routed database that changes the supply
feed in metal only (Power, Supply feed), as a block owner does once the base
layers are fixed. Release 1.1's RTL, constraints and layout scripts stay as
they are, so ``make gds`` still rebuilds its routed database, and ``make eco``
applies ``eco/supply_feed.tcl`` to that database and streams release 1.2's
GDS with the same pads, seal ring and fill. Release 1.2 has its own sign-off
configuration, ``signoff/partridge_eco.toml``, with the same limits and a
``[frozen]`` table that holds it to release 1.1's cells, places, nets, clock
tree, pins and outline, and to its wires, vias and fill on every layer up to
TopVia1. Every target of release 1.1 holds for release 1.2 too. The
configuration holds the worst drop under the virus to release 1.1's 6.35 mV
as a goal. The other targets of the supply feed are the project's own checks
in ``make signoff``, because the sign-off command gives the drop but not the
shares or the current density.

Release 1.2 is commit 165b91e. Its release run, ``make signoff`` in a fresh
clone of that commit, rebuilt release 1.1's routed layout, applied the ECO
and gave SIGNOFF OPEN for both configurations, with the routing check's
``top_layer`` item as the only open item of each, and ``[frozen]`` passing.
The README gives its figures against these targets, and
``runs/release_run_1_2.rst`` the run itself.

Release 1.3
~~~~~~~~~~~

Release 1.3 times ``scan_en`` and sets the test timing of ``rst_n`` and
``test_mode`` (Modes, Test timing). In ``capture`` ``scan_en`` is a test input
with the 0 to 10 ns budget; on release 1.2's layout its hold then failed at
the scan flip-flops by up to 1.72 ns (slow) and 0.81 ns (fast), since it
reached them through the pad and a few repair buffers long before the clock
did through its tree. Release 1.3 is an ECO on release 1.2's routed database
that delays the whole distribution at its root: five delay cells and a
buffer between the ``scan_en`` pad and the net that the pad drove, in the
free row under the pad (``make scan-eco`` then, and ``flow/scan_enable.tcl``
in the base flow's last stage since release 2.0). No other cell moves. The router adds the new nets and the metal fill of
Metal1 to Metal5 is laid again by the flow's rules. Release 1.1's and 1.2's
sources stay as they are, so ``make gds`` and ``make eco`` still rebuild
their databases. Release 1.3 has its own sign-off configuration,
``signoff/partridge_scan.toml``, whose ``[frozen]`` table holds it to release
1.2's ports, pins, outline, clock tree, logic apart from the added cells,
every other cell's place, and the supply grid's TopVia1 to TopMetal2 with its
fill. Every target of release 1.2 holds for release 1.3 too, the drop
included (no higher than release 1.2's 4.19 and 3.74 mV at 1.25 times the
virus), with setup and hold of ``scan_en`` positive at every sink in
``capture`` at the slow and fast corners.

Release 1.3 is commit f6af895. Its release run, ``make signoff`` in a fresh
clone of that commit, rebuilt release 1.1's and 1.2's layouts, applied the
ECO and gave SIGNOFF OPEN for release 1.3's configuration, with the routing
check's ``top_layer`` item as the only open item and ``[frozen]`` passing.
The README gives its figures against these targets, and
``runs/release_run_1_3.rst`` the run itself.

Release 2.0
~~~~~~~~~~~

Release 2.0 adds the 150 MHz grade (Clocks, Speed grades). It lays the chip
out once, at 150 MHz, from release 1.1's RTL, and signs that one layout off
at both grades: ``signoff/partridge.toml`` against the limits of the
133.3 MHz grade and ``signoff/partridge_150.toml`` against those of the
150 MHz grade. Both share ``signoff/partridge_design.toml`` and differ only
in their limits and in the core period of their modes.

The base flow takes in the two ECOs. Release 1.2's supply feed is drawn by
the grid step (Power, Supply feed), and release 1.3's delay chain at the root
of ``scan_en`` becomes a stage of the flow, sized on the routed database at
the slow and fast corners. Releases 1.0 to 1.3 stay buildable from their own
commits, with their own sign-off configurations.

The 150 MHz layout needed no RTL change: every class of path met at
placement and after routing (``runs/grade_150_layout.rst``). The first
sign-off run found the register read mux 0.079 ns short, because the flow's
parasitic estimates left out sign-off's via resistances and its capacitance
scaling at the slow and fast corners. The flow now estimates with those
values (``flow/layer_rc.tcl``), and the layout meets 150 MHz by 0.338 ns on an
extraction made as sign-off makes it (run grade-rc-1). Its release run
(run release-2.0, commit 45cce1e) ends SIGNOFF OPEN at both grades on the
routing check's ``top_layer`` tool row alone. The figures of the
150 MHz grade under Timing budgets and Power are derived from the kit's
Liberty tables and release 1.3's layout, and the README gives the measured
ones.

Release 2.1
~~~~~~~~~~~

Release 2.1 adds the strip masks (Voting). It is an ECO on release 2.0's final
database at 150 MHz, the one layout of commit 45cce1e. Release 2.0's RTL and
scripts stay as they are. The RTL change is a patch, ``eco/strip_mask.patch``,
which make applies to a copy of ``rtl/``, ``model/`` and ``tb/`` in
``build/``, and the layout change is the ECO script ``eco/strip_mask.tcl``
(``make mask-eco``). The script works as follows:

- Synthesis of the two new modules alone gives their cells, about 150 for
  ``strip_mask_registers`` and about 45 for each ``strip_mask_match``.
- The nets that the new cells join are found by query: the command
  registers, and the issue fields at lane 0's first-stage flops.
- Each ``ack_read_data_q`` D becomes the old D or'ed with the mask read
  value, and each ``vote_valid`` D the old D and'ed with ``!first_masked``.
  The one gate of each join goes on the input of the D driver that has the
  most setup slack, so the release 2.0 cone stays as it is. Eight
  ``first_masked`` flops are added, one a lane.
- The four entry registers have a clock gate each (16 flops), and the
  gates take their clock from ``core_clk`` leaves of the height tables'
  gates, which start no tight path, with an 8x or 16x driver and at most two
  new loads a leaf. Each gate drives its 16 flops through two buffers of
  eight. The four enable bits are too few for a gate (Clock gating) and are
  plain registers with an enable.
- The command registers start the register file's read paths, so their new
  loads hang behind buffers of their own. The new flops' resets come
  through new buffers, one new load on a core reset net each. Scan enables
  come from existing nets of the same kind nearby, at most two new loads a
  net and never more than the fanout limit of 8.
- The new flops join the scan chains beside their nearest chain flop, with
  no chain over 560 flops.
- The new nets are buffered and repaired for setup and hold with release
  2.0's cells and nets held as they are. The changed nets are routed again
  incrementally, setup and hold are repaired on the extracted, routed
  layout, the fill is laid again and the GDS is written.

No release 2.0 cell moves. Only the fill and decap cells under the new cells
give way. We expect about 300 added cells, and the goal in release 2.1's
sign-off configurations allows at most 600:

.. list-table:: Cells added by the ECO
   :header-rows: 1

   * - Cells
     - Estimate
     - ECO (run mask-eco-11)
   * - register block (``strip_mask_registers``)
     - 149
     - 158
   * - match, X and Y (``strip_mask_match``)
     - 90
     - 90
   * - ``first_masked`` flops, their hold muxes and group decodes
     - 8
     - 18
   * - join gates, 16 on ``ack_read_data_q`` and 8 on ``vote_valid``
     - 24
     - 24
   * - clock buffers of the register block
     - 8
     - 8
   * - buffers behind the command registers and on the new flops' resets
     - 5
     - 39
   * - repair cells, with the placement's estimates and after routing
     - a few
     - 76
   * - Total
     - about 300
     - 413

The estimate left out the command registers' own buffers (review row M11);
the goal of at most 600 stands on the estimate of 300.

The margins at 6.667 ns were judged on release 2.0's layout and then
measured on the ECO's. The match synthesizes to about 1.2 ns between the
issue fields and ``first_masked``, whose D the issue fields reach early in
the cycle. The register read data had 0.338 ns in release 2.0, so each read
join goes on the driver input with the most slack (0.9 to 2.8 ns in release
2.0 by the placement's estimate), a buffer that drives only its flop hands
the join to its own driver, and the register block is synthesized so that its
read value is ready 3.5 ns before the capturing edge. The ``vote_valid`` join
goes on a NOR input with more than 5 ns of slack, so the lane's ``in_range``
path, one of the tightest in the chip, gets no longer. On the ECO's layout
the worst setup path through new cells keeps +0.37 ns at 150 MHz (register
address to ``ack_read_data_q[7]`` through its join) and the worst hold +0.09
ns at the fast corner (``command_data`` into a mask entry), with sign-off's
parasitics (runs mask-eco-11 and mask-signoff-150).

Release 2.2
~~~~~~~~~~~

Release 2.2 lets BIST run again without a reset (Memory BIST). It is an ECO
on release 2.1's final database, and release 2.1's patch, scripts and layout
stay as they are. The RTL change is ``eco/bist_restart.patch``, which make
applies to a copy of release 2.1's patched sources in ``build/``. With it the
sequencer takes a start whenever BIST is not active and clears ``done_q`` and
``pass_q`` as it does. The bench part adds two runs with no reset between to
``+test=bist`` and to the netlist BIST bench.

In release 2.1's netlist the start term is one ``sg13g2_nand3b_1`` whose
inverted input is ``done_q``, and it feeds every register that a start
loads. The ECO script ``eco/bist_restart.tcl`` (``make restart-eco``) finds
it and the hold terms of ``done_q`` and ``pass_q`` by query, and adds three
cells: a tie-low cell on the nand's ``done_q`` input, and an ``and2`` of
each hold term with the nand's output, so that a taken start clears both
flops. The cells are placed beside the gates that they drive, the six
changed nets are routed again, and release 2.1's repair stage
(``eco/strip_mask_repair.tcl``) repairs the result on the extracted layout
and lays the fill again. No release 2.1 cell moves or changes. The goal in
release 2.2's sign-off configurations allows at most 20 added cells, and the
ECO added 4, the repair's one hold buffer among them (run restart-eco-1).

Pads
~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - West
     - ``core_clk`` (southwest corner), ``hit_clk``, ``hit_data[17:9]``,
       ``hit_valid``, ``rst_n``
     - 1 ``VDD``, 1 ``VSS``, 1 ``IOVDD``, 1 ``IOVSS``
   * - South
     - ``hit_busy`` (west end), ``hit_data[8:0]``
     - 2 ``VDD``, 2 ``VSS``, 1 ``IOVDD``, 1 ``IOVSS``
   * - East
     - ``seed_data[15:6]``, ``seed_clk``
     - 1 ``VDD``, 1 ``VSS``, 1 ``IOVDD``, 1 ``IOVSS``
   * - North
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``test_mode``,
       ``scan_en``, ``seed_valid``, ``trigger_accept``, ``seed_data[5:0]``
     - 2 ``VDD``, 2 ``VSS``, 1 ``IOVDD``, 1 ``IOVSS``

The pads of a side are spread evenly, so no two supply pads abut. The order
within each side is in ``flow/pads.tcl``.

Timing budgets
~~~~~~~~~~~~~~

The figures below are at the slow corner with the 5% derate, from run
place-2.

An SRAM gives read data 5.41 ns after its clock, and the flip-flop at its pins
needs 0.35 ns of setup, which leaves 1.48 ns of the 7.25 ns left after
uncertainty. The macro's clock must therefore reach it no later than the
clock of that flip-flop, and never more than about 1.4 ns later.

The output pads take 3.7 ns to drive 5 pF, and the input pads 1.0 ns. At
``hit_busy`` the flip-flop, two buffers and the pad take 4.36 ns against
10 - 4 - 0.25 = 5.75 ns, so the ``hit_clk`` insertion delay to that
flip-flop must stay under 1.4 ns. It therefore sits on the link clock mux
ahead of the link tree. The sign-off limit on port skew (0.5 ns) holds it no
earlier than 0.5 ns before the mean clock arrival over every link register,
so the link domain has a shallow tree of its own from the mux, a root buffer,
three branch buffers and a leaf buffer for every eight registers, and the busy
flop sits one delay buffer after the mux (run route-6: 1.007 ns, mean
1.361 ns, output slack 0.352 ns). A link input arrives 4.5 + 1.0 = 5.5 ns after the edge and the
receiver flip-flop needs it by 9.2 ns. The seed port launches from
``seed_div_clk`` and its data passes the same kind of pad as ``seed_clk``, so
the data trails the forwarded clock by the flip-flop and mux delay (about
1.3 ns) against a budget of 15 - 6 - 0.25 = 8.75 ns. ``spi_miso`` has
55 ns and needs about 5.

The ``core_clk`` pad takes about 1 ns, which leaves 2.5 ns of the 3.5 ns
insertion budget for a trunk of about 1.8 mm to the core center and the
branches.
The skew among the tree's register and SRAM clock pins must stay at or under
0.6 ns. Both figures hold at every corner and in every mode.

150 MHz grade
^^^^^^^^^^^^^

At 6.667 ns a core-clock path has 6.417 ns after the setup uncertainty,
0.833 ns less than at 7.5 ns. The figures below are at the slow corner with
the 5% derate. They come from the kit's Liberty tables or from release 1.3's
layout (run release-1.3), which the 150 MHz layout replaces. They show where
the margin goes, not what the new layout reaches.

The read from an SRAM into the register at its pins is the tightest path. We
read the macros' tables at a clock transition of 0.192 ns, above the
0.106 ns that the tree gives at the typical corner, and at a load of 5.1 fF
on each data output, the D pin of one scan flip-flop (2.6 fF) and a short
wire. Both are points of the tables, and the access changes by less than
0.03 ns between clock transitions of 0.107 and 0.192 ns. The scan flip-flop
``sg13g2_sdfrbpq_1`` then needs 0.302 ns of setup. That is interpolated at a
data transition of 0.070 ns, the macro's rising output at 5.1 fF, and a clock
transition of 0.192 ns, between the table's values of 0.318, 0.222, 0.489 and
0.392 ns at transitions of 0.0186 and 0.516 ns. The rising output is the
slower edge at every macro.

.. list-table:: SRAM read paths at the slow corner
   :header-rows: 1

   * - Macro
     - Read by
     - Access, rise and fall (ns)
     - Rise, derated (ns)
     - Left at 6.667 ns (ns)
     - Left at 7.5 ns (ns)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - FIFOs, port B
     - 5.331, 5.218
     - 5.597
     - 0.518
     - 1.351
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - banks, port B
     - 5.151, 5.037
     - 5.408
     - 0.707
     - 1.540
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - peak lists
     - 5.202, 5.088
     - 5.462
     - 0.653
     - 1.486

At the FIFOs, 6.417 - 5.597 - 0.302 = 0.518 ns is left. No logic may
therefore stand between a macro's output and its first register, as the
wrappers already keep it, and the macro's clock must not arrive after that
register's clock. The tree's skew limit of 0.6 ns does not cover this pair
any more, since a FIFO clocked 0.6 ns after its read register would miss by
0.08 ns. The derates also take 0.1 ns for every 1 ns of clock path that the
macro and its register do not share. Into the macros the setup is small, at
most 0.447 ns at the memory enable and 0.435 ns at the write enable, and
negative at the address and data pins, which need 0.70 to 0.92 ns of hold
instead. Those are ordinary register paths, and their hold does not depend on
the grade.

Between registers release 1.3 kept +0.785 ns of setup slack at 7.5 ns. The
shorter period takes 0.833 ns from every core-clock path, which leaves about
-0.05 ns before the 150 MHz netlist is synthesized and repaired for its own
period. The
classes to watch are the two that missed when the chip was first placed (run
place-1): the first stage of the vote lanes, through the height lookup into
the first multiply stage, and the entries of the bank vote queues. The paths
from the core into the seed port registers are also timed at one core
period, because ``seed_div_clk`` rises on every second core edge. The clock
gate enables lose the gate's lead on a shorter period, and release 1.3's
+2.465 ns becomes about +1.63 ns.

The tree keeps its limits of 3.5 ns of insertion delay and 0.6 ns of skew.
Release 1.3's tree reached 2.846 ns and 0.274 ns, 43% and 4.1% of the
6.667 ns period against 38% and 3.7% of 7.5 ns. The insertion delay enters
no budget of the core domain directly, since that domain has no port in
function and the crossings are bounded without clock latency. It counts
through the derates on the part of the tree that two registers do not share,
and that part must not grow at the faster grade.

The seed port keeps its launch from ``seed_div_clk`` and its 6 ns output
delay. The data trails the forwarded clock by the flip-flop and mux delay,
about 1.3 ns, against a budget of 13.334 - 6 - 0.25 = 7.084 ns instead of
8.75 ns. On release 1.3's layout, with the hold repair's delay cells and the
derates taken against each other, the seed outputs changed 1.28 to 3.13 ns
after ``seed_clk`` at the pins at the slow corner and 0.28 to 1.27 ns at the
fast one (``make port-delays``). That would leave 3.95 ns and 5.81 ns of
setup at 75 MHz.
Hold, 0.28 - 0.05 = 0.23 ns at the fast corner, does not depend on the
period.

The crossings keep their form at the new ratio of 1.5 core cycles to a link
cycle, 1.33 before: the FIFO's Gray pointers through two flip-flops on each
side, the SPI request and acknowledge toggles and the BIST-active level. The
constraints bound every crossing path and ``rst_n`` by one core period
without clock latency, and with ``CORE_PERIOD`` the bound tightens from 7.5
to 6.667 ns. The bits of a pointer launched in the core domain must arrive
within one core cycle of each other, which is why the bound follows the core
period and not the link's. The write pointer passes the core's two
flip-flops in 13.3 ns instead of 15 ns. The link domain sees the read pointer
as before, through its own two flip-flops, and ``BUSY_MARGIN``, which is
counted there, holds unchanged. A faster core only frees FIFO entries
sooner. An SPI read still has its eight turnaround bits of 100 ns, of which
the core side uses a few cycles. The first flip-flop of a core-side
synchronizer has 0.833 ns less to resolve. The kit gives no metastability
data, and no failure rate is derived for either grade.

The ``hit_busy`` output, the link inputs and the rest of the link domain run
on ``hit_clk`` at 10 ns at both grades, and no core-clock path enters their
budgets. ``hit_busy`` kept +0.440 ns of its 5.75 ns on release 1.3's layout.
The 150 MHz layout builds its own link tree and the figure is measured again,
but the grade does not change the budget.

Power
~~~~~

The static drop limit is 2% (24 mV) at 1.25 times the virus power, fed only
from the six pads of each rail, which is 1.6% (19.2 mV) at the virus power. A
first estimate of that power is 110 to 130 mW at the typical corner, so each
rail carries up to about 108 mA, 18 mA a pad. The core ring is 10 um wide on
TopMetal1 and TopMetal2, and the mesh has 8 um straps at a 127.5 um pitch on
TopMetal1 (one pair in every gap between SRAMs) and at a 100 um pitch on
TopMetal2. Each Metal1 rail meets a TopMetal1 strap with a via stack of at
most 6 cuts across, which leaves most of the strap's width to upright routes
on Metal2 to Metal4. A stack carries about 15 uA. A hand estimate gives 4 to
6 mV in the ring, about 3 mV in the mesh and under 0.5 mV in the rails and
vias, about 8 mV in all. The sign-off run measures it.

From release 1.1 the power of ``make power-table`` (final netlist, typical
corner, extracted parasitics) has targets of its own. The ``spi`` workload,
in which the core waits and only register traffic runs, must draw 40.0 mW or
less (release 1.0: 69.48 mW), the ``reference`` workload 80.0 mW or less
(97.06 mW), and the virus must stay the highest of all workloads.

The targets stand for an energy a core cycle, 300 pJ for ``spi`` and 600 pJ
for ``reference``. At 150 MHz they scale with the clock, to
40 x 150/133.3 = 45.0 mW and 80 x 150/133.3 = 90.0 mW. The virus must stay
the highest workload at each grade. The power has not been measured at
150 MHz. Leakage is 0.01 mW of the virus's 71.61 mW, nearly all the rest is
dynamic and scales about with the clock, and the estimate below scales
release 1.3's figures (``make power-table``, run release-1.3) by 1.125. It
errs high, because the link domain, SPI and the link pads keep their clocks.

.. list-table:: Power targets and estimates by grade (mW)
   :header-rows: 1

   * - Workload
     - Target, 133.3 MHz
     - Release 1.3, 133.3 MHz
     - Target, 150 MHz
     - Estimate, 150 MHz
   * - ``spi``
     - 40.0
     - 15.79
     - 45.0
     - 17.8
   * - ``reference``
     - 80.0
     - 66.22
     - 90.0
     - 74.5
   * - virus
     - the highest
     - 71.61
     - the highest
     - 80.6

The static drop at 1.25 times the 150 MHz virus power must stay within the
same 24 mV. Without the pads the virus draws 65.0 mW in the core at
133.3 MHz (the sign-off command's 71.51 mW less 6.46 mW of pads), about
73.1 mW at 150 MHz, and the drop scales with that current. Release 1.3's
drop under the virus, 3.35 mV on ``VDD`` and 2.99 mV on ``VSS``, and 4.19 and
3.74 mV at 1.25 times (``make ir-record``, run release-1.3), so becomes about
3.77 and 3.36 mV, and 4.71 and 4.21 mV at 1.25 times. That is 20% and 18% of
the limit, and below the ceiling of release 1.1's 7.93 and 5.93 mV that
Supply feed sets. The shares of the supply pads are ratios, which a load
that scales evenly leaves as they are, and the worst current density rises
from 0.35 to about 0.39 of its limit. The band of 8.3% to 33.3% and the half
of the kit's limit therefore hold at both grades.

Supply feed
^^^^^^^^^^^

Each rail is fed from its six pads as evenly as the pad places allow. Every
supply pad must carry between half and twice the even share of its rail, so
8.3% to 33.3% of the rail's current under the virus at the typical corner, as
the sign-off command's drop solution gives it. At 1.25 times the virus power
the worst drop of each rail must stay at or below release 1.1's (7.93 mV on
``VDD``, 5.93 mV on ``VSS``), and no wire or via of ``VDD`` or ``VSS`` may
carry more than half of the kit's maximum DC current (SG13G2 Process
Specification, Maximum Current Densities, rated for 11 years at 105 C). The
half allows for the slow corner's 125 C.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's maximum
     - Limit here
   * - Metal1
     - 1 mA/um, 0.36 mA for lines up to 0.36 um wide
     - half
   * - Metal2 to Metal5
     - 2 mA/um, 0.6 mA for lines of 0.2 to 0.3 um
     - half
   * - TopMetal1, TopMetal2
     - 15 and 16 mA/um
     - half
   * - Contact, Via1 to Via4
     - 0.3 and 0.4 mA a cut
     - half
   * - TopVia1, TopVia2
     - 1.4 and 10 mA a cut
     - half

In release 1.1 the shares ran from 0.9% to 49.6%. The pad ring carries the
core supply in busses of its own (TopMetal1, Metal5 and Metal4, 18 um wide,
in every pad and filler), and the pdn generator joined those busses to the
core ring only on the west and east sides, every 97 to 110 um. On the north
and south sides nothing joined them: the current of the eight north and
south pads ran along the busses and round the corner cells to the west and
east joints. Inside the ring, 11 of the 16 ``VSS`` TopMetal2 straps and all
16 ``VDD`` straps stop at the last upright TopMetal1 strap on one side or
both, short of the ring's upright side (40 ends in all). The west pads stand in the middle of
their side and reach most of the load directly, and the two pads on either
side of the south-east corner (``u_pad_vss_2`` and ``u_pad_vss_3``) compete
for the same corner.

Release 1.2 changes only ``VDD`` and ``VSS`` on TopMetal1, TopVia2 and
TopMetal2, as an ECO on release 1.1's routed database
(``eco/supply_feed.tcl``):

- On the north and south sides, ``VDD`` straps 30 um wide on TopMetal2 run
  from the pad ring's ``VDD`` bus, over the ``VSS`` bus, into the outer
  (``VDD``) ring. Two stand on each ``VDD`` pad's own TopMetal2 pin, which the
  pad already joins to its bus, so they need no via. The others stand in the
  gaps between the upright TopMetal1 strap pairs and reach the bus with a
  TopVia2 array. This gives the north and south ``VDD`` pads a path into the
  ring of about 55 um instead of the way round the corners.
- In the same gaps, ``VSS`` straps 30 um wide on TopMetal1 run from the
  ``VSS`` bus under the ``VDD`` ring into the inner (``VSS``) ring, joined by a
  TopVia2 array.
- The ``VSS`` pad connections within 250 um of ``u_pad_vss_3`` are taken out
  with their TopVia2 arrays, so that its current joins the ring further north
  along the bus and leaves the south-east corner to ``u_pad_vss_2`` as well.
- Core TopMetal2 straps that stop short of the ring are carried on to the
  ring's upright side of their own net, with a TopVia2 array, which lets the
  west and east pads reach the straps they had no joint to.

The changes keep clear of everything else by construction:

- Signal routes end at Metal5, and the ECO adds no TopVia1, so no new via
  stack reaches a routed signal. New TopMetal1 and TopMetal2 pass over
  signal wires on Metal5 and below, which the extraction of the changed
  layout times.
- The SRAMs' own grids are Metal4 pins and Metal5 straps joined to TopMetal1
  by TopVia1, none of which changes.
- A new TopMetal2 shape is drawn only where no TopMetal2 of the other net
  lies within 5 um, the wide-line spacing of rule TM2.bR, and a strap
  extension with such a neighbour is left out. A gap of less than 2 um
  (TM2.b) to a shape of its own net is closed with metal, so no notch is
  left. The TopMetal1 straps keep 6 um from the upright straps. No strap is
  wider than 30 um, the widest metal without slits (layout rules, Metal
  Slits, Slt.c).
- A new TopVia2 array goes only where no cut of another array lies within
  1.06 um (TV2.b), since two arrays on different grids would merge their
  cuts. Where the pdn generator's array already joins the ring, the
  extension uses it. No new array lies over a pad's own TopVia2 (only
  ``sg13g2_IOPadVdd`` has them at its bus).
- Fill on TopMetal1 and TopMetal2 within 4.9 um of new metal is removed
  (TM1Fil.d, TM2Fil.d), and no other fill changes. Density of both layers
  rises with the new metal, and the DRC deck's density rules are run on the
  result.

The ECO is judged by the project's own drop solve on the changed layout
(``flow/ir_solve.tcl``, the sign-off loads at 1.25 times) for the shares and
the worst drops, then by the sign-off command and the checks of ``make
signoff``. The worst drop with each supply pad open in turn (``make
pad-open``) is reported for the package's bonding in the integration notes.
It has no target.

From release 2.0 the same metal is drawn by the flow's grid step, by
``flow/supply_feed.tcl`` right after ``flow/pdn.tcl`` and before placement:
the north and south straps, the ``VSS`` pad connections taken out beside
``u_pad_vss_3``, and the TopMetal2 straps carried on to the ring, with their
TopVia2 arrays and the same spacing rules. The fill and the router see the
new metal from the start. No fill is taken out afterwards, because the fill
is laid later and keeps its own spacing to the straps. ``eco/supply_feed.tcl``
stays as it is, to rebuild release 1.2.

The virus power is that of the bench run ``test=virus``, whose case keeps
both FIFOs near full while every bank takes a vote each cycle with alternating
data. It sends 96 events of 124 hits a view on layers of height zero, so each
hit puts one vote a cycle into each bank of its view, and the hits of a view
alternate between two complementary strip and layer patterns. The run
measures the definition over its traffic window, which runs from the first
link edge with ``hit_busy`` high to the last word transferred, and fails when
a figure is below its threshold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Threshold
     - Reached (run tb-bench)
   * - ``virus_busy_fraction``
     - share of the ``hit_clk`` edges with a word offered at which
       ``hit_busy`` is high
     - 0.50
     - 0.563
   * - ``virus_fifo_fill_min``
     - lowest fill of either FIFO, in words
     - 240
     - 251
   * - ``virus_vote_fraction_x0`` to ``_y3``
     - share of the core cycles in which each bank writes a vote
     - 0.60
     - 0.652 to 0.653

Near full is taken as at least 240 of the 256 words. The bench sees only the
pins, so it reads ``HIT_COUNT_X`` and ``HIT_COUNT_Y`` in turn over SPI while
the traffic runs, which samples each FIFO every 6.6 us. The fill at a sample
is the words sent to the FIFO less the hits read and every end-of-event word
up to the next unread hit, so it errs low. Between samples the fill is not
seen. The votes of each bank follow from the hits read between the first and
the last sample of its view, by the voting rule and bank mapping. A scan holds
the banks for 258 of the 754 cycles of an event, so a bank votes in at most
0.66 of the cycles. The thresholds sit 4 to 11% below what the run reaches.
The reference case, for comparison, keeps ``hit_busy`` high at 0.83 of its
edges but lets a FIFO fall to 194 words and votes in 0.17 of the cycles.

At 150 MHz the core takes words faster, and the virus keeps ``hit_busy`` high
at fewer edges. If the accepted share of 0.437 grows with the clock to 0.49,
the busy fraction falls to about 0.51, just above its threshold of 0.50. The
virus run must therefore be checked at a core period of 6.667 ns before its
power stands for the 150 MHz grade.

Unit interfaces
---------------

The SRAM wrappers share one BIST bus from ``mbist``: ``bist_en`` (macro BIST
enables), ``bist_write``, ``bist_read``, ``bist_addr[7:0]``, ``bist_data``
(the data bit, copied to every bit), ``bist_compare`` (compare the registered
read data in this cycle), ``bist_expect`` (expected bit) and ``bist_clear``
(clear the fail bit). Each wrapper returns ``bist_fail``.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``sram_2p_256x16``, ``sram_2p_256x32``
     - ``write_clk, write_en, write_addr[7:0], write_data[W-1:0],
       read_clk, read_en, read_addr[7:0], read_data[W-1:0]`` (registered),
       ``bist_clk`` and the BIST bus
   * - ``sram_1p_256x32``
     - ``clk, enable, write_en, addr[7:0], write_data[31:0],
       read_data[31:0]`` (registered), ``bist_clk`` and the BIST bus
   * - ``hit_fifo``
     - write side (``hit_clk``): ``write_rst_n, write_en, write_data[31:0],
       free[8:0]``; read side (``core_clk``): ``read_rst_n, read_en, empty,
       read_data[31:0]`` (valid two cycles after ``read_en``); BIST bus
   * - ``clock_gate``
     - ``clk, enable, test_enable, gated_clk``
   * - ``clock_mux``
     - ``clk_func, clk_test, select_test, clk_out``
   * - ``clock_divider``
     - ``clk, rst_n, clk_div, phase`` (divide by two, ``clk_div`` from a
       buffer cell after the divider register, ``phase`` high in the core
       cycle that ends with the fall of ``clk_div``)
   * - ``sync_2ff``
     - ``clk, rst_n, d, q``
   * - ``reset_sync``
     - ``clk, rst_n_in, test_mode, rst_n_out``

Throughput
----------

A view reads one hit every four cycles, and each bank takes one vote a cycle,
so voting keeps pace with the FIFO only while every slope group spreads its
votes over the four banks. Votes that crowd into one bank wait in its queue.
The rotation ``r(s)``, the queue depth and the read rule of the generators
were chosen with the cycle model (``model/cycle_model.py``) on the reference
event set, against the goal of ``vote_cycles_per_hit`` at most 5.0.

The figure is counted in core cycles, and the hit rate of a view follows the
core clock. A view reads at most one hit every four cycles, and on the
reference event set it takes 4.219 cycles a hit while voting (bench on the
RTL, run release-1.3). Peak scans are left out of both rates.

.. list-table:: Hit rate of one view
   :header-rows: 1

   * - Grade
     - Peak, 4 cycles a hit
     - Sustained, 4.219 cycles a hit
     - Sustained at the goal, 5.0 cycles a hit
   * - 133.3 MHz
     - 33.3 MHz
     - 31.6 MHz
     - 26.7 MHz
   * - 150 MHz
     - 37.5 MHz
     - 35.6 MHz
     - 30.0 MHz

The link carries 100 million words a second for both views, more than the
75 million hits a second that the two views take at their peak at 150 MHz.
The core, not the link, sets the rate at both grades.

Reference event set
~~~~~~~~~~~~~~~~~~~

The set is the case ``reference`` in ``tests/cases``, written by
``model/gen_cases.py`` from a fixed seed with the registers at their reset
values. It uses the reference geometry (18 layers, 2048 strips, heights in
strip pitches). In each event a photon converts just below a layer between 0
and 11, and two tracks open from the vertex upward through every later layer,
with their own projected slopes in each view. The mean slope of the pair lies
between -0.75 and 0.75 strips per unit of height, and the two tracks differ by
0.03 to 0.2. Each layer fires with a probability of 0.95, and one to four noise
hits are added per view. Hits are sent by layer, X before Y, and the
end-of-event word closes the event.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Events
     - 400
   * - Link words
     - 19,422
   * - Hits X, Y
     - 9,458 and 9,564 (10 to 39 per view and event)
   * - Seeds
     - 578, in 292 events

Cycle model
~~~~~~~~~~~

The model follows the stage table cycle by cycle: FIFO read, hit register, the
two lane stages, crossbar with bank read or queue write, then D, M and W. A
vote to an empty queue goes straight to the bank read. The end-of-event word
takes one read slot and enters all four queues of its view as a marker. A bank
stops once the marker is at the head of its queue and its pipeline is empty.
The scan of both views starts when all eight banks have stopped and pairing
has released the lists, and takes 262 cycles. Pairing time is estimated from
its passes and matches. The link is taken to keep both FIFOs from running
empty, and a run with the link modelled at full rate gives the same figure,
at the core period of either grade.

With the rotation, depth and read rule of this specification the model gives
4.18 for X and 4.17 for Y, so the figure is 4.18. An event with no conflict
and no wait would give 4.30 with the old read rule, and the floor on this set
is set by the 11 fill cycles of each event.

.. list-table::
   :header-rows: 1

   * - ``r(s)``
     - Depth 4
     - Depth 6
     - Depth 8
     - Depth 12
     - One layer, worst
   * - 0
     - 6.60
     - 4.49
     - 4.15
     - 3.93
     - 12.99
   * - ``s[1:0]``
     - 6.68
     - 4.40
     - 4.12
     - 3.91
     - 12.12
   * - ``(s[1:0] + s[3:2]) mod 4``
     - 6.68
     - 4.62
     - 4.31
     - 4.04
     - 9.13
   * - ``(s[1:0] + 2 s[3:2]) mod 4``
     - 6.68
     - 4.50
     - 4.18
     - 3.97
     - 5.95
   * - ``s[1:0] xor s[3:2]``
     - 6.63
     - 4.65
     - 4.27
     - 4.03
     - 6.17

The last column takes one layer at a time, with 100 hits at each height from 0
to 4080 in steps of 16, at depth 8, because the height table is programmable
and the rotation must hold on another geometry. The plain interleave and
``s[1:0]`` do well on the reference set but put all 16 votes of a hit into one
bank at some height (0 for the first, near 256 for the second). The chosen
rotation has the best worst case. A depth of 4 fails, because the stall rule
then holds the lanes whenever a queue holds anything, and 12 gains little over
8.

The read rule matters more than the rotation. When the generators may read the
next event's hits before its scan starts, a view that finishes first reads
them and then waits for the other view, and those cycles count for the next
event. That rule gives 4.74. A stall rule that stalls only when a bank lacks
room for its own votes of the group would give 4.02, and is left as the next
step if margin is needed.

Throughput counters
-------------------

Each view has a 32-bit vote-cycle counter. It counts the core cycles from an
event's first FIFO read of that view (inclusive) to the cycle of that event's
last bank write in the view (inclusive), leaving out every cycle in which a
peak scan runs (the 257 cycles in which the peak finders own the banks). A
cycle is counted once even where two events' windows meet. An event with no hits in the view counts nothing. An event of
``n`` hits with no bank conflicts and no stall counts exactly
``4 (n - 1) + 11`` cycles: one hit read every four cycles, and the last slope
group written ten cycles after the last read.

A hit masked by a strip mask (Voting) is read from the FIFO and counted in
``HIT_COUNT_X`` or ``HIT_COUNT_Y`` like any other, but writes no bank. Since
only a bank write closes the window, a masked last hit adds no cycles after
the last bank write of the unmasked hits before it, and an event whose hits
in a view are all masked counts no vote cycles in that view.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x10
     - ``VOTE_CYCLES_X_LO``
     - RW
     - low half; a read also copies the high half into the shadow; any write
       clears the whole counter
   * - 0x11
     - ``VOTE_CYCLES_X_HI``
     - R
     - high half, from the shadow
   * - 0x12
     - ``VOTE_CYCLES_Y_LO``
     - RW
     - as 0x10, view Y
   * - 0x13
     - ``VOTE_CYCLES_Y_HI``
     - R
     - as 0x11, view Y

``vote_cycles_per_hit`` of a view is its counter divided by its hit count
over a run, and the figure is the larger of the two views' values. The
counters and their shadows reset to 0.
