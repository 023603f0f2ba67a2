Short clock tree
================

This record holds the rebuild of the ``clk`` tree for release 1.1: a tree
that the tree stage builds itself, a clock-path transition limit of
0.20 ns in every mode with a check of its own, and three attempts to meet
that limit together with the power ratios. None of the attempts meets
every target of release 1.1 at once, so release 1.0 stayed the release
at the end of this record; ``runs/019-release-1-1.rst`` takes the rebuilt
structure without the repair pass as release 1.1.

Cause
-----

The tree of release 1.0 (``runs/017-capture-chains.rst``) puts the ``clk``
registers at 5.94 ns of mean insertion delay at the slow corner, 68% of the
period. The flow's tree builder hangs a tree of ``sg13g2_buf_4`` buffers,
up to nine levels deep with a buffer every 200 um, below every one of the
210 clock gates, and the gates form up to four levels in series (unit,
bank, bank control, group). Each gate drove its whole tree from the kit's
only gate size. On the tree stage's database of release 1.0 a trace of the
latest group reads 2.2 ns from the pad to the unit gates, 2.3 ns from the
accumulation gate to the bank gates, and about 1 ns for each further gate
level. Delay chains then bring every shorter group up to that one: 651
delay cells, 3.2 ns of them in front of the free registers.

The same tree misses a clock-path transition limit of 0.20 ns on 383 pins
at the slow corner of the final layout of release 1.0 (``make
clock-slew`` on that layout), worst 1.45 ns at the output of a bank's
forward gate, which drives its tree builder's root buffer over a long wire.

Change
------

Commit c4fe93f adds ``flow/scripts/clock_tree.tcl`` (section Tree of the
floorplan document). The tree stage removes the tree builder's buffers
below ``clk`` and its gates and builds its own tree: a repeated trunk from
the pad to a hub at the middle of the gated registers, the unit gates
beside the hub, every lower gate beside its parent (at most 250 um from its
enable's driver), separate register and gate trees under each gate, and a
slew repair pass. Every mode's SDC sets ``set_max_transition -clock_path
0.20``, and ``scripts/clock_slew.tcl`` (``make clock-slew``, part of
``make signoff`` with its fault case ``make clock-slew-fault``) reads the
slew at every clock tree pin at each corner and mode. Commit bd3756b keeps
the structure and lowers the power of the repeaters (attempt C below).

The RTL, the bench, the floorplan and the ECO rounds are those of release
1.0. ECO round 1 now strengthens the driver of a register clock pin over
0.18 ns instead of 0.21 ns. The lock was copied first; its files equal the
repository's.

Attempts
--------

Every figure of this table is from the tree stage's database with
placement parasitics at the slow corner in the ``func`` constraints: the
insertion delay and spread from ``make clock-report``, the slew from ``make
clock-slew`` with the placement estimate (``CLOCK_SLEW_ESTIMATE_RC``), the
power from ``make power-ratios`` on the same database. Rows A, D and E
are read on databases of the tree scripts alone, before the tree stage's timing
repair, and row A's slew on its variant with the lower gates beside the
unit gates. On release 1.0 the
tree stage read 10.2% and 35.1% where the final layout reads 12.4% and
38.2%, so routing adds about 2 and 3 points to the two ratios.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Spread of the bank registers (ns)
     - Clock tree pins over 0.20 ns
     - Idle
     - Partial
     - Full load (mW)
   * - release 1.0 (``runs/017``)
     - 6.70
     - 0.89
     - 360
     - 10.2%
     - 35.1%
     - 16.46
   * - A: own tree, repeaters every 700 um, no slew repair
     - 3.83
     - 0.72
     - 313
     - 10.6%
     - 36.1%
     - 16.46
   * - B: repeaters every 300 um, ``sg13g2_buf_16`` on every long net
       (c4fe93f)
     - 4.09
     - 1.07
     - 2
     - 18.0%
     - 43.7%
     - 21.98
   * - C: repeaters every 600 um, drivers made larger only where a net is
       over 0.15 ns (bd3756b)
     - 4.42
     - 0.87
     - 0
     - 14.5%
     - 40.5%
     - 19.00
   * - E: tree of release 1.0 with the slew repair of C (not built)
     - 6.18
     - 2.05
     - 5 (the receive and SPI pads, which have no buffer in this tree)
     - 15.3%
     - 41.5%
     - 18.10
   * - D: as C with the repair at 0.19 ns (not built)
     - 3.74
     - 0.97
     - 1 (the clk pad, whose buffer is an ``sg13g2_buf_16`` on this
       database)
     - 13.8%
     - 39.5%
     - 17.96

Attempt A shortens the tree to 3.83 ns and keeps the power of release 1.0,
but 313 clock tree pins stay over the limit. The worst are the long runs of
the macro branch (1.26 ns), the divider's branch (1.05 ns), the receive and
SPI pads driving their muxes across the south band (0.89 and 0.79 ns), the
gates driving two ``sg13g2_buf_16`` inputs (0.4 ns) and the last delay cell
of each chain. Attempt B fixes them and every other long net with
``sg13g2_buf_16`` repeaters, which meets the limit and takes the idle ratio
to 18%. Attempt C keeps the targeted fixes (a single ``sg13g2_buf_8`` behind
each gate and each clock pad, a buffer at the end of each delay chain,
repeated runs for the macro branch and the divider) and leaves the other
long nets to the repair pass. The trees that switch in every cycle still
draw 1.86 mW at idle against 0.87 mW in attempt A: the trunk 0.55 mW, the
free registers' tree 0.53 mW, the receive tree 0.68 mW and the buffers to
the mux test inputs 0.10 mW (``make clock-power``). Attempt D, a looser
repair, saves little of it.

Attempt E shows that the cost is the limit's and not the rebuilt
structure's: the slew repair alone, applied to the tree of release 1.0,
takes its idle ratio from 10.2% to 15.3% at the tree stage and upsets its
macro lead (0.29 ns), because the repair runs after the lead is set.

The power of the trees that switch at idle, not the insertion delay, is what
keeps the release from closing: a tree that meets the clock-path limit at
the slow corner on this floorplan has so far cost 3 to 4 points of the idle
ratio, which release 1.0 had only 2.6 points of margin for.

Default tree
------------

Attempt C misses the specification's own limits at the tree stage (partial
load 40.5% against 40%), and routing added 2.2 and 3.1 points to the two
ratios of release 1.0, so the flow keeps the tree of release 1.0 by default.
``CLOCK_TREE = rebuilt`` in ``flow/backend.mk`` selects the rebuilt tree,
whose scripts carry the suffix ``_rebuilt`` beside ``clock_tree.tcl``. With
the default the clock-path transition check of ``make signoff`` fails on
the tree of release 1.0 (383 pins over at the slow corner of its final
layout), and that target stays open.

A clean ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of attempt C
(commit bd3756b, a fresh clone with an empty build folder) was started to
read its routed figures. Its tree stage log::

    clock tree: 210 gates, 1557 repeaters of the tree builder removed
    clock tree: hub at (1373.3, 1336.8) with 5 unit gates beside it
    clock balance: 443 delay cells inserted, 87 chains below their gates
    macro clock: pass 4, bank registers 4.249 ns, macro pins 3.141 ns, lead 1.109 ns
    [INFO RSZ-0032] Inserted 1416 hold buffers.
    worst slack max -0.12
    worst slack min 0.06

The tree stage now repairs hold with 1,416 buffers where release 1.0 used
115, since the shorter tree leaves the bank groups closer together and the
repair reaches its margin instead of stopping on the receive hold misses.

Routed layout of attempt C
--------------------------

The clean ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` of commit
bd3756b (fresh clone, empty build folder, no step by hand) reached the
sealed and filled GDS in 2 h 43 min: 2 min to placement, 7 min for the
clock tree, 6 min for global route, 52 min for detailed route, 80 min for
the five ECO rounds and 15 min for finishing, seal ring and fill (release
1.0: 2.8, 5.4, 7.0, 39.4, 102 and 14 min), with tree stage experiments of
4 to 8 threads running beside it. The ECO rounds added 57, 13, 27,
18 and 9 cells, 124 in all (release 1.0: 488). The figures below are read
on its final layout with the project's scripts, outside the run's build
folder, while its ``signoff run`` went on.

That ``signoff run`` ended in SIGNOFF FAIL with 26 groups passing, slack
among them (setup and hold met in every mode and corner), and clocks,
macros, power, IR, LVS and DRC with density. It failed ``electrical`` on
two data pins of bank 3's SRAM at the slow corner, ``B_DIN[24]`` at
0.612 ns and ``B_BIST_MEN`` at 0.598 ns against 0.595 ns, in every mode,
and left the two rows of ``signoff/pending`` open (``routing:top_layer``,
tried again on this layout, still counts the bond pads' own pins). It was
run with ``--record`` in the build's own clone, and that record is not
committed, since the layout is not a release. The own checks of its ``make
signoff`` had not ended when this record was written.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Attempt C, final layout
     - Target of release 1.1
   * - mean insertion of the ``clk`` registers, slow (``make clock-report``)
     - 5.94 ns
     - 4.22 ns
     - at most 3.5 ns
   * - spread of the bank registers, slow
     - 1.13 ns
     - 1.41 ns
     - at most 0.6 ns
   * - macro lead, slow and fast
     - 0.919 ns, 0.394 ns
     - 1.108 ns, 0.516 ns
     - from the SRAM timing
   * - clock tree pins over 0.20 ns (``make clock-slew``), slow, typical, fast
     - 383, 202, 61
     - 35, 13, 8 (worst 0.55 ns)
     - none at slow
   * - idle and partial load, share of full load (``make power-ratios``)
     - 12.4%, 38.2% of 19.29 mW
     - 16.1%, 42.7% of 21.75 mW
     - at most 12% and 35%
   * - cells added by the routed ECO rounds
     - 488
     - 124
     - at most 150

The routed layout confirms the tree stage's reading: the ratios are over
the specification's own limits (15% and 40%), and routing leaves 35 pins
over the transition limit at the slow corner, on nets between the tree's
own buffers that the ECO rounds do not repair (worst ``clock_tree_451/A``,
0.55 ns, behind a long routed run). The trees that switch in every cycle
draw 2.37 mW at idle there (trunk 0.76 mW, free registers' tree 0.74 mW,
receive tree 0.77 mW, buffers to the mux test inputs 0.13 mW).

Weakness found
--------------

On the latest path of attempt C the slew repair stacked five
``sg13g2_buf_8`` in series on the trunk, all at one spot, about 0.5 ns of
its 4.42 ns: a net whose slew a buffer beside its driver cannot change gets
one more such buffer in each of the five passes. The repair needs to stop
on such a net or split its wire instead.

Not checked
-----------

The own checks of the clean build of attempt C (scan, memory test,
four-state and netlist simulations, IR map, clock slew on the run's own
build) had not ended when this record was written; the clock slew and power
ratios above come from separate runs of the same scripts on its final
layout. The default
flow at this commit differs from release 1.0 only by the clock-path limit in
the SDC of each mode and the selection in ``flow/backend.mk``; its layout
was not rebuilt here. The power figures are the tree stage's, with
placement parasitics.
