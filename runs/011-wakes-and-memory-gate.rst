Wakes of their own, the memory gate and spaced clock wires
==========================================================

This rebuild takes the clock power of ``runs/010-clock-rebuild.rst`` further
and closes the two layout misses that it left. It changes the RTL under the
freeze, with the power table of that run as its reason:

- The ingest, accumulation and window gates take wake requests of their
  own, an accumulation bank handles a close whose closing and leaving bins
  are empty on a control gate beside its bank gate, the window settings sit
  behind a gate that opens at a restart, and a memory gate at the root of
  the macro clock branch stops the branch and the ten macros' clock pins
  at idle (commit 5d87d0b, review rows C1 and C8 to C15).
- The clock nets that switch in every cycle, those of the free registers'
  tree, the trunk and the receive tree up to its word gates, are routed at
  twice the spacing (commit 6a097b9).
- The supply pad straps are split into parts of at most 28 um (commit
  5342a6e), for the slit rule.
- A fifth ECO round extracts round 4's wires and repairs only slew and
  capacitance (commit 6a097b9).
- ECO rounds 1 and 4 shorten receive capture chains that miss setup
  (commit cf8731c).

The bench, the reference model's log check, coverage, the unit tests and
the gate rules ran again on the new RTL. Every bench log and the pin traces
of the ``idle``, ``partial`` and ``workload`` runs match the previous RTL
exactly, so the pins behave as before.

Experiment e8
-------------

The previous RTL with the split straps and the spaced clock nets, built to
the routed database at 8 threads in a build folder that was not kept, measured
before any ECO with the bench's activity and the extracted wires. It
routed with no global-route overflow and no router violation. Against the
final layout of ``runs/010-clock-rebuild.rst``:

.. list-table:: Always-running trees at idle (mW)
   :header-rows: 1

   * - Branch
     - ``runs/010``, final
     - e8, routed
   * - free registers' tree
     - 1.18
     - 0.99
   * - receive tree behind its unit gate
     - 0.70
     - 0.59
   * - trunk
     - 0.35
     - 0.31
   * - macro branch
     - 0.31
     - 0.27

Idle came to 16.3% and partial load to 45.3% of 20.93 mW. The spacing
alone could not meet either ratio, which set the RTL change.

Rebuild
-------

``make gds NUM_CORES=8`` ran from a clean checkout of commit 6a097b9, every
stage and ECO round at 8 threads. The tree stage, measured with placement
parasitics and the bench's activity on its netlist, gave idle 12.0% and
partial load 36.8% of 17.12 mW, against 13.3% and 41.6% for e7 in
``runs/009-clock-power.rst`` and the plan's 12% and 35%. Routing went ahead
on those figures, with the partial ratio above its tree-stage line.

ECO round 1 then found every receive capture register short of setup at
the slow corner, worst -0.88 ns with +5.05 ns of hold. The tree stage's
``receive_hold.tcl`` sizes each capture chain for hold in shift mode as
well, about 8 ns of delay cells at the slow corner, but the shift
constraints have disabled those D checks since ``runs/010``, and the spaced
receive tree runs faster than before. The run was stopped in round 1 and
started again at the ECO stage on commit cf8731c, whose ECO rounds 1 and 4
take delay cells out of a capture chain while its setup is short of 0.3 ns
and its hold at the slow corner keeps over 1.5 ns. Round 1 took out 78 and
round 4 one more. No stage before the ECO changed or ran again. The sizing
in ``receive_hold.tcl`` itself is left for the next tree stage, since a
change there reruns the tree and the route.

The routed database before the ECO, extracted at the typical corner and
run with the bench's activity, gave idle 14.3% and partial load 40.0% of
20.05 mW.

.. list-table:: Wall time at 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to detailed placement
     - 2 min
   * - clock tree
     - 6 min
   * - global route
     - 6 min
   * - detailed route with three rounds of antenna repair
     - 37 min
   * - five ECO rounds
     - 101 min (23, 24, 22, 22 and 11)
   * - final report, stream, seal ring and fill
     - 20 min

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Mode, corner
     - Before: setup, hold (ns)
     - Before: slew, capacitance pins
     - Repairs
     - Cells added
   * - 1
     - ``func``, slow
     - -1.15, -0.32
     - 23, 16
     - 10 clock buffers made larger, 78 delay cells out of receive capture
       chains, slew and capacitance, setup, hold; 30 endpoints listed
     - 72
   * - 2
     - ``func``, fast
     - +3.35, -0.18
     - 0, 1
     - hold, away from the 30 listed endpoints
     - 910
   * - 3
     - ``shift``, fast
     - +24.28, -0.18
     - 0, 0
     - hold
     - 154
   * - 4
     - ``func``, slow
     - -0.81, +0.12
     - 11, 13
     - one more delay cell out, slew and capacitance, 6 slow nets given a
       buffer, hold
     - 12
   * - 5
     - ``func``, slow
     - -0.75, +0.13
     - 20, 13
     - slew and capacitance
     - 2

Round 2 found 675 hold misses at the fast corner, most at the SRAMs' address
and data pins (worst -0.18 ns at ``A_ADDR[7]`` of bank 2), against 35
endpoints in ``runs/010``, and its 910 hold buffers cost the slow corner
setup on paths that round 1 had not listed: noise bank 0's write data
(``B_DIN[11]``, -0.81 ns before round 4) and the merge's malformed flag.
Rounds 4 and 5 do not repair setup with ``repair_timing``, and round 4's
buffers on slow nets took the worst path only to -0.75 ns. The macro
branch now starts at the memory gate and carries a delay chain of about
5 ns at the slow corner, set at that corner, and the lead at the fast
corner came out smaller than in ``runs/010`` (review row C8). Round 5's
slew and capacitance repair found 16 slew and 39 capacitance misses with
its margin and added 2 buffers; most of the drivers are pad cells and small
gates that ``repair_design`` cannot buffer (RSZ-0075).

Power on the final netlist
--------------------------

``make power-ratios`` on the final netlist with the final SPEF and the
bench's activity, typical corner, run with the own checks beside the
sign-off run::

    power_ratios: PASS idle 14.2%, partial 39.9% of 20.16 mW at full load,
      macro enables high in at most 0.00% of 4000 idle cycles

.. list-table:: Standard-cell power (mW), ``runs/010`` in parentheses
   :header-rows: 1

   * - Group
     - Full
     - Partial
     - Idle
   * - sequential
     - 8.88 (9.25)
     - 3.00 (3.62)
     - 0.90 (0.94)
   * - combinational
     - 3.59 (3.58)
     - 0.71 (0.70)
     - 0.03 (0.03)
   * - clock network
     - 7.69 (8.55)
     - 4.35 (5.56)
     - 1.94 (2.81)
   * - standard cells
     - 20.16 (21.37)
     - 8.05 (9.88)
     - 2.87 (3.78)

Both ratios now hold on the final netlist, idle with 0.8 points to spare
and partial load with only 0.1. At idle the clock network fell by 0.87 mW:
the macro branch stops behind its gate, and the spaced wires took about a
sixth off the free registers' tree, the trunk and the receive tree. At
partial load the wakes of their own, the empty close and the spaced wires
together took 1.2 mW off the clock network and 0.6 mW off the registers. The partial-load margin is
within what a rebuild can move, so the next closure run must measure it
again. Review row C15 (a gate for each macro row, since the memory gate
never closes at partial load) and idle after traffic (row C11, not
measured) stay open.

Clock tree on the final layout
------------------------------

``make clock-report CLOCK_ODB=6_final.odb``, extracted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk`` registers, mean and spread (ns)
     - 6.779, 1.788
     - 4.360, 1.166
     - 2.945, 0.759
   * - half-rate registers, mean (ns)
     - 6.891
     - 4.398
     - 3.017
   * - macro clock pins, mean (ns)
     - 6.027
     - 3.869
     - 2.677
   * - macro lead on the bank registers (ns)
     - 0.760
     - 0.497
     - 0.266
   * - worst clock pin slew (ps)
     - 167
     - 112
     - 78

The tree stage set the lead to 1.03 ns at the slow corner with placement
parasitics, and routing took 0.27 ns off it, against 0.07 ns in
``runs/010``. The branch now starts at the memory gate, a small gate cell
that drives a chain of about 5 ns of delay cells, and its routed delay
grew more than the estimate. At 0.760 ns the lead is under the 0.82 ns
that the plan derives for port B hold at the slow corner, while sign-off's
hold there passes (+0.125 ns). At the fast corner the lead of 0.266 ns left
the SRAM pins short of hold, which round 2 repaired at the cost of setup.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on the rebuilt layout,
after the checkout was brought to commit 399e732, which changes the unit
test, the test plan, the mutant notes and the pending list but no flow
input, so every stage was up to date. The whole ``signoff run`` took
68 min, and the own checks ran beside it
(``SCRIPTS_BUILD=build/scripts_par``, 4 threads, 54 min). The repeat of
the own checks that ``make signoff`` starts after ``signoff run`` was
stopped, since the run beside it had covered them on the same layout::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  placement    3 of 3 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 309 s
    PASS  antenna      1 of 1 items passed, 396 s
    PASS  bench        17 of 17 items passed, 471 s
    PASS  crossings    11 of 11 items passed, 501 s
    OPEN  routing      5 of 6 items passed, 1378 s
            fail top_layer: 54 nets above Metal5: clk on TopMetal2 at 1273.000 105.000 um, mbist_en on TopMetal2 at 980.000 105.000 um, rst_n on TopMet...
    PASS  grid         11 of 11 items passed, 1381 s
    PASS  coverage     3 of 3 items passed, 1389 s
    PASS  parasitics   3 of 3 items passed, 1427 s
    FAIL  electrical   22 of 28 items passed, 1428 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst wire12389/X 341.6 fF (at most 300), u_core.gen_accum[7].u_accum_bank.u_sram.u_mac...
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst wire12389/X 306 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst wire12389/X 341.6 fF (at most 300), u_core.gen_accum[7].u_accum_bank.u_sram.u_ma...
            fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst wire12389/X 306 fF (at most 300)
            fail capacitance/mbist/slow_1p08V_125C: 2 pins over; worst wire12389/X 341.6 fF (at most 300), u_core.gen_accum[7].u_accum_bank.u_sram.u_ma...
            fail capacitance/mbist/typ_1p20V_25C: 1 pins over; worst wire12389/X 306 fF (at most 300)
    FAIL  slack        55 of 57 items passed, 1429 s
            fail setup/func/slow_1p08V_125C: -0.75042 ns (at least 0), u_core.u_noise_bank_0.update_match_newer$_DFF_PN0_/Q to u_core.u_noise_bank_0.u_...
            fail setup/mbist/slow_1p08V_125C: -0.75042 ns (at least 0), u_core.u_noise_bank_0.update_match_newer$_DFF_PN0_/Q to u_core.u_noise_bank_0.u...
    PASS  corners      15 of 15 items passed, 1429 s
    PASS  power        5 of 5 items passed, 1535 s
    PASS  clocks       27 of 27 items passed, 1670 s
    PASS  constrained  26 of 26 items passed, 1670 s
    PASS  sdc          34 of 34 items passed, 1670 s
    PASS  exceptions   3 of 3 items passed, 1670 s
    PASS  ir           2 of 2 items passed, 1795 s
    PASS  macros       7 of 7 items passed, 1844 s
    PASS  lvs          24 of 24 items passed, 1958 s
    PASS  gatesim      24 of 24 items passed, 1960 s
    PASS  rtl          6 of 6 items passed, 2097 s
    OPEN  mutants      1 of 2 items passed, 2243 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/butterwort/r11/build/signoff/butterwort/muta...
    PASS  drc          3 of 3 items passed, 3989 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_records_per_bin=20 bench_records_dropped=0 bench_trigger_latency_cycles=24 bench_layer_hits_per_bin=19.01 synth_cells=40832 die_area...
    SIGNOFF FAIL butterwort (not signed off): 25 passed; failed: slack, electrical; open: mutants, routing; not applicable: frozen, rebuilt, levels, fa...

Setup misses at the slow corner by 0.750 ns in ``func`` and ``mbist``, on
38 endpoints: noise bank 0's write data into its SRAM and the merge's
malformed flag, after round 2's hold buffers (see ECO rounds). Hold is met
everywhere, worst +0.038 ns at the fast corner. The remaining electrical
misses are two capacitance pins at the slow corner and one at typical; no
pin breaks the slew limit. DRC passes with the density rules, so the split
straps cleared the five slit markers of ``runs/010``, and LVS, equivalence,
the gate-level runs, the bench, coverage, IR (0.16% at the workload's
power), power, clocks and crossings pass.
The mutant group fails at 25 of 30 and stands in ``signoff/pending`` with
its reason, like ``routing:top_layer``.

.. list-table:: Worst slack (ns) over the path groups of sign-off's reports
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - -0.750
     - +0.870
     - +1.124
     - +0.125
     - +0.131
     - +0.038
   * - ``mbist``
     - -0.750
     - +0.870
     - +1.124
     - +0.125
     - +0.131
     - +0.038
   * - ``shift``
     - +16.632
     - +21.648
     - +24.261
     - +0.190
     - +0.131
     - +0.038

Own checks
----------

``make own-scripts own-scripts-faults`` on the same layout passed every
check, and every fault case was caught.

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
     - pass, idle 14.2%, partial 39.9% of 20.16 mW, enables high in 0.00%
       of 4,000 idle cycles
   * - IR map at 1.25 times full load, each rail fed at its six pads
     - pass, VDD 0.530%, VSS 0.568%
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

What was not run
----------------

``signoff run --release`` was not run. ECO setup repair after round 2 and a
new tree stage with the receive chains sized for the functional mode only
were not run; both are the next closure steps. Idle after traffic was not
measured.
