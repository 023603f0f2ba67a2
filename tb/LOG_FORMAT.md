# Bench log format

The testbench prints one line for each event at the chip's pins that the reference model needs, and `model/check_bench_log.py` replays those lines through the model and compares the trigger words and register reads that the bench saw with the model's prediction. Other lines in the log are ignored, so the bench can print its own progress and FIGURE lines in the same stream.

Every line starts with a keyword in capitals followed by fields separated by single spaces. Cycles are decimal counts of rising `clk` edges since the start of the simulation, hexadecimal fields have no `0x` prefix, and addresses are the 7-bit register addresses.

| Line | Printed when | Cycle field |
|---|---|---|
| `RESET <assert> <release>` | `rst_n` rises | cycles at which `rst_n` fell and rose |
| `READY <cycle>` | the bench first samples `tx_busy` low after a reset, a restart or the end of a memory test | that `clk` edge |
| `REC <cycle> <A\|B> <hex32>` | a record is complete at the pins | the last `clk` edge at or before the `rx_clk` edge that sampled its second beat |
| `WRITE <cycle> <addr> <hex16>` | an SPI write frame ends | the 32nd rising `spi_sck` edge |
| `READ <cycle> <addr> <hex16>` | an SPI read frame ends, with the data returned | the 8th rising `spi_sck` edge |
| `MBIST <cycle> <0\|1>` | `mbist_en` changes | the change |
| `TEST <cycle> <0\|1>` | `test_mode` changes | the change |
| `WORD <cycle> <hex24>` | a trigger word has been received | the rising `tx_clk` edge that sampled its last beat |
| `END <cycle>` | the run stops | the last cycle |

An example from a short run:

```
RESET 0 12
READY 598
REC 1000 A 00080000
WORD 1048 870000
WORD 1071 800001
WORD 1094 810001
READ 1102 08 0001
END 1120
```

## Running the check

You run `python3 model/check_bench_log.py LOG` on the saved output of one bench run. It prints one `MISMATCH` line for each word or read that differs, a summary line, and then `CHECK PASS` or `CHECK FAIL` with exit status 0 or 1. Add `--layers N` for a build with another `LAYERS` value.

The checker places each record at the merge 5 to 8 core cycles after its `REC` cycle, and one cycle apart where both ports deliver together. A record whose outcome would change within that window (for example a hit of the closing bin just before the close) is accepted with either outcome, and the checker then keeps every reading that matches the words seen so far. A register write takes effect 1 to 12 cycles after its frame ends, and a word whose bin closes inside that gap may show the old or the new `WEIGHTS` or `SHOWER_THRESHOLD`. A read is compared with the values that the register held from its 8th edge to 10 cycles later. The reference model's page (Reference model, section Checking a bench log) gives every window.

The words of bins that close within 36 cycles before a reset, the start of a memory test, a restart or `END`, or while `test_mode` is high, are optional, because the chip may cut them off. Every other closed bin must produce exactly one word, in order, no earlier than 2 cycles before and no later than 40 cycles after its nominal close. Latency itself is judged by the bench's own `trigger_latency_cycles` figure, not by the checker.

## Limits of the check

The model does not simulate the receive FIFOs or the bank queues. When one bank queue is full, records wait at the merge for an unknown time, and you must give that wait to the checker with `--slack N` (in cycles). `DROP_OVERFLOW` is not predicted, so a run whose sender ignores `tx_busy` can only be checked for its words. The first rate period is taken to start when the chip becomes ready, and a noise scan is taken as instantaneous at each period boundary, so a masked pad should take no hits in the first 1,100 cycles of a period in the masking run. Counts above 1023 per threshold are exact, but the checker does not widen them for records near a close.

The checker follows the specification's rule for `test_mode`: every macro enable is held low while it is high. A memory test whose reads all fall in a `TEST` span, from 512 cycles after `mbist_en` rises to the 5,200-cycle bound of the test, therefore reports every macro failing, with `STATUS.mbist_fail` set and `MBIST_RESULT` at 0x3FF until the next test or reset. A test that the span covers only in part has an unknown result, and those bits are not compared. Receive, SPI and trigger lines inside a `TEST` span are not judged, because `test_mode` gives those pins to the scan test. The `mbist` run holds `test_mode` high through one memory test, and its log compares clean.
