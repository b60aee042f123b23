partridge interface
===================

This page gives what is seen at the chip's pins and registers: the ports, the
three interfaces with their timing, and the outcome wherever two requests can
meet on one address or resource. The formats of the hit word, the seed words,
the SPI frame and the register map are in the specification (sections "Hit
word and events", "Seed port", "SPI and registers" and "Throughput counters"),
and are not repeated here.

Ports
-----

Every signal port has its own pad: inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. The board is taken as a 5 pF load on every output, and
every input is taken as driven by a kit ``sg13g2_buf_4`` cell.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Budget at the pin
     - Side
   * - ``core_clk``
     - in
     - 
     - 7.5 ns period
     - southwest corner
   * - ``rst_n``
     - in
     - asynchronous
     - low for 40 ns at least
     - west
   * - ``hit_clk``
     - in
     - 
     - 10 ns period
     - west
   * - ``hit_data[17:0]``, ``hit_valid``
     - in
     - ``hit_clk`` rising
     - input delay 0 to 4.5 ns
     - west and south
   * - ``hit_busy``
     - out
     - ``hit_clk`` rising
     - output delay 4.0 ns, hold 0
     - south
   * - ``seed_clk``
     - out
     - forwarded
     - 15 ns period
     - east
   * - ``seed_data[15:0]``, ``seed_valid``, ``trigger_accept``
     - out
     - ``seed_clk`` rising
     - output delay 6.0 ns of 15, hold 0
     - east and north
   * - ``spi_sclk``
     - in
     - 
     - 100 ns period, only in a frame
     - north
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk`` rising
     - input delay 0 to 45 ns
     - north
   * - ``spi_miso``
     - out
     - ``spi_sclk`` rising
     - output delay 45 ns, hold 0
     - north
   * - ``test_mode``, ``scan_en``
     - in
     - static in each mode
     - 
     - north
   * - 6 ``VDD``, 6 ``VSS``
     - supply
     - 
     - core, 1.2 V
     - all four sides
   * - 4 ``IOVDD``, 4 ``IOVSS``
     - supply
     - 
     - pad ring, 3.3 V
     - all four sides

Hit link
--------

The readout drives ``hit_data`` and ``hit_valid`` from the rising edge of
``hit_clk``. A word transfers at a rising edge at which ``hit_valid`` is high
and ``hit_busy`` is low. A word offered while ``hit_busy`` is high is refused,
and the readout holds it until an edge with ``hit_busy`` low. ``hit_busy`` is
high while ``rst_n`` is low, until the link domain has left reset, while BIST
runs, and while either FIFO is within ``BUSY_MARGIN`` entries of full. After
``rst_n`` rises, ``hit_busy`` falls at the fourth rising edge of ``hit_clk``
(the fifth if ``rst_n`` rises just before an edge), because the link reset
takes two edges and the FIFO's free count one more. A held word transfers at
the next edge.

For example, with ``hit_busy`` low at edge k and high at edge k + 1, the word
offered at edge k transfers and the word offered at edge k + 1 does not.

Seed port
---------

The seed port registers launch on the rising edge of ``seed_clk``'s source,
and the receiver samples on the next rising edge of ``seed_clk``. A seed is two
words on consecutive cycles with ``seed_valid`` high. ``seed_valid`` low means
no word. After reset the first word with ``seed_valid`` high is word 0 of a
seed.

SPI
---

Mode 0: ``spi_sclk`` is low between frames, ``spi_mosi`` is sampled on the
rising edge, and ``spi_miso`` changes after the rising edge, so the master
samples it on the next rising edge. ``spi_cs_n`` must be high for at least
50 ns between frames. ``spi_miso`` is low while ``spi_cs_n`` is high.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Several votes to one accumulator cell, in any cycles of one event
     - All are counted, in any order, since votes commute. The count
       saturates at 63.
   * - An SPI write of a counter in the core cycle in which the counter
       increments
     - The written value is kept and the increment is lost.
   * - An SPI read of a counter while it increments
     - The value of the core cycle in which the request was taken.
   * - A read of ``VOTE_CYCLES_*_LO`` then ``_HI``
     - The high half is the one copied by the read of the low half, so the
       pair is consistent.
   * - An SPI write of a height, threshold, overlap or strip mask register
       while events are in flight
     - Takes effect from the next core cycle. Which in-flight votes, scans or
       pairings see the old value is free, so software changes them only
       with the readout stopped and the chip idle.
   * - A strip mask write in the core cycle in which a hit of that view is
       issued
     - The hit is matched against the old value, because the mask flop
       changes at the end of that cycle and the lanes register the match at
       the same edge.
   * - A hit that matches both enabled entries of its view
     - Masked once, as for one match.
   * - An X hit whose bits 15:0 equal an enabled Y entry, or a Y hit that
       equals an enabled X entry
     - Not masked. The masks are per view.
   * - An end-of-event word whose bits 15:0 equal an enabled entry
     - Never masked. The lane's marker path ignores ``first_masked``.
   * - SPI access during BIST
     - Served as usual. A ``bist_start`` while BIST runs is ignored.
   * - A ``bist_start`` after BIST has ended, with no ``rst_n`` between
     - BIST runs again and reports its own result. ``bist_done`` and
       ``bist_pass`` clear at the start, and ``BIST_FAIL`` is loaded at the
       end.
   * - A scan ready to start while pairing still reads the peak lists
     - The scan waits until pairing has released both lists.
   * - A hit word offered in the cycle that ``hit_busy`` rises
     - Transfers, because ``hit_busy`` was low at that edge.
   * - ``rst_n`` during a hit word transfer
     - A word not yet written to a FIFO is dropped. The readout must send the
       event again.
   * - ``rst_n`` during an SPI frame
     - The frame does nothing.
   * - ``spi_cs_n`` during an SPI frame
     - A write does nothing. A read whose address is complete has been
       taken, so a cut read of ``VOTE_CYCLES_*_LO`` still copies the high
       half into the shadow.
   * - ``rst_n`` while seeds are being sent
     - The seed port goes low at once. A seed may be cut after word 0.
