Rebuild with the new clock tree
===============================

The e7 tree of ``runs/009-clock-power.rst`` went to routing in a rebuild of
the whole chip from a clean checkout: ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record``, with every flow stage, every ECO round and the
sign-off run at 8 threads. The checkout was commit 2328d05. The tree stage
gave 13.3% idle and 41.6% partial load with placement parasitics, over the
12% and 35% that the plan sets before routing. Routing went ahead because
the partial ratio cannot reach 35% on the present gating (review row C1), so
that the rest of the closure could be judged on this tree.

The run was stopped once, when the ECO stage began, and started again at
commit 607e0e2, which adds the clock buffer repair to ECO rounds 1 and 4
(``flow/scripts/eco.tcl``). The stages before the ECO were up to date and
not run again, and the commit changed no input of theirs. Every later
stage ran once, from the committed files, with no step by hand.

.. list-table:: Wall time at 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to detailed placement
     - 2 min
   * - clock tree
     - 5 min
   * - global route
     - 5 min
   * - detailed route
     - 27 min
   * - four ECO rounds
     - 63 min (20, 11, 9 and 23)
   * - final report, stream, seal ring and fill
     - 18 min
   * - ``signoff run``, every group
     - 64 min

ECO rounds
----------

Each round extracts the routed wires in a session of its own at its one
corner, then repairs. The slow rounds list the endpoints within 0.4 ns of
setup, and the fast hold round leaves their hold alone.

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
     - -1.11, -0.22
     - 17, 17
     - 20 clock buffers made larger, slew and capacitance, setup, hold;
       35 endpoints listed
     - 81
   * - 2
     - ``func``, fast
     - +3.31, -0.13
     - 0, 2
     - hold, away from the 35 listed endpoints
     - 284
   * - 3
     - ``shift``, fast
     - +24.40, -0.18
     - 0, 2
     - hold
     - 24
   * - 4
     - ``func``, slow
     - -0.35, +0.10
     - 25, 19
     - slew and capacitance, 14 slow nets given a buffer, hold
     - 24

The setup miss before round 1 was the enable of noise bank 1's gate, whose
clock a balancing chain had moved 1.1 ns earlier at the tree stage. Repair
resized its cone. No hold buffer went onto a path that the slow round had
listed.

Sign-off
--------

The whole ``signoff run --record`` on the rebuilt layout, every group in
every mode::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  crossings    11 of 11 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 54 nets above Metal5: clk on TopMetal2 at 1273.000 105.000 um, ...
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   22 of 28 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst wire2611/A 2.913 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
              u_core.u_mbist_ctrl.bist_addr[7]$_DFFE_PN0P_/Q 312.5 fF (at most 300)
    FAIL  slack        57 of 58 items passed
            fail pending/*: nothing fails under the pending row butterwort:slack: remove the row
    PASS  corners      15 of 15 items passed
    PASS  bench        17 of 17 items passed
    PASS  power        5 of 5 items passed
    PASS  grid         11 of 11 items passed
    PASS  macros       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       27 of 27 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          34 of 34 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          24 of 24 items passed
    FAIL  drc          3 of 5 items passed, 3811 s
            fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00'
            fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00'
    PASS  goals        5 of 5 items passed
    figures: bench_records_per_bin=20 bench_records_dropped=0 bench_trigger_latency_cycles=24
      bench_layer_hits_per_bin=19.01 ... power_mw=47.799 setup_slack_ns=0.066655 hold_slack_ns=0.040933
    SIGNOFF FAIL butterwort (not signed off): 24 passed; failed: drc, slack; open: routing, electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check found no locked limits beside the clean checkout's folder,
and ``signoff run --only lock`` from the same checkout with them in place
passed (2 of 2 items). ``slack`` failed only on its pending row: nothing
failed under it, since setup and hold are met everywhere, and the row is
gone from ``signoff/pending``.

DRC fails on five slit markers. The straps that join the north and south
supply pads to the core ring (``flow/scripts/pdn.tcl``) are 35 to 65 um
wide, and the kit requires slits in TopMetal1 and TopMetal2 wider than
30 um. The straps were checked on the floorplan with the kit's top-metal
tables only, which do not hold the slit rules. Each strap must be split
into parts of at most 30 um, which changes the floorplan and needs the
whole rebuild again. ``signoff/pending`` lists it. Every other rule,
density included, is clean, and LVS passes.

Setup and hold are met in every mode and corner (ns, the worst over the
path groups of sign-off's reports):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - +0.067
     - +1.038
     - +1.224
     - +0.108
     - +0.086
     - +0.055
   * - ``mbist``
     - +0.067
     - +1.038
     - +1.224
     - +0.108
     - +0.086
     - +0.055
   * - ``shift``
     - +15.977
     - +21.327
     - +24.160
     - +0.045
     - +0.072
     - +0.041

Four pins are over the slew limit at the slow corner (``wire2611/A``
2.913 ns, ``_61780_/Y`` 2.910 ns, ``wire2631/A`` 2.827 ns, ``_57649_/Y``
2.824 ns, against 2.507 ns), the same long nets as in
``runs/008-routed-eco.rst``, and two pins are over their capacitance limit
(``u_core.u_mbist_ctrl.bist_addr[7]`` drives 312.5 fF against 300 fF, and
``A_DOUT[1]`` of bank 3's SRAM 68.3 fF against 64 fF). Round 4 repaired
them against the extracted wires of round 3, and its own reroute made them
long again. A fifth round, extracting once more and repairing only slew and
capacitance, was not run, because a change to the layout needs DRC and LVS
again (about 45 minutes) and the session had no time for it.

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
     - 6.800, 1.801
     - 4.392, 1.183
     - 2.974, 0.816
   * - half-rate registers, mean (ns)
     - 6.930
     - 4.418
     - 3.023
   * - macro clock pins, mean (ns)
     - 5.828
     - 3.724
     - 2.566
   * - macro lead on the bank registers (ns)
     - 0.979
     - 0.675
     - 0.408
   * - worst clock pin slew (ps)
     - 231
     - 143
     - 88

The spread of the ``clk`` registers counts every group, including those that
the balance leaves within 0.25 ns of their gate's latest group. The
half-rate registers sit 0.13 ns after the mean of the core registers at the
slow corner. Sign-off's ``clocks`` group passes (clock pin slew at most
150 ps at typical).

The insertion delay grew from 5.0 to 6.8 ns at the slow corner. The
tree of small buffers is slower, and the balancing chains follow the
deepest gated groups. The issue asked for a much shorter one, and this run
does not give it. The macro lead is 0.979 ns at the slow corner and
0.408 ns at the fast one, within the bounds that the SRAM's timing sets
(section Clock plan of the floorplan).

Power on the final netlist
--------------------------

``make power-ratios`` on the final netlist with the final SPEF and the
bench's activity, typical corner::

    power_ratios: FAIL idle 17.7%, partial 46.3% of 21.37 mW at full load,
      macro enables high in at most 0.00% of 4000 idle cycles

.. list-table:: Standard-cell power (mW)
   :header-rows: 1

   * - Group
     - Full
     - Partial
     - Idle
   * - sequential
     - 9.25
     - 3.62
     - 0.94
   * - combinational
     - 3.58
     - 0.70
     - 0.03
   * - clock network
     - 8.55
     - 5.56
     - 2.81
   * - standard cells
     - 21.37
     - 9.88
     - 3.78

Both ratios still fail, idle by 2.7 points and partial load by 6.3. The
clock network takes 8.55 mW at full load against 18.0 in
``runs/008-routed-eco.rst``. Routing doubled the switching power of the
trees against the placement estimate (4.75 mW of switching at full load),
most in the long trees that run in every cycle: the free registers' tree
(1.18 mW at idle), the receive tree (0.77 mW) and the trunk (0.35 mW).
``make clock-power`` gives the branches. Idle needs about 0.6 mW less in
those trees, which a tree of the free registers gathered near the root or
fewer free registers would give. Partial load needs the gating change of
review row C1.

Own checks
----------

``make own-scripts own-scripts-faults`` ran on the same layout beside the
sign-off run (``SCRIPTS_BUILD=build/scripts_par``, 4 threads, 48 min). Every
check passed but the power ratios, and every fault case was caught, the
IR case after the fix of commit c6a14fc (it had narrowed the supply pads'
own straps, and the grid solver stopped on them).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, eight chains, without delays and with the layout's
       delays at slow and fast
     - pass, 6,391 flops, longest chain 799
   * - memory test, without delays and with the layout's delays at slow
       and fast, and with a faulty SRAM
     - pass, ``MBIST_RESULT`` 0x0000; the faulty case reads 0x0080
       (bank 5)
   * - four-state run after reset, RTL and netlist
     - pass, 0 of 6,748 samples unknown
   * - flops behind clock gates
     - 97.0% of 6,402
   * - power ratios, macro enables at idle
     - **fail**, idle 17.7%, partial 46.3%; enables high in 0.00% of idle
       cycles
   * - IR map at 1.25 times full load, each rail fed at its six pads
     - pass, VDD 0.791%, VSS 1.011%
   * - TopMetal2 spacing (TM2.bR)
     - pass, 0 gaps, 185 wide parts
   * - keep-out in the final GDS
     - pass, 0 Metal1 to Metal5 shapes
   * - signal wires on Metal1 to Metal5
     - pass
   * - core supply pads strapped to their rails
     - pass, 12 of 12
   * - pad list against the layout
     - pass, 74 pads

What was not run
----------------

``signoff run --release`` was not run, since electrical and the power
ratios are open. The IR figures rest on the pad straps, which
``make supply-pads`` finds on all twelve core supply pads of the final
database.
