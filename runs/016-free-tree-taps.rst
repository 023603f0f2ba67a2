Free tree taps
==============

This record holds the tree stage change that takes the delay chains off the
nets that switch in every cycle, the rebuilt receive tree, the sizing of
ECO round 5's buffers, the bank flag of reset value 0, and the rebuild of
the chip from a clean checkout with all of them.

Cause
-----

On the layout of ``runs/015-quiet-close.rst`` partial load drew 40.1% of
full load and idle after traffic 16.2%, against limits of 40% and 15%, and
three pins were over their capacitance limit. ``make clock-power`` split
the idle power by branch:

.. list-table:: Clock power at idle on the layout of ``runs/015`` (mW)
   :header-rows: 1

   * - Branch
     - Cells
     - Idle
   * - root trunk, delay cells
     - 54
     - 0.283
   * - root trunk, buffers
     - 22
     - 0.280
   * - free-register tree
     - 85
     - 0.843
   * - receive tree behind the receive gate
     - 69
     - 0.624
   * - test inputs of the clock muxes, delay cells
     - 16
     - 0.083

The clock balance brings every group of a clock net up to the latest one.
Seven gates on the root of ``clk`` (the timer's phase and bin gates, the
window settings and quiet count gates, both FIFO read pointer gates and the
transmitter's pending gate) have enables that cannot spare that delay below
them, so each got a chain of 7 to 9 delay cells in front of it, on a net
that switches in every cycle. The clk inputs of the three clock muxes,
which carry the test clock in shift mode, had chains of their own that
switch in every functional cycle too. The receive gate opens with the link
clock in every load, and the tree builder's H-tree for it spanned both port
edges with 69 buffers, most of them leaf buffers that the far-load split
hung on long wires.

Change
------

Clock balance (commit 1734168, section Tree of the floorplan):

- A gate on the root of ``clk`` whose enable cannot spare its group's
  delay gets no chain in front of it. Once the root is balanced, its clock
  pin moves to a net of the free registers' tree that arrives when the gate
  needs its edge, and repeaters left without loads are removed. The clk
  inputs of the clock muxes do the same before a chain makes up the rest.
  A pin for which no net qualifies keeps its chain.
- The receive gate's tree is rebuilt from its 93 sinks: bisected leaves of
  at most eight under an ``sg13g2_buf_4``, the leaves in fours under an
  ``sg13g2_buf_8``, and one ``sg13g2_buf_8`` beside the gate.

ECO round 5 now makes every buffer that its ``repair_design`` adds an
``sg13g2_buf_4``, and its capacitance split takes every driver within 5% of
its limit, pads and macro outputs excepted (same commit). Rounds 1 to 4 are
unchanged.

RTL under the freeze (commit 7aeaebe): each accumulation bank reports
``occupied``, with a reset value of 0, in place of ``flags_clear``, whose
reset value of 1 a simulation that starts with the reset net low never
applies. The pins are unchanged, the unit test checks the new flag on every
edge and still catches its fault, and all thirteen runs of ``make bench``
now pass, their logs comparing clean with the model's log checker.

A review of the two tree changes, made with the requirements and the plan
only, gave rows C23 to C28 of the design review; none called for a change
of the flow before this rebuild.

Tree stage
----------

Each version of the balance was judged on the clock tree database of the
new RTL with placement parasitics (``make power-ratios idle-after-power``
with ``POWER_ODB`` and ``NETLIST_ODB`` set to ``4_cts.odb`` and no SPEF),
against the tree database of ``runs/015`` measured the same way:

.. list-table:: Cell power at the tree stage, share of full load
   :header-rows: 1

   * - Tree
     - Full (mW)
     - Partial
     - Idle
     - Idle after traffic
   * - ``runs/015``
     - 17.247
     - 37.1%
     - 12.4%
     - 13.9%
   * - taps only (5 of 7 gates, first window)
     - 16.682
     - 35.6%
     - 11.0%
     - 12.5%
   * - taps and rebuilt receive tree (commit 1734168)
     - 16.350
     - 34.9%
     - 9.9%
     - 11.5%

From the tree stage to the final layout ``runs/015`` rose by 3.0 points at
partial load and 2.3 to 2.4 points at idle, so the first tree would have
ended near 14.8% idle after traffic, at the limit. With the rebuilt
receive tree the stage read 11.5% and 34.9%, under the 12% and 35% at
which routing may start, and the rebuild went on from there. The clock
balance log of that tree::

    clock balance: tree of u_core.u_clock_reset.u_gate_rx.u_cell rebuilt, 93 sinks on 12 leaves, 3 branches, 40 repeaters removed
    clock balance: 7 gates left for a late clock, 69 nets of the free registers' tree, latest group at 6.377439976162794 ns
    clock balance: u_core.u_rx_fifo_b.u_gate_rd_ptr.u_cell registers -0.313 ns ahead of the latest group
    clock balance: u_core.u_trigger_tx.u_gate_pending.u_cell registers 3.325 ns ahead of the latest group
    clock balance: 6 pins clocked from the free registers' tree, 3 repeaters left without loads removed
    clock balance: 641 delay cells inserted, 135 chains below their gates

The transmitter's pending gate found no net within reach and kept its
chain, as did the receive mux's clk input (1.7 ns).

Rebuild from a clean checkout
-----------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone with an
empty build folder, cloned at commit 7aeaebe (the RTL change). Synthesis,
floorplan and placement ran on that commit. The tree stage then ran three
times in the same folder while the balance was judged (the trials above),
the last time with the files of commit 1734168, and the clone was brought
to 1734168 before ``make signoff`` went on from global route. No step was
done by hand and every stage and ECO round ran at 8 threads. A fresh clone
of commit 9b42e74, given this run's stage stamps, finds every stage from
synthesis to seal ring and fill up to date.

.. list-table:: Wall time at 8 threads
   :header-rows: 1

   * - Stage
     - ``runs/015``
     - This run
   * - synthesis, floorplan and placement
     - 3.5 min
     - 3.5 min
   * - clock tree
     - 7 min
     - 4.7 min
   * - global route
     - 7.5 min
     - 4.8 min
   * - detailed route with antenna repair
     - 34.5 min
     - 37.7 min
   * - five ECO rounds
     - 96 min
     - 86.5 min (26.5, 9, 16.5, 18 and 16.5)
   * - final report, stream, seal ring and fill
     - 15 min
     - 14 min
   * - ``signoff run``
     - 49 min
     - 53 min (own checks beside it)

The stages took 2 h 31 min to the GDS. Rounds 1 to 5 added 285, 36, 24,
21 and 11 cells. Round 4 started from +0.04 ns of setup and +0.07 ns of
hold (``runs/015``: -1.31 ns of setup), and round 5 from 0.00 ns of setup
and +0.19 ns of hold at the slow corner; round 5 made 3 new buffers of
``repair_design`` an ``sg13g2_buf_4`` and split three nets within 5% of
their limit.

Sign-off
~~~~~~~~

The whole ``signoff run``, recorded in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  placement    3 of 3 items passed, 382 s
    PASS  equiv        6 of 6 items passed, 394 s
    PASS  crossings    11 of 11 items passed, 488 s
    PASS  bench        17 of 17 items passed, 1210 s
    OPEN  routing      5 of 6 items passed, 1496 s
    PASS  macros       7 of 7 items passed, 1501 s
    PASS  grid         11 of 11 items passed, 1526 s
    PASS  antenna      1 of 1 items passed, 1539 s
    PASS  parasitics   3 of 3 items passed, 1619 s
    FAIL  electrical   25 of 28 items passed, 1620 s
    PASS  corners      15 of 15 items passed, 1621 s
    FAIL  slack        56 of 57 items passed, 1621 s
    PASS  power        5 of 5 items passed, 1624 s
    PASS  constrained  26 of 26 items passed, 1802 s
    PASS  sdc          34 of 34 items passed, 1802 s
    FAIL  clocks       25 of 27 items passed, 1802 s
    PASS  exceptions   3 of 3 items passed, 1802 s
    PASS  ir           2 of 2 items passed, 1831 s
    PASS  coverage     3 of 3 items passed, 1849 s
    PASS  gatesim      24 of 24 items passed, 1878 s
    PASS  rtl          6 of 6 items passed, 1913 s
    PASS  lvs          24 of 24 items passed, 2159 s
    OPEN  mutants      1 of 2 items passed, 2235 s
    PASS  drc          3 of 3 items passed, 3189 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL butterwort (not signed off): 24 passed; failed: slack, clocks, electrical; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

Three groups fail, each on one item::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.gen_accum[5].u_accum_bank.u_sram.u_macro/A_DOUT[3] 67.82 fF (at most 64)
    fail hold/shift/slow_1p08V_125C: -0.027427 ns (at least 0), u_core.u_rx_fifo_a.gen_word[15].word_data[29]$_DFF_PN0_/Q to u_core.gen_accum[2].u_accum_bank.newer_data[3]$_DFF_PN0_/SCD; 1 of 13011 endpoints miss, by 0.02743 ns in all
    fail port_skew/func/slow_1p08V_125C/rx_clk: 0.7612 ns (at most 0.5), u_core.u_rx_port_b.capture_data[13]$_DFF_PN0_/CLK at 2.466, mean 3.227; 32 of 34 port registers over

- Capacitance (every mode at slow): one output of bank 5's SRAM drives
  67.8 fF against its 64 fF. Round 5's capacitance split now leaves every
  macro output alone, a rule added with the 5% margin to keep the split
  off the SRAM outputs that sit near their limit. It also skips one that is
  over it.
- Hold in ``shift`` at slow: one scan link from a word of FIFO A to a
  register of bank 2 misses by 27 ps. Round 3 repairs ``shift`` hold at
  the fast corner only, and no round repairs it at slow; typical and fast
  pass (+0.028 and +0.074 ns).
- Port skew of ``rx_clk`` at slow (``func`` and ``mbist``): the check wants
  each port register within 0.5 ns of the clock's mean arrival over all its
  registers. The rebuilt receive tree clocks the 34 capture registers at
  2.47 to 2.89 ns, while the 1,076 FIFO words behind their word gates keep
  about 3.3 ns, so the mean is 3.23 ns. The H-tree of ``runs/015`` put the
  capture registers deeper, near that mean. The rebuild needs a chain at
  the top of the capture registers' branches that brings them to the mean.

The two open groups are the rows of ``signoff/pending``: the mutant score,
with the same 25 of 30 and the same survivors on the RTL with ``occupied``,
and ``routing:top_layer``, a tool row, tried again on this layout.

.. list-table:: Figures of the sign-off run
   :header-rows: 1

   * - Figure
     - ``runs/015``
     - This run
   * - setup, ``func``, slow
     - +0.046
     - +0.163
   * - recovery, slow
     - +0.555
     - +0.584
   * - setup, typical and fast
     - +0.955, +1.182
     - +0.797, +1.116
   * - hold, ``func``, slow, typical, fast
     - +0.065, +0.118, +0.072
     - +0.195, +0.120, +0.060
   * - hold, ``shift``, slow, typical, fast
     - +0.161, +0.118, +0.035
     - **-0.027**, +0.028, +0.074
   * - power at the workload (mW)
     - 40.7
     - 39.4
   * - clock pin slew at typical (ps)
     - 126
     - 123
   * - IR drop at the workload
     - 0.18%
     - 0.18%
   * - cell area (mm\ :sup:`2`), utilization
     - 0.819, 52.1%
     - 0.803, 51.7%
   * - logic cells, registers
     - 33,477, 6,426
     - 33,598, 6,426

``make clock-report CLOCK_ODB=6_final.odb`` on the final layout,
extracted: ``clk`` registers at 5.976 ns mean with 1.969 ns spread at slow
(6.919 ns in ``runs/015``), 2.605 ns at fast; macro lead 0.946 ns at slow,
0.648 ns at typical and 0.408 ns at fast. ``make sram-timing``: every SRAM
pin group meets, worst setup +0.163 ns (``A_MEN`` of bank 3) and read
+0.755 ns (bank 3) at slow, worst hold +0.080 ns (``B_ADDR`` of bank 3) at
fast.

Own checks
~~~~~~~~~~

``make -k own-scripts own-scripts-faults SCRIPTS_BUILD=build/scripts_par
NUM_CORES=4`` beside the sign-off run, on the same layout (exit 0)::

    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns without delays, 6415 flops, longest 802
    xcheck_sim: PASS 0 of 6748 samples with an unknown tx_busy, tx_clk, spi_miso or tx_data after reset
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (without delays)
    gate_coverage: PASS 97.4% of 6426 flops behind clock gates (at least 90%)
    power_ratios: PASS idle 12.0%, partial 37.9% of 19.05 mW at full load, macro enables high in at most 0.00% of 4000 idle cycles
    idle_after_power: PASS idle after traffic 2.563 mW, 13.5% of 19.05 mW at full load, macro enables high in at most 0.00% of 4000 cycles from 39124 ns to 73905 ns
    ir_map: PASS 0.566% worst static drop at 1.25 times full load (at most 2% per rail)
    tm2_spacing: PASS 0 TopMetal2 gaps under 5 um beside lines wider than 5 um over more than 50 um (TM2.bR), 185 wide parts checked
    keepout_gds: PASS 0 shapes on Metal1 to Metal5 inside the keep-out, fill included (18 metal layers read)
    top layer: PASS, every signal wire on Metal1 to Metal5, every port pin above it on a bond pad
    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns with the layout's delays at the slow corner, 6415 flops, longest 802
    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns with the layout's delays at the fast corner, 6415 flops, longest 802
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (with the layout's delays at the slow corner)
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (with the layout's delays at the fast corner)
    supply_pads: PASS, all 12 core supply pads joined to the ring
    pad_list: PASS 74 pads match the pad list in side, order, cell, pin and direction

Every one of the 15 fault cases was caught, the faulty SRAM reading 0x0080
(bank 5). The IR map reads VDD 0.566% and VSS 0.434% at 1.25 times full
load, each rail fed at its six pads.

Power
-----

``make idle-after-power`` on the final netlist with its SPEF, typical
corner, from the own checks above::

    load                window ns cycles  cells mW  clock mW  macros mW  of full  enable annotated
    full            7897-59977      5989    19.049     6.985     25.437   100.0%  43.88%     99.9%
    idle            4640-39420      4000     2.276     1.515      0.003    12.0%   0.00%     99.9%
    idle_after     39124-73905      4000     2.563     1.611      0.003    13.5%   0.00%     99.9%

.. list-table:: Cell power (mW) against ``runs/015``
   :header-rows: 1

   * - Load
     - ``runs/015``
     - This run
   * - full
     - 20.684
     - 19.049
   * - partial
     - 8.29 (40.1%)
     - 7.222 (37.9%)
   * - idle from reset
     - 3.070 (14.8%)
     - 2.276 (12.0%)
   * - idle after traffic
     - 3.355 (16.2%)
     - 2.563 (13.5%)

.. list-table:: Clock power at idle by branch (mW), ``make clock-power``
   :header-rows: 1

   * - Branch
     - ``runs/015``
     - This run
   * - root trunk and free-register tree, delay cells
     - 0.366 (71 cells)
     - 0.089 (17 cells)
   * - root trunk and free-register tree, buffers
     - 1.040 (90 cells)
     - 0.951 (78 cells)
   * - receive tree behind the receive gate
     - 0.624 (69 buffers)
     - 0.279 (20 buffers)
   * - test inputs of the clock muxes
     - 0.089
     - 0.025
   * - registers on the free clock
     - 0.453
     - 0.454

The branch names follow the walk of ``scripts/clock_power.tcl``: a net of
the free registers' tree that now also clocks a gate counts as root trunk,
so the two are summed here. Every load fell, full load by 1.64 mW, partial
by 1.07 mW and idle by 0.79 mW, so all three ratios now hold with 2.1 to
3.0 points to spare.

Misses and next steps
---------------------

The fixes of the three misses are in the flow of the commit that follows
this record, and none of them is built on a final layout yet:

- Port skew of ``rx_clk``: the rebuilt receive tree gives registers and
  word gates branches of their own, and the register branches take a chain
  that brings the capture registers to the clock's mean arrival. On the
  placement of this run the tree stage measured them 0.773 ns ahead, put
  a chain on each of the two register branches and measured 0.075 ns
  (a tree stage run in a scratch folder, not kept). The chains switch at
  100 MHz in every load (about 5 uW a cell).
- Capacitance: the 5% split of round 5 takes macro outputs too. On round
  5's own extraction of this run, ``A_DOUT[3]`` of bank 5 read 67.8 fF and
  ``A_DOUT[7]`` of bank 3 64.6 fF, both over 64 fF, and the split had left
  them alone as macro pins.
- Hold in ``shift`` at slow: round 3 repairs ``shift`` hold at both
  corners instead of the fast one alone (``shift`` has no ``clk_half``, so
  the two-corner hazard of that clock does not arise).
- ``signoff run --release`` was not run: the recorded run fails three
  groups, and the release bars would fail the two open rows as well.
- ``make signoff`` then ran its own checks again in sequence, in its own
  build folder, with the same results and every fault case caught, and
  ended with exit 2 at 23:48 UTC, 4 h 40 min after synthesis started, on
  the failing ``signoff run`` (the tree stage trials of the same folder
  included).
