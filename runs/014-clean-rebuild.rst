Clean rebuild
=============

This record holds the rebuild of the chip from a clean checkout with ECO
round 5 changed, its whole sign-off and own checks, the release run of
``signoff run``, and the first measurement of idle power after traffic.
RTL, constraints, floorplan, clock tree and routing are those of
``runs/013-spaced-traffic-trees.rst``.

Cause of the setup miss
-----------------------

The rebuild of ``runs/013`` missed setup by 0.201 ns at one endpoint,
``products[34]`` of accumulation bank 6, where round 4's reroute left an
``sg13g2_xnor2_1`` driving 0.16 pF at 2.04 ns of slew. The restart at the
ECO stage with setup repair in round 5 took it to -0.080 ns, because
``repair_timing`` swapped pins first and then read the changed nets from
their estimate, which put the path at +0.151 ns, just outside the 0.15 ns
window of the step that drives slow nets from a buffer. Commit 0b52b28
makes that step a procedure that round 5 runs before the setup repair, on
the round's extracted wires, and again after it.

A trial of commit 0b52b28's round 5 on the restart's round-4 database (4
threads, not kept) buffered five slow nets, the ``xnor2_1`` among them,
and the round's own extraction then read the worst setup at +0.15 ns. It
also showed that after a split the timer still gives the driver its
extracted load: the ``xnor2_1`` kept its 2.04 ns of slew in the timer, the
setup repair started from -0.472 ns instead of -0.20 ns, and the second
call buffered the three stubs between a driver and its new buffer again.
Commit 162f5fa leaves those stubs alone. Round 4 adds no such net, so
rounds 1 to 4 are unchanged. The same trial of 162f5fa at 8 threads gave a
database identical to the rebuild's below.

Rebuild from a clean checkout
-----------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 0b52b28 with an empty build folder. Commit 162f5fa, which changes
only ``flow/scripts/eco.tcl``, was pulled into the clone while detailed
routing ran, 20 min before the ECO stage first read that file, so the ECO
stage and every later one ran the scripts of 162f5fa. No step was done by
hand, and every stage and ECO round ran at 8 threads. A fresh clone of
commit 1451b7f, given this run's stage stamps, finds every stage from
synthesis to seal ring and fill up to date, so the layout is that of the
commit that carries this record.

.. list-table:: Wall time at 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan and placement
     - 4 min
   * - clock tree
     - 8.5 min
   * - global route
     - 8 min
   * - detailed route with antenna repair
     - 48 min
   * - five ECO rounds
     - 111 min (33, 15, 14, 24 and 24)
   * - final report, stream, seal ring and fill
     - 20 min
   * - ``signoff run``
     - 73 min (own checks and the release run beside it)

The run repeats the earlier builds bit for bit where its inputs are the
same: the clock tree database and the routed database equal those of
``runs/013``'s rebuild, and the database after round 4 equals that of the
restart at the ECO stage. Rounds 1 to 4 therefore added 606, 38, 158 and 6
cells as before.

.. list-table:: ECO round 5
   :header-rows: 1

   * - Step
     - Result
   * - before, extracted wires
     - setup -0.20 ns, hold -0.03 ns, 11 slew and 13 capacitance pins over
       the repair margin
   * - weak buffers, ``repair_design``, nets split
     - 3 buffers made larger, 2 nets split
   * - slow nets, extracted wires
     - ``sums[17]`` (0.61 ns), ``_08018_`` (0.98 ns), ``_01163_``
       (``sg13g2_xnor2_1``, 2.04 ns), ``_19632_`` (0.62 ns), ``_20100_``
       (1.12 ns) each given an ``sg13g2_buf_8``
   * - setup repair
     - 6 cells made larger, pins swapped on 14, estimate -0.472 to
       -0.170 ns
   * - slow nets again
     - none
   * - hold at slow
     - 2 buffers
   * - added
     - 11 cells, 42 nets routed again, antennas clean in two rounds

Sign-off
~~~~~~~~

The whole ``signoff run``, recorded in ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  placement    3 of 3 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  antenna      1 of 1 items passed, 349 s
    PASS  crossings    11 of 11 items passed, 492 s
    PASS  grid         11 of 11 items passed, 736 s
    PASS  macros       7 of 7 items passed, 736 s
    PASS  bench        17 of 17 items passed, 792 s
    OPEN  routing      5 of 6 items passed, 1124 s
            fail top_layer: 54 nets above Metal5: clk on TopMetal2 at 1273.000 105.000 um, ...
    PASS  coverage     3 of 3 items passed, 1130 s
    PASS  parasitics   3 of 3 items passed, 1183 s
    PASS  electrical   28 of 28 items passed, 1183 s
    PASS  slack        57 of 57 items passed, 1186 s
    PASS  corners      15 of 15 items passed, 1186 s
    PASS  power        5 of 5 items passed, 1205 s
    PASS  ir           2 of 2 items passed, 1459 s
    PASS  clocks       27 of 27 items passed, 1556 s
    PASS  constrained  26 of 26 items passed, 1556 s
    PASS  sdc          34 of 34 items passed, 1556 s
    PASS  exceptions   3 of 3 items passed, 1556 s
    PASS  gatesim      24 of 24 items passed, 1805 s
    PASS  rtl          6 of 6 items passed, 1920 s
    PASS  lvs          24 of 24 items passed, 2085 s
    OPEN  mutants      1 of 2 items passed, 2192 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4401 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN butterwort (not signed off): 27 passed; open: mutants, routing;
      not applicable: frozen, rebuilt, levels, faults, record

Both open groups are the rows of ``signoff/pending``: the mutant score,
whose five survivors change nothing at the chip's pins
(``tb/MUTANTS.rst``), and ``routing:top_layer``, a tool row that counts the
bond pads' own TopMetal2 pins, tried again on this layout.

.. list-table:: Slack in the sign-off run (ns)
   :header-rows: 1

   * - Check
     - ``runs/013`` rebuild
     - This run
   * - setup, ``func``, slow
     - -0.201
     - +0.147
   * - recovery, slow
     - +1.017
     - +1.014
   * - setup, typical and fast
     - +0.865, +1.122
     - +0.865, +1.122
   * - hold, ``func``, slow, typical, fast
     - +0.098, +0.134, +0.083
     - +0.092, +0.131, +0.083
   * - hold, ``shift``, slow, typical, fast
     - +0.224, +0.145, +0.076
     - +0.219, +0.145, +0.076

The worst setup paths at the slow corner now end at the control and bank
gates of the accumulation banks (+0.15 ns), the merge's malformed flag and
the ``A_MEN`` pin of bank 7 (+0.17 ns).

Power 43.2 mW at the workload, IR 0.16%, clock pin slew 111 ps at
typical, cell area 0.811 mm\ :sup:`2`, utilization 51.9%, wire 2.74 m,
bench 20.00 records per bin, 0 dropped, latency 24, 19.01 hits per bin,
coverage 97.7% and 97.1%.

``make clock-report CLOCK_ODB=6_final.odb`` and ``make sram-timing`` on
the final layout, extracted: ``clk`` registers at 6.655 ns mean with 1.728 ns
spread at slow (2.891 and 0.775 ns at fast), macro lead 0.907 ns at slow,
0.602 ns at typical and 0.355 ns at fast, worst clock pin slew 111 ps at
typical. Every SRAM pin group meets: worst setup +0.174 ns (``A_MEN`` of
bank 7) and read +0.607 ns (bank 3) at slow, worst hold +0.089 ns
(``B_DIN`` of bank 3, and the BIST pins of bank 7) at fast.

Own checks
~~~~~~~~~~

``make -k own-scripts own-scripts-faults SCRIPTS_BUILD=build/scripts_par
NUM_CORES=4`` beside the sign-off run, on the same layout (60 min, exit 0)::

    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns without delays, 6401 flops, longest 801
    xcheck_sim: PASS 0 of 6748 samples with an unknown tx_busy, tx_clk, spi_miso or tx_data after reset
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (without delays)
    gate_coverage: PASS 97.1% of 6412 flops behind clock gates (at least 90%)
    power_ratios: PASS idle 14.4%, partial 39.8% of 19.90 mW at full load, macro enables high in at most 0.00% of 4000 idle cycles
    ir_map: PASS 0.518% worst static drop at 1.25 times full load (at most 2% per rail)
    tm2_spacing: PASS 0 TopMetal2 gaps under 5 um beside lines wider than 5 um over more than 50 um (TM2.bR), 185 wide parts checked
    keepout_gds: PASS 0 shapes on Metal1 to Metal5 inside the keep-out, fill included (18 metal layers read)
    top layer: PASS, every signal wire on Metal1 to Metal5, every port pin above it on a bond pad
    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns with the layout's delays at the slow corner, 6401 flops, longest 801
    scan_shift_sim: PASS 8 of 8 chains shift at 40 ns with the layout's delays at the fast corner, 6401 flops, longest 801
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (with the layout's delays at the slow corner)
    mbist_sim: PASS MBIST_RESULT 0x0000, STATUS 0x0014, ready after the test (with the layout's delays at the fast corner)
    supply_pads: PASS, all 12 core supply pads joined to the ring
    pad_list: PASS 74 pads match the pad list in side, order, cell, pin and direction

Every fault case was caught, the faulty SRAM reading 0x0080 (bank 5). The
IR map reads VDD 0.518% and VSS 0.437% at 1.25 times full load, each rail
fed at its six pads. Idle from reset and partial load equal those of
``runs/013`` to 0.001 mW. These own checks were those of commit 162f5fa.
``idle-after-power`` and its fault case, which joined the own checks
after this run, ran on the same layout from commit 54ab7e1 (below); the
fault case, a macro enable tied high, was caught.
``make signoff`` then ran its own checks again in sequence, in its own
build folder, with the same results and all 14 fault cases caught, and
ended with exit 0 after 5 h 25 min in all (the sign-off verdict SIGNOFF
OPEN exits 0).

Release run
~~~~~~~~~~~

``signoff run signoff/butterwort.toml --release --out
build/signoff/release -j 4`` on the same layout, beside the recorded run
(54 min). Every group passed except three::

    FAIL  routing      5 of 6 items passed, 1811 s
            fail top_layer: 54 nets above Metal5: ...
    PASS  drc          3 of 3 items passed, 2392 s
    FAIL  mutants      1 of 2 items passed, 3214 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.14715, recorded as -0.20053 (within 0.174)
    SIGNOFF FAIL butterwort (not signed off): 27 passed; failed: mutants, routing, record;
      not applicable: frozen, rebuilt, levels, faults

Under the release bars an open row fails. The record item compares the
run with ``runs/signoff.csv``, which still held the figures of
``runs/013`` when it ran; the recorded run finished 6 min later and wrote
+0.147 ns there. A release run cannot be narrowed to that item, and it was
not repeated. No release is named.

Idle after traffic
------------------

The bench's ``idle`` run starts from reset, before the bin timer has
aligned. The new ``idle_after`` run (commit 54ab7e1) sends 460 records on
each port at full rate, waits until every bin with hits has left the
window, and stays quiet for 4,000 cycles with a word leaving every bin.
``make idle-after-power`` runs it with ``workload`` and ``idle`` on this
layout's netlist with its SPEF, typical corner::

    load                window ns cycles  cells mW  clock mW  macros mW  of full  enable annotated
    full            7897-59977      5989    19.901     7.601     25.437   100.0%  43.88%     99.9%
    idle            4640-39420      4000     2.869     1.935      0.003    14.4%   0.00%     99.9%
    idle_after     39124-73905      4000     4.722     2.918      1.123    23.7%   0.00%     99.9%
    idle_after_power: FAIL idle after traffic 4.722 mW, 23.7% of 19.90 mW at full load, ...

Idle after traffic misses the 15% limit. With the timer aligned, every
close sends a marker through the ingest path to all eight banks and a word
leaves every bin. Split by the gate above each branch (per-instance power
of the two idle traces on the final layout of ``runs/013``, whose
idle-after figure is 4.722 mW as here, grouped by module path, an ad hoc
query not kept):

.. list-table:: Extra standard-cell power of idle after traffic over idle from reset
   :header-rows: 1

   * - Branch
     - Edges per bin
     - mW
   * - ingest (merge and both noise banks)
     - 8
     - 0.610
   * - accumulation (eight control gates)
     - 7
     - 0.616
   * - memory gate (macro branch buffers)
     - 13
     - 0.156
   * - window
     - 5
     - 0.139
   * - transmit (half-rate)
     - 5
     - 0.046
   * - bin timer, marker logic and the rest
     -
     - 0.287

The macro clock pins take another 1.12 mW, which the ratio does not count.
``make idle-after-clock-power`` on this layout gives the same picture: the
tree buffers and delay cells behind the gates, 0 mW at idle from reset,
draw 0.892 mW after traffic, the registers behind them 0.712 mW, and the
root trunk, the free-register tree and the receive tree do not change::

    branch                                        cells   full mW   idle mW idle_after mW
    clock: clk tree behind gate level 1, buffers    308     0.747     0.000     0.337
    clock: clk tree behind gate level 2, buffers    548     2.719     0.000     0.320
    clock: clk tree behind gate level 3, buffers    950     1.113     0.000     0.093
    registers: clk behind gate level 1              696     0.471     0.005     0.235
    registers: clk behind gate level 2             1299     3.372     0.001     0.302
    registers: clk behind gate level 3             3074     2.417     0.002     0.183
    clock: free-register tree, buffers               63     0.665     0.665     0.665
Under the 15% limit only 0.12 mW is left for idle after traffic, so a fix
has to keep every unit gate shut in a bin without hits. Review row C11
gives the planned change; it is an RTL change and was not built.

What was not run
----------------

The clock tree stage's power estimate was not repeated. The idle-after
figure was measured once, after full-load traffic, at the typical corner;
the noise scan that the traffic's hits bring at the end of the rate period
is not in its window.
