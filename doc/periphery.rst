Butterwort-HDT periphery
========================

The periphery is the part of the chip that meets the pins and the clocks:
the clock and reset block, the receive ports and FIFOs, the trigger
transmitter, the SPI slave with the register file, and the memory test
controller. This chapter of the specification describes how these units
work and the timing that the rest of the chip can rely on. The pads are
listed in the pad ring document (Butterwort-HDT pad ring).

Clocks
------

``clock_reset`` builds every clock of the core from three pins. The core
clock ``clk`` passes through unchanged as ``clk_free``, which clocks the
block's own flops and the early branch of the macro clocks. The other
domain roots come from kit multiplexers (``sg13g2_mux2_2``) that select
``clk`` while ``test_mode`` is high, so that all eight scan chains shift on
one clock.

.. list-table::
   :header-rows: 1

   * - Root
     - ``test_mode`` low
     - ``test_mode`` high
     - Instance
   * - ``clk_rx_root``
     - ``rx_clk``
     - ``clk``
     - ``u_mux_rx``
   * - ``clk_spi``
     - ``spi_sck``
     - ``clk``
     - ``u_mux_spi``
   * - ``clk_half``
     - ``half_divider_reg``
     - ``clk``
     - ``u_mux_half``

``half_divider_reg`` toggles on every rising edge of ``clk`` and stays out
of the scan chains. It keeps running in shift mode, so ``tx_clk`` toggles
at 80 ns there. The ``tx_clk`` pad is driven by the inverted divider. The
transmit registers launch on the rising edge of ``clk_half``, which is the
falling edge of ``tx_clk``, so the data and ``tx_busy`` change on the
falling edge as the interface requires. For the constraints, ``clk_half`` is
a divide-by-two generated clock at the divider output and ``tx_clk`` is the
same clock inverted at its port.

Resets
------

``rst_n`` is asserted asynchronously in every domain and released
synchronously. While ``test_mode`` is high every domain reset follows the
pin directly, so the scan test controls them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released by
     - Clears
   * - ``rst_clk_n``
     - two flops on ``clk`` (``u_sync_rst_clk``)
     - every core unit, the read sides of the FIFOs, the SPI handshake
       registers
   * - ``rst_rx_n``
     - two flops on ``clk_rx_root`` (``u_sync_rst_rx``)
     - the receive ports, the write sides of the FIFOs, the ready
       synchronizer
   * - ``rst_half_n``
     - four flops on ``clk`` after ``rst_clk_n`` (``half_release_reg``)
     - the transmit registers on ``clk_half`` and the transmit gate enable
   * - frame reset
     - ``spi_cs_n`` falling
     - the SPI bit counter, the shift registers, the frame address and
       ``spi_miso``

The divider runs while ``rst_n`` is low, so ``clk_half`` keeps running and
the half-rate registers also take their reset on clock edges. It is held
only from the rising edge of ``rst_n`` until ``rst_clk_n`` is released, and
restarts from 0 on that edge. ``rst_half_n`` is released by a shift in the
``clk`` domain that starts on the same edge, so ``clk_half`` rises twice
more while ``rst_half_n`` is low and the release always falls on a falling
edge of ``clk_half``. You time it as an ordinary path from ``clk`` to
``clk_half`` with a full core cycle of recovery and removal margin.

``rst_n`` reaches the SPI domain only through the handshake reset, which is
``rst_clk_n`` (the ``rst_handshake_n`` port of ``spi_slave``). The
handshake flops on the SCK side take it asynchronously, which is safe
because SCK is idle when the chip leaves reset. A core reset does not touch
the frame logic, so a write frame that spans a reset still takes effect at
its 32nd edge. One core cycle after ``rst_clk_n`` rises, ``clock_reset``
raises ``spi_reset_window`` for one cycle, and ``spi_slave`` takes it on its
``reset_window`` port. During that cycle the frame reset is lifted and the
handshake reset is applied again. In silicon this changes nothing, because
the flops already hold their reset values and SCK is idle. It gives every
SCK-domain flop a falling reset edge after time zero, which a simulation
that starts from random state or with ``spi_cs_n`` high needs to reset
them. The window ends within five core cycles after ``rst_n`` rises.

The minimum reset length of 100 ns gives at least eleven ``clk`` and ten
``rx_clk`` edges. Every unit-level gate enable resets to one, and the
register-group gates in the register file open while their reset is low, so
the registers also see clock edges during reset. A two-state simulation
resets every register only if the synchronized reset nets fall: run ``clk``
and ``rx_clk`` with ``rst_n`` high for at least ten ``clk`` cycles before
the first reset. After ``rst_n``
rises, ``rst_clk_n`` follows within three core cycles, ``rst_rx_n`` within
three ``rx_clk`` cycles and ``rst_half_n`` four core cycles after
``rst_clk_n``.

``mem_block`` is high while ``rst_clk_n`` is low or ``test_mode`` is high.
Because ``rst_clk_n`` falls with the pin, the macro enables drop in the
same cycle that a reset starts.

Clock gates
-----------

Each unit-level gate (``u_gate_rx``, ``u_gate_ingest``, ``u_gate_accum``,
``u_gate_window``, ``u_gate_regs``, ``u_gate_mbist`` and ``u_gate_tx``) is
a kit ``sg13g2_slgcp_1`` cell behind the ``clock_gate`` wrapper. Its enable
comes straight from a flop beside it (``rx_enable_reg`` and so on) whose D
input is the unit's wake request. The receive enable flop runs on
``clk_rx_root``, the transmit one on ``clk_half`` and the others on
``clk_free``. A unit that raises its wake in cycle ``n`` gets clock edges
from ``n + 2`` on. ``scan_en`` opens every gate in shift mode. The ingest,
accumulation and window enable flops each take their own wake request. They
carry a keep attribute, because the flow places each one beside its gate by
name.

The periphery units keep their own register-group gates below the unit
gates, so they have a ``scan_en`` input for the gates' test pins.

.. list-table::
   :header-rows: 1

   * - Unit
     - Group gates
     - Enable
   * - ``rx_port``
     - first beat (16 flops)
     - a beat with the frame line high
   * - ``rx_fifo``
     - one per storage word (16 x 32 flops)
     - a write to that word
   * - ``trigger_tx``
     - held word (24 flops)
     - ``word_valid``
   * - ``reg_file``
     - configuration, each of the six counters, read data
     - a write, an event or a clear, a read, or reset

The register file takes two clocks: ``clk_free`` for its synchronizers, its
event delay and ``restart_pulse``, and ``gclk_regs`` for its registers. It
raises ``regs_wake`` for every event pulse and every handshake toggle, and
delays each of them by one cycle on ``clk_free`` before its registers use
them, which covers the enable flop's cycle. The six counter gates are open
during reset through a local flop on ``clk_free``, which keeps the reset
tree out of their enables and lets one more edge through after reset, on
which every counter loads 0 again. The read gate takes the reset net itself,
because that extra edge would toggle the read acknowledge. The memory test
controller wakes on ``mbist_en_sync`` and stays awake until it returns to
idle. The transmitter wakes on ``word_valid``, on a held word, while beats
are left and while ``busy`` differs from ``tx_busy``.

Receive ports and FIFOs
-----------------------

Each receive port registers ``frame`` and ``data`` in ``capture_frame`` and
``capture_data`` on the rising edge of ``rx_clk``, then pairs beats as the
interface specifies. ``rec_valid`` is formed from the capture registers and
the held first beat, so the FIFO writes a record on the ``rx_clk`` edge
after the edge that captured its second beat. Records are dropped while the
synchronized ``core_ready`` is low.

The FIFO holds sixteen 32-bit records in flops written on the write clock.
The pointers are five-bit Gray codes that cross through ``sync_2ff``. The
read side shows the head record while ``rd_valid`` is high, and the data
mux is qualified by the synchronized write pointer, so a word is always
written at least two read clocks before it can be selected.
``wr_overflow_toggle`` toggles once for every record that arrives while the
write side sees the FIFO full. The depth and the mark are parameters
(``DEPTH``, a power of two, and ``HIGH_MARK``), set to 16 and 8.

The write pointer, its Gray copy and the overflow toggle sit behind a clock
gate that opens in a cycle with a record, and the read pointer and its Gray
copy behind one that opens on a pop, since both clocks run at idle. The
synchronizers and ``rd_high``, which also follows the write pointer, stay on
the clocks themselves. Each side has a local flop that opens its gate on
the first edge after reset, so that a simulation whose reset net starts low
still resets the pointers.

The high-water flag ``rd_high`` is registered on the read side from the
count after the current pop. The read side sees its own pops at once and the
writes late, so its count is never above the true one. A write-side count
would keep each record until its pop had crossed back, which at full rate
holds two to four records that the merge has already taken, and would raise
``tx_busy`` with the FIFO nearly empty (design review F1).

The crossing takes a record from the ``rx_clk`` edge that samples its second
beat at the pins (``r0``) to ``rd_valid`` in 18.7 to 27.4 ns: 10 ns to the
write, up to one core cycle of phase, and the two synchronizer flops. A
first synchronizer flop that resolves late adds one core cycle. The merge
then registers the head before it uses it, as the datapath chapter
describes.

Flow control
------------

``tx_busy`` must rise early enough that a sender which follows the
interface rule never overflows a FIFO of 16 records. The worst case has no
record leaving the FIFO and records arriving back to back (one every 20 ns).
Time is counted from the ``rx_clk`` edge that writes the 8th record.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case (ns)
     - Total (ns)
   * - write pointer through the two-flop synchronizer, with one cycle of
       phase and one late-resolving cycle
     - 26.1
     - 26.1
   * - ``rd_high`` registered from the read-side count
     - 8.7
     - 34.8
   * - transmit enable flop on the next ``clk_half`` edge, then the gated
       edge that loads ``tx_busy``
     - 34.8
     - 69.6
   * - output pad into 8 pF (estimate, not characterised here)
     - 4.0
     - 73.6
   * - sender samples on the next rising ``tx_clk``, counted as a full
       ``tx_clk`` period
     - 17.4
     - 91.0

When the 8th record is written, the first beat of the 9th is already on the
pins, and records 10 to 13 start 20, 40, 60 and 80 ns later. All of them
start before 91.0 ns and complete, so the FIFO holds at most 13 records and
three words of storage are spare. A 14th record would start at 100 ns. The
busy signal reaches ``trigger_tx`` without a register after ``rd_high``,
since one more register would use most of the 9 ns margin.

Trigger transmitter
-------------------

``trigger_tx`` holds one word in the ``clk`` domain. ``word_valid`` loads
it and toggles ``pending_toggle``. The ``clk_half`` side takes the word when
``pending_toggle`` differs from its own ``taken_toggle`` and no beats are
left, then sends the three beats most significant first on consecutive
``clk_half`` edges and returns ``tx_data`` to 0x00. Because ``clk_half`` is
derived from ``clk``, the hand-over registers are read directly and timed
as a ``clk`` path of one core cycle. A word given while another is still
being sent waits in the holding register, and words are at least 23 cycles
apart, so one register is enough.

The last beat leaves on the falling ``tx_clk`` edge six or seven core cycles
after the ``clk`` edge that registers ``word_valid``, including the
half-rate edges that open the transmit gate. ``tx_busy`` follows ``busy``
within four core cycles. ``tx_busy`` is set asynchronously by
``rst_half_n``, so it rises as soon as ``rst_n`` falls.

SPI slave and register file
---------------------------

The SPI slave counts rising SCK edges in a six-bit counter and shifts
``spi_mosi`` into a 15-bit register. On the 8th edge it stores the command
bit and the address. For a read it toggles ``read_toggle``. The register
file synchronizes the toggle into ``clk``, latches the addressed register in
``read_data`` and toggles ``read_ack_toggle``. The acknowledge crosses back
through ``sync_2ff`` on SCK edges 9 and 10, and on the 16th edge the slave
loads ``read_data`` into its output register only if the acknowledge
matches the request. A late acknowledge returns 0 rather than a changing
value. ``spi_miso`` is the top bit of that register, changes on the rising
edge and is forced low while ``spi_cs_n`` is high.

On the 32nd edge of a write frame the slave stores ``write_address`` and
``write_data`` and toggles ``write_toggle``. Both registers then stay
unchanged until the 32nd edge of the next write frame, well after the
register file has used them. A frame that ends before its 32nd edge leaves
no write behind, and an aborted read has no side effect.

.. list-table:: Handshake timing
   :header-rows: 1

   * - Access
     - Bound
     - Worst case
     - Measured
   * - read, 8th edge to ``read_data`` registered
     - 10 cycles
     - 5 cycles
     - 3 cycles
   * - write, 32nd edge to the register written
     - 12 cycles
     - 5 cycles
     - 3 cycles

The worst case counts one cycle of phase, the two synchronizer flops, a
late-resolving first flop and the one-cycle event delay. The counters
increment on the same delayed events as the write, so a clear and an event
in the same core cycle leave the counter at 0. ``DROP_OVERFLOW`` adds 2
when both receive ports overflow in one cycle. ``WINDOW.latency`` and
``RATE_PERIOD`` are stored and read back as written, and only their outputs
map 0 to 1.

Memory test controller
----------------------

``mbist_ctrl`` runs March C- over the 512 words of all ten macros at once:
write 0 upward, then read 0 and write 1 upward, read 1 and write 0 upward,
read 0 and write 1 downward, read 1 and write 0 downward, and read 0. Every
read goes to port A and carries the expected value on ``bist_data`` with
``bist_compare`` set, and every write goes to port B. The data backgrounds
are all zeros and all ones. One operation is issued per cycle, which makes
5,120 operations.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - ``mbist_en`` synchronizer and gate wake
     - 4 to 5
   * - ``mbist_active`` raised, datapath drains
     - 17
   * - ``bist_enable`` raised, two quiet cycles and ``bist_clear``
     - 3
   * - March C-
     - 5,120
   * - compares finish in the collars, then the result is taken
     - 9
   * - total from ``mbist_en`` to ``mbist_done`` (measured)
     - 5,153

Each collar registers ``A_DOUT`` and the expected data and compares them in
the next cycle, because the read data arrives too late in the cycle for a
32-bit compare. A failing read therefore sets the collar's ``fail`` flag on
the fourth edge after its bus word leaves the controller, and the result is
taken on the ninth edge after the last one.

``bist_enable`` changes only in a bus word without an operation, and the
words before and after it carry none either, so the BIST_EN rule of the
macro datasheet holds at the pins after the collars' single register stage.
The datapath sees ``mbist_active`` 16 cycles before ``bist_enable`` rises,
which gives its pipelines time to stop touching the macros. When
``mbist_en`` falls, the controller stops issuing operations, lowers
``bist_enable`` after one quiet word, waits four more cycles and then
pulses ``mbist_exit_pulse`` with ``mbist_active`` still high. The datapath
starts its sweep only after that pulse.

``mbist_en`` falling before the test ends takes the same exit with
``mbist_done`` low. ``mbist_done``, ``mbist_fail`` and ``mbist_result`` keep
their values after the exit until the next test starts, which clears them,
or until a core reset. If ``mbist_en`` is still high when a core reset ends,
the test starts again. A reset during the test clears the controller at
once, and ``mem_block`` forces every macro enable low while the reset lasts.
An operation issued in the cycle before an asynchronous reset cannot be
withdrawn, which the SRAM clear after the reset covers.

Unit tests
----------

``tests/unit/run_periphery.sh`` builds each testbench with Verilator and
runs it from zeros and from two random starts, then runs it in Icarus with
four states. It uses the kit cell models and needs ``PDK_ROOT``. Set
``BUILD_DIR`` for the build folder and ``THREADS`` for the Verilator build.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Covers
   * - ``rx_port_tb``
     - pairing rules, records dropped while the core is not ready, 5,000
       random beats
   * - ``rx_fifo_tb``
     - unrelated clocks with a drifting read period, full FIFO, overflow
       toggles, ``rd_high`` against the true count, drain and bursts
   * - ``spi_regs_tb``
     - a read frame as ``rst_n`` rises, every reset value, writes and
       read-back, restart pulse, aborted reads and writes, status inputs,
       read window, read and write latency, counters with clear and
       saturation, a reset in mid-frame
   * - ``mbist_ctrl_tb``
     - the whole March C- sequence against a reference, the BIST_EN rule at
       the macro pins, stuck bits in two macros, ``mbist_en`` falling during
       the test, a reset during the test
   * - ``mbist_collar_tb``
     - clean read-back, a stuck bit among back-to-back reads, the edge on
       which ``fail`` rises against the controller's drain, clear, reads
       without a compare, ``BIST_EN`` held in test mode
   * - ``trigger_tx_tb``
     - forty words on both phases of ``clk_half``, idle beats, data changes
       only on the falling ``tx_clk`` edge, word and busy latency, the gate
       closing when idle

Every run passes.
