Runs
====

Each row is one run that decided something. Timing is at the slow corner
in the ``func`` constraints with 5% derates and 0.25 ns setup uncertainty.
Hold is the worst over corners and modes where the run measured it. Area is
the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm\ :sup:`2`)
   * - ``001-first-placement``
     - detailed placement
     - -8.73
     - -3,889
     - -0.33 (ideal clocks)
     - not routed
     - not routed
     - 0.585
   * - ``002-layers-cell-count``
     - synthesis at ``LAYERS`` 6, 7, 8
     -
     -
     -
     -
     -
     -
   * - ``003-function-checks``
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - ``004-first-routed-run`` (older RTL copy)
     - sealed and filled GDS
     - -2.358
     - -50.79
     - -0.194 (shift, slow)
     - 0 at global route
     - 0 router violations, deck not run
     - 0.765
   * - ``005-registered-paths``
     - detailed placement
     - -1.68 (``clk`` group), +0.02 after one repair pass
     - -1,414 (with the trigger port on ideal clocks)
     - -0.35 (ideal clocks)
     - not routed
     - not routed
     - 0.621
   * - ``006-clock-trees``
     - clock trees, 0.62 ns register skew at slow (placement parasitics)
     -
     -
     -
     -
     -
     -
   * - ``007-second-routed-run``
     - sealed and filled GDS, whole sign-off
     - -2.657
     - -20.9
     - -4.361 (shift, slow)
     - 0 at global route
     - 0 router violations, 3 density rules
     - 0.846
   * - ``008-routed-eco``
     - routed ECO, sealed and filled GDS, whole sign-off
     - -0.110
     - -0.110
     - -0.010 (shift, fast)
     - 0 at global route
     - 0 router violations, deck clean on the final fill
     - 0.857
   * - ``009-clock-power`` e1
     - clock tree, buffer list, placement parasitics
     - -0.15
     -
     - -1.40 (half-rate, slow)
     - not routed
     - not routed
     -
   * - ``009-clock-power`` e3, stopped
     - clock tree with moved gates and ``repair_clock_nets``
     - -1.21
     -
     - -2.11 (shift, fast)
     - not routed
     - not routed
     -
   * - ``009-clock-power`` e7
     - clock tree of small buffers, chains below the gates
     - -0.16
     - -0.31
     - -0.20 (fast)
     - not routed
     - not routed
     -
   * - ``010-clock-rebuild``
     - rebuild from a clean checkout, four ECO rounds, sealed and filled GDS, whole sign-off
     - +0.067
     - 0
     - +0.041 (shift, fast)
     - 0 at global route
     - 0 router violations, 5 slit markers (Slt.c.TM1, Slt.c.TM2) on the supply pad straps
     - 0.804
   * - ``011-wakes-and-memory-gate`` e8
     - previous RTL with split straps and spaced clock nets, routed, power before the ECO
     -
     -
     -
     - 0 at global route
     - 0 router violations
     -
   * - ``011-wakes-and-memory-gate``
     - rebuild with the new wakes and the memory gate, five ECO rounds, sealed and filled GDS, whole sign-off
     - -0.750
     - -13.47
     - +0.038 (fast)
     - 0 at global route
     - 0 router violations, DRC clean
     - 0.819
   * - ``012-two-corner-hold`` e9
     - ECO rounds 1 and 2 with both corners for hold, on the routed database of ``runs/011``
     - +0.159 (estimate)
     -
     - +0.080 (estimate)
     -
     -
     -
   * - ``012-two-corner-hold``
     - tree stage to sealed and filled GDS with two-corner hold repair, five ECO rounds, whole sign-off
     - -0.797 (recovery; data +0.046)
     - -53.25
     - +0.010 (slow)
     - 0 at global route
     - 0 router violations, DRC clean
     - 0.813
   * - ``012-two-corner-hold`` e10
     - ECO with the weak-buffer step on the routed database of ``runs/012``, sealed and filled GDS, sign-off slack and electrical
     - +0.089
     - 0
     - -0.196 (slow, one endpoint)
     - 0 at global route
     - not checked
     -
   * - ``013-spaced-traffic-trees`` e11
     - ECO of commit c564d69 on the routed database of ``runs/012``, sealed and filled GDS, whole sign-off (SIGNOFF OPEN: mutants, top layer)
     - +0.089 (recovery +0.606)
     - 0
     - +0.049 (fast)
     - 0 at global route
     - 0 router violations, DRC clean
     - 0.813
   * - ``013-spaced-traffic-trees``
     - tree stage to sealed and filled GDS with the traffic trees spaced, five ECO rounds, whole sign-off; power ratios pass (14.4%, 39.8%)
     - -0.201 (one endpoint)
     - -0.20
     - +0.076 (fast, ``shift``)
     - 0 at global route
     - 0 router violations, DRC clean
     - 0.811
   * - ``013-spaced-traffic-trees``, restart at the ECO stage
     - ECO of commit afd760e (round 5 repairs setup) on the rebuild's routed database, sealed and filled GDS, sign-off groups up to power; power ratios pass (14.4%, 39.8%)
     - -0.080 (one endpoint)
     - -0.08
     - passes (slack group)
     - 0 at global route
     - not finished
     -
   * - ``014-clean-rebuild``, trial of round 5
     - round 5 of commit 0b52b28 on the round-4 database of the restart at the ECO stage, extracted
     - +0.15 (round 5's own extraction)
     - 0
     - not measured
     - 0 at global route
     - not checked
     -
   * - ``014-clean-rebuild``
     - ``make signoff`` from a clean checkout (commit 162f5fa from the ECO stage on), sealed and filled GDS, whole sign-off (SIGNOFF OPEN: mutants, top layer); power ratios pass from reset (14.4%, 39.8%), idle after traffic fails (23.7%)
     - +0.147 (recovery +1.014)
     - 0
     - +0.076 (fast, ``shift``)
     - 0 at global route
     - 0 router violations, DRC clean
     - 0.811
   * - ``014-clean-rebuild``, release run
     - ``signoff run --release`` on the clean rebuild's layout (SIGNOFF FAIL: mutants, top layer, record)
     - +0.147
     - 0
     - +0.076 (fast, ``shift``)
     - 0 at global route
     - DRC clean
     - 0.811
   * - ``015-quiet-close``, mutant draw
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL with the quiet close (commit 144283b); the same 25 of 30 and 17 of 20 as before
     -
     -
     -
     -
     -
     -
   * - ``015-quiet-close``
     - ``make signoff`` from a clean checkout of the quiet close RTL, sealed and filled GDS, whole sign-off (SIGNOFF FAIL: electrical, 3 capacitance pins; open: mutants, top layer); idle after traffic 16.2% (was 23.7%), partial 40.1% and idle 14.8% of 20.68 mW, so two own checks fail
     - +0.046 (recovery +0.555)
     - 0
     - +0.035 (fast, ``shift``)
     - 0 at global route
     - 0 router violations, DRC clean
     - 0.819
   * - ``016-free-tree-taps``, tree stage trials
     - clock tree of the RTL with ``occupied``: taps only, then taps and the rebuilt receive tree; power at the tree stage partial 35.6% and 34.9%, idle after traffic 12.5% and 11.5%
     -
     -
     -
     -
     -
     -
   * - ``016-free-tree-taps``, extra bench trial
     - ``signoff run --only lock,design,bench,coverage,mutants`` with the gate rules as a second bench; the mutant check cannot build it on the flat mutated design (ERROR)
     -
     -
     -
     -
     -
     -
   * - ``016-free-tree-taps``
     - ``make signoff`` from a clean checkout (commit 1734168 from the tree stage on), sealed and filled GDS, whole sign-off (SIGNOFF FAIL: electrical, slack, clocks, one item each; open: mutants, top layer); power ratios pass: idle 12.0%, partial 37.9%, idle after traffic 13.5% of 19.05 mW
     - +0.163 (recovery +0.584)
     - 0
     - -0.027 (slow, ``shift``)
     - 0 at global route
     - 0 router violations, DRC clean
     - 0.803
   * - ``017-capture-chains``
     - ``make signoff`` from a clean checkout of commit 1312ac8 (resumed at the ECO stage after a session stop; a second clean run without a stop gave the same databases), sealed and filled GDS, whole sign-off SIGNOFF OPEN (27 groups pass; open: mutants, top layer); ``signoff run --release`` FAIL on those two rows only; power ratios pass: idle 12.4%, partial 38.2%, idle after traffic 13.9% of 19.29 mW
     - +0.169 (recovery +0.520)
     - 0
     - +0.008 (fast, ``func``, ``mbist`` and ``shift``)
     - 0 at global route
     - 0 router violations, DRC clean
     - 0.807
   * - ``018-short-clock-tree``
     - tree stage of four rebuilt ``clk`` trees (placement parasitics, slow): mean insertion 3.74 to 4.42 ns against 6.70 ns for release 1.0; the trees that meet the 0.20 ns clock-path limit read idle 14.5% to 18.0% and partial 40.5% to 43.7%, so release 1.0's tree stays the default
     - -0.12 (tree stage, attempt C)
     - -0.12
     - +0.06 (tree stage, attempt C)
     - not routed
     - not routed
     -
   * - ``019-release-1-1``
     - ``make signoff`` from a clean checkout of commit 60e8514 (release 1.1, the tree that the tree stage builds), sealed and filled GDS, whole sign-off SIGNOFF OPEN (27 groups pass; open: mutants, top layer); ``signoff run --release`` FAIL on those two rows only; power ratios pass: idle 12.4%, partial 37.8%, idle after traffic 14.0% of 19.56 mW; mean insertion 3.557 ns at slow; 125 clock tree pins over 0.20 ns at slow; 138 cells from the ECO rounds
     - +0.146 (recovery +0.656)
     - 0
     - +0.078 (fast, ``shift``)
     - 0 at global route
     - 0 router violations, DRC clean
     - 0.791
   * - ``020-release-1-1-views``
     - ``make gds`` from a clean checkout of commit 60e8514 (release 1.1 rebuilt: same ECO cells, ``signoff run --release`` FAIL on the two pending rows only with its record 19 of 19), then ``make views``: LEF, pad list and Liberty checks pass, both fault cases caught; trigger port 2.2 to 3.0 ns earlier at slow than release 1.0, its setup slack +0.576 ns at slow
     - +0.146
     - 0
     - +0.078 (fast, ``shift``)
     - 0 at global route
     - 0 router violations, DRC clean
     - 0.791
   * - ``021-clock-path-slew-items``
     - ``make gds`` from a clean checkout of commit 1668c79 (release 1.1 rebuilt, databases equal to ``020`` bit for bit), then ``make clock-slew``: the nine ``electrical:slew`` items break the SDC's clock-path limit of 0.20 ns, 125 pins over at slow in ``func`` (112 without antenna diodes), 37 at typical, 16 at fast; worst ``clock_tree_38/A`` 0.984 ns
     - +0.146 (release 1.1)
     - 0
     - +0.078 (release 1.1)
     - 0 at global route
     - 0 router violations, DRC clean (release 1.1)
     - 0.791
