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

2. **A write just before a core reset.** When `rst_n` falls 0 to 12 core
   cycles after the 32nd edge of a write, the bench expects the register to
   read its reset value after the reset. A write may take effect before the
   reset, which then clears it, but it must never land after the reset. The
   RTL and the reference checker agree. (run `resets`)

3. **The end of the hand-over clear.** The interface loses a write whose
   32nd edge, or a read whose 8th edge, falls from `rst_n` falling until 5
   core cycles after it rises. The periphery chapter gives those 5 cycles as
   the latest end of the clear, and the RTL takes a write whose 32nd edge
   comes 4.5 cycles after `rst_n` rises. The bench therefore requires the
   loss only while `rst_n` is low, allows either outcome up to 6 cycles
   after it rises, and requires the access to be taken after that. The
   reference checker reads it the same way. (run `resets`)

4. **A read cut between its 8th and 16th edges.** The interface loses only
   a read whose 8th edge falls in the clear. A read whose 8th edge comes
   before `rst_n` falls has its data loaded at the 16th edge, and the RTL
   returns 0 whenever the reset falls between those two edges, because the
   reset clears the acknowledge on both sides. The bench accepts 0 or the
   register's value there, and the reference checker does the same for a
   read up to 93 core cycles (8 SCK periods) before the reset. (run
   `resets`)

5. **Words in flight at a reset or at `mbist_en` rising.** The bench treats
   the word of a bin that closed less than 34 cycles before `rst_n` fell, or
   before `mbist_en` rose, as optional. Words of older bins must have left
   the chip. (runs `resets`, `mbist`)

6. **Records during the memory test.** A sender that ignores `tx_busy`
   delivers three records while `mbist_en` is high. Since `STATUS.ready` is 0
   then, the bench expects them to be discarded without any count, in
   `DROP_OVERFLOW` as well. (run `mbist`)

7. **`mbist_en` held high through a reset.** The interface does not say
   whether the memory test starts again when `rst_n` rises with `mbist_en`
   still high. The bench lowers `mbist_en` while `rst_n` is low and raises it
   again after the chip is ready. (run `mbist`)

8. **A memory test with `test_mode` high.** The specification forces every
   macro enable low while `test_mode` is high and says nothing more about
   `test_mode` during the memory test. The bench raises `test_mode`, with
   `scan_en` low, from the 40th cycle of one test until after its end. It
   expects `STATUS.mbist_done` and `STATUS.mbist_fail` set and
   `MBIST_RESULT` at 0x3FF, because every read of the March then returns a
   held value, and it expects all three kept after `mbist_en` falls until
   the next test clears them. The trigger port and `spi_miso` are not
   judged while `test_mode` is high. The reference checker applies the same
   rule from the `TEST` lines of the log. (run `mbist`)

## Timing as seen by the bench

9. **The aligning edge.** The interface places it 44.8 to 53.5 ns after
   the `rx_clk` edge that samples the aligning record's second beat. That
   window is one `rx_clk` period plus four to five core periods, so the
   bench takes the first rising `clk` edge more than 10 ns plus four core
   periods after that `rx_clk` edge, which is the same edge without the
   rounding. Bin `k` closes 23 `k` cycles after it, and the trigger latency
   of a word is counted from that close to the falling `tx_clk` edge that
   launches its last beat. Every word must leave within 32 cycles, and a
   bin whose own and leaving bins took no hit must leave 17 or 18 cycles
   after its close. The interface moves the edge one cycle earlier only at
   the end of a rate period while `CTRL.scan_en` is set. The bench also
   takes the merge as possibly awake when a record reached the pins in the
   16 cycles before. In both cases it uses the earlier edge, which can
   overstate the latency by one cycle, and it skips the 17 or 18 cycle test.
   It skips that test for a word within 24 cycles of a change of `tx_busy`
   too, which wakes the transmitter early. The simulation has no
   late-resolving synchronizer flop. Tags are judged separately, against an
   edge four or five cycles earlier with three cycles of slack, which covers
   the crossing of every record. (every run with traffic)

10. **A restart and its words.** The bench requires the words of every bin
   that closed at least 3 cycles before the 32nd edge of the `CTRL.restart`
   write, and forbids words of bins closing more than 12 cycles after it.
   A record that reaches the pins between 8 cycles before and 14 cycles
   after that edge may be accepted or discarded, so `RECORDS` is checked as
   a range there. The reference checker allows both outcomes as well. (run
   `resets`)

11. **When a record counts in `RECORDS`.** The chip can count a record only
   after the noise pipeline has judged its mask, several cycles after the
   merge. The bench reads `RECORDS` during traffic only for the throughput
   figures. The reference checker allows the count from 5 to 14 cycles
   after the pins. (runs `workload`, `one_layer`)

12. **The trigger port at reset.** A core reset clears the transmitter at
    once, so the bench requires `tx_data` at 0x00 from the first `clk` edge
    of `rst_n` low. At power-on it requires that and `tx_busy` high from the
    4th edge, and at later resets `tx_busy` from the 4th edge too. It
    requires `tx_busy` to stay high for at least 512 cycles after `rst_n`
    rises, after a restart and after the end of the memory test, since the
    SRAM clear takes that long. (every run)

13. **`tx_busy` with hits spread over the layers.** The interface says that
    `tx_busy` stays low at full rate. The bench does not fail when it rises;
    the drop in `records_per_bin` shows it. (run `workload`)

## Limits that no run can reach

14. **Count saturation at 1023.** A bin accepts hits for at most
    `L + AHEAD` bins (22 with the widest window), and a bank absorbs 19 hits
    per bin, so one word can receive at most about 418 hits. The tower sum
    can reach about 8,700, far from 65,535. Neither saturation can be
    reached through the pins, so the bench does not test them, and the case
    of 1,100 hits on one word from the bank models cannot be sent.

15. **The 15-bit noise count.** Saturation at 32,767 needs over 32,000 hits
    on one pad in one rate period, which is longer than any run.
