Hold repair with both corners loaded
====================================

This rebuild takes the layout of ``runs/011-wakes-and-memory-gate.rst`` from
the clock tree on and closes its two misses at their causes. The RTL and
every stage up to detailed placement are unchanged.

- Setup missed by 0.750 ns at the slow corner on paths that ECO round 2 had
  given hold buffers at the fast corner. That round loaded the fast corner
  alone and could not see the slow corner's setup slack; its guard list
  named only endpoints within 0.4 ns of setup in round 1, while its buffers
  went onto shared nets upstream of them (noise bank 0's write data took
  three buffers of about 0.75 ns each at the slow corner). Hold buffers now
  go in only with both corners loaded, at the tree stage and in ECO rounds 1
  and 4 (commit 48b7e5d).
- The tree stage's own hold repair had done nothing: with both corners
  loaded, the divided clock ``clk_half`` takes the slow corner's latency up
  to its divider at the fast corner too, so 66 endpoints of the trigger
  transmitter read 3.4 ns short of hold (-3.72 ns) and repair stopped on
  them after one buffer, leaving 3,143 endpoints within the margin. Hold
  from and to ``clk_half`` is now left out of the two-corner sessions, and
  ECO round 2 repairs it at the fast corner alone.
- The macro lead fell from 1.031 ns at the tree to 0.760 ns routed at the
  slow corner, and 0.266 ns at the fast corner left 675 hold misses, most
  at the SRAM pins. ``make sram-timing`` (commit 3fade35) now times the SRAM pins
  at both corners; the tree aims at 1.15 ns with placement parasitics for
  about 0.9 ns routed (review rows R9 and C8).
- The receive capture chains are sized for functional hold only, since the
  shift constraints do not time those data pins.
- ECO round 4 repairs setup as well, and round 5 splits nets that stay
  over their capacitance limit after ``repair_design``, which sized them
  from their global route estimate (commit b118568).

Experiment e9
-------------

ECO rounds 1 and 2 of commit 48b7e5d, run on the routed database of
``runs/011`` in its own build folder at 4 threads and not taken further.
Round 1, with both corners loaded, repaired setup from -1.15 ns to
+0.159 ns (estimated) and then hold at 524 endpoints with 677 buffers to
+0.080 ns, every buffer placed within the slow corner's setup margin of
0.1 ns. Round 2, at the fast corner alone, found the paths into ``clk_half``
short by up to 0.13 ns and added 23 cells. Round 5's split, run on that
database before its round 5, found neither pin over its limit: the
pattern kept the report's column padding in the pin name, and the database
escapes bus brackets. Commit b118568 fixed both; the same test then split
``fanout12382/X`` and ``A_DOUT[0]`` of bank 7.

Rebuild
-------

``make gds NUM_CORES=8`` on commit 48b7e5d in a build folder that holds the
results of ``runs/011`` through detailed placement, whose inputs did not
change, so synthesis, floorplan and placement were up to date and the run
started at the clock tree. It was stopped in ECO round 2 and started again
at the ECO stage on commit b118568, which changed only ``eco.tcl``; the
clock tree, global route and detailed route were up to date. Every stage
and round ran at 8 threads.

.. list-table:: Wall time at 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - clock tree
     - 6 min
   * - global route
     - 6 min
   * - detailed route with antenna repair (experiment e9 ran beside it at
       4 threads)
     - 57 min
   * - five ECO rounds
     - 67 min (20, 12, 11, 12 and 12)
   * - final report, stream, seal ring and fill
     - 21 min

Tree stage
~~~~~~~~~~

With ``clk_half`` out of the two-corner hold repair, the tree stage found
3,017 endpoints within its 0.1 ns hold margin and added 544 hold buffers,
worst hold +0.09 ns at both corners (``runs/011``: 1 buffer, -3.72 ns).
Setup with placement parasitics was -0.30 ns, as in ``runs/011``. The macro
lead came to 1.141 ns at the slow corner after four passes (target
1.15 ns). The receive capture chains, now sized for functional hold alone,
left the worst capture register 0.219 ns short before repair, since the
delay steps are the slow corner's and the fast corner binds; the hold
repair closed it.

Measured on the tree database with placement parasitics and the bench's
activity (``scripts/power_ratios.py``), idle came to 12.2% and partial
load to 37.0% of 16.89 mW, against 12.0% and 36.8% of 17.12 mW for the
tree of ``runs/011``. Full load fell by 0.23 mW, about the receive capture
chains that no longer carry the shift mode's length, while partial load
fell by only 0.05 mW. Routing went ahead above the plan's 35% line at
partial load, as in ``runs/011``.

Global route had no overflow. Its repair took setup from -2.61 to
-0.419 ns at one endpoint (``A_MEN`` of bank 7) and hold at 734 endpoints
with 381 buffers to +0.100 ns. Detailed routing ended with 0 violations.

Routed database
~~~~~~~~~~~~~~~

``make clock-report CLOCK_ODB=5_route.odb``: the lead is 0.871 ns at the
slow corner, 0.573 ns typical and 0.326 ns fast (``runs/011``: 0.760,
0.497, 0.266). Routing took 0.27 ns off the lead at the slow corner, as the
tree stage allowed for. ``make sram-timing`` on the same database (by its
script at 2 threads) found every SRAM pin group's setup positive at the
slow corner (worst ``A_MEN`` +0.101 ns, bank 1; read +0.391 ns, bank 3) and
at the fast corner hold misses at 53 ``B_DIN``, 33 ``B_ADDR``, 8
``A_ADDR`` and 58 BIST pins, worst -0.123 ns.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Mode, corners
     - Before: setup, hold (ns)
     - Before: slew, capacitance pins
     - Repairs
     - Cells added
   * - 1
     - ``func``, slow and fast
     - -0.89, -0.21
     - 18, 17
     - 9 clock buffers made larger, slew and capacitance (56 buffers),
       setup (18 cells made larger) to +0.159, hold at 528 endpoints with
       645 buffers to +0.080 at both corners
     - 701
   * - 2
     - ``func``, fast, paths from and to ``clk_half`` only
     - +4.28, -0.29
     - 0, 0
     - hold at 40 endpoints, 7 buffers
     - 37
   * - 3
     - ``shift``, fast
     - +24.33, -0.19
     - 0, 0
     - hold at 119 endpoints
     - 170
   * - 4
     - ``func``, slow and fast
     - -0.38, +0.08
     - 11, 14
     - slew and capacitance (4 buffers), setup (15 cells made larger) to
       +0.150, hold at 3 endpoints
     - 7
   * - 5
     - ``func``, slow
     - -0.78, +0.01
     - 11, 13
     - slew and capacitance; 2 nets split (``_32993_/Y`` and ``A_DOUT[0]``
       of bank 7)
     - 2

Round 1's hold buffers went in with the slow corner's setup in view, and no
data path of the final layout misses setup. The worst path before
round 5 is no longer a data path but the reset's recovery check: -0.78 ns
at ``half_divider_reg``, and more than 60 registers short, most of them in
banks 5 and 7 and the window engine (TNS -50.54 ns). Before the ECO the same path
had +1.11 ns. Round 1's ``repair_design`` split a reset net of ten loads
(``fanout5001``) with an ``sg13g2_buf_1`` (``fanout10907``) that drove
0.204 pF at 1.29 ns of slew after routing, -0.05 ns before round 4, and
round 4 split it again behind a second ``sg13g2_buf_1`` (``fanout11821``,
0.196 pF, 1.24 ns). ``repair_timing`` repairs no recovery path, and round 5
repairs only slew and capacitance, where 1.3 ns is within the 2.5 ns limit.
On the database before round 5, making 17 weak buffers on paths within
0.3 ns of their limit larger took the worst path from -0.78 to +0.05 ns and
the TNS to 0 (commit 93076c8, ECO rounds 1, 4 and 5 with ``weak``); that
change came after this run's ECO stage.

Clock tree and SRAM pins on the final layout
--------------------------------------------

``make clock-report CLOCK_ODB=6_final.odb`` and ``make sram-timing``,
extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk`` registers, mean and spread (ns)
     - 6.739, 1.832
     - 4.331, 1.185
     - 2.926, 0.797
   * - macro clock pins, mean (ns)
     - 5.861
     - 3.750
     - 2.588
   * - macro lead on the bank registers (ns)
     - 0.884 (``runs/011``: 0.760)
     - 0.585 (0.497)
     - 0.336 (0.266)
   * - worst clock pin slew (ps)
     - 169
     - 118
     - 91
   * - worst SRAM pin setup (ns)
     - +0.163 (``A_MEN``, bank 3); read +0.393 (bank 3)
     -
     - +5.245
   * - worst SRAM pin hold (ns)
     - +0.598 (functional), +0.632 (BIST)
     -
     - +0.083 (``B_DIN``, bank 6), +0.085 (BIST)

Every SRAM pin group meets setup and hold at both corners, and ``make
sram-timing`` finds no hold miss of any endpoint at either corner.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on commit 3fade35, which
adds ``make sram-timing`` and changes no flow input, so every stage was up
to date. The whole ``signoff run`` took 76 min, with the own checks beside
it (``SCRIPTS_BUILD=build/scripts_par``, 4 threads); the repeat of the own
checks that ``make signoff`` starts after ``signoff run`` was stopped::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 442 s
    PASS  antenna      1 of 1 items passed, 477 s
    PASS  crossings    11 of 11 items passed, 505 s
    OPEN  routing      5 of 6 items passed, 573 s
            fail top_layer: 54 nets above Metal5: clk on TopMetal2 at 1273.000 105.000 um, ...
    PASS  macros       7 of 7 items passed, 576 s
    PASS  placement    3 of 3 items passed, 576 s
    PASS  grid         11 of 11 items passed, 637 s
    PASS  bench        17 of 17 items passed, 1277 s
    PASS  parasitics   3 of 3 items passed, 1340 s
    PASS  electrical   28 of 28 items passed, 1340 s
    PASS  corners      15 of 15 items passed, 1342 s
    FAIL  slack        55 of 57 items passed, 1342 s
            fail recovery/func/slow_1p08V_125C: -0.79748 ns (at least 0), u_core.u_clock_reset.u_sync_rst_clk.q$_DFF_PN0_/Q
              to u_core.u_clock_reset.half_divider_reg$_DFF_PN0_/RESET_B; 168 of 6412 endpoints miss, by 53.25 ns in all
            fail recovery/mbist/slow_1p08V_125C: -0.79748 ns (at least 0), the same path
    PASS  coverage     3 of 3 items passed, 1685 s
    PASS  constrained  26 of 26 items passed, 1848 s
    PASS  clocks       27 of 27 items passed, 1848 s
    PASS  exceptions   3 of 3 items passed, 1848 s
    PASS  sdc          34 of 34 items passed, 1848 s
    PASS  power        5 of 5 items passed, 1868 s
    PASS  ir           2 of 2 items passed, 2032 s
    PASS  gatesim      24 of 24 items passed, 2033 s
    PASS  rtl          6 of 6 items passed, 2071 s
    OPEN  mutants      1 of 2 items passed, 2473 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  lvs          24 of 24 items passed, 2522 s
    PASS  drc          3 of 3 items passed, 4559 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL butterwort (not signed off): 26 passed; failed: slack; open: mutants, routing;
      not applicable: frozen, rebuilt, levels, faults, record

The one failing group is the reset's recovery at the slow corner (see ECO
rounds). Setup on data paths passes in every mode and corner (+0.046 ns at
the slow corner, into bank 3's bank gate enable), hold passes everywhere,
and the electrical group passes: no pin breaks its slew, capacitance or
fanout limit, so the split of round 5 closed the two capacitance pins of
``runs/011``. DRC with density, LVS, equivalence, the gate-level runs, the
bench (20.00 records per bin, 0 dropped, latency 24, 19.01 hits per bin),
coverage (97.7%, 97.1%), IR (0.17% at the workload's 43.3 mW), clocks
(clock pin slew 118 ps at typical) and crossings pass. ``routing:top_layer``
was tried again and still counts the bond pads' own TopMetal2 pins.

.. list-table:: Worst slack (ns): setup includes recovery and output checks
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - -0.797 (recovery; data +0.046)
     - +0.863
     - +1.121
     - +0.010
     - +0.088
     - +0.052
   * - ``mbist``
     - -0.797 (recovery; data +0.046)
     - +0.863
     - +1.121
     - +0.010
     - +0.088
     - +0.052
   * - ``shift``
     - +16.648
     - +21.617
     - +24.229
     - +0.103
     - +0.109
     - +0.075

Hold at the slow corner has only 10 ps to spare, on a path from
``clk_half`` (``beat_shift[14]`` into the window engine's ``tower_reg[14]``
scan input): the two-corner rounds leave the half-rate clock's hold out,
and round 2 repairs it at the fast corner only, so no round repairs those
paths at the slow or typical corner.

Power on the final netlist
--------------------------

``make power-ratios`` with the final SPEF and the bench's activity, typical
corner, run with the own checks::

    power_ratios: FAIL idle 14.3%, partial 40.1% of 20.04 mW at full load,
      macro enables high in at most 0.00% of 4000 idle cycles

.. list-table:: Standard-cell power (mW), ``runs/011`` in parentheses
   :header-rows: 1

   * - Group
     - Full
     - Partial
     - Idle
   * - sequential
     - 8.88 (8.88)
     - 3.00 (3.00)
     - 0.90 (0.90)
   * - combinational
     - 3.44 (3.59)
     - 0.68 (0.71)
     - 0.03 (0.03)
   * - clock network
     - 7.72 (7.69)
     - 4.35 (4.35)
     - 1.93 (1.94)
   * - standard cells
     - 20.04 (20.16)
     - 8.03 (8.05)
     - 2.87 (2.87)

Partial load misses its ratio by 0.1 point. Idle and partial power are
those of ``runs/011`` within 0.02 mW; full load fell by 0.12 mW, most of it
combinational, where the receive capture chains count: sized for shift mode
in ``runs/011``, their delay cells switched with every received word at full
load. The margin of 0.1 point that ``runs/011`` left came from those
chains, not from the clock tree.

``make clock-power`` splits the partial load's 4.35 mW of clock power.
The trees below the unit gates switch at partial load almost as at full
load (0.83 of 0.87 mW for their buffers, 0.26 of 0.28 mW for their delay
cells), since a unit gate opens for any of its banks, and its tree carries
the clock across the die to the bank gates below it (the accumulation
unit's to eight of them). The free registers' tree (0.67 mW) and the
receive tree behind its unit gate (0.61 mW) switch in every load. The
buffers of each of these trees took about twice the tree stage's estimate
with placement parasitics. A partial load under 40% with
margin therefore needs a tree change: bank gates at the root of the
accumulation branch, so that the distance across the die is gated per bank
(review row C15 asks the same for the macro rows), or twice the spacing on
the trees below the unit gates as well. Neither was built.

Own checks
----------

``make own-scripts own-scripts-faults`` on the same layout: every check but
the power ratios passed, and every fault case was caught. The first run
stopped at the power-ratio failure, and the remaining checks ran with
``make -k`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, eight chains, without delays and with the layout's
       delays at slow and fast
     - pass, 6,401 flops, longest chain 801
   * - memory test, without delays and with the layout's delays at slow
       and fast, and with a faulty SRAM
     - pass, ``MBIST_RESULT`` 0x0000; the faulty case reads 0x0080
       (bank 5)
   * - four-state run after reset, RTL and netlist
     - pass, 0 of 6,748 samples unknown
   * - flops behind clock gates
     - 97.1% of 6,412
   * - power ratios, macro enables at idle
     - **fail**, idle 14.3%, partial 40.1% of 20.04 mW; enables high in
       0.00% of 4,000 idle cycles
   * - IR map at 1.25 times full load, each rail fed at its six pads
     - pass, VDD 0.511%, VSS 0.424%
   * - core supply pads joined to their rail
     - pass, 12 of 12
   * - pad ring against the pad list
     - pass, 74 of 74
   * - TopMetal2 spacing (TM2.bR)
     - pass, 0 gaps, 185 wide parts
   * - keep-out in the final GDS, fill included
     - pass, 0 shapes on Metal1 to Metal5
   * - signal layers
     - pass, every signal wire on Metal1 to Metal5

Experiment e10
--------------

``make gds NUM_CORES=8`` on commit 93076c8, whose ECO rounds 1, 4 and 5
strengthen weak buffers first, in a build folder that holds this run's
results through detailed routing, so the run started at the ECO stage.
The rounds made 11, 14 and 0 buffers larger. Round 5 found the worst
setup, recovery included, at +0.09 ns before its changes (this run: -0.78)
and one hold miss at the slow corner, -0.20 ns. ``signoff run --only
slack,electrical -j 6`` on its final layout::

    PASS  electrical   28 of 28 items passed, 123 s
    FAIL  slack        51 of 57 items passed, 123 s
            fail hold/func/slow_1p08V_125C: -0.19629 ns (at least 0), u_core.u_trigger_tx.tx_data[2]$_DFF_PN0_/Q
              to u_core.gen_accum[3].u_accum_bank.products[52]$_DFF_PN0_/SCD; 1 of 13865 endpoints miss, by 0.1963 ns in all
            fail hold/func/typ_1p20V_25C: -0.024593 ns (at least 0), the same path
            fail hold/shift/slow_1p08V_125C: -0.10352 ns (at least 0), the same path
            fail hold/shift/typ_1p20V_25C: -0.003189 ns (at least 0), the same path
            fail hold/mbist/slow_1p08V_125C and hold/mbist/typ_1p20V_25C: as in func
    figures: period_ns=8.696 setup_slack_ns=0.089485 hold_slack_ns=-0.19629

Setup and recovery pass in every mode and corner (+0.089 ns), and one
endpoint misses hold: a scan path from the half-rate transmitter into bank
3, which launches on ``clk_half``. Rounds 1 and 4 leave such paths out and
round 2 repairs them at the fast corner only, so no round repairs them at
the slow corner (this run kept them at +0.010 ns). Commit c564d69 adds hold
repair at the slow corner to round 5; run on this experiment's database
before round 5, it added 2 hold buffers and took hold to +0.15 ns with
setup unchanged (+0.09 ns). That ECO has not run to a final layout. The
power ratios of e10's final netlist are those of this run: idle 14.3%,
partial load 40.1% of 20.05 mW (``make power-ratios``, fail).

What was not run
----------------

The ECO of commit c564d69 and a whole sign-off run on e10's layout were
not run; e10 ran only the slack and electrical groups. ``signoff run
--release`` was not run. Idle after traffic was not measured.
