Capture chains
==============

This record holds the fixes of the three misses of
``runs/016-free-tree-taps.rst`` and the rebuild of the chip from a clean
checkout with them. The rebuild ends SIGNOFF OPEN: every group passes but
the two rows of ``signoff/pending``.

Cause
-----

The sign-off run of ``runs/016`` failed three groups on one item each:

- ``clocks``: port skew of ``rx_clk`` 0.761 ns at slow against 0.5 ns. The
  rebuilt receive tree clocked the 34 capture registers at 2.47 to
  2.89 ns, while the 1,076 FIFO words behind their word gates set the
  clock's mean at 3.23 ns.
- ``electrical``: ``A_DOUT[3]`` of bank 5's SRAM at 67.8 fF against
  64 fF. ECO round 5's capacitance split left every macro output alone.
- ``slack``: hold in ``shift`` at slow, -0.027 ns on one scan link from a
  word of FIFO A into bank 2. Round 3 repaired ``shift`` hold at the fast
  corner only.

Change
------

Commit 1312ac8:

- Tree stage (``flow/scripts/clock_balance.tcl``): the rebuilt receive
  tree gives the registers and the word gates leaves and branches of their
  own. Once the tree is split, the stage measures the receive clock's mean
  arrival and the capture registers' mean with ``test_mode`` held at 0,
  and puts a chain of that difference at the top of each register branch.
- ECO round 5's split of drivers within 5% of their capacitance limit
  takes macro outputs too (pads still excepted).
- ECO round 3 repairs ``shift`` hold with the slow and fast corners loaded
  (``flow/flow.mk``, round list ``shift,both``). ``shift`` has no
  ``clk_half``, so the two-corner latency hazard of that divided clock
  does not arise in this round.

The RTL, the constraints, the floorplan and ECO rounds 1, 2 and 4 are those
of ``runs/016``.

Rebuild from a clean checkout
-----------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 1312ac8 with an empty build folder, every stage and ECO round at 8
threads, no step by hand. The session that started it ended during the
first ECO round; the same command in the same folder, on a clone brought to
commit 7ad1552 (a README and run record commit, no flow input changed),
found every stage through detailed routing up to date by its inputs'
content and went on from the ECO stage.

A second fresh clone of commit 7ad1552 ran the same command with an empty
build folder from start to end without a stop, beside the first, and was
stopped once its GDS was sealed and filled. Its databases equal the first
run's bit for bit at the clock tree, detailed routing and final stages
(``4_cts.odb``, ``5_route.odb``, ``6_final.odb``). Its ``6_final.gds``
has the same 19,590,047 records, of which 296 differ, all of them the date
stamps of the library and structure headers. A fresh clone of commit 75decbc,
given the first run's stage stamps, finds every stage from synthesis to
seal ring and fill up to date.

.. list-table:: Wall time at 8 threads, each run with the other beside it
   :header-rows: 1

   * - Stage
     - ``runs/016``
     - First run
     - Uninterrupted run
   * - synthesis, floorplan and placement
     - 3.5 min
     - 2.7 min
     - 2.8 min
   * - clock tree
     - 4.7 min
     - 6.2 min
     - 5.4 min
   * - global route
     - 4.8 min
     - 7.0 min
     - 7.0 min
   * - detailed route with antenna repair
     - 37.7 min
     - 35.4 min
     - 39.4 min
   * - five ECO rounds
     - 86.5 min
     - 104.3 min (after the restart)
     - 102.2 min (28.7, 17.5, 12.9, 22.4, 20.7)
   * - final report, stream, seal ring and fill
     - 14 min
     - 18.4 min
     - 14.2 min
   * - to the GDS
     - 2 h 31 min
     - (stopped once)
     - 2 h 51 min
   * - ``signoff run``
     - 53 min
     - 64 min
     - not run (stopped)

The tree stage log::

    clock balance: receive capture registers 0.773 ns ahead of the receive clock's mean, 2 register branches
    clock balance: receive capture registers 0.075 ns ahead of the receive clock's mean with the chains
    receive hold: 34 capture registers, worst hold slack -0.169 ns

Rounds 1 to 5 added 344, 36, 65, 29 and 14 cells. Round 3 started at
-0.21 ns of ``shift`` hold and added 46 hold buffers. Round 5 started from
+0.04 ns of setup and +0.20 ns of hold at slow, made 4 buffers of
``repair_design`` an ``sg13g2_buf_4``, gave 4 slow nets a buffer and split
six drivers within 5% of their limit, two of them SRAM outputs::

    eco 5_func_slow: u_core.gen_accum[1].u_accum_bank.u_sram.u_macro/A_DOUT[4] split by a buffer at (1431.7, 1744.7)
    eco 5_func_slow: u_core.gen_accum[3].u_accum_bank.u_sram.u_macro/A_DOUT[7] split by a buffer at (1471.4, 1533.9)
    eco 5_func_slow: 6 nets within 5% of their capacitance limit split by a buffer

Sign-off
~~~~~~~~

The whole ``signoff run`` of the first run, recorded in
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 388 s
    PASS  antenna      1 of 1 items passed, 804 s
    PASS  crossings    11 of 11 items passed, 822 s
    PASS  placement    3 of 3 items passed, 1173 s
    PASS  parasitics   3 of 3 items passed, 1198 s
    PASS  electrical   28 of 28 items passed, 1199 s
    PASS  slack        57 of 57 items passed, 1200 s
    PASS  corners      15 of 15 items passed, 1201 s
    OPEN  routing      5 of 6 items passed, 1262 s
    PASS  bench        17 of 17 items passed, 1602 s
    PASS  macros       7 of 7 items passed, 1609 s
    PASS  coverage     3 of 3 items passed, 1683 s
    PASS  grid         11 of 11 items passed, 1703 s
    PASS  power        5 of 5 items passed, 1736 s
    PASS  constrained  26 of 26 items passed, 1799 s
    PASS  clocks       27 of 27 items passed, 1800 s
    PASS  sdc          34 of 34 items passed, 1800 s
    PASS  exceptions   3 of 3 items passed, 1800 s
    PASS  gatesim      24 of 24 items passed, 1861 s
    PASS  ir           2 of 2 items passed, 1869 s
    PASS  rtl          6 of 6 items passed, 1967 s
    OPEN  mutants      1 of 2 items passed, 2232 s
    PASS  lvs          24 of 24 items passed, 2577 s
    PASS  drc          3 of 3 items passed, 3769 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN butterwort (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

The two open groups are the two rows of ``signoff/pending``:

- ``mutants``: 25 of 30 over all modules (83.3%, bar 85%), the same draw
  and the same five survivors as in ``runs/015`` and ``runs/016``; 17 of
  20 in control logic (bar 70%) passes. ``tb/MUTANTS.rst`` gives each
  survivor's cause and the attempts on record.
- ``routing:top_layer``, a tool row, tried again on this layout: the check
  counts the chip's ports, which are the bond pads' own TopMetal2 pins
  (54 nets above Metal5, all of them pads' pins). ``make top-layer`` stands
  in and passes.

The three items of ``runs/016``::

    port_skew/func/slow_1p08V_125C/rx_clk pass 0.27588 ns (at most 0.5), u_core.u_rx_port_b.capture_data[1]$_DFF_PN0_/CLK at 3.712, mean 3.436; 0 of 34 port registers over
    capacitance/func/slow_1p08V_125C pass 0 pins over; worst pad_e02_tx_data_0/pad 8000 fF (at most 3e+04), pad_e03_tx_data_1/pad 8000 fF (at most 3e+04)
    hold/shift/slow_1p08V_125C pass 0.18215 ns (at least 0), u_core.u_trigger_tx.tx_busy$_DFF_PN1_/Q to u_core.u_trigger_tx.pending_toggle$_DFFE_PN0P_/SCD

The worst SRAM output load is now ``A_DOUT[6]`` of bank 3, 46.4 fF at
fast against 64 fF.

.. list-table:: Figures of the sign-off run (ns unless named)
   :header-rows: 1

   * - Figure
     - ``runs/016``
     - This run
   * - setup, ``func``, slow
     - +0.163
     - +0.169 (``B_DIN[2]`` of noise memory 0)
   * - recovery, slow
     - +0.584
     - +0.520
   * - hold, ``func``, slow, typical, fast
     - +0.195, +0.120, +0.060
     - +0.200, +0.130, **+0.008**
   * - hold, ``shift``, slow, typical, fast
     - **-0.027**, +0.028, +0.074
     - +0.182, +0.107, +0.008
   * - ``rx_clk`` port skew, slow, typical, fast
     - **0.761**, not read, not read
     - 0.276, 0.186, 0.142
   * - worst SRAM output load, slow
     - **67.8 fF**
     - under 64 fF (46.4 fF at fast)
   * - power at the workload (mW)
     - 39.4
     - 39.6
   * - clock pin slew at typical (ps)
     - 123
     - 140 (at most 150)
   * - IR drop at the workload, VDD and VSS
     - 0.18%
     - 0.19%, 0.14%
   * - cell area (mm\ :sup:`2`)
     - 0.803
     - 0.807
   * - wire length (m)
     - 2.772
     - 2.788

The worst hold of ``func`` and ``shift`` at fast, +0.008 ns, is the path
from ``word_valid`` of the window engine to ``pending_toggle`` of the
transmitter. It passes with 8 ps; no later round repairs ``func`` hold at
the fast corner after round 4's two-corner session.

``make clock-report CLOCK_ODB=6_final.odb`` on the final layout,
extracted: ``clk`` registers at 5.938 ns mean with 2.021 ns spread at slow
(5.976 ns in ``runs/016``), 3.823 ns at typical and 2.584 ns at fast;
``rx_clk`` registers 3.486 ns at slow; macro lead 0.919 ns at slow,
0.627 ns at typical and 0.394 ns at fast. 36 clock pins read over 150 ps
of slew at slow (worst 207 ps), none at typical (the sign-off's corner for
clock slew, worst 140 ps) or fast. ``make sram-timing``: every SRAM pin
group meets, worst setup +0.169 ns (``B_DIN`` of noise memory 0) and read
+0.769 ns (bank 3) at slow, worst hold +0.034 ns (``B_DIN`` of bank 2) at
fast.

Own checks
~~~~~~~~~~

``make signoff`` ran its own checks after the ``signoff run``, on the same
layout, in sequence (``make -k own-scripts own-scripts-faults``), and ended
with exit 0 at 04:25 UTC::

    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns without delays, 6415 flops, longest 802
    xcheck_sim: PASS 0 of 6748 samples with an unknown tx_busy, tx_clk, spi_miso or tx_data after reset
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (without delays)
    gate_coverage: PASS 97.4% of 6426 flops behind clock gates (at least 90%)
    power_ratios: PASS idle 12.4%, partial 38.2% of 19.29 mW at full load, macro enables high in at most 0.00% of 4000 idle cycles
    idle_after_power: PASS idle after traffic 2.687 mW, 13.9% of 19.29 mW at full load, macro enables high in at most 0.00% of 4000 cycles from 39124 ns to 73905 ns
    ir_map: PASS 0.702% worst static drop at 1.25 times full load (at most 2% per rail)
    tm2_spacing: PASS 0 TopMetal2 gaps under 5 um beside lines wider than 5 um over more than 50 um (TM2.bR), 185 wide parts checked
    keepout_gds: PASS 0 shapes on Metal1 to Metal5 inside the keep-out, fill included (18 metal layers read)
    top layer: PASS, every signal wire on Metal1 to Metal5, every port pin above it on a bond pad
    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns with the layout's delays at the slow corner, 6415 flops, longest 802
    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns with the layout's delays at the fast corner, 6415 flops, longest 802
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (with the layout's delays at the slow corner)
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (with the layout's delays at the fast corner)
    supply_pads: PASS, all 12 core supply pads joined to the ring

Every one of the 15 fault cases was caught, the faulty SRAM reading 0x0080
(bank 5). The pad list check had run earlier within ``make views`` on the
same layout, which wrote the file that ``make pad-list``
builds, so ``make signoff`` found it up to date and ran only its fault
case::

    pad_list: PASS 74 pads match the pad list in side, order, cell, pin and direction

``make views`` wrote the GDS, LEF, netlist, pad list, the SDC of each mode
and the SPEF and Liberty of each corner (58 pins, 92 arcs, every output
with an arc); the slacks at the pins that it reports are in the
integration notes. The IR map reads VDD 0.702% and VSS 0.368% at 1.25
times full load, each rail fed at its six pads; its worst VDD node lies in
the west part of the core at (449, 1841) um.

Power
-----

``make power-ratios idle-after-power`` on the final netlist with its SPEF,
typical corner, run beside the sign-off in a build folder of its own
(``SCRIPTS_BUILD=build/scripts_par``) and again by ``make signoff`` with
the same results::

    load                window ns cycles  cells mW  clock mW  macros mW  of full  enable annotated
    full            7897-59977      5989    19.291     7.137     25.437   100.0%  43.88%     99.9%
    idle            4640-39420      4000     2.398     1.636      0.003    12.4%   0.00%     99.9%
    idle_after     39124-73905      4000     2.687     1.731      0.003    13.9%   0.00%     99.9%

Partial load draws 7.365 mW of cells, 38.2% of full load.

.. list-table:: Cell power (mW) against ``runs/016``
   :header-rows: 1

   * - Load
     - ``runs/016``
     - This run
   * - full
     - 19.049
     - 19.291
   * - partial
     - 7.222 (37.9%)
     - 7.365 (38.2%)
   * - idle from reset
     - 2.276 (12.0%)
     - 2.398 (12.4%)
   * - idle after traffic
     - 2.563 (13.5%)
     - 2.687 (13.9%)

``make clock-power`` on both layouts: the clock power at idle rose by
0.121 mW, and the receive tree behind the receive gate accounts for
0.118 mW of it. Its registers and word gates now take leaves and branches
of their own, so the tree has 33 buffers where it had 20 (0.388 against
0.279 mW, at every load, since the receive gate opens with the link clock),
and the two chains on the register branches add 0.009 mW. Every other
branch is within 0.02 mW of ``runs/016``. The ratios keep 1.1 to 2.6
points to spare.

``make power-reports ir-map-pictures`` copied the reports of idle, partial
and full load and the IR map into ``runs/power``. Those reports say that
they were made at commit 7ad1552 "with local changes": the clone's working
tree then held the run's own outputs, ``runs/signoff.csv`` written by
``--record`` and ``doc/layout.png`` by ``make layout-picture``, and no
changed input.

Misses and next steps
---------------------

- Hold at the fast corner passes by 8 ps in ``func``, ``mbist`` and
  ``shift``, on one path from ``word_valid`` of the window engine to
  ``pending_toggle`` of the transmitter. Round 4 repairs ``func`` hold with
  both corners loaded and a margin of 0.08 ns by its own estimate; no round
  after it repairs ``func`` hold at fast.
- The insertion delay of the ``clk`` registers is 5.94 ns at slow. 36
  clock pins read over 150 ps of slew at slow (worst 207 ps); the sign-off
  judges clock slew at typical, where the worst is 140 ps against 150 ps.
- The two rows of ``signoff/pending`` stay open (above), so the release
  bars fail.
- ``make signoff`` itself: started at 23:03 UTC on the day before, stopped
  with its session at the first ECO round, and run again at 00:15 UTC; it
  ended with exit 0 at 04:25 UTC, the ECO stage, the finishing stages, the
  ``signoff run`` (64 min) and the own checks (63 min) included.

Antennas with the stricter deck
-------------------------------

The kit's antenna deck counts a gate as protected when any diode joins its
net, even one that only a higher metal reaches. A copy of that deck made at
run time with that credit removed (the three ``sed`` edits of the
sign-off's closing notes for this kit, on the kit's ``antenna.drc``, not
committed) was run with KLayout on the final GDS of ``runs/016`` and of
this run. It took 16 min on one thread for each. It marks two gates on the
final GDS of this run, both inside the SRAM of accumulation bank 7 at its
pin edge (at 1239.0, 786 um and 1292.0, 786 um), with cumulative ratios of
205.7 and 204.2 against the deck's 200; those notes let a ratio up to 220
stand. On ``runs/016`` it marked the same two and one more (202.2), a
standard cell in the channel between the two upper macro rows at (964.9,
1680.9 um). The sign-off's antenna group, which reads the SRAM's own
antenna figures from its LEF, passes on both layouts.

Release bars
------------

``signoff run signoff/butterwort.toml --release --out
build/signoff_release -j 6`` on the same layout, started once the recorded
run had written ``runs/signoff.csv``, beside the own checks (39.5 min)::

    FAIL  routing      5 of 6 items passed, 1288 s
            fail top_layer: 54 nets above Metal5: clk on TopMetal2 at 1273.000 105.000 um, mbist_en on TopMetal2 at 980.000 105.000 um, rst_n on TopMetal2 at 1420.000 105.000 um, rx_a_data[0] on TopMetal2 at 105.000 2270.000 um, rx_a_data[10] on TopMetal2 at 105.000 870.000 um and 49 more [open: tool: ...]
    FAIL  mutants      1 of 2 items passed, 2359 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL butterwort (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

The release bars fail the two rows of ``signoff/pending`` and nothing else;
every other group passes as in the recorded run, and the record item finds
the run's figures equal to those of ``runs/signoff.csv``. The README names
this layout release 1.0 and says that it is not signed off.
