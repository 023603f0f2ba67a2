Quiet close
===========

This record holds the RTL change that brings idle power after traffic
under its limit, the rebuild of the chip from a clean checkout with it,
its whole sign-off and own checks, and the release run of ``signoff
run``. Constraints, floorplan, clock tree settings and ECO rounds are those
of ``runs/014-clean-rebuild.rst``.

Cause
-----

``runs/014`` measured idle after traffic at 4.722 mW, 23.7% of full load,
against the limit of 15%. With the bin timer aligned, every close sent a
marker through the ingest path to all eight banks, which opened the
ingest gate for 8 edges of each bin, the accumulation control gates for 7,
the memory gate for 13 and the window gate for 5, and the timer's bin
registers and the receive FIFO pointers ran on the free clocks. Only
0.117 mW was left under the limit, so the marker itself had to go.

Change
------

RTL change under the freeze, with that power table as its reason (commit
144283b). A close is quiet when, at the boundary, every bank's occupancy
flags are clear, no bank credit is taken and the check stage sends no hit.
No bin in or ahead of the window then holds a hit, every window sum is
zero, and no later hit can belong to the closing bin. The merge sends no
marker for it and pulses ``close_quiet`` to the window engine, which counts
ten steps on a gate of its own off the free clock and at step 9 loads its
tower stage with an empty window's sums and the closing bin, in the cycle
in which a marked empty close loads it. The word leaves on the same edge.
Each bank reports its flags from a flop that loads with them
(``flags_clear``), and the merge's wake before a boundary counts only while
some bank is occupied. The timer's current and closing bins moved behind a
gate that opens at alignment and at a boundary, and the receive FIFO
pointers behind gates that open on a record and on a pop.

The specification, datapath, interface and periphery chapters describe the
change (commit 9c90a04), and review rows C16 to C22 hold the findings of a
review of it made with the requirements and the plan only, none of them a
fault in the RTL. The bench gained the ``quiet`` run of ``make bench`` and
two gate rules (commit 3be40c5). Seven faults of the quiet close, built
into a copy of the RTL, are each caught (``tb/TEST_PLAN.rst``, section
Quiet closes). All twelve runs of the sign-off's bench pass, and the
mutant draw on the new RTL is the one of ``runs/014``: 25 of 30, with the
same five survivors (``signoff run --only lock,design,bench,coverage,mutants``
on commit 144283b, not recorded).

The close rule of ``make bench`` fails ``partial``, ``one_layer``,
``records`` and ``spi`` at their end with 63 to 397 closes that sent a
marker with every bank clear. The bench starts with the reset net low, and
Verilator's flops start at 0, so the asynchronous reset never acts and a
bank that takes no hit never sets ``flags_clear``, whose reset value is 1.
The pins are the same, and in silicon the reset holds the flop at 1. The
fix, a flag of the opposite sense whose reset value is 0, came after the
rebuild had started and is not built.

Rebuild from a clean checkout
-----------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 144283b with an empty build folder. Commits 3be40c5 and 9c90a04,
which change only the bench, the unit tests and the documents, were pulled
into the clone during detailed routing, so the sign-off ran the bench of
9c90a04. No step was done by hand, and every stage and ECO round ran at 8
threads. A fresh clone of commit dc8b72c, given this run's stage stamps,
finds every stage from synthesis to seal ring and fill up to date, so the
layout is that of the commit that carries this record.

.. list-table:: Wall time at 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan and placement
     - 3.5 min
   * - clock tree
     - 7 min
   * - global route
     - 7.5 min
   * - detailed route with antenna repair
     - 34.5 min
   * - five ECO rounds
     - 96 min (30, 19, 10, 18 and 18)
   * - final report, stream, seal ring and fill
     - 15 min
   * - ``signoff run``
     - 49 min (own checks beside it)

The GDS was written 2 h 43 min after the start. Rounds 1 to 5 added 537,
41, 75, 23 and 16 cells. Round 5 started from -0.79 ns of setup and
-0.13 ns of hold at the slow corner on round 4's extracted wires, gave
seven slow nets an ``sg13g2_buf_8`` and repaired the rest.

Sign-off
~~~~~~~~

The whole ``signoff run``, recorded in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 646 s
    PASS  placement    3 of 3 items passed, 682 s
    PASS  bench        17 of 17 items passed, 1025 s
    PASS  crossings    11 of 11 items passed, 1034 s
    PASS  coverage     3 of 3 items passed, 1034 s
    PASS  antenna      1 of 1 items passed, 1043 s
    PASS  parasitics   3 of 3 items passed, 1061 s
    FAIL  electrical   22 of 28 items passed, 1061 s
    PASS  corners      15 of 15 items passed, 1062 s
    PASS  slack        57 of 57 items passed, 1062 s
    OPEN  routing      5 of 6 items passed, 1099 s
    PASS  power        5 of 5 items passed, 1147 s
    PASS  clocks       27 of 27 items passed, 1198 s
    PASS  constrained  26 of 26 items passed, 1198 s
    PASS  sdc          34 of 34 items passed, 1199 s
    PASS  exceptions   3 of 3 items passed, 1199 s
    PASS  grid         11 of 11 items passed, 1218 s
    PASS  macros       7 of 7 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1256 s
    PASS  gatesim      24 of 24 items passed, 1270 s
    PASS  rtl          6 of 6 items passed, 1354 s
    OPEN  mutants      1 of 2 items passed, 1606 s
    PASS  lvs          24 of 24 items passed, 1767 s
    PASS  drc          3 of 3 items passed, 2938 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL butterwort (not signed off): 26 passed; failed: electrical; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

The electrical group fails on three pins at the slow corner and one at
typical, in every mode::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout12094/X 351.4 fF (at most 300), fanout12099/X 322.8 fF (at most 300)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout12094/X 317.3 fF (at most 300)

The third pin at slow is ``cfg_noise_limit[0]`` of the register file,
602.3 fF against 600 fF (``max_capacitance.rpt`` of the run). The first
two are ``sg13g2_buf_1`` cells that round 5's ``repair_design`` inserted
for fanout, each driving eight loads. Round 5 checks capacitance on its
own extraction before that step, and nothing after it extracts again and
splits such a net, so the routed wires took all three over the limit. The two
open groups are the rows of ``signoff/pending``: the mutant score, with the
same five survivors as before (``tb/MUTANTS.rst``), and
``routing:top_layer``, a tool row, tried again on this layout.

.. list-table:: Slack in the sign-off run (ns)
   :header-rows: 1

   * - Check
     - ``runs/014``
     - This run
   * - setup, ``func``, slow
     - +0.147
     - +0.046
   * - recovery, slow
     - +1.014
     - +0.555
   * - setup, typical and fast
     - +0.865, +1.122
     - +0.955, +1.182
   * - hold, ``func``, slow, typical, fast
     - +0.092, +0.131, +0.083
     - +0.065, +0.118, +0.072
   * - hold, ``shift``, slow, typical, fast
     - +0.219, +0.145, +0.076
     - +0.161, +0.118, +0.035

The worst setup path at slow runs from the rate period counter to the
memory gate's enable flop. Power 40.7 mW at the workload, IR 0.18%, clock
pin slew 126 ps at typical, cell area 0.819 mm\ :sup:`2`, utilization
52.1%, wire 2.80 m, 33,477 logic cells and 6,426 registers, bench 20.00
records per bin, 0 dropped, latency 24, 19.01 hits per bin, coverage 97.8%
and 97.3%.

``make clock-report CLOCK_ODB=6_final.odb`` and ``make sram-timing`` on the
final layout, extracted: ``clk`` registers at 6.919 ns mean with 1.907 ns
spread at slow, macro lead 0.992 ns at slow, 0.644 ns at typical and
0.377 ns at fast. Every SRAM pin group meets: worst setup +0.263 ns
(``B_DIN`` of bank 3) and read +0.943 ns (bank 3) at slow, worst hold
+0.089 ns (``A_ADDR`` of bank 2) at fast.

Own checks
~~~~~~~~~~

``make -k own-scripts own-scripts-faults SCRIPTS_BUILD=build/scripts_par
NUM_CORES=4`` beside the sign-off run, on the same layout (exit 2)::

    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns without delays, 6415 flops, longest 802
    xcheck_sim: PASS 0 of 6748 samples with an unknown tx_busy, tx_clk, spi_miso or tx_data after reset
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (without delays)
    gate_coverage: PASS 97.4% of 6426 flops behind clock gates (at least 90%)
    power_ratios: FAIL idle 14.8%, partial 40.1% of 20.68 mW at full load, macro enables high in at most 0.00% of 4000 idle cycles: partial at 40.1% of full load (at most 40%)
    idle_after_power: FAIL idle after traffic 3.355 mW, 16.2% of 20.68 mW at full load, macro enables high in at most 0.00% of 4000 cycles from 39124 ns to 73905 ns: idle after traffic at 16.2% of full load (at most 15%)
    ir_map: PASS 0.470% worst static drop at 1.25 times full load (at most 2% per rail)
    tm2_spacing: PASS 0 TopMetal2 gaps under 5 um beside lines wider than 5 um over more than 50 um (TM2.bR), 185 wide parts checked
    keepout_gds: PASS 0 shapes on Metal1 to Metal5 inside the keep-out, fill included (18 metal layers read)
    top layer: PASS, every signal wire on Metal1 to Metal5, every port pin above it on a bond pad
    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns with the layout's delays at the slow corner, 6415 flops, longest 802
    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns with the layout's delays at the fast corner, 6415 flops, longest 802
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (with the layout's delays at the slow corner)
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (with the layout's delays at the fast corner)
    supply_pads: PASS, all 12 core supply pads joined to the ring
    pad_list: PASS 74 pads match the pad list in side, order, cell, pin and direction

Every fault case was caught, the faulty SRAM reading 0x0080 (bank 5). The
IR map reads VDD 0.462% and VSS 0.470% at 1.25 times full load, each rail
fed at its six pads.

Power
-----

``make idle-after-power`` on the final netlist with its SPEF, typical
corner, from the own checks above::

    load                window ns cycles  cells mW  clock mW  macros mW  of full  enable annotated
    full            7897-59977      5989    20.684     8.374     25.437   100.0%  43.88%     99.9%
    idle            4640-39420      4000     3.070     2.304      0.003    14.8%   0.00%     99.9%
    idle_after     39124-73905      4000     3.355     2.395      0.003    16.2%   0.00%     99.9%

.. list-table:: Cell power (mW) against ``runs/014``
   :header-rows: 1

   * - Load
     - ``runs/014``
     - This run
   * - full
     - 19.901
     - 20.684
   * - partial
     - 7.92 (39.8%)
     - 8.29 (40.1%)
   * - idle from reset
     - 2.869 (14.4%)
     - 3.070 (14.8%)
   * - idle after traffic
     - 4.722 (23.7%)
     - 3.355 (16.2%)
   * - idle after traffic less idle from reset
     - 1.853
     - 0.285
   * - macro pins after traffic (not in the ratio)
     - 1.123
     - 0.003

The quiet close does what it was built for: after traffic the ingest,
accumulation and memory gates stay shut, and the excess over idle from
reset falls from 1.853 to 0.285 mW. That excess is now the timer's phase
gate and its registers, the window gate for each word and the
transmitter. But every load rose, idle from reset by 0.20 mW and partial
by 0.37 mW, so partial now misses its limit and idle after traffic still
misses its own.

``make clock-power`` on both layouts (the traces of each run's own
checks) finds the cause in the tree, not in the RTL's registers, which
draw 0.17 mW less at idle:

.. list-table:: Clock power at idle (mW) by branch
   :header-rows: 1

   * - Branch
     - ``runs/014``
     - This run
   * - root trunk, delay cells
     - 0.080 (15 cells)
     - 0.283 (54 cells)
   * - root trunk, buffers
     - 0.243
     - 0.280
   * - free-register tree, buffers and delay cells
     - 0.741
     - 0.843
   * - registers on the free clock
     - 0.542
     - 0.453
   * - receive registers behind the receive gate
     - 0.332
     - 0.249

The clock balance step brings every entry of a clock net up to its latest
one, and it puts the delay below a gate only where the gate's enable keeps
that delay plus 0.3 ns of setup slack. The four new gates on the free clock
sit at the root, with small groups behind them, and their enables come
from registers of the late, gated trees, so their chains went in front of
them, on nets that switch in every cycle: 9 delay cells ahead of the quiet
count's gate, 9 and 7 ahead of the two FIFO read pointer gates and 7 ahead
of the bin gate (an ad hoc query of the final database, not kept). The
tree now has 799 delay cells against 695. These chains cost more than the
gates save.

Misses and next steps
---------------------

- Electrical: the two fanout buffers of round 5 above, and a third pin,
  ``cfg_noise_limit[0]`` of the register file at 602.3 fF against 600 fF,
  which was under its limit at the round's own extraction and went over
  when the round routed its changes. A trial of round 5 on this run's
  round-4 database (8 threads, not kept, with ``eco.tcl`` changed in a
  scratch clone so that every buffer that ``repair_design`` adds takes
  ``sg13g2_buf_4``) made the round's 7 new buffers larger, and on the
  trial's own extraction no pin but the pads' is over its capacitance
  limit except ``cfg_noise_limit[0]``, at 0.60 pF against 0.60 pF, with
  setup +0.04 ns and hold +0.07 ns at slow. The sizing works; the round's
  capacitance split also needs a margin for nets near their limit. Neither
  change is in the repository yet.
- Partial 40.1% and idle after traffic 16.2%: the chains ahead of the four
  event gates. Either leave those small groups out of the balance and
  repair their hold, or move the quiet count onto the timer's phase gate,
  which runs whenever the timer is aligned, and take the FIFO read pointer
  and bin gates out again. Taking the trunk's extra 0.20 mW off every load
  alone would give partial 39.5% and idle after traffic 15.4% of 20.48 mW,
  and the free tree's extra 0.10 mW as well 15.0%, at the limit, so the
  idle-after excess of 0.285 mW needs work too (an estimate from the
  figures above, not a run).
- The ``flags_clear`` reset value in a simulation that starts with the reset
  net low (section Change).
- ``signoff run --release`` was not run: the recorded run fails
  electrical, and the release bars would fail the two open rows as well.
- ``make signoff`` then ran its own checks again in sequence, in its own
  build folder, with the same results and every fault case caught, and
  ended with exit 2 after 4 h 15 min in all, on the two power checks.
