Butterwort-HDT interface
========================

Butterwort-HDT is seen from outside through four groups of pins: two receive
ports that carry hit records from the front-end chips, a trigger port that
carries one word per closed time bin, an SPI slave for the registers, and the
clock, reset and test pins. This page gives everything that a user or a
testbench can observe at those pins. How the chip does it is described in
the specification (Butterwort-HDT specification).

All core timing is counted in cycles of ``clk`` (115 MHz, 8.696 ns). A time
bin is 23 core cycles (200 ns). The core clock must be frequency-locked to
the front-ends' bin clock at exactly 23 core cycles per bin.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 115 MHz.
   * - ``rst_n``
     - in
     -
     - Chip reset, active low, asynchronous assertion.
   * - ``rx_clk``
     - in
     -
     - Forwarded receive clock, 100 MHz, shared by ports A and B.
   * - ``rx_a_frame``, ``rx_a_data[15:0]``
     - in
     - ``rx_clk`` rise
     - Receive port A. In shift mode ``rx_a_data[7:0]`` are scan inputs 0 to 7.
   * - ``rx_b_frame``, ``rx_b_data[15:0]``
     - in
     - ``rx_clk`` rise
     - Receive port B.
   * - ``tx_clk``
     - out
     -
     - Forwarded transmit clock, ``clk``/2 (57.5 MHz).
   * - ``tx_data[7:0]``
     - out
     - ``tx_clk`` fall
     - Trigger beats. In shift mode they are scan outputs 0 to 7.
   * - ``tx_busy``
     - out
     - ``tx_clk`` fall
     - Flow control to the front-end senders.
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     -
     - SPI slave, mode 0, at most 10 MHz.
   * - ``spi_miso``
     - out
     - ``spi_sck`` rise
     - SPI read data. Driven low while ``spi_cs_n`` is high.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Low in functional use.
   * - ``test_mode``
     - in
     -
     - Scan test mode. Low in functional use.
   * - ``mbist_en``
     - in
     -
     - Memory test request. Low in functional use.

Receive ports
-------------

Each port carries 16-bit beats on the rising edge of ``rx_clk``. A record is
two beats. The frame line is high on the first beat and low on the second.
Data and frame change between 1.0 ns and 4.0 ns after a rising edge of
``rx_clk`` at the pins and are sampled on the next rising edge, so they are
valid from 6.0 ns before to 1.0 ns after the sampling edge.

.. list-table:: Pairing of beats
   :header-rows: 1

   * - Beat seen
     - Frame
     - Action
   * - no record started
     - 1
     - The beat is kept as the first beat.
   * - no record started
     - 0
     - The beat is discarded.
   * - first beat held
     - 0
     - The beat completes the record.
   * - first beat held
     - 1
     - The held beat is discarded and this beat is kept as a new first beat.

A port with its frame line low carries no records, whatever its data lines
show. The two ports are independent and may start records on any edge.

Record layout
~~~~~~~~~~~~~

The first beat is record bits 31 to 16 and the second is bits 15 to 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - ``layer``
     - Layer, 0 to ``LAYERS`` - 1.
   * - 28:27
     - ``chip``
     - Front-end chip within the layer, 0 to 3. Bit 28 is the half-layer.
   * - 26:21
     - ``pad``
     - Pad within the chip, 0 to 63.
   * - 20:19
     - ``threshold``
     - Threshold code. 1, 2 and 3 are the three thresholds, and 0 is not a hit.
   * - 18:16
     - reserved
     - Must be 0.
   * - 15:8
     - ``tag``
     - Time bin of the hit, modulo 256.
   * - 7:0
     - reserved
     - Must be 0.

The pad index is ``{layer, chip, pad}`` (11 bits). The half-layer index is
``{layer, chip[1]}`` (0 to 15).

Record checks
~~~~~~~~~~~~~

Every record that reaches the core is checked in this order, and the first
rule that applies decides its fate.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Counter
   * - a reserved bit set, threshold code 0, or ``layer`` >= ``LAYERS``
     - dropped
     - ``DROP_MALFORMED``
   * - bin timer not aligned
     - aligns the timer (below), then accepted
     -
   * - ``tag`` at or behind the last closed bin
     - dropped
     - ``DROP_LATE``
   * - ``tag`` more than ``AHEAD`` bins after the current bin
     - dropped
     - ``DROP_EARLY``
   * - pad masked by the noise filter and ``MASK_EN`` set
     - dropped after its count is updated
     - ``DROP_MASKED``
   * - otherwise
     - accumulated
     - ``RECORDS``

"At or behind" and "after" are taken on the signed 8-bit difference
``(tag - bin) mod 256`` in the range -128 to 127. With current bin ``B`` and
closing latency ``L``, the accepted tags are ``B - L + 1`` to ``B + AHEAD``.
Every record that passes the tag window is counted in the noise filter,
masked or not, and the aligning record is judged by the mask like any other.

A record shows in its counter within 14 core cycles after the ``rx_clk``
edge that samples its second beat, unless a layer receives more than 19 hits
per bin. Then a record of any layer can wait in the FIFOs and the merge
behind that layer's records for their bank credits (see Flow control). It is
judged when it leaves the merge, against the bin that is current then, and
shows in its counter within 70 core cycles after that edge.

Flow control
~~~~~~~~~~~~

``tx_busy`` is high while either receive FIFO holds 8 or more of its 16
records and while ``STATUS.ready`` is low, and it follows both within 4 core
cycles. ``STATUS.ready`` is low from a core reset, a restart or the start of
the memory test until the SRAM clear that follows has ended, so ``tx_busy``
then stays high for at least 512 core cycles after ``rst_n`` rises, after a
restart takes effect and after ``mbist_en`` falls. At a core reset
``tx_busy`` rises asynchronously as soon as ``rst_n`` falls. A simulation
that starts with ``rst_n`` already low sees it high from the 4th rising
``clk`` edge at the latest. While ``test_mode`` is high the transmit pins
belong to the scan test, and ``tx_busy`` carries scan data while
``scan_en`` is high.

A sender samples ``tx_busy`` on each rising edge of ``tx_clk``. After it
samples ``tx_busy`` high it completes the record that it has started and
starts no new one until it samples ``tx_busy`` low. A sender that keeps to
this rule loses no record. Records that arrive while the core is not ready
(``STATUS.ready`` low) are discarded without a count, and none of them is
counted in ``DROP_OVERFLOW`` either. A record that arrives at a full FIFO
while the core is ready is discarded and counted in ``DROP_OVERFLOW``.

At full rate both ports together deliver 20 records per bin, and the core
takes one record per core cycle, so with hits spread over the layers
``tx_busy`` stays low. Each accumulation bank absorbs 19 hits per bin, so
``tx_busy`` rises when one layer receives more than 19 hits per bin.

Bin timer
---------

The bin timer holds the current bin ``B`` (8 bits) and a count of 23 core
cycles. After a core reset, a window restart or the end of the memory test
the timer is not aligned, no bin closes and no trigger word is sent until
it aligns again.

The first record that passes the malformed check aligns the timer: ``B`` is
loaded with the record's own tag and the 23-cycle count starts at 0 in that
cycle. That record is accepted. At each later boundary, 23 cycles apart,
``B`` advances by one and bin ``B - L`` (the new ``B``) closes. The first bin
to close after alignment is therefore ``tag0 - L + 1``, one bin time after
alignment, and a hit of bin ``b`` is accepted until ``L`` boundaries after
``b`` became current. ``L`` is the closing latency (``WINDOW.latency``).

The aligning edge is the 6th or 7th rising ``clk`` edge after the ``rx_clk``
edge that samples the aligning record's second beat at the pins (44.8 to
53.5 ns later, depending on the phase between the two clocks). It comes one
edge later when a synchronizer flop resolves late. It comes one edge earlier
whenever the merge is already awake as the record reaches it: while a noise
scan runs, in the last few cycles of a rate period while ``CTRL.scan_en`` is
set, and within a few cycles after an earlier record, a malformed one
included.

Bin ``tag0 - L + k`` closes at the aligning edge plus ``23 * k`` core
cycles, for ``k`` = 1, 2 and so on. The trigger latency of a bin is counted
from its closing edge to the falling ``tx_clk`` edge that launches the last
beat of its word. If your testbench takes the 6th edge as the aligning
edge, it overstates the latency by at most one cycle.

A later record is judged against the bin that is current in the cycle
after the edge that would have aligned the timer on it, as given above, so
it is judged one edge sooner while the merge is awake. The merge is asleep
for most of a bin without traffic, and also in the last cycles before a
boundary while every bin of every layer is empty, from the leaving bin of
the coming close to the newest bin that a tag can reach. A
record that arrives within a few core cycles of a boundary can therefore be
judged against either bin.

Window and shower start
-----------------------

For each closed bin ``c`` and each half-layer ``h`` the chip keeps three
window sums, one per threshold ``t``:

``S[h][t] = sum of count[h][b][t] for b = c - W + 1 .. c``

where ``count[h][b][t]`` is the number of accumulated hits of threshold ``t``
in half-layer ``h`` and bin ``b``, saturated at 1023, and ``W`` is the window
length (1 to 8). Bins that were never accumulated (before alignment) count 0.

The weighted half-layer sum is ``E[h] = w1*S[h][1] + w2*S[h][2] + w3*S[h][3]``
with the weights of register ``WEIGHTS``. The layer sum is
``E[2l] + E[2l+1]``. The tower sum is the sum of all layer sums. The shower
start is the lowest layer ``l`` (0 to ``LAYERS`` - 2) for which both layer
sums ``l`` and ``l + 1`` are greater than ``SHOWER_THRESHOLD``.

The layer sums are compared without saturation. ``WEIGHTS`` and
``SHOWER_THRESHOLD`` apply from the first bin that closes after the write
has taken effect. The word of a bin that closed less than 20 core cycles
before the write took effect may use either the old or the new value.

The count saturation at 1023 cannot be reached through the pins. A bin
accepts hits while ``L + AHEAD`` bins pass (22 at most), and the chip takes
at most one record per core cycle, so one word receives at most 506 hits.
The tower sum, with one record per core cycle over at most 30 bins at
weight 15, stays at or below 10,350 and never reaches its saturation at 65535.

Noise filter
------------

Each pad has a 15-bit count, saturating at 32767, and a mask bit. Rate
periods are counted in steps of 1024 core cycles from the end of a core
reset, and neither a restart nor the memory test moves them. A period ends
at the first step at which it has lasted at least ``RATE_PERIOD`` steps.
``RATE_PERIOD`` is read at every step, so a write also changes the length of
the running period.

At the end of each period, while ``CTRL.scan_en`` is set, a scan visits
every word of each noise memory, in address order, in cycles that no hit
uses. For each pad of the word it sets the mask to (count > ``NOISE_LIMIT``)
and clears the count. A hit is counted in the period of the scan that
follows it in the noise queue, so a hit on a word that the scan has already
visited counts towards the next period. The scan of a memory that took no
hit and holds no mask in that period is skipped, and so is the scan of a
memory whose previous scan is still running. A scan takes at least 512 core
cycles. ``NOISE_LIMIT`` and ``CTRL.mask_en`` apply from the next hit or scan
after the write has taken effect. A write during a scan applies to the words
that the scan has not yet visited. The count saturates only after 32767 hits
on one pad in one rate period.

Trigger port
------------

One 24-bit word is sent for every closed bin, in bin order, as three beats
on ``tx_data``, most significant beat first. ``tx_data`` and ``tx_busy``
change on the falling edge of ``tx_clk``, so a receiver samples them on the
rising edge. Outside a word ``tx_data`` is 0x00.

.. list-table:: Trigger word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23
     - start
     - Always 1. Marks the first beat of a word.
   * - 22
     - ``found``
     - A shower start was found.
   * - 21:19
     - ``start_layer``
     - The shower start layer, 0 when ``found`` is 0.
   * - 18:16
     - ``bin``
     - Bits 2:0 of the closed bin.
   * - 15:0
     - ``tower``
     - Tower sum, saturated at 65535.

A receiver that sees a beat with bit 7 set while it is not inside a word
takes that beat and the next two as one word. Words are never closer than
three beats apart, and a receiver finds the first word after reset or idle
without help. The last beat of a bin's word leaves the chip within 32 core
cycles of that bin closing, in every load case, including one bank
receiving every hit.

SPI slave
---------

The SPI slave works in mode 0 (clock idle low). A frame is 32 SCK cycles
with ``spi_cs_n`` low. ``spi_mosi`` is sampled on the rising edge of
``spi_sck``. ``spi_miso`` changes on the rising edge of ``spi_sck``, one bit
after the edge that samples it, and the first bit is driven when
``spi_cs_n`` falls, so the master samples bit ``n`` on rising edge ``n + 1``.
All fields are sent most significant bit first.

.. list-table:: SPI frame
   :header-rows: 1

   * - MOSI bits
     - Field
     - MISO
   * - 31
     - 1 = read, 0 = write
     - 0
   * - 30:24
     - register address
     - 0
   * - 23:16
     - ignored (turnaround)
     - 0
   * - 15:0
     - write data (ignored for a read)
     - read data (0 for a write)

A write takes effect in the core within 12 core cycles after the 32nd rising
edge. A read returns the register as it was within 10 core cycles after the
8th rising edge. ``spi_cs_n`` must stay high for at least 100 ns between
frames. A frame that ends early (``spi_cs_n`` rising before the 32nd edge)
has no effect. The shift logic is held in reset while ``spi_cs_n`` is high,
so the first frame after a reset needs no extra SCK edges. After power-up,
the first frame may start 100 ns after ``rst_n`` rises, with ``spi_cs_n``
held high until then.

``rst_n`` does not reset a frame in progress. It only clears the hand-over
of reads and writes to the core, from the moment it falls until at most 5
core cycles after it rises. A read whose 8th edge or a write whose 32nd edge
falls while ``rst_n`` is low is lost, and one that falls in the 5 cycles
after it rises may be lost or taken. A read whose 8th edge comes before
``rst_n`` falls returns 0 if the reset falls before its 16th edge, because
the reset clears the acknowledge on both sides. A lost read returns 0. Any
other frame may span a core reset: a write whose 32nd edge comes later takes
effect after the reset, over the reset value. A write whose 32nd edge comes before ``rst_n``
falls never takes effect after the reset, even when the reset comes before
the write has reached its register. Registers can be read and written during
the SRAM clear that follows a reset.

Registers
---------

Addresses are 7 bits. Unused addresses read 0 and ignore writes, and bits of
a read-write register that the table does not name read 0. Reset values
apply after a core reset. A memory test keeps every register.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 12 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xB7D1
     - Chip identifier.
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0006
     - [0] ``restart``: write 1 to restart the window engine. Reads 0.
       [1] ``scan_en``: noise scans run. [2] ``mask_en``: masked pads are
       dropped.
   * - 0x02
     - ``WINDOW``
     - RW
     - 0x0223
     - [2:0] window length - 1 (``W`` = 1 to 8). [7:4] closing latency
       ``L``, 1 to 15 (0 acts as 1). [10:8] ``AHEAD``, 0 to 7. Takes effect
       at the next restart.
   * - 0x03
     - ``WEIGHTS``
     - RW
     - 0x0321
     - [3:0] ``w1``, [7:4] ``w2``, [11:8] ``w3``. Applies from the next
       closed bin.
   * - 0x04
     - ``SHOWER_THRESHOLD``
     - RW
     - 0x0010
     - [15:0] layer sum threshold of the shower start search.
   * - 0x05
     - ``NOISE_LIMIT``
     - RW
     - 0x03E8
     - [14:0] a pad whose count in a rate period exceeds this is masked
       for the next period.
   * - 0x06
     - ``RATE_PERIOD``
     - RW
     - 0x0064
     - [15:0] rate period in units of 1024 core cycles (0 acts as 1).
   * - 0x08
     - ``RECORDS``
     - RO/WC
     - 0
     - Accumulated records, wraps at 65536.
   * - 0x09
     - ``DROP_LATE``
     - RO/WC
     - 0
     - Records dropped as late, saturates at 65535.
   * - 0x0A
     - ``DROP_EARLY``
     - RO/WC
     - 0
     - Records dropped as early, saturates.
   * - 0x0B
     - ``DROP_MALFORMED``
     - RO/WC
     - 0
     - Records dropped as malformed, saturates.
   * - 0x0C
     - ``DROP_MASKED``
     - RO/WC
     - 0
     - Records dropped as masked, saturates.
   * - 0x0D
     - ``DROP_OVERFLOW``
     - RO/WC
     - 0
     - Records discarded at a full FIFO, saturates.
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - [0] ``ready``: reset and SRAM clear done. [1] ``aligned``. [2]
       ``mbist_done``. [3] ``mbist_fail``. [4] ``tx_busy``: the level of
       the ``tx_busy`` pin.
   * - 0x11
     - ``MBIST_RESULT``
     - RO
     - 0
     - [9:0] failing macros of the last memory test: bit 0 and 1 the noise
       memories, bit 2 + ``n`` accumulation bank ``n``.
   * - 0x12
     - ``BIN``
     - RO
     - 0
     - [7:0] current bin ``B``.

RO/WC counters are cleared by any write to their address. A clear and an
increment in the same core cycle leave the counter at 0.

Resets and restarts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - Event
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` low
     - 100 ns, with ``clk`` and ``rx_clk`` running
     - everything, then all ten SRAMs (512 cycles)
     - nothing
   * - ``spi_cs_n`` high
     - 100 ns
     - the SPI shift register and bit count
     - registers, traffic
   * - ``CTRL.restart``
     - one write
     - the queues (drained first), the accumulation SRAMs (512 cycles),
       window sums, occupancy flags and bin timer alignment. The new
       ``WINDOW`` is applied.
     - registers, counters, noise counts and masks
   * - ``mbist_en`` falling
     - high for at least 3 core cycles; a shorter request may be ignored
     - queues, sums, flags, alignment, then all ten SRAMs (512 cycles)
     - registers, counters, ``MBIST_RESULT``, the applied ``WINDOW``

``STATUS.ready`` and ``tx_busy`` show the end of each clear. Unless a
restart was written while ``STATUS.ready`` was low, the chip is ready within
600 core cycles (5.3 us) after ``rst_n`` rises or ``mbist_en`` falls, and
within 600 core cycles after the 32nd edge of a ``CTRL.restart`` write.
``BIN`` keeps its last value until the timer aligns again.

A restart written while ``STATUS.ready`` is high takes effect, and
``STATUS.ready`` falls, within 12 core cycles after the 32nd edge of the
``CTRL`` write. Every bin that closes before then gets its word, and no bin
closes after it until the timer aligns again. A record whose second beat
reaches the pins more than 10 core cycles before the restart takes effect is
judged as usual, unless it waits behind a layer that receives more than 19
hits per bin (see Record checks). A record that arrives later may be
discarded, and one that arrives after the restart has taken effect is
discarded, in both cases without a count.

A restart written while ``STATUS.ready`` is low is kept. One written while
an earlier restart drains the datapath, before that restart's clear starts,
is taken with it. Any other (in the clear after a reset, during the memory
test or in a restart's clear) takes effect when the clear that follows ends.
``STATUS.ready`` is then high for one core cycle, in which ``tx_busy`` may
fall for one ``tx_clk`` cycle, and returns after a second clear, within
1,200 core cycles after ``rst_n`` rises, ``mbist_en`` falls or the 32nd edge
of the earlier restart's write.

A core reset clears the trigger transmitter at once and can cut a word
short after its first or second beat. The word of a bin that closed less
than 34 core cycles before ``rst_n`` falls, or before ``mbist_en`` rises,
may be lost. The words of all older bins have left the chip by then.

Memory test
-----------

When ``mbist_en`` rises, ``STATUS.ready`` falls within 6 core cycles and
the bin timer stops, so no bin closes until the timer aligns again after
the test. A word that is already being sent completes. While ``mbist_en``
is high the chip runs a March C- test of all ten SRAMs in parallel through
their BIST ports. ``mbist_en`` must stay high for at least 3 core cycles,
since a shorter request may be ignored. A record whose second beat reaches
the pins more than 10 core cycles before ``mbist_en`` rises is judged as
usual, unless it waits behind a layer that receives more than 19 hits per
bin (see Record checks), and a later one may be discarded without a count.
Records that arrive during the test are discarded without a count.
``STATUS.mbist_done`` rises within 5,200 core cycles after ``mbist_en``
rises, or after ``rst_n`` rises while ``mbist_en`` is high, and
``MBIST_RESULT`` then holds the failing macros. ``STATUS.mbist_done``,
``STATUS.mbist_fail`` and ``MBIST_RESULT`` keep their values after
``mbist_en`` falls, until the next test starts, which clears them, or until
a core reset.

Lowering ``mbist_en`` returns to functional use through the clear in the
table above. It keeps the applied ``WINDOW``, so a ``WINDOW`` written since
the last restart needs a restart to take effect. Lowering ``mbist_en``
before ``STATUS.mbist_done`` has risen ends the test early, with
``mbist_done`` low. Pulling ``rst_n`` low during the test aborts it. If
``mbist_en`` is still high when a core reset ends, the test starts again
from the beginning.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - hits on one word back to back, in any cycles
     - every hit is counted, saturating at 1023 per threshold
   * - a hit and the close of its bin
     - a hit accepted by the merge before the close is in that bin's window
       sum. From the close cycle on, it is dropped as late.
   * - a noise scan and a hit on one noise word
     - ordered by the noise queue: a hit queued before the scan command for
       its word counts in the old period, a later one in the new period and
       is judged by the new mask
   * - SPI access during traffic
     - reads and writes never stall traffic. A register read returns a value
       that the register held within the read window above. Counters clear
       as stated above.
   * - a receive FIFO full
     - the arriving record is discarded and counted in ``DROP_OVERFLOW``
   * - a bank queue full
     - the record stream stalls, the FIFOs fill and ``tx_busy`` rises. No
       record is lost.
   * - both ports deliver a record in the same cycle
     - the merge takes them in turn, order is free between ports
