# Testbench cases from the bank models

Each case below comes from a counterexample of the Murphi bank models, found with one design decision reversed. The design as specified passes both models, so these cases make sure that the RTL keeps each decision. The default `WINDOW` setting (window length 4, latency 2, `AHEAD` 2) is assumed unless a case says otherwise, and the reference model's checker judges the words. A record reaches the merge 2 to 4 core cycles after the pins, so where a case asks for a record a few cycles before a close, you sweep its send time over 1 to 6 cycles before the expected close.

## Close marker through both noise memories

The pad index's top bit (layer bit 2) selects the noise memory, so layers 0 to 3 and layers 4 to 7 take different noise queues. In the cycles just before bin `c` closes, you send on one port a hit of bin `c + 1` on layer 5 followed at once by a hit of bin `c` on layer 5, and you keep layers 0 to 3 idle for the whole bin. The word of bin `c` must count the second hit. Repeat it with the layers swapped (hits on layer 1, layers 4 to 7 idle). The case fails if the close marker reaches the banks through the idle noise queue while the hit of bin `c` still waits in the busy one.

## Leaving bin with an empty closing bin

You set `WINDOW` to 0x0220 (window length 1) and restart. You send three hits of bin `c` and none of bin `c + 1`. The word of bin `c` must count three hits, and the word of bin `c + 1` must show a tower sum of 0. A chip that gates the read-and-clear of the leaving bin by the closing bin's flag keeps bin `c` in the window and repeats its tower sum.

## Restart with hits in flight

You send hits on both ports at full rate over all layers, write `CTRL` = 0x0007 in the middle of a bin, and keep sending until you sample `tx_busy` high. After `tx_busy` falls, you send a short burst with a new first tag and check every word after the new alignment, and `RECORDS` against the records accepted before the restart. No word after the restart may count a hit sent before it. A chip whose clear sweep starts while hits are still in the noise queues leaves them in cleared words.

## Hits on one word at every spacing

You send hits with the same layer, half-layer, tag and threshold so that they reach the merge 1, 2 and 3 cycles apart, which needs both ports: one port alone delivers a record only every 2.3 core cycles. Run it first with the first hit in the first bin after ready, when the SRAM clear sweep has just written the words, and then in a later bin. Every hit must count, and in a run of 1,100 hits on one word the count must stop at exactly 1023. A hit two cycles behind a write to its word has its read suppressed, and it sees the right value only through the older of the two in-flight writes.

## Window read right behind the last hit

You send the last hit of bin `c` so that it reaches the merge in the last cycle before the close, with the other layers idle, so that the window read of bin `c` issues two cycles behind the hit's write. The word of bin `c` and, `W` bins later, the word after bin `c` leaves the window must both be exact. Run this case on the final netlist too, with the macro's own model, because an RTL memory model may return a defined value where the macro's same-edge read and write give an unknown one.

## Occupancy flags at the register maxima

You set `WINDOW` to 0x07F7 (window length 8, latency 15, `AHEAD` 7) and restart, so that 31 bins from the leaving bin to the newest accepted bin hold live flags at every close. You send hits of the newest accepted bin (current bin plus 7) and of the bin that is about to leave the window in the same bins, for at least 40 bins. Every word must be exact. A ring of fewer than 31 flags shares the leaving bin's flag with a later bin, and that bin then loses its window read.
