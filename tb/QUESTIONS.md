# Open questions on the interface

The chip testbench is written from the interface specification alone. Where
that text leaves a choice open, the bench takes the assumption given below
and checks it. Each item names the run that depends on it, so that a change
in the specification can be followed into the bench.

## Resets and frames

1. **A write frame that spans a core reset.** The reset is asserted and
   released between the 12th and 13th SCK edges, and the frame goes on to its
   32nd edge. Because `rst_n` does not reach the SPI shift logic, the bench
   expects the write to take effect as usual, and it expects the write of the
   frame before the reset not to be repeated. (run `spi`)

2. **A write just before a core reset.** When `rst_n` falls 0 to 10 core
   cycles after the 32nd edge of a write, the bench expects the register to
   read its reset value after the reset. A write may take effect before the
   reset, which then clears it, but it must never land after the reset. The
   RTL agrees. The reference checker of the bench log applies the write
   after the reset instead and reports a mismatch. (run `resets`)

3. **Words in flight at a reset or at `mbist_en` rising.** The bench treats
   the word of a bin that closed less than 34 cycles before `rst_n` fell, or
   before `mbist_en` rose, as optional. Words of older bins must have left
   the chip. (runs `resets`, `mbist`)

4. **Records during the memory test.** A sender that ignores `tx_busy`
   delivers three records while `mbist_en` is high. Since `STATUS.ready` is 0
   then, the bench expects them to be discarded without any count, in
   `DROP_OVERFLOW` as well. (run `mbist`)

5. **`mbist_en` held high through a reset.** The interface does not say
   whether the memory test starts again when `rst_n` rises with `mbist_en`
   still high. The bench lowers `mbist_en` while `rst_n` is low and raises it
   again after the chip is ready. (run `mbist`)

6. **A memory test with `test_mode` high.** The specification forces every
   macro enable low while `test_mode` is high and says nothing more about
   `test_mode` during the memory test. The bench raises `test_mode`, with
   `scan_en` low, from the 40th cycle of one test until after its end. It
   expects `STATUS.mbist_done` and `STATUS.mbist_fail` set and
   `MBIST_RESULT` at 0x3FF, because every read of the March then returns a
   held value, and it expects all three kept after `mbist_en` falls until
   the next test clears them. The trigger port and `spi_miso` are not
   judged while `test_mode` is high. (run `mbist`)

## Timing as seen by the bench

7. **The aligning edge.** For the latency figure and for judging tags the
   bench takes the 2nd rising `clk` edge after the `rx_clk` edge that
   samples the aligning record's second beat, and it allows one cycle more
   of crossing and three cycles of lateness. This places the edge four or
   five cycles early, so the figure overstates the latency. Separately,
   the bench times every word from the edge that the interface gives (44.8
   to 53.5 ns after that `rx_clk` edge, with 0.1 ns of margin for the
   rounding) and requires it within 32 cycles of its close. A bin whose
   own and leaving bins took no hit must send its last beat 17 or 18
   cycles after its close, which is the specification's latency budget
   without window reads. The bench judges these times only when no record
   reached the pins in the 16 cycles before the aligning record and the
   record is more than 16 cycles from a 1024-cycle rate step, since the
   merge can then be awake, and it skips the 17 or 18 cycle test for a word
   within 24 cycles of a change of `tx_busy`, which wakes the transmitter
   early. The simulation has no late-resolving synchronizer flop. (every
   run with traffic)

8. **A restart and its words.** The bench requires the words of every bin
   that closed at least 3 cycles before the 32nd edge of the `CTRL.restart`
   write, and forbids words of bins closing more than 12 cycles after it.
   A record that reaches the pins between 8 cycles before and 14 cycles
   after that edge may be accepted or discarded, so `RECORDS` is checked as
   a range there. The reference checker counts every such record as
   accepted. (run `resets`)

9. **When a record counts in `RECORDS`.** The chip can count a record only
   after the noise pipeline has judged its mask, several cycles after the
   merge. The bench reads `RECORDS` during traffic only for the throughput
   figures. The reference checker expects the count 3 cycles after the
   pins and reports reads taken in traffic as mismatches. (runs `workload`,
   `one_layer`)

10. **`tx_busy` at reset.** The bench requires `tx_busy` high from the 4th
    core cycle of `rst_n` low, and it requires `tx_busy` to stay high for at
    least 512 cycles after `rst_n` rises, after a restart and after the end
    of the memory test, since the SRAM clear takes that long. (every run)

11. **`tx_busy` with hits spread over the layers.** The interface says that
    `tx_busy` stays low at full rate. The bench does not fail when it rises;
    the drop in `records_per_bin` shows it. (run `workload`)

## Limits that no run can reach

12. **Count saturation at 1023.** A bin accepts hits for at most
    `L + AHEAD` bins (22 with the widest window), and a bank absorbs 19 hits
    per bin, so one word can receive at most about 418 hits. The tower sum
    can reach about 8,700, far from 65,535. Neither saturation can be
    reached through the pins, so the bench does not test them, and the case
    of 1,100 hits on one word from the bank models cannot be sent.

13. **The 15-bit noise count.** Saturation at 32,767 needs over 32,000 hits
    on one pad in one rate period, which is longer than any run.
