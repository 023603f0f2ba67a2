Spaced traffic trees
====================

This record holds three runs on the RTL and floorplan of
``runs/012-two-corner-hold.rst``. None changes synthesis, the floorplan or
placement, whose results were taken over with their unchanged inputs.

- Experiment e11 runs the ECO stage of commit c564d69 (weak buffers made
  larger in rounds 1, 4 and 5, hold repair at the slow corner in round 5)
  on the routed database of ``runs/012``, and the whole sign-off on its
  layout. It closes the reset's recovery miss of ``runs/012``.
- The rebuild of commit b13e33c starts at the clock tree. The trees behind
  the gates that open with any traffic switch at partial load as at full
  load (1.07 of 1.13 mW in ``runs/012``, ``make clock-power``), so their
  nets take the rule of twice the spacing that the idle trees already had.
  It meets the power ratios on the final netlist and misses setup at one
  endpoint.
- The restart of that rebuild at the ECO stage on commit afd760e, whose
  round 5 also repairs setup and drives slow nets from a buffer.

Every stage and ECO round ran at 8 threads.

Cause of the partial-load miss
------------------------------

``runs/012`` missed the partial ratio by 0.1 point (40.1% of 20.04 mW).
Split by the gate above each tree (an ad hoc OpenROAD query, not kept, on the final
database of ``runs/012`` with its SPEF and the bench's activity, typical
corner), the
trees behind the first-level gates draw at partial load:

.. list-table:: Trees behind first-level gates in ``runs/012`` (mW)
   :header-rows: 1

   * - Gate
     - Repeaters
     - Full load
     - Partial load
   * - memory gate (macro branch)
     - 24
     - 0.305
     - 0.305
   * - ingest
     - 53
     - 0.428
     - 0.428
   * - accumulation
     - 29
     - 0.250
     - 0.213
   * - window
     - 19
     - 0.052
     - 0.082
   * - merge timer
     - 5
     - 0.045
     - 0.045
   * - register file
     - 10
     - 0.059
     - 0.007
   * - memory test, window settings, merge period, transmitter
     - 243
     - 0.004
     - 0.004

A saving of the same size at partial and full load lowers the partial
ratio whenever partial load is under full load. Twice the spacing on the
free tree had cut its power by 16% in experiment e8 of
``runs/011-wakes-and-memory-gate.rst``; on the 1.07 mW of the five trees
that switch with traffic it was worth about 0.17 mW at both loads, a
partial ratio near 39.7%. The trees behind the bank-level gates switch at
partial load 29% as often as at full load, so spacing them would raise the
ratio; they keep the minimum spacing. The bank gates at the root of the
accumulation branch, the other fix weighed in ``runs/012``, would gate only
the accumulation tree (0.21 mW), since the ingest and memory trees run in
every cycle of traffic.

Experiment e11
--------------

``make gds NUM_CORES=8`` on commit cbbced9 (flow of c564d69) in a build
folder holding the results of ``runs/012`` through detailed routing, then
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on the same commit; the
own checks that ``make signoff`` starts after ``signoff run`` were stopped.
ECO: 702, 37, 170, 8 and 4 cells; round 1 made 11 buffers larger, round 4
made 14 larger. Round 5 found setup +0.09 ns and one hold miss of -0.20 ns
at the slow corner (the ``clk_half`` scan path of e10) and repaired it with
2 buffers. The whole ``signoff run``::

    PASS  electrical   28 of 28 items passed, 1413 s
    PASS  slack        57 of 57 items passed, 1414 s
    OPEN  mutants      1 of 2 items passed, 2344 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4223 s
    SIGNOFF OPEN butterwort (not signed off): 27 passed; open: mutants, routing;
      not applicable: frozen, rebuilt, levels, faults, record

Setup +0.089 ns at the slow corner (``u_rx_fifo_b.rd_ptr[2]`` to the
merge's malformed flag), recovery +0.606 ns (was -0.797), hold +0.147 ns
slow, +0.133 ns typical, +0.049 ns fast in ``func`` and ``mbist``, and
+0.227, +0.133, +0.074 ns in ``shift``. Every other group passed as in
``runs/012``. The power ratios of this layout were not measured; its clock
tree is that of ``runs/012``.

Rebuild with the spaced traffic trees
------------------------------------

``make gds NUM_CORES=8`` on commit b13e33c in a build folder holding the
results of ``runs/012`` through detailed placement, whose inputs did not
change, so the run started at the clock tree; then ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` on the same commit, with the own checks
run beside it (``make -k own-scripts own-scripts-faults
SCRIPTS_BUILD=build/scripts_par NUM_CORES=4``). Experiment e11 and its
sign-off ran beside the routing and the ECO, so their wall times are long.

.. list-table:: Wall time at 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - clock tree
     - 7 min
   * - global route
     - 8 min
   * - detailed route with antenna repair
     - 47 min
   * - five ECO rounds (beside e11's ECO and sign-off)
     - 100 min (34, 14, 13, 24 and 15)
   * - final report, stream, seal ring and fill
     - 21 min
   * - ``signoff run``
     - 78 min (own checks beside it)

The clock tree is that of ``runs/012`` except for the spacing rule, which
now covers 367 nets (232 before): the tree builder, its balancing and its
repair read no spacing rule, and the tree stage's log repeats that of
``runs/012`` line for line (544 hold buffers, setup -0.30 ns and hold
+0.09 ns with placement parasitics, lead 1.141 ns at the slow corner). The
tree stage's power estimate was not run again: placement parasitics do not
see the spacing. Global route had no overflow (12.8% of the routing
resources used, against 12.7%), and left one endpoint at -0.035 ns after
its repair, ``products[34]`` of accumulation bank 6. Detailed routing ended
with 0 violations.

.. list-table:: ECO rounds
   :header-rows: 1

   * - Round
     - Mode, corners
     - Before: setup, hold (ns)
     - Before: slew, capacitance pins
     - Repairs
     - Cells added
   * - 1
     - ``func``, slow and fast
     - -1.31, -0.31
     - 15, 16
     - 8 clock buffers and 8 weak buffers made larger, slew and
       capacitance (42 buffers), setup (15 cells made larger), hold at 475
       endpoints with 564 buffers
     - 606
   * - 2
     - ``func``, fast, paths from and to ``clk_half`` only
     - +4.33, -0.28
     - 0, 1
     - hold at 40 endpoints
     - 38
   * - 3
     - ``shift``, fast
     - +24.23, -0.23
     - 0, 1
     - hold at 90 endpoints
     - 158
   * - 4
     - ``func``, slow and fast
     - -0.34, +0.08
     - 26, 16
     - 2 weak buffers made larger, slew and capacitance (6 buffers), setup
       to +0.159 (estimate)
     - 6
   * - 5
     - ``func``, slow
     - -0.20, -0.03
     - 11, 13
     - 3 weak buffers made larger, 2 nets split (``_32993_/Y`` and
       ``A_DOUT[0]`` of bank 7), hold at 2 endpoints
     - 6

Round 4's reroute gave ``_39769_`` (``sg13g2_xnor2_1``) a wire of 0.16 pF
into ``products[34]`` of bank 6, at 2.04 ns of slew and 1.61 ns of delay,
which took the path from +0.159 ns to -0.20 ns. Round 5 repaired no setup,
and its ``repair_design`` starts at 2.0 ns of slew (20% margin on the
2.507 ns limit), so the net stayed.

Sign-off
~~~~~~~~

The whole ``signoff run``, recorded in ``runs/signoff.csv``; the repeat of
the own checks that ``make signoff`` starts after it was stopped::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  placement    3 of 3 items passed, 439 s
    PASS  equiv        6 of 6 items passed, 886 s
    PASS  antenna      1 of 1 items passed, 1150 s
    PASS  crossings    11 of 11 items passed, 1154 s
    OPEN  routing      5 of 6 items passed, 1266 s
            fail top_layer: 54 nets above Metal5: clk on TopMetal2 at 1273.000 105.000 um, ...
    PASS  parasitics   3 of 3 items passed, 1336 s
    PASS  electrical   28 of 28 items passed, 1336 s
    FAIL  slack        55 of 57 items passed, 1339 s
            fail setup/func/slow_1p08V_125C: -0.20053 ns (at least 0), u_core.gen_accum[6].u_accum_bank.sums[17]$_DFF_PN0_/Q
              to u_core.gen_accum[6].u_accum_bank.products[34]$_DFF_PN0_/D; 1 of 14046 endpoints miss, by 0.2005 ns in all
            fail setup/mbist/slow_1p08V_125C: the same path
    PASS  bench        17 of 17 items passed, 1340 s
    PASS  coverage     3 of 3 items passed, 1340 s
    PASS  corners      15 of 15 items passed, 1342 s
    PASS  power        5 of 5 items passed, 1492 s
    PASS  macros       7 of 7 items passed, 1592 s
    PASS  clocks       27 of 27 items passed, 1679 s
    PASS  constrained  26 of 26 items passed, 1679 s
    PASS  exceptions   3 of 3 items passed, 1679 s
    PASS  sdc          34 of 34 items passed, 1680 s
    PASS  grid         11 of 11 items passed, 1694 s
    PASS  ir           2 of 2 items passed, 2127 s
    PASS  gatesim      24 of 24 items passed, 2239 s
    PASS  rtl          6 of 6 items passed, 2340 s
    PASS  lvs          24 of 24 items passed, 2517 s
    OPEN  mutants      1 of 2 items passed, 2657 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4666 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL butterwort (not signed off): 26 passed; failed: slack; open: mutants, routing;
      not applicable: frozen, rebuilt, levels, faults, record

The one failing group is setup at the one endpoint of round 5 (above).
Recovery passes with +1.017 ns, and hold with +0.098, +0.134 and +0.083 ns
at slow, typical and fast in ``func`` and ``mbist`` (+0.224, +0.145,
+0.076 ns in ``shift``); setup at typical +0.865 ns, at fast +1.122 ns, in
``shift`` at slow +16.43 ns. Electrical, DRC with density, LVS,
equivalence, the gate-level runs, the bench (20.00 records per bin, 0
dropped, latency 24, 19.01 hits per bin), coverage (97.7%, 97.1%), IR
(0.16% at the workload's 43.2 mW) and clocks (clock pin slew 111 ps at
typical) pass. Cell area 0.811 mm\ :sup:`2`, utilization 51.9%, wire
2.74 m. ``routing:top_layer`` was tried again and still counts the bond
pads' own TopMetal2 pins.

Power on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-ratios`` with the final SPEF and the bench's activity, typical
corner, run with the own checks::

    power_ratios: PASS idle 14.4%, partial 39.8% of 19.90 mW at full load,
      macro enables high in at most 0.00% of 4000 idle cycles

.. list-table:: Standard-cell power (mW), ``runs/012`` in parentheses
   :header-rows: 1

   * - Load
     - Cells
     - Of full load
   * - full
     - 19.900 (20.04)
     - 100%
   * - partial
     - 7.912 (8.03)
     - 39.8% (40.1%)
   * - idle
     - 2.868 (2.87)
     - 14.4% (14.3%)

``make clock-power`` on the same layout: the trees behind the first-level
gates fell from 0.865 to 0.747 mW at full load and from 0.829 to 0.715 mW
at partial load (14%); their delay cells, whose power is their own, stayed
at 0.276 and 0.254 mW. Every other branch is within 0.01 mW of
``runs/012``. Both loads fell by about 0.12 mW, as the plan expected for
0.17 mW, and the partial ratio passes by 0.2 point. Idle rose by 0.1 point,
since its power did not change while full load fell.

Clock tree and SRAM pins on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report CLOCK_ODB=6_final.odb`` and ``make sram-timing``,
extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk`` registers, mean and spread (ns)
     - 6.655, 1.730
     - 4.277, 1.124
     - 2.891, 0.775
   * - macro lead on the bank registers (ns)
     - 0.908 (``runs/012``: 0.884)
     - 0.602 (0.585)
     - 0.355 (0.336)
   * - worst clock pin slew (ps)
     - 173
     - 111
     - 78
   * - worst SRAM pin setup (ns)
     - +0.173 (``A_MEN``, bank 7); read +0.603 (bank 3)
     -
     - +5.358
   * - worst SRAM pin hold (ns)
     - +0.646 (functional), +0.667 (BIST)
     -
     - +0.090 (``B_DIN``, banks 0 and 3), +0.088 (BIST)

Own checks
~~~~~~~~~~

Every check passed on this layout and every fault case was caught: scan
shift through eight chains (6,401 flops, longest 801) without delays and
with the layout's delays at slow and fast; the memory test likewise, and
with a faulty SRAM (0x0080, bank 5); four-state run, 0 of 6,748 samples
unknown; 97.1% of 6,412 flops behind clock gates; IR map at 1.25 times full
load VDD 0.518%, VSS 0.437%; supply pads 12 of 12; pad list 74 of 74;
TM2.bR 0 gaps, 185 wide parts; keep-out 0 shapes; every signal wire on
Metal1 to Metal5.

Restart at the ECO stage
------------------------

``make gds NUM_CORES=8`` on commit afd760e, whose round 5 repairs setup and
drives slow nets before its hold repair, in a build folder holding the
rebuild's results through detailed routing; rounds 1 to 4 repeated those of
the rebuild (the same cells added and the same before-figures in every
round, and a bit-identical database after round 4), and round 5 added 6 cells. Round 5's ``repair_timing -setup`` found
2 endpoints short, swapped the pins of 11 instances and estimated
``products[34]`` at +0.151 ns, just outside the 0.15 ns window of the step
that drives slow nets from a buffer, so that step changed nothing. The
chain that was to start ``make signoff`` after ``make gds`` was lost, and
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on the same commit was
started by hand 18 min after the GDS was written, with the own checks
beside it. The whole run had not finished when this record was written;
the groups it had finished by then (1,164 s)::

    PASS  lock, design, size, structure, antenna, equiv, placement, bench, crossings,
          grid, coverage, parasitics, electrical (28 of 28), corners, macros, power
    FAIL  slack        55 of 57 items passed, 1150 s
            fail setup/func/slow_1p08V_125C: -0.080469 ns (at least 0), u_core.gen_accum[6].u_accum_bank.sums[17]$_DFF_PN0_/Q
              to u_core.gen_accum[6].u_accum_bank.products[34]$_DFF_PN0_/D; 1 of 14046 endpoints miss, by 0.08047 ns in all
            fail setup/mbist/slow_1p08V_125C: the same path

The pin swaps took the endpoint from -0.201 to -0.080 ns, but the
``sg13g2_xnor2_1`` still drives its 0.16 pF wire at 2.04 ns of slew (1.60 ns
of delay): the estimate after the swaps was 0.23 ns too kind, and the slow
net was left without its buffer. The next change is to drive the slow nets
of the paths within the window from their extracted wires before the setup
repair, not after it. The own checks' power ratios on this layout::

    power_ratios: PASS idle 14.4%, partial 39.8% of 19.90 mW at full load,
      macro enables high in at most 0.00% of 4000 idle cycles

What was not run
----------------

The rest of this restart's whole ``signoff run`` (DRC, LVS, gate-level
runs, mutants and the remaining groups) and its remaining own checks had
not finished when this record was written, and its ``--record`` line is
not in ``runs/signoff.csv``, which holds the rebuild's. ``signoff run
--release`` was not run. Idle after traffic was not measured. The tree
stage's power estimate was not repeated, since placement parasitics do not
see the spacing rule.
