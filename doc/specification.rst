Butterwort-HDT specification
============================

Butterwort-HDT is the hit-density trigger chip of one calorimeter tower. It
receives the hit records of 32 front-end chips (2,048 pads over eight
layers) on two 16-bit ports, filters noisy pads, counts hits per time bin,
half-layer and threshold in SRAM, and for every 200 ns bin sends one 24-bit
trigger word with the tower sum over a sliding window and the layer where a
shower starts. The chip is built in IHP SG13G2 at 115 MHz as one flat level
with its pad ring, ten two-port 512x32 SRAM macros and about 32,000
standard cells.

The pins, the record and word layouts, the registers and everything else
that can be observed from outside are in ``interface.rst``. This page
describes how the chip does it, with the budgets that the implementation is
held to.

Data flow
---------

A hit record enters on a receive port, crosses into the core domain through
an asynchronous FIFO, is checked by the merge, counted in a noise memory,
and accumulated in the memory of its layer. At each bin boundary the window
engine closes one bin, reads it and the bin that leaves the window from
every layer memory, updates the window sums, and forms the trigger word.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Unit
     - Instances
     - Clock
     - Job
   * - ``rx_port``
     - 2
     - ``rx_clk``
     - Captures 16-bit beats with the frame line and pairs two beats into a
       record.
   * - ``rx_fifo``
     - 2
     - ``rx_clk`` to ``clk``
     - Asynchronous FIFO of 8 records with Gray pointers. Its write side
       raises the high-water flag at 3 records.
   * - ``rx_merge``
     - 1
     - ``clk``
     - Takes one record per cycle from the two FIFOs, checks the fields and
       the tag window, aligns the bin timer, counts drops and sends the
       close marker down the hit path.
   * - ``noise_bank``
     - 2
     - ``clk``
     - Per-pad 15-bit count and mask bit, two pads per word. Read-modify-
       write on every hit, and the rate-period scan.
   * - ``accum_bank``
     - ``LAYERS``
     - ``clk``
     - Command queue, read-modify-write of three 10-bit counts per hit,
       window reads and clears, occupancy flags, and the two half-layer
       window sums.
   * - ``window_engine``
     - 1
     - ``clk``
     - Bin timer, bin close, weighting, tower sum, shower start search and
       the trigger word.
   * - ``trigger_tx``
     - 1
     - ``clk``, ``clk_half``
     - Three beats per word at half the core clock, forwarded ``tx_clk``
       and ``tx_busy``.
   * - ``spi_slave``, ``reg_file``
     - 1 each
     - ``spi_sck``, ``clk``
     - SPI mode 0 slave and the register map, with a toggle handshake
       between the two domains.
   * - ``mbist_ctrl``, ``mbist_collar``
     - 1, 10
     - ``clk``
     - March C- of all ten macros in parallel through their BIST ports.
   * - ``clock_reset``
     - 1
     - all
     - Reset synchronizers, test clock muxes, the divider, and the
       unit-level clock gates.

The size parameter ``LAYERS`` (6 to 8, default 8) sets the number of
accumulation banks. The chip is built with ``LAYERS`` = 8, which gives the
ten macros of the plan.

Addressing
~~~~~~~~~~

The pad index ``{layer, chip, pad}`` has 11 bits. Bit 10 selects the noise
memory, bits 9 to 1 the word and bit 0 the half-word. A noise word holds
two pads: bits 15 and 31 are the masks, bits 14 to 0 and 30 to 16 the
counts.

The accumulation address is ``{half_layer, bin}`` with the half-layer bit
in front. An accumulation word holds the counts of thresholds 1, 2 and 3 in
bits 9 to 0, 19 to 10 and 29 to 20. Bits 31 and 30 are written 0.

Bank pipeline
-------------

Every bank, noise or accumulation, runs one command queue in order. Port A
of the macro reads and port B writes. A command is issued in cycle ``j``,
its read data is registered beside the macro pins at edge ``j + 1``, and
its write happens at edge ``j + 2``. In cycle ``j + 1`` the update stage
compares the command's address with the two writes still in flight, takes
the newest matching value, applies the command (increment the count that
the threshold selects, saturating at 1023; add to or subtract from the
window sums; write 0) and drives port B. A read that falls on the same edge
as a write to the same word is not issued, since the macro has no conflict
handling and the forwarded value replaces it.

.. list-table:: Bank commands
   :header-rows: 1

   * - Command
     - Port A
     - Port B
     - Effect
   * - hit
     - read
     - write
     - count + 1 (noise: 15-bit count, then mask test)
   * - window read
     - read
     -
     - add the word's counts to the half-layer's sums
   * - read and clear
     - read
     - write 0
     - subtract the word's counts from the half-layer's sums
   * - clear
     -
     - write 0
     - post-reset and restart sweep
   * - scan (noise only)
     - read
     - write
     - mask = count > limit, count = 0, both pads

The close marker travels in order with the hits, through the merge, both
noise queues and the dispatch. When it reaches an accumulation bank, the
bank queues the window commands of the closing bin and of the leaving bin
(closing bin - ``W``). Window commands follow every hit that was ahead of
the marker and may pass hits of later bins. The two reads of the closing
bin run only when that bin's occupancy flag is set, and the two
read-and-clears of the leaving bin only when that bin's own flag is set, so
an idle chip leaves its macros alone. The flags form a ring of 32 entries
indexed by bin bits 4 to 0. Because ``L + AHEAD + W`` is at most 30, no two
live bins share an entry.

Bin timer and window
--------------------

The bin timer and the window rules are given in ``interface.rst``. The core
clock is frequency-locked to the front-ends' bin clock at 23 cycles per bin,
so the timer needs no correction once aligned. Alignment takes the first
accepted record's own tag (design review R5), so the closing latency keeps
its full margin for late delivery. ``WINDOW`` takes effect only at a
restart (R4). A restart clears every accumulation word and occupancy flag,
so that no bin that was open under the old latency can leave the window
later without having been added (R4 and the restart case with a shorter
latency).

Trigger latency budget
----------------------

A bin's word must leave within 32 core cycles of its close, the last beat
included. The budget below is the longest case, one bank receiving every
hit with its queue full.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - close marker into the merge output
     - 1
   * - merge to the noise queues
     - 1
   * - noise pipeline and dispatch
     - 5
   * - hits ahead of the marker in the bank queue
     - 4
   * - four window commands issued
     - 4
   * - read, register and sum update of the last command
     - 3
   * - bank result to the window engine, weighting, sums, shower start
     - 4
   * - hand-over to ``trigger_tx`` and alignment to ``clk_half``
     - 2
   * - three beats at ``clk``/2
     - 6
   * - total
     - 30

The bench measures the latency in every run and reports the worst bin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - pin
     - 8.696 ns (40 ns in ``shift``)
     - all
   * - ``rx_clk``
     - pin, forwarded by the front-ends
     - 10 ns
     - ``func``, ``mbist``
   * - ``spi_sck``
     - pin
     - 100 ns
     - ``func``, ``mbist``
   * - ``clk_half``
     - ``clk`` divided by two
     - 17.392 ns
     - ``func``, ``mbist``
   * - ``tx_clk``
     - ``clk_half`` forwarded to its pin
     - 17.392 ns
     - ``func``, ``mbist``

``clk``, ``rx_clk`` and ``spi_sck`` are mutually asynchronous. The crossings
are the two receive FIFOs, the SPI handshake, the reset synchronizers and
the test pins. In ``shift`` mode ``test_mode`` selects ``clk`` for the
receive, SPI and half-rate domains (R6), so all eight chains shift at 40 ns.
The divider flop stays out of the chains.

Transmit data changes on the falling edge of ``tx_clk`` and is sampled by
the receiver on the rising edge, so the 7.0 ns output budget is met within
half a ``tx_clk`` period. MISO changes on the rising SCK edge one bit after
the edge that samples it (R8), which leaves 55 ns inside the chip against
the 45 ns budget.

The macro clock pins are driven from their own early branch, about 0.9 ns
ahead of the bank registers at the slow corner and 0.4 ns at the fast one
(R9). The read path gains that lead against a clock-to-output of 6.6 to
6.9 ns, and the lead covers the macro's address and data hold of up to
1.0 ns without delay cells in the pin fields.

Clock gating
~~~~~~~~~~~~

Clock gates form a tree. Unit-level gates sit near the root for the receive
ports, the ingest path (merge and noise), the accumulation banks together,
the window engine, the transmitter, the register file and the memory test.
Their enables come straight from a flop beside each gate, because a root
gate sees the clock before the leaf registers do. Bank-level gates sit below
them for each noise and accumulation bank, and register-group gates below
those. At least 90% of the flops are behind a gate. In ``shift`` mode
``scan_en`` opens every gate.

Resets
------

``rst_n`` is asserted asynchronously and released synchronously in each
domain by a two-flop synchronizer. In ``shift`` mode the synchronizers are
bypassed. The SPI shift register and bit counter are reset asynchronously
while ``spi_cs_n`` is high (R3), and ``rst_n`` reaches the SPI domain only
through the register file and the handshake.

After every core reset and every exit from ``mbist`` all ten macros are
cleared in parallel through port B in 512 cycles (R2). The receive ports
accept no record and ``tx_busy`` stays high until the sweep ends. The
minimum reset length and the ready time are in ``interface.rst``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Behaviour
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
     - normal operation
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - eight scan chains at 25 MHz, inputs on ``rx_a_data[7:0]``, outputs
       on ``tx_data[7:0]``
   * - ``mbist``
     - ``mbist_en`` 1
     - March C- on all ten macros at speed, ports closed

MEN and BIST_MEN of both ports are forced low while a reset is asserted or
``test_mode`` is high. BIST_EN holds its value in ``shift`` mode and changes
only with both enables low in the cycle before and after, as the macro
datasheet requires (R12).

Floorplan
---------

The floorplan, with its derivation from the first synthesis, is in
``floorplan.rst``. The pad list is in ``pads.rst``.

Power
-----

Full load is the bench's sustained run, with both ports at full rate and
hits spread over all layers. Idle is the clock running with no frames and
the SPI quiet. Partial load is one port at a quarter of its rate with hits
in two layers. Standard-cell power at idle must be at most 15% of full
load, and at partial load at most 40%. Every macro enable must be low in at
least 99% of idle cycles. A noise scan is skipped for a memory that took no
hit and holds no mask in that rate period. Static IR drop must stay within
2% per rail at 1.25 times full-load power, which is 1.6% at the workload's
power.
