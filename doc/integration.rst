partridge integration notes
===========================

partridge is a flat IHP SG13G2 die of 2,650 x 2,280 um with 68 pads, 48 for
signals and 20 for supplies. The tower's readout sends it hit words on a
100 MHz link, it sends seeds out on a 66.7 MHz port with a forwarded clock
(75 MHz in the 150 MHz grade), and a 10 MHz SPI slave gives access to its
registers and its memory BIST. The formats of the hit word, the seed words,
the SPI frame and the registers are in the specification (sections "Hit word
and events", "Seed port" and "SPI and registers"), and the link and port
protocols are in the interface page. They are not repeated here.

Release 1.1 is commit 3ec8c53. Its release run (run release-1.1,
``runs/release_run.rst``), ``make signoff`` in a fresh clone of that commit,
rebuilt the layout of run gate-5 (equal DEF) and ran the sign-off command
and the project's own checks on it. Every figure below comes from the release
run unless another run is named; runs gate-5 and gate-5b on the same layout
gave the same figures. Release 1.1 differs from release 1.0 (commit
f902bfe) by its clock gates: every output port is the same in every cycle of
every bench run, and the power is lower in every workload.

Release 2.0 (commit 45cce1e) lays the die out once at 150 MHz and signs it
off at both grades (Clocks). Release 2.1 (commit c48e83b) adds strip masks,
with which software silences noisy strips (Strip masks), as an ECO on
release 2.0's layout. Release 2.2 (commit e5dee6e) lets BIST run again
without a reset (Memory BIST), as an ECO on release 2.1's layout. The
sign-off state and the hand-off views below are release 2.2's (run
release-2.2). Tables that name an earlier release or run keep that
release's figures.

Pads
----

The pad ring starts 140 um inside the die edge, behind 70 um of seal ring and
a row of 70 x 70 um bond pads (``bondpad_70x70``), one on the outer side of
every I/O cell. Each port is a pin on its bond pad, whose opening is
TopMetal2. The kit's pad cells are used as follows:

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
   * - ``sg13g2_IOPadIn``
     - every signal input
   * - ``sg13g2_IOPadOut16mA``
     - every signal output
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core supply, 1.2 V
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - pad ring supply, 3.3 V
   * - ``sg13g2_Corner``
     - the four corners
   * - ``sg13g2_Filler200`` to ``sg13g2_Filler10000``
     - gaps between pads

The pads of a side are spread evenly at one pitch. The tables below give them
in order, the north and south sides from west to east and the east and west
sides from south to north. The position is the center of the bond pad in um
from the lower-left corner of the die, read from the final layout of the
release run. The order is set in ``flow/pads.tcl``.

North side, west to east:

.. list-table::
   :header-rows: 1

   * - No.
     - Signal
     - Cell
     - Bond pad (x, y)
   * - 1
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     - 370, 2175
   * - 2
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - 471, 2175
   * - 3
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 571, 2175
   * - 4
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - 672, 2175
   * - 5
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - 772, 2175
   * - 6
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 873, 2175
   * - 7
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - 973, 2175
   * - 8
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - 1074, 2175
   * - 9
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 1174, 2175
   * - 10
     - ``seed_valid``
     - ``sg13g2_IOPadOut16mA``
     - 1275, 2175
   * - 11
     - ``trigger_accept``
     - ``sg13g2_IOPadOut16mA``
     - 1375, 2175
   * - 12
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 1476, 2175
   * - 13
     - ``seed_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - 1576, 2175
   * - 14
     - ``seed_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - 1677, 2175
   * - 15
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1777, 2175
   * - 16
     - ``seed_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - 1878, 2175
   * - 17
     - ``seed_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - 1978, 2175
   * - 18
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 2079, 2175
   * - 19
     - ``seed_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - 2179, 2175
   * - 20
     - ``seed_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - 2280, 2175

East side, south to north:

.. list-table::
   :header-rows: 1

   * - No.
     - Signal
     - Cell
     - Bond pad (x, y)
   * - 1
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 2545, 375
   * - 2
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 2545, 484
   * - 3
     - ``seed_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 593
   * - 4
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 2545, 703
   * - 5
     - ``seed_data[14]``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 812
   * - 6
     - ``seed_data[13]``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 921
   * - 7
     - ``seed_data[12]``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 1031
   * - 8
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 2545, 1140
   * - 9
     - ``seed_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 1249
   * - 10
     - ``seed_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 1359
   * - 11
     - ``seed_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 1468
   * - 12
     - ``seed_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 1577
   * - 13
     - ``seed_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 1687
   * - 14
     - ``seed_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 1796
   * - 15
     - ``seed_clk``
     - ``sg13g2_IOPadOut16mA``
     - 2545, 1905

South side, west to east:

.. list-table::
   :header-rows: 1

   * - No.
     - Signal
     - Cell
     - Bond pad (x, y)
   * - 1
     - ``hit_busy``
     - ``sg13g2_IOPadOut16mA``
     - 383, 105
   * - 2
     - ``hit_data[8]``
     - ``sg13g2_IOPadIn``
     - 508, 105
   * - 3
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 634, 105
   * - 4
     - ``hit_data[7]``
     - ``sg13g2_IOPadIn``
     - 760, 105
   * - 5
     - ``hit_data[6]``
     - ``sg13g2_IOPadIn``
     - 885, 105
   * - 6
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 1011, 105
   * - 7
     - ``hit_data[5]``
     - ``sg13g2_IOPadIn``
     - 1137, 105
   * - 8
     - ``hit_data[4]``
     - ``sg13g2_IOPadIn``
     - 1262, 105
   * - 9
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 1388, 105
   * - 10
     - ``hit_data[3]``
     - ``sg13g2_IOPadIn``
     - 1513, 105
   * - 11
     - ``hit_data[2]``
     - ``sg13g2_IOPadIn``
     - 1639, 105
   * - 12
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 1765, 105
   * - 13
     - ``hit_data[1]``
     - ``sg13g2_IOPadIn``
     - 1890, 105
   * - 14
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 2016, 105
   * - 15
     - ``hit_data[0]``
     - ``sg13g2_IOPadIn``
     - 2142, 105
   * - 16
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 2267, 105

West side, south to north:

.. list-table::
   :header-rows: 1

   * - No.
     - Signal
     - Cell
     - Bond pad (x, y)
   * - 1
     - ``core_clk``
     - ``sg13g2_IOPadIn``
     - 105, 368
   * - 2
     - ``hit_clk``
     - ``sg13g2_IOPadIn``
     - 105, 465
   * - 3
     - ``hit_data[17]``
     - ``sg13g2_IOPadIn``
     - 105, 561
   * - 4
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 105, 658
   * - 5
     - ``hit_data[16]``
     - ``sg13g2_IOPadIn``
     - 105, 754
   * - 6
     - ``hit_data[15]``
     - ``sg13g2_IOPadIn``
     - 105, 851
   * - 7
     - ``hit_data[14]``
     - ``sg13g2_IOPadIn``
     - 105, 947
   * - 8
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 105, 1044
   * - 9
     - ``hit_data[13]``
     - ``sg13g2_IOPadIn``
     - 105, 1140
   * - 10
     - ``hit_data[12]``
     - ``sg13g2_IOPadIn``
     - 105, 1236
   * - 11
     - ``hit_data[11]``
     - ``sg13g2_IOPadIn``
     - 105, 1333
   * - 12
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 105, 1429
   * - 13
     - ``hit_data[10]``
     - ``sg13g2_IOPadIn``
     - 105, 1526
   * - 14
     - ``hit_data[9]``
     - ``sg13g2_IOPadIn``
     - 105, 1622
   * - 15
     - ``hit_valid``
     - ``sg13g2_IOPadIn``
     - 105, 1719
   * - 16
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 105, 1815
   * - 17
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - 105, 1912

Board timing
------------

The chip is signed off with the kit's ``sg13g2_buf_4`` (pin ``X``) as the
board's driver on every input and a load of 5 pF on every output
(``constraints/board.tcl``). The output pad's Liberty limit is 2.1 pF, so the
sign-off configuration lists the output pads with the board load as the
reason. The delay tables reach 15 pF and are used as they are. On release
1.2's layout an output pad takes 3.09 to 3.90 ns to drive 5 pF at the slow corner
and 1.07 to 1.60 ns at the fast one, and an input pad 0.11 to 1.01 ns from the pin to the
core side at the slow corner (release run, ``make port-delays``, with the
sign-off command's extraction and its 5% derate).

Every budget is given at the chip's pins and counts from the rising edge of
the named clock at its own pin. An input delay is the time after that edge at
which the board's signal has settled at the pin. A maximum output delay is the
time that the board needs the signal before the next rising edge, board
traces and the receiver's setup included. A minimum output delay of 0 means
that the chip holds each output until after the edge at its pin, and no more
hold than that is given to the receiver. Setup uncertainty is 0.25 ns and hold
uncertainty 0.05 ns on every clock, and cell and wire delays are derated by 5%
either way.

Functional modes (``func`` and ``bist``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Launched by
     - Captured by
     - Budget at the pin
   * - ``hit_data[17:0]``, ``hit_valid``
     - in
     - readout, ``hit_clk`` rising
     - chip, next ``hit_clk`` rising
     - input delay 0 to 4.5 ns
   * - ``hit_busy``
     - out
     - chip, ``hit_clk`` rising
     - readout, next ``hit_clk`` rising
     - output delay 4.0 ns maximum, 0 minimum
   * - ``seed_data[15:0]``, ``seed_valid``, ``trigger_accept``
     - out
     - chip, ``seed_div_clk`` rising
     - receiver, next ``seed_clk`` rising
     - output delay 6.0 ns of the 15 ns period (13.334 ns at 150 MHz),
       0 minimum
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - master
     - chip, ``spi_sclk`` rising
     - input delay 0 to 45 ns
   * - ``spi_miso``
     - out
     - chip, ``spi_sclk`` rising
     - master, next ``spi_sclk`` rising
     - output delay 45 ns maximum, 0 minimum
   * - ``rst_n``
     - in
     - asynchronous
     - 
     - 
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - 
     - held at 0

So the readout sees ``hit_busy`` settled by 6 ns after the ``hit_clk`` edge
at the chip, and the seed receiver sees the seed words settled 6 ns ahead of
the next ``seed_clk`` edge at the chip. On release 1.2's layout the seed
outputs change 1.28 to 3.13 ns after the forwarded clock's edge at the pins at the
slow corner and 0.28 to 1.27 ns after it at the fast one (release run, ``make
port-delays``). These take the earliest change against the latest clock and
the latest change against the earliest clock, as the sign-off command's hold
and setup checks do. With clock and data at one derate the window is
1.64 to 2.77 ns and 0.43 to 1.12 ns, which is how release 1.0's 1.7 to 2.7 and 0.4 to
1.1 ns were read. ``hit_busy`` changes 4.58 to 5.31 ns after ``hit_clk`` at the pins
at the slow corner.
Most of the lag is the register, the scan-out mux of each ``seed_data`` bit
and, on 10 of the 18 outputs, one to three delay cells that hold repair added
so that each output changes after the clock edge at its pin.

At the 150 MHz grade the seed receiver runs at 75 MHz. ``seed_clk`` is
forwarded at 13.334 ns, and the seed words must still be settled 6 ns ahead
of its next edge at the chip. The lag comes from cells and pads and not from
the period. With release 1.3's figures the words stay valid from the latest
change after one edge to the earliest change after the next, and the window
shrinks only by the 1.666 ns of the shorter period (run release-1.3, ``make
port-delays``):

.. list-table:: Seed data window at the pins, release 1.3's layout
   :header-rows: 1

   * - Corner
     - Data changes after ``seed_clk``
     - Settled before the next edge, 66.7 MHz
     - Settled before the next edge, 75 MHz
     - Held after the edge
   * - slow
     - 1.28 to 3.13 ns
     - 11.87 ns
     - 10.20 ns
     - 1.28 ns
   * - fast
     - 0.28 to 1.27 ns
     - 13.73 ns
     - 12.06 ns
     - 0.28 ns

Against the 6 ns that the receiver and its traces may take, that leaves
4.20 ns at the slow corner at 75 MHz, before uncertainty. The 150 MHz layout
is measured again with ``make port-delays``. The hit link and SPI keep their
clocks and budgets at both grades.

Test modes (``shift`` and ``capture``), with ``core_clk`` at 50 ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Budget at the pin
   * - ``hit_data[17:0]``, ``hit_valid``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``core_clk`` rising
     - input delay 0 to 10 ns
   * - ``hit_busy``, ``seed_data[15:0]``, ``seed_valid``,
       ``trigger_accept``, ``spi_miso``
     - out
     - ``core_clk`` rising
     - output delay 10 ns maximum, 0 minimum
   * - ``rst_n``
     - in
     - asynchronous
     - 
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - held for the whole mode

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, 133.3 MHz grade
     - Period, 150 MHz grade
     - Drives
     - In test mode
   * - ``core_clk``
     - pad, west side, southwest corner
     - 7.5 ns (133.3 MHz)
     - 6.667 ns (150 MHz)
     - everything but the link input, the SPI shift logic and the seed port
     - 50 ns, every flip-flop
   * - ``hit_clk``
     - pad, west side
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - link receiver and the FIFO write ports
     - replaced by ``core_clk``
   * - ``spi_sclk``
     - pad, north side, runs only in a frame
     - 100 ns (10 MHz)
     - 100 ns (10 MHz)
     - SPI shift logic
     - replaced by ``core_clk``
   * - ``seed_div_clk``
     - ``core_clk`` divided by 2 on chip
     - 15 ns (66.7 MHz)
     - 13.334 ns (75 MHz)
     - seed port registers
     - replaced by ``core_clk``
   * - ``seed_clk``
     - ``seed_div_clk`` forwarded through its output pad
     - 15 ns
     - 13.334 ns
     - the board's seed receiver
     - ``core_clk`` forwarded

The two grades are one die from one layout, tested at two speeds. A board
built for the 150 MHz grade drives ``core_clk`` at 6.667 ns and receives
seeds at 75 MHz, and nothing else at its pins changes: the link, SPI and
test clocks, every port budget and the supply are those of the 133.3 MHz
grade.

``core_clk``, ``hit_clk`` and ``spi_sclk`` are mutually asynchronous, so the
board needs no phase relation between them. Every crossing between them is a
two-flop synchronizer, held data qualified by a synchronized toggle, a reset
or static configuration. The constraints bound each crossing path by one core
period (7.5 ns, or 6.667 ns at 150 MHz) and check no hold across it.
``seed_div_clk`` and ``seed_clk`` are synchronous to ``core_clk``.
``spi_sclk`` is low between frames (SPI mode 0). Note that the SPI registers
sit in the core domain, so ``core_clk`` must run for any SPI access.

The routed ``core_clk`` tree reaches the registers 2.846 ns after the pad at
the slow corner, 1.904 ns at the typical and 1.355 ns at the fast one, with a
skew of 0.274, 0.199 and 0.159 ns (run gate-5, ``make clock-report``). The
figures are the same in every mode timed. 141 clock gates
(``sg13g2_slgcp_1``) stand in the tree, each at the middle of the register
group it clocks, and hold the clock off 7,392 of the 8,458 flip-flops while
their groups have nothing to load (specification, section "Clock gating").
The figures above are measured at the registers and SRAMs through the
gates. A gate is reached earlier than its registers by its own delay and the
subtree below it, and its enable keeps at least 2.465 ns of setup slack at
the slow corner (about 1.63 ns at 6.667 ns) and 0.354 ns of hold slack at the
fast one. The gates are internal: a board sees no change at any pin, and
every output is the same in every cycle as in release 1.0 for the bench's
input sequences.

The link domain has a shallow tree of its own below the link clock mux, with
a root buffer, three branch buffers and 19 leaf buffers, and the mux stands
at the middle of the receiver's registers. At the slow corner it clocks the
link registers 1.315 ns after the ``hit_clk`` edge at the pin on average.
The flip-flop that drives ``hit_busy`` hangs on the mux output behind one
delay buffer and is clocked at 0.960 ns, 0.356 ns ahead of that mean, where
sign-off allows a port register 0.5 ns. This port skew is 0.230 ns at the
typical corner and 0.160 ns at the fast one (run gate-5, sign-off clock
check).

With ``test_mode`` high, ``clock_mux`` cells put ``core_clk`` on the link,
SPI and seed domains, so ``hit_clk`` and ``spi_sclk`` reach nothing and
``seed_clk`` forwards ``core_clk``. The link's test clock comes from the
``core_clk`` pad through one delay cell, and the seed divider's flop, which
ends a scan chain, is clocked behind four buffers, so that every port
register of the test modes lies within 1.211 ns of their mean at the slow
corner (1.5 ns allowed). The clock gates take their test enable from
``scan_en``, so every gated clock runs during shift. In capture a gate
follows its enable. ``scan_en`` may change 0 to 10 ns after any rising edge
of the test clock, as every test input, and the ``capture`` mode times both
of its transitions at every ``SCE`` pin (Test timing, below).

The sign-off corners are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Core supply
     - Pad ring supply
     - Temperature
     - Modes timed
   * - ``slow_1p08V_125C``
     - 1.08 V
     - 3.0 V
     - 125 C
     - all four
   * - ``typ_1p20V_25C``
     - 1.20 V
     - 3.3 V
     - 25 C
     - ``func``
   * - ``fast_1p32V_m40C``
     - 1.32 V
     - 3.6 V
     - -40 C
     - all four

Resets and power-up
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum
   * - ``rst_n`` low
     - asynchronous, whole chip
     - through a two-flop ``reset_sync`` in the core and in the link domain,
       each free on the second rising edge of its clock after ``rst_n`` rises
     - 40 ns low (four ``hit_clk`` periods, and five ``core_clk`` periods at
       133.3 MHz or six at 150 MHz)
   * - ``spi_cs_n`` high
     - asynchronous, SPI bit counter and shift register only
     - at the fall of ``spi_cs_n``
     - 50 ns high between frames

The SPI request toggle, the held address and data and the acknowledge
synchronizer are cleared by ``rst_n`` directly, and not through a
synchronizer. This is why ``rst_n`` must be released while ``spi_cs_n`` is
high, with ``spi_sclk`` stopped. The two-flop synchronizers of the FIFO
pointers, the BIST-active level and the SPI request are cleared by the
synchronized reset of their own domain.
In test mode ``rst_n`` bypasses both reset synchronizers and reaches every
flip-flop directly, and the tester must release it with ``core_clk``
stopped.

While ``rst_n`` is low, ``hit_busy`` is high, ``seed_clk``, ``seed_data``,
``seed_valid`` and ``trigger_accept`` are low, and ``spi_miso`` is low as long
as ``spi_cs_n`` is high. A reset ends any transfer in progress: a hit word not
yet written to a FIFO is dropped and the readout must send the event again,
and an unfinished SPI frame does nothing.

The SRAMs power up with random contents, so after every release of the core
reset both views run one clear-only scan before any event is processed. It
takes 256 read cycles plus its pipeline, about 2 us, and STATUS bit 3
(``clearing``) is high while it runs. The power-up sequence is then:

1. Power the chip with ``rst_n`` low, ``spi_cs_n`` high, ``spi_sclk`` low and
   ``test_mode`` and ``scan_en`` low.
2. Start ``core_clk`` and ``hit_clk`` and hold ``rst_n`` low for at least
   40 ns.
3. Release ``rst_n``. ``hit_busy`` falls at the fourth rising edge of
   ``hit_clk`` after the release (the fifth if ``rst_n`` rises just before an
   edge), and a held word transfers at the next edge.
4. Wait for STATUS bit 3 to read 0, or send hits at once. Words sent during
   the clear-only scan wait in the FIFOs.
5. Change thresholds, ``MIN_OVERLAP``, the height tables or the strip masks
   over SPI only with the readout stopped and the chip idle (interface page,
   section "Requests that meet"). The strip masks are 0 after reset and must
   be written again (Strip masks).

The four-state power-up run on the final netlist starts every flip-flop and
SRAM unknown and holds ``rst_n`` low for 40 ns. No output was unknown after
reset, the clear-only scan was seen over 6.6 us after power-up (a time set by
the SPI polling), and ``ID`` read 0x5048 (release run, ``make xsim``).

The specification gives no order for bringing up VDD and IOVDD, and none was
simulated or checked.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - Entered by
   * - ``func``
     - 0
     - 0
     - 7.5 ns, or 6.667 ns at 150 MHz
     - the pins alone
   * - ``bist``
     - 0
     - 0
     - as ``func``
     - writing 1 to ``CONTROL`` bit 0 over SPI (see Memory BIST)
   * - ``shift``
     - 1
     - 1
     - 50 ns
     - the pins alone
   * - ``capture``
     - 1
     - 0
     - 50 ns
     - the pins alone, for the capture cycle

The board ties ``test_mode`` and ``scan_en`` low in normal use.
``test_mode`` is a static mode pin: the tester changes it only while
``rst_n`` is low and every clock is stopped. ``scan_en`` is a test input like
``hit_data``: high for the shift cycles and low for the capture cycles,
changed 0 to 10 ns after a rising edge of the test clock (Test timing,
below).

Scan chains
-----------

There are 16 chains. Chain ``i`` enters on ``hit_data[i]`` and leaves on
``seed_data[i]``. ``hit_data[17:16]`` and ``hit_valid`` carry no chain. Each
chain input passes an AND with ``test_mode`` and four delay cells before the
first flip-flop, and hold repair adds one to nine more cells on every chain.
A chain runs through gated and free registers alike: in shift every clock
gate is open, since its test enable is ``scan_en``.
Each chain output reaches its pad through a mux that selects the chain while
``test_mode`` is high, in shift and in capture alike. The chains are stitched
by location in horizontal bands, chain 0 in the southernmost band and chain 15
in the northernmost.
Release 2.1 adds its new flip-flops to the chains beside their nearest chain
flop, so some of its chains are longer than the table below gives, none over
560 flip-flops.

The lengths were counted along the ``SCD`` connections of the final netlist of
run gate-5, which holds 8,458 scan flip-flops, and are those of release 1.0.
The scan-shift run on the same netlist found every chain at that length and
with true polarity (run gate-5, ``make scan-sim``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flip-flops
   * - 0
     - ``hit_data[0]``
     - ``seed_data[0]``
     - 528
   * - 1
     - ``hit_data[1]``
     - ``seed_data[1]``
     - 529
   * - 2
     - ``hit_data[2]``
     - ``seed_data[2]``
     - 528
   * - 3
     - ``hit_data[3]``
     - ``seed_data[3]``
     - 529
   * - 4
     - ``hit_data[4]``
     - ``seed_data[4]``
     - 529
   * - 5
     - ``hit_data[5]``
     - ``seed_data[5]``
     - 528
   * - 6
     - ``hit_data[6]``
     - ``seed_data[6]``
     - 529
   * - 7
     - ``hit_data[7]``
     - ``seed_data[7]``
     - 529
   * - 8
     - ``hit_data[8]``
     - ``seed_data[8]``
     - 528
   * - 9
     - ``hit_data[9]``
     - ``seed_data[9]``
     - 529
   * - 10
     - ``hit_data[10]``
     - ``seed_data[10]``
     - 528
   * - 11
     - ``hit_data[11]``
     - ``seed_data[11]``
     - 529
   * - 12
     - ``hit_data[12]``
     - ``seed_data[12]``
     - 529
   * - 13
     - ``hit_data[13]``
     - ``seed_data[13]``
     - 528
   * - 14
     - ``hit_data[14]``
     - ``seed_data[14]``
     - 529
   * - 15
     - ``hit_data[15]``
     - ``seed_data[15]``
     - 529

Shift runs at a ``core_clk`` period of 50 ns. The tester changes the scan
inputs 0 to 10 ns after a rising edge at the pins, the flip-flops shift on the
rising edge, and the scan outputs change after it and are settled 10 ns before
the next one. A full load or unload therefore takes 529 cycles, 26.45 us. The
scan-shift run drives the inputs at the falling edge and samples the outputs
1 ns before the rising edge. In shift and capture every clocked path meets
setup with at least 23.9 ns to spare at the slow corner, and hold is met by
0.006 ns at the fast corner, on the ``hit_valid`` input. The tightest setup
figure of the test modes is the 10 ns bound on ``rst_n``, which reaches the
last register 2.115 ns inside it at the slow corner and 6.834 ns inside it at
the fast one (run scan-2).

Test timing
~~~~~~~~~~~

The tester times every test pin against the rising edge of ``core_clk`` at its
pin, at a 50 ns period (specification, Modes, Test timing). The tester's
clocks and budgets are the same at both grades: ``core_clk`` runs at 50 ns in
shift and capture, and only the functional tests, BIST among them, run at the
grade's core clock.

.. list-table::
   :header-rows: 1

   * - Pin
     - The tester
     - Margin (release 1.3, run scan-2)
   * - ``hit_data``, ``hit_valid``, ``spi_cs_n``, ``spi_mosi``
     - changes them 0 to 10 ns after a rising edge
     - hold +0.006 ns fast (``hit_valid``), setup over 23 ns
   * - ``scan_en``
     - changes it 0 to 10 ns after a rising edge: low after the last shift
       edge of a pattern, high after its last capture edge, with no idle
       period
     - scan flip-flop ``SCE`` hold +1.059 ns slow, +0.388 ns fast, setup
       +31.5 ns; clock gate ``SCE`` hold +4.540 and +1.699 ns, setup +28.3 ns
   * - outputs
     - strobes them at the next rising edge; they settle 10 ns before it
     - setup over 23 ns
   * - ``rst_n``
     - changes it only with the test clock stopped, at least 50 ns after the
       last rising edge and 50 ns before the next
     - reaches every flip-flop with a reset within 7.9 ns of the pin (slow;
       the bound is 10 ns)
   * - ``test_mode``
     - changes it only while ``rst_n`` is low and ``core_clk``, ``hit_clk``
       and ``spi_sclk`` are stopped low, at least 50 ns before ``rst_n``
       rises
     - static in timing

A test therefore starts with ``rst_n`` low and every clock stopped, sets
``test_mode``, releases ``rst_n``, waits a period and starts the test clock
(``make entry-sim`` runs this entry on the final netlist, checks both rules
and shifts every chain). Flip-flops without a reset in the RTL hold unknown
values until the chains are loaded.

Memory BIST
-----------

BIST runs March C- on all 12 SRAMs in parallel at the core clock, with
all-zero and all-one data (specification, section "Memory BIST"). It is run as
follows, with ``test_mode`` and ``scan_en`` low:

1. Stop the readout and let the chip go idle, with no event in flight.
2. Write 0x0001 to ``CONTROL`` (0x01).
3. Read ``STATUS`` (0x02) until ``bist_done`` is set. SPI is served as usual
   meanwhile, and a second ``bist_start`` is ignored.
4. Read ``bist_pass`` in ``STATUS`` and the fail mask in ``BIST_FAIL``
   (0x03). To test again, go back to step 2, with or without a reset. The
   new start clears ``bist_done`` and ``bist_pass``, and ``BIST_FAIL`` is
   loaded again when the run ends.
5. Reset the chip with ``rst_n`` before the readout sends again. BIST switches
   each FIFO's write port to the core clock, so the FIFO contents are lost.

While BIST runs, ``hit_busy`` is high, the vote generators do not read the
FIFOs, and ``seed_valid`` and ``trigger_accept`` stay low. When it ends, both
views run a clear-only scan.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``STATUS`` (0x02)
     - 0 ``bist_busy``
     - BIST running
   * - 
     - 1 ``bist_done``
     - BIST has ended
   * - 
     - 2 ``bist_pass``
     - no macro failed
   * - 
     - 3 ``clearing``
     - clear-only scan in progress
   * - ``BIST_FAIL`` (0x03)
     - 11:0
     - bit ``i`` set when macro ``i`` failed: 0 to 3 the X banks, 4 to 7
       the Y banks, 8 and 9 the X and Y FIFOs, 10 and 11 the X and Y peak
       lists

On release 2.2's final netlist ``bist_done`` was seen 23.0 us after the
start, at the seventh ``STATUS`` read, with ``STATUS`` 0x000e (done, pass and
the clear-only scan running) and ``BIST_FAIL`` 0x000, and the same again
after a second start with no reset between (``make bist-sim``, run
restart-eco-1).
The kit's SRAM models have no faults, so BIST fails only on a planted one. A
netlist with read bit 0 of the Y peak list forced to 1 gives ``STATUS`` 0x000a
and ``BIST_FAIL`` 0x800 (release run, ``make sim-fails``). The RTL-only bench
(``tb/run_internal.sh``) holds bit 5 of the read data of bank X0, FIFO X and
peak list Y at 1 and expects ``BIST_FAIL`` 0x901.

Strip masks
-----------

From release 2.1 software can mask up to two strips in each view. A strip that
turns noisy fires in nearly every event, votes the same line of bins each
time, and gives false seeds wherever that line crosses a real track. A masked
hit is still read from the FIFO and counted, but casts no vote (specification,
section "Voting").

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``STRIP_MASK_ENABLE`` (0x07)
     - 0
     - X entry 0 enabled
   * - 
     - 1
     - X entry 1 enabled
   * - 
     - 2
     - Y entry 0 enabled
   * - 
     - 3
     - Y entry 1 enabled
   * - ``STRIP_MASK_X0``, ``STRIP_MASK_X1`` (0x14, 0x15)
     - 15:0
     - X entries, ``{layer[4:0], strip[10:0]}``, the hit word's bits 15:0
   * - ``STRIP_MASK_Y0``, ``STRIP_MASK_Y1`` (0x16, 0x17)
     - 15:0
     - Y entries, in the same form

All five registers reset to 0 and read back as written. Bits 15:4 of
``STRIP_MASK_ENABLE`` read 0. An entry masks only hits of its own view, and
never an end-of-event word.

A noisy strip adds nearly one hit an event to its view, which software sees
as a rise of ``HIT_COUNT_X`` or ``HIT_COUNT_Y`` against ``EVENT_COUNT``. The
strip itself is found in the readout's own data or with an external monitor.
Masked hits are still counted, so the hit count does not fall once the strip
is masked. The masks are set between runs:

1. Stop the readout and let the chip go idle.
2. Write 0x000F to ``STRIP_MASK_ENABLE`` and read it back. A release 2.1 chip
   returns 0x000F and a release 2.0 chip 0. Then write 0 to it again, because
   an enabled entry of 0 masks layer 0, strip 0.
3. Write the entries. Layer 5, strip 1000 of view X, for example, is
   5 x 2048 + 1000 = 0x2BE8 in ``STRIP_MASK_X0``.
4. Set the enable bits of the entries in use, here 0x0001 in
   ``STRIP_MASK_ENABLE``.
5. Start the readout.

A strip is unmasked by clearing its enable bit, again between runs. ``rst_n``
clears every mask, the reset after BIST included, so software writes the
entries and the enables again after every ``rst_n``. ``spi_cs_n`` leaves them
alone.

Supply
------

.. list-table::
   :header-rows: 1

   * - Rail
     - Voltage
     - Pads
     - North
     - East
     - South
     - West
   * - ``VDD``
     - 1.2 V
     - 6
     - 2
     - 1
     - 2
     - 1
   * - ``VSS``
     - 
     - 6
     - 2
     - 1
     - 2
     - 1
   * - ``IOVDD``
     - 3.3 V
     - 4
     - 1
     - 1
     - 1
     - 1
   * - ``IOVSS``
     - 
     - 4
     - 1
     - 1
     - 1
     - 1

The core is fed from a 10 um ring on TopMetal1 and TopMetal2 with a strap
mesh on both layers. The pad ring carries the core supply in busses of its
own, inside every pad and filler cell. From release 1.2 those busses join the
core ring on all four sides: on the west and east sides as the pdn generator
drew it, and on the north and south sides through 30 um straps, ``VDD`` on
TopMetal2 into the outer ring and ``VSS`` on TopMetal1 into the inner ring
(Specification, Power, Supply feed). The static drop limit is 1.6% (19.2 mV)
at the virus power, fed only from the six pads of each core rail.

The power of every bench run was measured on the final netlist at the typical
corner with extracted parasitics, averaged over the run (run gate-5, the
layout of release 1.1, ``make power-table``). The clock gates cut it in every
workload; the targets are 40.0 mW for ``test=spi``, 80.0 mW for
``test=reference``, and the virus must stay the highest:

.. list-table::
   :header-rows: 1

   * - Workload
     - Length (us)
     - Total (mW)
     - Release 1.0 (mW)
     - Pads (mW)
     - SRAMs (mW)
   * - ``test=virus``
     - 604
     - 71.61
     - 106.53
     - 6.46
     - 29.02
   * - ``test=reference``
     - 1170
     - 66.22
     - 97.06
     - 5.47
     - 23.61
   * - ``test=random``
     - 413
     - 52.24
     - 86.80
     - 5.14
     - 15.92
   * - ``test=back_to_back``
     - 408
     - 36.09
     - 77.48
     - 4.82
     - 7.47
   * - ``test=directed``
     - 163
     - 28.16
     - 71.96
     - 5.68
     - 3.57
   * - ``test=no_conflict``
     - 178
     - 20.35
     - 69.89
     - 4.83
     - 0.86
   * - ``test=fifo_full``
     - 236
     - 20.27
     - 70.06
     - 6.34
     - 0.54
   * - ``test=bist``
     - 217
     - 19.51
     - 70.80
     - 4.95
     - 1.40
   * - ``test=pairing``
     - 186
     - 19.23
     - 69.56
     - 5.23
     - 0.52
   * - ``test=resets``
     - 1917
     - 17.54
     - 70.77
     - 4.94
     - 0.23
   * - ``test=spi``
     - 1712
     - 15.79
     - 69.48
     - 4.83
     - 0.09

The virus run checks its own definition over its traffic window, 10.2 to
544.0 us (specification, section "Power"). ``hit_busy`` was high at 0.563 of
the edges with a word offered, neither FIFO fell below 251 words, and every
bank voted in 0.652 to 0.653 of the core cycles, against thresholds of 0.50,
240 words and 0.60 (run gate-5b, bench check of the sign-off command, on the
RTL, which the gates leave equal at the ports).

The sign-off command's own figure for the virus workload is 71.51 mW at the
typical corner (release 1.0: 105.84 mW). On release 1.2's layout its static
drop at that power is 3.35 mV (0.28%) on ``VDD`` and 2.99 mV (0.25%) on
``VSS`` (release 1.1: 6.35 and 4.74 mV). With every load at 1.25 times its
power the rails solve to 4.19 and 3.74 mV, 17% and 16% of the 24 mV limit
(release run release-1.2, ``make ir-record``, recorded in
``runs/ir_signoff.rst`` until commit 0dcfee1). Release 2.0's figures are
under Sign-off state, and its record is ``runs/ir_signoff.rst``.

Without the pads' own power the core draws 65.0 mW, 54.2 mA a rail, which
is 9.0 mA a pad when the six pads share it evenly. Each supply pad's current
under the virus, from the sign-off command's drop solution (release run):

.. list-table::
   :header-rows: 1

   * - Pad
     - Side
     - Release 1.1 (mA)
     - Release 1.2 (mA)
     - Share of its rail
     - At 1.25 times (mA)
   * - ``u_pad_vdd_0``
     - west
     - 20.6
     - 10.90
     - 20.1%
     - 13.6
   * - ``u_pad_vdd_1``
     - south
     - 4.2
     - 4.91
     - 9.1%
     - 6.1
   * - ``u_pad_vdd_2``
     - south
     - 3.2
     - 5.14
     - 9.5%
     - 6.4
   * - ``u_pad_vdd_3``
     - east
     - 13.9
     - 10.79
     - 19.9%
     - 13.5
   * - ``u_pad_vdd_4``
     - north
     - 7.0
     - 10.87
     - 20.1%
     - 13.6
   * - ``u_pad_vdd_5``
     - north
     - 5.3
     - 11.55
     - 21.3%
     - 14.4
   * - ``u_pad_vss_0``
     - west
     - 26.9
     - 15.46
     - 28.5%
     - 19.3
   * - ``u_pad_vss_1``
     - south
     - 2.9
     - 10.05
     - 18.6%
     - 12.6
   * - ``u_pad_vss_2``
     - south
     - 0.5
     - 5.10
     - 9.4%
     - 6.4
   * - ``u_pad_vss_3``
     - east
     - 14.2
     - 5.23
     - 9.7%
     - 6.5
   * - ``u_pad_vss_4``
     - north
     - 2.0
     - 8.80
     - 16.3%
     - 11.0
   * - ``u_pad_vss_5``
     - north
     - 7.8
     - 9.52
     - 17.6%
     - 11.9

Every pad carries between 8.3% and 33.3% of its rail, the specification's
band of half to twice the even share. The weakest, ``u_pad_vdd_1`` and
``u_pad_vss_2``, keep about one point above it. At 1.25 times the virus
power the worst wire or via of ``VDD`` and ``VSS`` carries 0.35 of its limit,
which is half of the kit's maximum DC current (``make em-check``, release
run). The worst is a Metal1 rail in the core, and the TopMetal layers stay
under 0.13:

.. list-table:: Worst current against half the kit's limit, at 1.25 times the virus power
   :header-rows: 1

   * - Layer
     - ``VDD``
     - ``VSS``
   * - Metal1
     - 0.343 at (584, 756)
     - 0.349 at (441, 1206)
   * - Via1
     - 0.063 at (2322, 764)
     - 0.055 at (1567, 654)
   * - Metal2
     - 0.008 at (1777, 2156)
     - 0.008 at (123, 1429)
   * - Via2
     - 0.063 at (2322, 764)
     - 0.055 at (1567, 654)
   * - Metal3
     - 0.085 at (2341, 728)
     - 0.089 at (289, 1409)
   * - Via3
     - 0.063 at (2322, 764)
     - 0.055 at (1567, 654)
   * - Metal4
     - 0.098 at (2221, 863)
     - 0.111 at (1440, 374)
   * - Via4
     - 0.063 at (2322, 764)
     - 0.055 at (1567, 654)
   * - Metal5
     - 0.101 at (432, 928)
     - 0.195 at (1188, 360)
   * - TopVia1
     - 0.039 at (2223, 926)
     - 0.064 at (1440, 360)
   * - TopMetal1
     - 0.054 at (289, 717)
     - 0.087 at (312, 1430)
   * - TopVia2
     - 0.029 at (1330, 410)
     - 0.025 at (343, 1392)
   * - TopMetal2
     - 0.127 at (327, 914)
     - 0.039 at (348, 1392)

The kit gives no current rating for its supply pads and their bond wires, and
the current inside a pad cell, between its bond pad and its bus, is not in
the drop solution, so it is not checked. Neither are the contacts, which the
drop solution leaves out. No run has measured the current of
``IOVDD``.

This section's tables are from releases 1.1 to 1.3. The 150 MHz grade was
measured on the layouts of releases 2.0 to 2.2: release 2.2's power, drop,
pad shares and current density at both grades are under Sign-off state.

For the package's bonding, the worst drop of each rail at 1.25 times the
virus power with one supply pad left unbonded (``make pad-open``, release
run). It is reported, not a target:

.. list-table:: Worst drop with one supply pad open, at 1.25 times the virus power
   :header-rows: 1

   * - Rail
     - Open pad
     - Worst drop (mV)
     - Place (um)
     - Increase over all bonded (mV)
   * - ``VDD``
     - ``u_pad_vdd_0``
     - 4.63
     - (1490, 725)
     - +0.44
   * - ``VDD``
     - ``u_pad_vdd_1``
     - 4.30
     - (1490, 725)
     - +0.11
   * - ``VDD``
     - ``u_pad_vdd_2``
     - 4.34
     - (1516, 726)
     - +0.15
   * - ``VDD``
     - ``u_pad_vdd_3``
     - 4.98
     - (1981, 1013)
     - +0.79
   * - ``VDD``
     - ``u_pad_vdd_4``
     - 4.52
     - (1490, 725)
     - +0.32
   * - ``VDD``
     - ``u_pad_vdd_5``
     - 4.59
     - (1516, 726)
     - +0.40
   * - ``VSS``
     - ``u_pad_vss_0``
     - 5.00
     - (905, 1198)
     - +1.26
   * - ``VSS``
     - ``u_pad_vss_1``
     - 4.23
     - (1625, 767)
     - +0.49
   * - ``VSS``
     - ``u_pad_vss_2``
     - 3.81
     - (1625, 767)
     - +0.06
   * - ``VSS``
     - ``u_pad_vss_3``
     - 3.81
     - (1625, 767)
     - +0.07
   * - ``VSS``
     - ``u_pad_vss_4``
     - 3.98
     - (987, 1010)
     - +0.23
   * - ``VSS``
     - ``u_pad_vss_5``
     - 4.11
     - (1540, 1001)
     - +0.36

With all pads bonded the rails solve to 4.19 and 3.74 mV. The worst case
for each rail is the loss of a west or east pad, ``u_pad_vdd_3`` (4.98 mV)
and ``u_pad_vss_0`` (5.00 mV), a fifth of the 24 mV limit and below release
1.1's drop with every pad bonded. With one pad open the rest of its rail
share the current between 6.1 and 23.3 mA a pad.

Sign-off state
--------------

The chip is not signed off. Release 2.2's release run (commit e5dee6e, run
release-2.2) ran the sign-off command on the ECO's layout at both grades,
``signoff/partridge_restart.toml`` (133.3 MHz) and
``signoff/partridge_restart_150.toml`` (150 MHz). Each ended SIGNOFF OPEN with
29 checks passed and one item open, which stands in ``signoff/pending``.
Timing is the sign-off command's, with its own extraction of the layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 133.3 MHz
     - 150 MHz
   * - Setup, ``func`` and ``bist``
     - the core period, 0.25 ns uncertainty
     - +0.511 ns slow (``hit_busy`` output), +2.568 typical, +3.558 fast
     - +0.342 ns slow (FIFO X read data), +2.568 typical, +3.558 fast
   * - Hold, every mode
     - 0.05 ns uncertainty
     - +0.195 ns slow, +0.058 ns fast (bank X1 SRAM write data)
     - the same
   * - Setup, ``shift`` and ``capture``
     - 50 ns period, ``rst_n`` within 10 ns
     - +3.153 ns slow, +7.222 ns fast (the ``rst_n`` bound)
     - the same
   * - ``scan_en`` in ``capture``, every sink
     - 0 to 10 ns after the test clock at the pin
     - scan flip-flop ``SCE`` hold +0.845 ns slow, +0.334 ns fast; clock gate ``SCE`` +4.248 and +1.567 ns; setup at least +31.2 ns
     - the same
   * - Clock gate enables
     - the cell's arcs, every mode and corner
     - setup +2.251 ns, hold +0.370 ns (fast)
     - setup +1.418 ns, hold +0.370 ns (fast)
   * - Port skew of the link registers; of the test modes
     - 0.5 ns; 1.5 ns
     - 0.355 ns, 1.054 ns
     - the same
   * - ``core_clk`` insertion delay and skew, through the gates
     - 3.5 ns and 0.6 ns, every mode and corner
     - 2.582 ns and 0.363 ns, slow (``make clock-report``)
     - the same
   * - Static drop at the virus power, ``VDD`` and ``VSS``
     - 19.2 mV
     - 3.62 and 3.33 mV (4.53 and 4.17 mV at 1.25 times)
     - 4.02 and 3.70 mV (5.02 and 4.62 mV at 1.25 times)
   * - Share of each supply pad in its rail
     - 8.3% to 33.3%
     - VDD 9.3% to 21.1%, VSS 9.5% to 28.4%
     - VDD 9.3% to 21.1%, VSS 9.5% to 28.4%
   * - Current density at 1.25 times the virus
     - half the kit's DC limit
     - 0.427 of it at worst
     - 0.479 of it at worst
   * - Power, ``spi`` and ``reference``, virus the highest
     - 40.0 and 80.0 mW; 45.0 and 90.0 mW at 150 MHz
     - 16.59, 67.13 and 72.56 mW
     - 18.51, 74.86 and 79.68 mW
   * - DRC and LVS
     - no marker, every pin on its net
     - no marker, LVS 25 of 25
     - the same

The README lists what stays open. For the board and the tester: the routing
check's open item is the 48 signal ports, each a pin on the kit's bond pad,
whose opening is TopMetal2; the sign-off DRC does not count 857 ``Pad.fR``
markers where the kit's bond pad meets its I/O cell; ``rst_n`` in the test
modes is ruled, not timed (Test timing); and ``hit_busy`` keeps 0.511 ns of
setup within its 4.0 ns budget at either grade.

Hand-off views
--------------

``make views`` builds the views of the final layout into ``build/views/``,
and ``make signoff`` builds them once for each grade, into
``build/views/150`` and ``build/views/133``, each with the Liberty and SDC of
its core period and read back against its own sign-off figures. They are build products and are not
kept in the repository. A ``manifest.txt`` beside them names the commit and
the layout and holds their checksums.

The netlist, the SPEF and the ``func`` SDC are read back into the timer at
each corner, and the setup and hold slack of the read-back and of the timing
models must come within 10 ps of the sign-off figures. Every RTL port must
also be a LEF pin of the same direction. In release 2.0's release run the
read-back matched the sign-off figures to 0.0 ps at both grades and the
models came within 3.6 ps (150 MHz) and 3.5 ps (133.3 MHz). In the release
runs of releases 2.1 and 2.2, built for each ECO's layout, the read-back
matched to 0.0 ps and the models came within 3.6 ps (150 MHz) and 3.5 ps
(133.3 MHz).

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the whole die with pad ring, bond pads, seal ring and fill
   * - LEF
     - abstract of the die
   * - Liberty
     - timing model at the slow, typical and fast corners, mode ``func``
   * - Netlist
     - with and without the physical-only cells
   * - SPEF
     - one for each corner, the sign-off command's extraction
   * - SDC
     - one for each mode: ``func``, ``shift``, ``capture`` and ``bist``
