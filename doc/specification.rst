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

Everything that can be observed at the pins, including the record and word
layouts and the registers, is specified in the interface specification
(Butterwort-HDT interface). This page is the plan of the implementation,
with the budgets that it is held to. How each unit is built is described in
two chapters, `Butterwort-HDT datapath`_ and `Butterwort-HDT periphery`_.

.. _Butterwort-HDT datapath: datapath.rst
.. _Butterwort-HDT periphery: periphery.rst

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
     - Asynchronous FIFO of 16 records with Gray pointers. Its read side
       raises the high-water flag at a count of 8.
   * - ``rx_merge``
     - 1
     - ``clk``
     - Registers each FIFO head, takes one record per cycle, checks the
       fields and the tag window, runs the bin timer, counts drops, holds
       the bank credits and sends the close marker down the hit path.
   * - ``noise_bank``
     - 2
     - ``clk``
     - Per-pad 15-bit count and mask bit, two pads per word. Read-modify-
       write on every hit, and the rate-period scan.
   * - ``accum_bank``
     - ``LAYERS``
     - ``clk``
     - Command queue, read-modify-write of three 10-bit counts per hit,
       window reads and clears, occupancy flags, the window sums and the
       weighted layer sum.
   * - ``window_engine``
     - 1
     - ``clk``
     - Core control, tower sum, shower start search and the trigger word.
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

The pad index ``{layer, chip, pad}`` has 11 bits. Bit 10 selects the noise
memory, bits 9 to 1 the word and bit 0 the half-word. Bit 10 is layer bit 2,
so noise memory 0 serves layers 0 to 3 and noise memory 1 the others, and
no separate dispatch is needed. A noise word holds two pads: bits 15 and 31
are the masks, bits 14 to 0 and 30 to 16 the counts.

The accumulation address is ``{half_layer, bin}`` with the half-layer bit
in front. An accumulation word holds the counts of thresholds 1, 2 and 3 in
bits 9 to 0, 19 to 10 and 29 to 20. Bits 31 and 30 are written 0.

Bank pipeline
-------------

Every bank, noise or accumulation, runs one command queue in order through
three stages. Port A of the macro reads and port B writes. A command is
issued in cycle ``j``, its read data is registered beside the macro pins at
edge ``j + 1``, and its write happens at edge ``j + 2``. In cycle ``j + 1``
the update stage takes the newest value of the word from the read data or
from the two writes still in flight, applies the command and drives port B.
The issue stage registers the address compare with those two writes, so the
update stage selects with registered selects. A read is not issued when
either older command writes the same word, since the macro has no conflict
handling and the forwarded value replaces it.

.. list-table:: Bank commands
   :header-rows: 1

   * - Command
     - Bank
     - Port A
     - Port B
     - Effect
   * - hit
     - both
     - read
     - write
     - count + 1, saturating at 1023 (noise: 32767, then the mask test)
   * - window read
     - accumulation
     - read
     -
     - add the three counts to the layer's window sums
   * - read and clear
     - accumulation
     - read
     - write 0
     - subtract the three counts from the layer's window sums
   * - scan
     - noise
     - read
     - write
     - both pads: mask = count > ``NOISE_LIMIT``, count = 0

The clear after a reset, a restart or the memory test is not a queue
command. Each bank has its own 512-cycle sweep that owns port B, starts only
with the pipeline empty, and starts from reset by itself, so no pulse has to
reach a bank whose clock is still stopped. The flush, the sweep start and
the close marker come from across the die, so each accumulation bank
registers them on arrival and acts on them one cycle later.

The merge holds eight credits per accumulation bank. It takes one when a hit
leaves its check stage and gets it back when the bank issues the hit or the
noise bank drops it as masked. The loop from the merge to the bank queue and
back is eight cycles, so each bank queue has eight entries and eight credits,
which lets one bank take a hit every cycle. A record whose bank has no credit
waits in the merge, the FIFOs fill and ``tx_busy`` rises. The noise pipeline
and the banks never stall, so no ready signal runs backwards through a
memory pipeline.

At each bin boundary the merge sets a close marker beside the hit it accepts
in that cycle, ordered ahead of that hit. The marker travels with the hits
through the noise pipeline. When it reaches an accumulation bank, the bank
registers it together with the closing bin, the window length and the
weights, and then owes the window commands of the closing bin and of the
leaving bin (closing bin - ``W``). They follow every hit that was ahead of
the marker and may pass hits of later bins, which touch other words. The two
reads of the closing bin run only when that bin's occupancy flag is set, and
the two read-and-clears of the leaving bin only when the leaving bin's own
flag is set, so an idle chip leaves its macros alone.

A close is quiet when, at the boundary, all occupancy flags of every
accumulation bank are clear, no credit is taken and no hit leaves the check stage. No
bin of the window or ahead of it then holds a hit, every window sum is zero,
and every hit that the merge takes later belongs to a bin after the closing
one. The merge sends no marker for a quiet close. It pulses a quiet flag to
the window engine instead, which counts the close on a gate of its own and
loads its tower stage with the sums of an empty window (no shower start,
tower sum 0) at the edge after the one that would have captured the last
bank's done pulse of a marked empty close, where that close loads its tower
stage too. The word therefore leaves on the same edge, while the ingest,
accumulation, memory and window gates stay shut for most of the bin. Each
bank reports its flags to the merge from a flop that loads with them,
because the signal crosses the die. A flush clears the count as it clears a
marker at any stage, and the restart drain waits for it as it waits for the
banks.

The occupancy flags form a ring of 32 entries indexed by bin bits 4 to 0.
The live bins run from the leaving bin to the newest acceptable tag, which
spans ``W + L + AHEAD + 1`` entries, at most 31 with the register limits,
so no two live bins share an entry.

Only layer sums reach the trigger word, so each bank keeps three 14-bit
window sums, one per threshold, summed over both half-layers. Sixteen words
of 1023 fit in 14 bits. After a close the bank weighs the three sums and
adds them into a registered 20-bit layer sum. The bus from each bank to the
window engine is therefore 21 bits wide instead of 78.

Bin timer and window
--------------------

The bin timer lives in the merge. The core clock is frequency-locked to the
front-ends' bin clock at 23 cycles per bin, so the timer needs no correction
once aligned. The first well-formed record after a reset, a restart or the
memory test aligns it by loading its own tag (design review R5 and S2), so
the closing latency keeps its full margin for late records. ``WINDOW`` takes
effect only at a restart (R4). A restart clears every accumulation word and
occupancy flag, so that no bin that was open under the old latency can leave
the window later without having been added (S1).

Trigger latency budget
----------------------

A bin's word must leave within 32 core cycles of its close, the last beat
included. The table follows the close marker of a bin that closes at edge
``c``, the edge at which the bin timer advances ``B``. Four window commands
are owed and no hit is ahead of the marker in the bank queue. Each edge is
the one that registers the stage's result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Cycles
   * - close marker in the merge output register
     - c + 1
     - 1
   * - noise pipeline (issue, read, update) to its result register
     - c + 4
     - 3
   * - marker registered at the accumulation bank, with the closing bin,
       the window length and the weights
     - c + 5
     - 1
   * - occupancy flags read, window commands owed
     - c + 6
     - 1
   * - four window commands issued, one per cycle
     - c + 10
     - 4
   * - read data of the last command registered
     - c + 11
     - 1
   * - window sums updated
     - c + 12
     - 1
   * - weighted products, then the layer sum
     - c + 14
     - 2
   * - layer sums captured, tower sum and compare, trigger word
     - c + 17
     - 3
   * - hand-over, transmit gate wake and first beat on ``clk_half``
     - c + 19 or c + 20
     - 2 or 3
   * - two more beats at ``clk``/2
     - c + 23 or c + 24
     - 4

A hit still ahead of the marker in the bank queue delays the window commands
by one cycle. With eight credits and one issue per cycle while the marker
travels, at most three are left when the marker arrives, so the longest
case is 27 cycles, 5 below the limit. A bin without hits in the window skips
the four reads and leaves after 17 or 18 cycles, and the word of a quiet
close leaves on the same edge. Shortly after a change of
``tx_busy`` (a restart, the start of a memory test, the receive FIFO's high
mark) the transmit gate is still awake, and such a word can leave one or two
cycles sooner. The bench skips the 17-or-18 check for 24 cycles after each
change.

The bench measures the latency of every word in every run with traffic,
from the bin's close, 23 cycles a bin after the interface's aligning edge,
to the falling ``tx_clk`` edge that launches the last beat, and reports at
most 24 cycles (``runs/signoff.csv``).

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
     - ``clk_half`` inverted to its pin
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

The macro clock pins are on ``clk_free``, the ungated root, and are driven
from their own early branch, which leads the bank registers by about 0.9 ns
at the slow corner on the routed layout (R9). The lead comes from the SRAM's
timing. At the slow corner the read path gains the lead against a
clock-to-output of 6.95 ns, and the issue paths into port A lose it. At the
fast corner the SRAM's hold at the slews of its input nets reaches 0.46 ns
on ``B_DIN`` and 0.64 ns on the address pins, more than a register's
clock-to-output and wire, while the lead there is only about a third of the
slow one. The short paths into the SRAM therefore take hold buffers, which
are placed with the slow corner's setup slack in view.

The FIFO read sides and the hand-over registers of ``trigger_tx`` are also
on ``clk_free``, so that a FIFO head or a word pulse is seen without waiting
for a gate. Registers on the free clocks that change only at an event sit
behind a gate for it: the FIFO write pointers open for a record and the read
pointers for a pop, the bin timer's current and closing bins at alignment
and at a boundary, and the quiet close count while it runs. The timer's
phase count runs on a gate that is open while the timer is aligned or
aligning. Neither count moves on the edge that the reset flop lets through,
because no load condition holds in reset.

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

The receive gate's wake is tied high, because the capture registers must
see every frame, and a port that slept while the core was not ready would
pair a stale first beat after it woke. Each of the three datapath gates has
its own wake request, an OR of registered flags that rise at least one
cycle before the unit's registers must load:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Gate
     - Wake request
   * - ``u_gate_ingest`` (merge and noise banks)
     - Both FIFO valid flags, the busy flags of the merge and of both noise
       banks, and the core control's busy flag.
   * - ``u_gate_accum`` (all accumulation banks)
     - The path flags of both noise banks (a hit or close marker on its
       way to a bank), the busy flag of every accumulation bank, and the
       core control's busy flag. A bank's busy flag covers its queue, its
       registered marker, its window commands and the weighing and done
       flags of every close, an empty one included.
   * - ``u_gate_window`` (window engine)
     - The weighing and done flags of every accumulation bank, the window
       engine's busy flag, and the core control's busy flag. The busy flag
       includes the last three steps of a quiet close's count.

The core control is busy outside its ready state, which covers the flushes
and sweep starts that reach all three units. The merge's busy flag includes
the last three cycles before a boundary only while some bank holds an
occupied bin. With every bank clear the close is quiet unless a hit takes a
credit first, and that hit keeps the merge busy from the cycle in which it
leaves its holding register. The merge counts a credit for
every hit that a bank has not yet issued, and its busy flag includes these
credits, so the ingest gate is open when a bank returns one.

An accumulation bank whose closing and leaving bins both have clear
occupancy flags handles the close marker without opening its bank gate. Its
registered control inputs, the close parameters, the weighing and the done
pulse sit behind a control gate of their own beside the bank gate, and run
at the same edges as for any other close, so the window engine sees the
same done pulse and layer sum. The bank gate opens for queued hits, window
commands, commands in the read and update stages, a credit to return, a
sweep, an arriving hit or flush, and a close marker whose closing or leaving
bin is occupied.

The macro clock pins hang on their own early branch (section Macro clock
of the floorplan), and a memory gate ``u_gate_memory`` at the root of that
branch stops all ten macros' clocks together. Its wake request is the OR of
the ingest, accumulation and memory test wakes, and its enable flop holds
the gate open for one more cycle after the request falls, because a macro
samples its enables one edge after the bank register that drives them.
Like every enable flop it is set by reset, so the first sweep write after a
reset reaches the macros. At idle the branch and the macros' own clock pins
are still. No macro enable
may be high before an edge that the memory gate stops, and the bench's gate
rules check exactly that in every run.

Resets
------

``rst_n`` is asserted asynchronously and released synchronously in each
domain by a two-flop synchronizer. In ``shift`` mode the synchronizers are
bypassed. The SPI shift register and bit counter are reset asynchronously
while ``spi_cs_n`` is high (R3), and ``rst_n`` reaches the SPI domain only
through the register file and the handshake.

After every core reset, every restart and every exit from ``mbist`` the
macros are cleared in parallel through port B in 512 cycles (R2). A restart
clears only the accumulation macros, the others clear all ten. The receive
ports accept no record and ``tx_busy`` stays high until the sweep ends. The
minimum reset length and the ready time are given in the interface
specification, section Resets and restarts.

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

The floorplan, with its derivation from the first synthesis, is given in the
floorplan document (Butterwort-HDT floorplan), and the pads in the pad ring
document (Butterwort-HDT pad ring).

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

Open points
-----------

* The reset net also feeds two group gate enables in ``reg_file`` (the write
  and read handshakes), so that a simulation whose reset net starts low
  still resets the flops behind those two gates. The reset tree must
  therefore be timed to those gate enables as well as to the reset pins.
  Every other unit drives its gate enables in reset from a local flop
  instead.
* The two assertions in ``accum_bank`` reach Yosys as ``$check`` cells. A
  netlist written for timing must drop them first (``chformal -remove``),
  since OpenSTA cannot read the ``assert`` statements that they become.
* The Verilog models of the kit's I/O cells declare the ``pad`` pins as
  ``inout`` and leave the supply pins open, so Verilator lint of
  ``butterwort_chip`` needs ``ASSIGNIN`` and ``PINMISSING`` waived. The
  Liberty views declare the pins as input and output, and synthesis reads
  those.
* The flow-control margin assumes an output pad delay of about 4 ns into
  8 pF. It must be confirmed from the pad's timing once the pad ring is
  placed.
