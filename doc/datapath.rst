Butterwort-HDT datapath
=======================

The datapath takes records from the two receive FIFOs, checks them in the
merge, counts them in the two noise banks, accumulates them in one bank per
layer and forms one trigger word per closed bin. This chapter of the
specification describes how these units are built. Their behaviour at the
pins is the one given in the interface specification.

Hit path
--------

A record moves through the units below. Edges are counted from the cycle in
which the merge fetches the record from a FIFO.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Edge
     - Work
   * - ``rx_merge``
     - 1
     - The FIFO head is checked for reserved bits, threshold code and layer,
       and its fields and the result are registered in one of the two hold
       entries of its port, since the FIFO read logic lies far from the
       merge. A FIFO is popped whenever its two entries are not both full,
       so the pop does not depend on the tag check of the same cycle.
   * - ``rx_merge``
     - 2
     - The select stage takes one held record per cycle, alternating when
       both ports have one. The record moves into the check stage.
   * - ``rx_merge``
     - 3
     - The check stage judges the tag against the bin timer and the bank
       credit. An accepted record moves into the output register (``hit``).
   * - ``noise_bank``
     - 4 to 6
     - Issue from the output register, read, update. The update stage
       increments the pad count, judges the mask and registers the hit for
       its accumulation bank.
   * - ``accum_bank``
     - 7
     - The hit enters the bank queue and sets the occupancy flag of its bin.
   * - ``accum_bank``
     - 7 and later
     - Issue, read and update as in the noise bank.

The two noise banks never emit a result in the same cycle, because their
pipelines have equal length and the merge sends one hit per cycle. The
record and mask counters therefore take a plain OR of the two banks' pulses.

Bank pipeline
-------------

Both bank types run one command per cycle through the same three stages.

#. Issue. The head command drives ``A_ADDR`` and ``A_MEN`` combinationally
   from flops. The macro samples them at the end of the cycle.
#. Read. ``A_DOUT`` is registered beside the macro at the end of the cycle.
#. Update. The stage takes the newest value of the word, applies the
   command and drives port B combinationally, so the write happens at the
   end of the cycle.

The issue stage compares the command's address with the commands in the read
and update stages, which are the two writes still in flight when its update
runs. The result is registered with the command. A read is skipped whenever
either older command writes the same word, which covers the read that would
fall on the edge of a write to the same word and also saves the access.
``A_MEN`` and ``B_MEN`` are low whenever a bank has no command, so a stopped
bank leaves its macro idle.

Close marker and window commands
--------------------------------

At each boundary the bin timer raises a close pulse, and the merge sets the
marker bit in its output register in the next cycle. Each accumulation bank
takes the marker from the noise bank of its group, which carries every hit
for that bank.

As the marker arrives, the bank latches the closing bin, the applied window
length and the three weights, so a ``WEIGHTS`` write applies to every close
whose marker reaches the bank after it. The marker reaches the bank five
cycles after the close, and a write takes effect in the register file three
to five cycles after its 32nd SCK edge. Every bin that closes after the
frame's end therefore uses the new weights, and a bin that closes up to two
cycles before the 32nd edge may already use them. One cycle later, from its
registered copy of the marker, the bank records how many queued hits are
ahead, latches the leaving bin, looks up both occupancy flags and clears the
leaving bin's flag. It then owes up to four window commands: two reads of
the closing bin if its flag is set and two read-and-clears of the leaving
bin if its own flag is set. Once the hits ahead have issued, the window
commands take the issue slot and pass the hits that came after the marker.
When the last window command has left the update stage, the bank weighs its
sums and reports its layer sum with a done pulse. When both flags are clear
the bank owes no window command and weighs its sums in the next cycle, on
its control gate and without opening its bank gate. The leaving flag is
cleared a few cycles after the close, well before the next boundary admits
a new bin.

Quiet close
-----------

Each bank also keeps a flag that is set while all 32 occupancy flags are
clear, in a flop that loads with them. At a boundary at which the flag of
every bank is set, no credit is taken and the check stage sends no hit, the
timer raises a quiet pulse instead of the close pulse, and no marker
leaves the merge. The window engine starts a count on the free-running
clock behind a gate of its own at the edge at which the marker would have
entered the merge's output register. Its 9th step is the cycle in which the
window engine would hold the last bank's captured done pulse, and there it
loads the tower stage with a tower sum of zero, no layer over the threshold
and the closing bin, so the word
and its valid flag move through the last two stages at the same edges as
for an empty close. A flush clears the count, and the restart drain treats
it as a unit that is still busy.

The banks keep the close parameters, products and layer sum of their last
marked close. The window engine takes the layer sums only when the done pulses of all
banks have come, so these stale values never reach a word.

Credit loop
-----------

Edges in the table are counted from the cycle in which the check stage sends
the hit.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - check stage sends the hit, credit taken
     - 1
   * - noise read, update and result registers
     - 2 to 4
   * - bank queue
     - 5
   * - bank issues the hit, release register
     - 6
   * - release register at the merge
     - 7
   * - credit returned
     - 8

The two ports share one check stage, and an accepted record stays in it
until its bank has a credit. While a layer receives more than 19 hits per
bin, records of every layer therefore wait in the FIFOs and the merge behind
that layer's records for their credits. At most 36 records wait ahead of a
record in the two FIFOs and the merge, so no bank issues more than 37 hits,
8 that are already in flight included, before the record leaves the check
stage. With the window commands of at most three closes between them that
takes at most 49 cycles, and the credit's way back, the send and the count
take at most 10 more. The interface's bound of 70 core cycles (Record
checks) rests on these figures; no simulation has measured it.

Noise bank and scan
-------------------

A hit is dropped as masked when the mask it reads is set and
``CTRL.mask_en`` is 1, after its count has been written back. Its credit is
then returned from the noise bank.

The period counter in the merge divides the free-running core clock by 1024
and then by ``RATE_PERIOD``, from the end of a core reset. At each period
start a noise bank begins a scan of its 512 words if it took a hit since its
last scan began or if its last scan left a mask set. Scan commands fill only
the cycles without a hit for that bank, so the scan costs no throughput. A
period start that finds the previous scan still running is skipped. A scan
and a hit on the same word are ordered by the issue slot.

Bin timer and alignment
-----------------------

The bin timer runs on the free-running clock behind its own clock gate,
which is open while the timer is aligned. Alignment is taken from the held
record that the select stage will take next, in the first cycle in which it
is valid and well formed. The aligning edge is therefore the second core
edge after the record's write pointer has crossed, or the third when the
ingest clock was stopped, as it is before the first record. The select
stage may take the record a cycle later, and it is then judged against a
timer that already holds its tag.

The applied ``WINDOW`` fields are latched from the register file when a
restart flushes the datapath, and take their reset values after a core
reset. The end of the memory test does not apply them.

Weighting and trigger word
--------------------------

``E[2l] + E[2l+1]`` equals ``w1*S1 + w2*S2 + w3*S3`` with each ``S`` summed
over both half-layers, which is why a bank keeps one sum per threshold and
not one per half-layer. When a close has finished, the bank registers the
three weighted products and adds them in the next cycle into its layer sum.
This halves the multipliers and keeps each stage short. The window engine
captures each layer sum as its done pulse arrives. When every bank has
reported, it adds the tower sum and compares each layer with
``SHOWER_THRESHOLD``, and in the next cycle it finds the shower start and
registers the word.

Core control
------------

The window engine holds the core control, a small state machine on the
free-running clock. ``STATUS.ready`` is its ``ready`` register.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Behaviour
   * - sweep
     - Ports closed. Every bank that was told to sweep clears its memory.
       The state is entered from reset, after a restart flush and at the end
       of the memory test, and leaves for ready when no bank is sweeping.
   * - ready
     - Normal operation.
   * - drain
     - Entered from a restart. Ports closed, FIFO contents dropped without a
       count, the timer unaligned so that no bin closes. Hits already
       accepted, closes already under way and their trigger words complete.
   * - flush
     - One cycle. Clears the accumulation queues, flags and sums and the
       window engine, latches ``WINDOW`` and starts the accumulation sweep.
       The noise banks keep their counts, masks and any running scan.
   * - memory test
     - Entered whenever ``mbist_active`` rises, also from the sweep after a
       reset. Holds the whole datapath cleared, which stops every functional
       macro access before ``BIST_EN`` rises. At the end it starts the sweep
       of all ten macros.

Each accumulation bank registers the flush and the sweep start and acts on
them one cycle after the window engine raises them. The window engine in
turn registers the OR of the units' busy flags and the OR of the sweep flags
before its state machine reads them, since both come from every bank. The
guard of three cycles after each start covers these two registers. A restart
written during another sequence is kept and taken as soon as the core is
ready again. A close under way when the memory test starts gets no word,
because the flush clears the window engine.

Clock gating
------------

The ingest gate (merge and noise banks), the accumulation gate and the
window gate each have a wake request of their own, listed in the
specification. Each busy flag is an OR of valid registers, and a unit also
wakes for the flags of the stage that feeds it, which rise a cycle before
its input does and so cover the cycle of the gate's enable flop. The close
marker and the scan start are known a few cycles ahead and are part of the
merge's busy flag. The coming close counts only while some bank holds an
occupied bin, since otherwise it is quiet unless a hit takes a credit
first, and that hit keeps the merge busy on its own. The merge keeps a copy of the ingest enable flop on the
free-running clock and pops a FIFO only when the next edge reaches its
registers.

Before alignment the banks and the window engine are idle, so only the
FIFO valid flags and the merge and noise flags decide when the ingest gate
opens for the aligning record, which gives the aligning edge of the
interface specification. At partial load the ingest gate opens for each
record, the accumulation gate for the hits and markers on their way to the
banks, and the window gate only for the done pulses of each close. Once
every bin with hits has left the window, every close is quiet. The timer's
phase count and the quiet count then run on the free-running clock, the
window gate opens for four edges around the word, and the ingest,
accumulation and memory gates stay shut until a noise scan or a record
needs them.

Each bank has its own gate below the unit gate, and register groups (queue
entries, flags, latched bins, read data, write history, sums) have gates
below that. An accumulation bank also has a control gate beside its bank
gate for its registered flush, sweep start and marker, the close
parameters, the products, the layer sum and the done pulse. The control gate
opens while a command input or one of these registers is set. A close whose
closing and leaving bins are both empty runs on the control gate alone, so a
bank without hits sees five control edges per bin and no bank edge.

Every gate in these units is also open while reset is asserted. Each unit
takes this from a local flop that reset sets and the first edge after it
clears, which keeps the reset tree out of its gate enable paths. An
accumulation bank's flop sits behind the control gate that it opens, so a
two-state simulation whose synchronized reset nets start low, and so never
fall, can leave that flop at 0 and the bank's sums at their start values. A
two-state simulation must give the synchronized reset nets a falling edge:
run ``clk`` and ``rx_clk`` with ``rst_n`` high for at least ten ``clk``
cycles before the first reset. The edge
that this flop lets through after reset loads only values derived from the
reset state, and the period counter and the window settings repeat their
gate condition so that they do not load on that edge. The flop, and a
bank's registered flush, sweep start and marker, carry a keep attribute,
because flat synthesis would otherwise merge the identical copies of all
banks into one flop. About 25 flops run on the free-running clock: the core
control, the period prescaler, the copy of the ingest enable and the
merge's reset flop. The timer's phase count runs behind a gate that is open
while the timer is aligned, and its current and closing bins behind one
that opens only at alignment and at a boundary. The window length, the closing latency and the lead
change only at the flush of a restart and sit behind a gate of their own on
that clock. In the idle bench run no macro enable rises and the
unit gates stay closed after ready.

Unit test
---------

The unit testbench of ``accum_bank`` runs with Verilator and the kit's macro
model. You start it with ``tests/unit/run_accum_bank.sh``, which builds into
``build/unit`` unless ``BUILD_DIR`` is set. It checks every memory word and
every layer sum against a model in the testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - sweep after reset, from random memory contents
     - pass
   * - 1,090 hits back to back on four words, saturation at 1023
     - pass
   * - hits of the closing bin just ahead of the marker
     - pass
   * - read-and-clear as bins leave the window
     - pass
   * - 100 closes with random hits at up to one per cycle, windows 4 and 8
     - pass
   * - hits of the closing bin queued ahead of the marker behind the four
       window commands of the previous close (3 and then 1 queued)
     - pass
   * - flush and sweep of a restart
     - pass

Disabling either forwarding path or the wait for hits ahead of the marker,
or holding bit 0 of the count of hits ahead at 0, makes the test fail. Reading a bin whose flag is clear is not detected,
since it only costs power.
