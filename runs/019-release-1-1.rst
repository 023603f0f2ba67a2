Release 1.1
===========

This record holds release 1.1: the ``clk`` tree that the tree stage builds
itself (``runs/018-short-clock-tree.rst``), without its slew repair pass
and with buffer sizes chosen against the power ratios, built by a clean
``make signoff`` of commit 60e8514.

Cause
-----

Every rebuilt tree of ``runs/018`` that met the clock-path transition limit
of 0.20 ns at the tree stage took the idle and partial ratios over those of
release 1.0, and attempt C, routed, over the specification's own 15% and
40% (16.1% and 42.7%). The repair pass and the large buffers it chose
(``sg13g2_buf_8`` and ``sg13g2_buf_16`` on the trees that switch in every
cycle) carried that cost. This release keeps the rebuilt structure (trunk
to a hub, gates beside their parents, register and gate trees of their
own), drops the repair pass, and sizes each buffer by where its tree
switches.

Change
------

- ``flow/backend.mk``: ``CLOCK_TREE = rebuilt`` is the default and
  ``CLOCK_SLEW_REPAIR = none`` turns the slew repair pass off
  (``CLOCK_TREE = release-1.0`` takes the tree of release 1.0).
- ``flow/scripts/clock_tree.tcl``: at the root and below the unit gates a
  buffer is an ``sg13g2_buf_2`` within 150 um of its loads, an
  ``sg13g2_buf_4`` to 400 um and an ``sg13g2_buf_8`` beyond; below the
  gates of the second level and deeper one size larger. Long runs take
  ``sg13g2_buf_8`` repeaters every 600 um. Each clock gate keeps six sites
  free on either side for the rest of the stage.
- ``flow/scripts/clock_balance_rebuilt.tcl``: delay chains and far-load
  splits end on an ``sg13g2_buf_4``, and the receive tree's leaves and
  branches are one size smaller.
- ``flow/scripts/eco.tcl``: round 5 gives each SRAM input over 0.48 ns a
  buffer halfway to its driver (the two pins that failed ``electrical`` on
  attempt C were of this kind), and rounds 1 and 4 make the driver of a
  register clock pin over 0.18 ns larger (0.21 ns before).
- ``scripts/power_report.py`` and ``scripts/ir_map.py`` name the commit
  and the tracked files that differ from it.

The RTL, the bench, the floorplan and the SDC are those of release 1.0
with the clock-path limit of ``runs/018``.

Attempts at the tree stage
--------------------------

Every figure of this table is read on a database of the tree scripts alone
(the flow's tree builder, then ``clock_tree.tcl``, the balance and the
macro branch, without the tree stage's timing repair) from the same placed
database, with placement parasitics at the slow corner in the ``func``
constraints: insertion and spread from ``make clock-report``, the slew
from ``make clock-slew`` with the placement estimate, the power from ``make
power-ratios``. Rows A to E are those of ``runs/018``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Spread of the bank registers (ns)
     - Clock tree pins over 0.20 ns
     - Idle
     - Partial
     - Full load (mW)
   * - release 1.0, whole tree stage (``runs/018``)
     - 6.70
     - 0.89
     - 360
     - 10.2%
     - 35.1%
     - 16.46
   * - F: attempt C without the slew repair pass
     - 3.42
     - 0.73
     - 168
     - 13.0%
     - 38.1%
     - 17.51
   * - G: F with every tree buffer and repeater one size smaller
     - 3.91
     - 0.79
     - 178
     - 11.7%
     - 36.9%
     - 15.95
   * - H: G with chain ends, far-load splits and the receive tree one size
       smaller (9dbb9f2)
     - 3.90
     - 0.81
     - 179
     - 11.2%
     - 36.3%
     - 15.66
   * - I: H with ``sg13g2_buf_16`` repeaters
     - 3.89
     - 0.68
     - 237
     - 12.6%
     - 37.7%
     - 16.23
   * - J: H with the trees below the second gate level one size larger
       (f15f8df, this release)
     - 3.79
     - 0.55
     - 121
     - 10.6%
     - 35.6%
     - 16.48

Attempt F shows the cost of the sizes of attempt C apart from its repair
pass: 3.42 ns, but 2.27 mW at idle against 1.68 mW for the tree of release
1.0, of which the free registers' tree takes 0.48 mW (0.21 mW on release
1.0), the receive tree 0.50 mW (0.25 mW) and the trunk 0.36 mW (0.32 mW).
Smaller buffers everywhere (G, H) bring idle back to 1.76 mW but lengthen
the tree by 0.5 ns, and full load falls by 1.9 mW, which raises the ratios
again. The repeaters are not what sets the insertion delay (I: 0.01 ns
shorter for 0.6 mW more). J puts the larger buffers only where a tree
switches less at partial load than at full load, below the bank-level
gates: the latest groups, to which every other group is balanced, shorten,
fewer chains are needed, and full load rises with little change at idle
or partial load. It is the release's tree.

The first clean build of 9dbb9f2 (attempt H) stopped at global route:
after the repair at global route the incremental route failed with
GRT-0116 on one gcell at (1663, 1526) um, where the gates of banks 1 and 3
and ten of their buffers stood within 40 by 25 um, and where the first
route had already needed ten extra iterations. The gates now keep six
sites free on either side at the tree stage (c8f8105).

First full build
----------------

A clean ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of f15f8df
(fresh clone, empty build folder) reached the sealed and filled GDS in
1 h 44 min. Its ``signoff run`` (52 min) ended in SIGNOFF FAIL with 26
groups passing: ``clocks`` failed on two register clock pins of bank 7,
208 ps at the typical corner against 150 ps, in every mode, and the two
rows of ``signoff/pending`` stayed open. The two pins hang with two others
on one ``sg13g2_buf_8`` leaf 253 um away; ECO rounds 1 and 4 made only
buffers smaller than ``sg13g2_buf_8`` larger. Commit 60e8514 gives the far
pins of such a driver a buffer of their own (on that layout's sign-off
parasitics the rule splits that net and makes three other leaf buffers
larger). Read outside its build folder on its final layout: mean insertion
3.557 ns at slow (``make clock-report``), idle 12.4% and partial 37.8% of
19.57 mW (``make power-ratios``), 130 clock tree pins over 0.20 ns at slow,
39 at typical and 16 at fast (``make clock-slew``), and 136 cells from the
ECO rounds. Its own checks were stopped once its sign-off had failed.

Release build
-------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 60e8514 with an empty build folder, no step by hand, started at
01:05 UTC, with the CI of the same commit running on five other cores
until the detailed route. Stage wall times, against the clean build of release 1.0
(``runs/017-capture-chains.rst``, 8 threads, a second run beside it) and
the first full build above:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (min)
     - First build of f15f8df (min)
     - Release 1.1 (min)
   * - synthesis, floorplan and placement
     - 2.8
     - 1.8
     - 1.9
   * - clock tree
     - 5.4
     - 4.5
     - 4.7
   * - global route
     - 7.0
     - 4.1
     - 4.5
   * - detailed route
     - 39.4
     - 24.9
     - 28.1
   * - five ECO rounds
     - 102
     - 56.4
     - 54.5
   * - finishing, seal ring and fill
     - 14
     - 12.9
     - 15.5
   * - to the sealed and filled GDS
     - 171
     - 104.5
     - 109.2
   * - ``signoff run``
     - 49 to 73
     - 52
     - 57
   * - own checks and their fault cases
     - about 60
     - stopped
     - 51, beside ``signoff run --release``

The tree stage repaired hold with 1,109 buffers, and global route
with 303. The ECO rounds added 88, 13, 7, 9 and 21 cells, 138 in all
(release 1.0: 488), of them 74 hold buffers in the first three rounds, one buffer for the two far pins of one leaf in round 1 and ten for slow SRAM inputs in round 5.

Sign-off
^^^^^^^^

The whole ``signoff run``, recorded in ``runs/signoff.csv`` (long lines
shortened at ``...``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 337 s
    PASS  placement    3 of 3 items passed, 339 s
    PASS  grid         11 of 11 items passed, 379 s
    PASS  crossings    11 of 11 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 692 s
    PASS  electrical   28 of 28 items passed, 693 s
    PASS  corners      15 of 15 items passed, 694 s
    PASS  slack        57 of 57 items passed, 694 s
    PASS  macros       7 of 7 items passed, 716 s
    PASS  bench        17 of 17 items passed, 717 s
    OPEN  routing      5 of 6 items passed, 775 s
            fail top_layer: 54 nets above Metal5: clk on TopMetal2 at 1273.000 105.000 um, mbist_en on TopMetal2 at 980.000 105.000 um, ... [open: tool: ...]
    PASS  equiv        6 of 6 items passed, 1148 s
    PASS  coverage     3 of 3 items passed, 1159 s
    PASS  power        5 of 5 items passed, 1180 s
    PASS  lvs          24 of 24 items passed, 1537 s
    PASS  clocks       27 of 27 items passed, 1553 s
    PASS  constrained  26 of 26 items passed, 1553 s
    PASS  sdc          34 of 34 items passed, 1553 s
    PASS  exceptions   3 of 3 items passed, 1553 s
    PASS  ir           2 of 2 items passed, 1613 s
    PASS  gatesim      24 of 24 items passed, 1658 s
    PASS  rtl          6 of 6 items passed, 1778 s
    OPEN  mutants      1 of 2 items passed, 1971 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
    PASS  drc          3 of 3 items passed, 3122 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN butterwort (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

Sign-off is open on the two rows of ``signoff/pending`` alone, as on
release 1.0, and every other group passes: setup +0.146 ns at slow in
``func`` and ``mbist`` (on the enable of bank 3's bank gate), reset
recovery +0.656 ns, hold +0.136, +0.111 and +0.079 ns at slow, typical
and fast (+0.078 ns in ``shift`` at fast, against +0.008 ns on release
1.0), no slew, capacitance or fanout miss (worst SRAM output 46.6 fF at
fast), clock-pin slew 114 ps at typical, the receive capture registers
within 0.363 ns of the clock's mean at slow, IR 0.17% at 39.7 mW, DRC with
density and LVS clean. ``routing:top_layer`` was tried again on this layout
and still counts the bond pads' own TopMetal2 pins (54 nets). The record
item is not applicable in a ``--record`` run; the run wrote its 17 figures
into ``runs/signoff.csv``.

``signoff run signoff/butterwort.toml --release --out build/signoff_release
-j 6`` on the same layout (long lines shortened), started once the recorded run had written
``runs/signoff.csv``, beside the own checks::

    FAIL  routing      5 of 6 items passed, 1263 s
            fail top_layer: 54 nets above Metal5: clk on TopMetal2 at 1273.000 105.000 um, mbist_en on TopMetal2 at 980.000 105.000 um, ... [open: tool: ...]
    FAIL  mutants      1 of 2 items passed, 2219 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL butterwort (not signed off): 28 passed; failed: mutants, routing; not applicable: frozen, rebuilt, levels, faults

It took 37 min. The release bars fail the two rows of ``signoff/pending``
and nothing else; every other group passes as in the recorded run, and the
record item finds the 19 figures of ``runs/signoff.csv`` again.

Own checks
^^^^^^^^^^

The own checks of ``make signoff`` on the same layout:

- scan shift: 8 of 8 chains, 6,415 flops, at 40 ns, without delays and
  with the layout's delays at slow and fast;
- four-state after reset: 0 of 6,748 samples unknown, on the RTL and the
  netlist; memory test passes without delays and with the layout's delays
  at slow and fast;
- flops behind clock gates: 97.4% of 6,426;
- power ratios: idle 12.4%, partial 37.8% of 19.56 mW, macro enables high
  in 0.00% of 4,000 idle cycles; idle after traffic 14.0% (2.730 mW);
- IR map at 1.25 times full load: VDD 0.508%, VSS 0.395%;
- keep-out: 0 Metal1 to Metal5 shapes, fill included; every signal wire on
  Metal1 to Metal5; TopMetal2 spacing 0 gaps; 12 of 12 supply pads joined;
  74 of 74 pads match the pad list;
- clock-path transition (``make clock-slew``): **fails** in all nine
  sessions, 125 pins over 0.20 ns at slow in ``func`` and ``mbist`` (124 in
  ``shift``), 37 at typical, 16 at fast; worst 0.98 ns at the input of
  ``clock_tree_38``, an ``sg13g2_buf_8`` at the end of a long run of the
  noise bank 1 forward gate's tree. By kind at slow in ``func``: 1 register
  clock pin (0.278 ns), 101 buffer and delay cell pins, 8 gate clock pins
  (0.209 ns), 2 mux pins (0.367 ns).

Each of the 16 fault cases of the own checks failed as it must (the
checks caught every fault), ``make clock-slew-fault`` among them.

So ``make signoff`` exits with an error (status 2), on this check alone.

``make power-reports ir-map-pictures`` then copied the reports of idle,
partial and full load and the IR map into ``runs/power``, and ``make
layout-picture`` drew ``doc/layout.png``, both in the build's clone. The
reports say that they were made at commit 60e8514 with changes to
``doc/layout.png`` and ``runs/signoff.csv``, the run's own outputs.
``make clock-report`` and ``make sram-timing`` ran in the same clone while
the ``signoff run`` went on.

Clock figures of the two releases
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Read on each release's final layout with ``make clock-report`` (extracted
with the kit's rules), ``make clock-slew`` and ``make power-ratios``; the
sign-off's own clock arrival and clock-pin slew are given beside them.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (``runs/017``)
     - Release 1.1 (this run)
     - Target of release 1.1
   * - mean insertion of the ``clk`` registers, slow (``make clock-report``)
     - 5.94 ns
     - 3.557 ns
     - at most 3.5 ns
   * - same, typical and fast
     - 2.58 ns at fast
     - 2.292 ns, 1.556 ns
     -
   * - clock arrival of ``clk`` in the sign-off's figures, slow
     - 5.86 ns
     - 3.450 ns
     -
   * - spread of all ``clk`` registers, slow
     - 2.02 ns
     - 1.99 ns (0.92 ns without the divider and the 26 synchronizer and FIFO pointer registers)
     - at most 0.6 ns, or offsets listed
   * - spread of the bank registers, slow
     - 1.13 ns
     - 0.90 ns
     -
   * - macro lead against the bank registers, slow and fast
     - 0.919 ns, 0.394 ns
     - 1.248 ns, 0.585 ns
     - from the SRAM timing
   * - worst SRAM pin setup at slow and hold at fast (``make sram-timing``)
     - +0.169 ns, +0.034 ns
     - +0.196 ns, +0.115 ns
     - met
   * - clock-pin slew at typical, sign-off
     - 140 ps
     - 114 ps
     - at most 150 ps
   * - clock tree pins over 0.20 ns (``make clock-slew``), slow, typical, fast
     - 383, 202, 61 (worst 1.45 ns)
     - 125, 37, 16 (worst 0.98 ns)
     - none at slow
   * - idle, idle after traffic and partial load, share of full load
     - 12.4%, 13.9%, 38.2% of 19.29 mW
     - 12.4%, 14.0%, 37.8% of 19.56 mW
     - at most 12%, 12% and 35%
   * - cells added by the routed ECO rounds
     - 488
     - 138
     - at most 150
   * - hold at fast, worst mode
     - +0.008 ns
     - +0.078 ns (``shift``), +0.079 ns (``func``, ``mbist``)
     - no worse than +0.008 ns
   * - setup at slow
     - +0.169 ns
     - +0.146 ns
     - at least 0
   * - hold buffers at the tree stage and global route
     - 115 at the tree stage
     - 1,109 and 303
     - hold mostly at the tree stage
   * - to the sealed and filled GDS, 8 threads
     - 2 h 51 min
     - 1 h 49 min
     -

The registers that clock apart from the rest at slow (``make
clock-groups`` on the final layout, the earliest and latest arrival of
each register group): early, the divider (2.10 ns), which clocks its
branch ahead so that the half-rate registers sit beside the core registers
(3.47 ns), and 26 registers at 2.92 to 3.23 ns that the free registers'
tree clocks, which take no gated group's delay: the first and second
stages of receive FIFO B's write-pointer synchronizer and of port B's
overflow synchronizer, FIFO B's read pointers, the two
``resetting`` flags, and two window engine and register file flags. The
other 5,161 registers clock between 3.18 and 4.09 ns. Late, and not on
purpose: the forward registers of noise bank 1 (3.67 to 4.09 ns), 1.1 mm
from their gate, and groups of banks 2, 3 and 7 behind chains of their
lower gates (up to 4.05 ns).

Targets of release 1.1
^^^^^^^^^^^^^^^^^^^^^^

Met: the routed ECO rounds add 138 cells (at most 150), with hold
repaired mostly at the tree stage and global route; the clock-path limit
of 0.20 ns is set in every mode's SDC, derived in the floorplan, and
checked at every clock tree pin by ``make clock-slew`` as part of ``make
signoff``; every target of release 1.0 holds, hold at fast with +0.078 ns
against +0.008 ns, setup at slow +0.146 ns against +0.169 ns, idle and
partial load within the specification's 15% and 40%.

Missed, each after the attempts of ``runs/018`` (A to E) and of this
record (F to J), with its best figure and what limits it:

- Mean insertion delay at most 3.5 ns: 3.557 ns here (``make
  clock-report``; attempt C routed 4.22 ns; attempt F read 3.42 ns at the
  tree stage with power over the specification's limits once routed).
  Limited by the lower gates that stand far from their registers (noise
  bank 1's forward gate, 1.1 mm) and the chains that balance other groups
  to them.
- Spread at most 0.6 ns: 0.90 ns over the bank registers and 0.92 ns over
  all ``clk`` registers but the listed early offsets (attempt J read 0.55
  ns over the bank registers at the tree stage). Limited by the same late
  groups.
- Clock-path transition at most 0.20 ns at every clock tree pin at slow:
  125 pins over at slow (worst 0.98 ns at ``clock_tree_38/A``), 37 at typical, 16 at fast. Attempt C met it at the tree stage and left 35 pins routed, at
  16.1% idle and 42.7% partial load; the power of the repair pass is what
  limits it.
- Idle at most 12% from reset and after traffic: 12.4% and 14.0%
  (release 1.0: 12.4% and 13.9%; attempt J at the tree stage 10.3%).
  Limited by the trees that switch in every cycle: trunk, free registers'
  tree and receive tree.
- Partial load at most 35%: 37.8% (release 1.0: 38.2%). Limited by the
  trees behind the traffic gates and the registers behind them; the gate
  per macro row (C15) is worth 0.6 to 0.9 points.

Weaknesses and next steps
-------------------------

- The clock-path transition limit of 0.20 ns is missed at the slow corner
  (figures above). Without the repair pass the pins over are mostly
  buffer inputs behind long runs between the tree's own buffers (worst
  0.99 ns at ``clock_tree_38/A`` on the first build, a run of the noise bank
  1 forward gate's tree), gate clock pins and the divider's feedback
  inverter, which the clock-slew check counts as a ``tx_clk`` clock path
  pin. The ECO rounds repair only register clock pins. Repeaters on those
  runs in an ECO round, judged against the idle ratio, are the next lever;
  the repair pass of attempt C met the limit and cost 3.9 idle points at
  the tree stage.
- The mean insertion delay misses 3.5 ns by 0.06 ns with ``make
  clock-report`` (the sign-off's clock arrival figure reads 3.450 ns).
  The latest groups are noise bank 1's forward registers, 1.1 mm south of a
  forward gate that stands within reach of its enable's driver, and bank 3's
  and bank 2's groups behind chains of their read-data and collar gates
  (floorplan, section Rebuilt tree). Letting a lower gate stand at its
  registers where its enable has the slack, or giving such a gate a copy
  beside its registers, is the next step.
- Spread: the bank registers spread over 0.90 ns at slow and all ``clk``
  registers over 1.99 ns, against 0.6 ns. The early offsets listed below
  are deliberate; the late ones are not (previous item).
- Idle and partial load hold the specification's 15% and 40% with about
  release 1.0's margins and miss the 12% and 35% of release 1.1. The gate
  per macro row (review row C15) is worth 0.6 to 0.9 points of partial load
  and needs an RTL change under the locked bench.
- Setup at slow has +0.146 ns against release 1.0's +0.169 ns; hold at fast
  has +0.078 ns against +0.008 ns.
- The tree stage still repairs 1,109 hold buffers and global route another
  303; the routed ECO rounds add 74.

Not checked
-----------

- ``make views`` (the hand-off views) was not run in this build; the
  views of release 1.1 were built later on a rebuild of the same commit
  (``runs/020-release-1-1-views.rst``).
- The offsets were read with ``make clock-groups`` (added with this
  record, ``CLOCK_ODB=6_final.odb``) on the final layout outside the
  build's own clone, with the kit's extraction rules as ``make
  clock-report`` uses them; the reasons given for the early groups are the
  tree's structure, not a timing proof of each path they launch.
- The tree-stage figures of the attempts use placement parasitics, and
  attempts F to I were not routed.
