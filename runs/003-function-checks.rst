Function checks on the registered RTL
=====================================

``signoff run signoff/butterwort.toml --only lock,design,bench,coverage,mutants``
ran on commit 746f0a0, after the long cross-die paths had been registered.
Gate-level simulation needs the routed netlist and was not part of this run.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 470 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 938b9b4)
     - After (commit 746f0a0)
     - Goal
   * - ``bench_records_per_bin``
     - 20.00
     - 20.00
     - at least 19.9
   * - ``bench_records_dropped``
     - 0
     - 0
     - 0
   * - ``bench_layer_hits_per_bin``
     - 19.01
     - 19.00
     - at least 18.9
   * - ``bench_max_trigger_latency_cycles``
     - 26
     - 29
     - at most 32
   * - ``lines_percent``
     - 97.5 (commit addbc04)
     - 97.5
     - at least 90
   * - ``branches_percent``
     - not run
     - 96.8
     - at least 90
   * - ``mutants_percent``
     - 76.7 (23 of 30)
     - 86.7 (26 of 30)
     - at least 85
   * - ``control_mutants_percent``
     - 70.0 (14 of 20)
     - 80.0 (16 of 20)
     - at least 70

The latency grew by three cycles. One is the marker register in each bank,
one is the receive hold register in the merge, which the bench counts
because it places the aligning edge at the 2nd core edge after the pins
while the chip aligns at the 6th or 7th, and one comes from the phase of
``clk_half``. The bench's figure therefore overstates the chip's latency by
about four cycles. The reference model's log checker sees the words 23 to
26 cycles after the nominal close.

The mutant survivors that remain are listed with their reasons in
``tb/MUTANTS.rst``. Four of the 30 over all modules survive, which is
exactly the bar. A later edit of the RTL draws the mutants afresh and can
drop the figure below it.
