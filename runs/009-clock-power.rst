Clock power and the new clock tree
==================================

The first routed layout (``runs/008-routed-eco.rst``) missed both power
ratios on its final netlist, idle at 19.7% and partial load at 50.2% of
30.77 mW. ``scripts/clock_power.tcl`` splits the standard-cell power by
branch of the clock network: it walks each clock tree from its pad, names
every buffer, delay cell, gate and mux by where it sits, and sums the power
of each group with the bench's activity at each load.

Clock power of the first routed layout
--------------------------------------

Final netlist and SPEF of ``runs/008-routed-eco.rst``, typical corner, the
activity of ``make power-ratios`` (``+test=workload``, ``partial``,
``idle``). Power in mW.

.. list-table::
   :header-rows: 1

   * - Branch
     - Cells
     - Full
     - Partial
     - Idle
   * - root trunk to the unit gates (buffers, delay cells)
     - 71
     - 0.53
     - 0.53
     - 0.53
   * - free-register tree
     - 96
     - 2.34
     - 2.34
     - 2.34
   * - macro branch
     - 20
     - 0.35
     - 0.35
     - 0.35
   * - test inputs of the clock muxes
     - 16
     - 0.07
     - 0.07
     - 0.07
   * - clock gates, all levels
     - 196
     - 0.57
     - 0.28
     - 0.01
   * - tree behind the unit gates
     - 538
     - 2.48
     - 2.41
     - 0.00
   * - tree behind the bank-level gates
     - 1,024
     - 6.81
     - 2.66
     - 0.00
   * - tree behind the group gates
     - 964
     - 2.65
     - 0.64
     - 0.00
   * - ``rx_clk`` tree
     - 464
     - 1.94
     - 1.66
     - 1.62
   * - half-rate and ``spi_sck`` trees
     - 49
     - 0.14
     - 0.14
     - 0.11
   * - clock network
     -
     - 18.0
     - 11.1
     - 5.10
   * - registers, free (``clk``, ``rx_clk``, ``spi_sck``)
     - 191
     - 0.61
     - 0.59
     - 0.61
   * - registers behind gates
     - 6,211
     - 8.64
     - 3.03
     - 0.34

The rows leave out the receive gates and the muxes (0.12 mW at full load).
Every one of the tree builder's 1,894 buffers was ``sg13g2_buf_16``,
because the flow gave it no buffer list, and the balance step split far
loads with ``sg13g2_buf_8`` and ``sg13g2_buf_16``. The free-register tree
took 2.3 mW in every load for 114 registers, the receive tree 1.6 mW at
idle. The delay cells that balance the tree took about 1 mW at full load.

Budget
------

At full load the registers draw about 9.3 mW and the logic 3.4 mW whatever
the tree, and at idle the registers that clock in every cycle draw
0.94 mW. The floorplan's section Clock plan derives the tree budget from
the two ratios, against 12% and 35% on the tree database with placement
parasitics: 1.4 mW at idle and 2.7 mW at partial load, for a full load of
about 20 mW.

Tree stage experiments
----------------------

Each run built the tree on the same placement (commit 7a4aba1's flow up to
detailed placement) and was judged on the tree database with placement
parasitics, the power from the bench's activity on that netlist at the
typical corner, and timing with ``make timing-cts`` (one corner a session).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Full (mW)
     - Partial
     - Idle
     - Setup, slow
     - Hold, worst
   * - e1
     - buffer list ``buf_2``, ``buf_4``, ``buf_8``
     - 20.50
     - 44.3%
     - 14.5%
     - -0.15
     - -1.40 (half-rate)
   * - e3
     - root buffer at the pad, gates moved amid their loads, first
       buffer beside each gate, ``repair_clock_nets``
     - 22.33
     - 46.5%
     - 16.6%
     - -1.21
     - -2.11 (shift)
   * - e4
     - e3 without ``repair_clock_nets``, a trunk buffer, 0.25 ns
       tolerance, divider branch, input hold
     - 20.46
     - 44.2%
     - 14.6%
     - -0.06
     - -1.96 (shift)
   * - e5
     - e4 without moving gates or buffers
     - 20.43
     - 44.2%
     - 14.8%
     - -0.14
     - -0.33 (fast)
   * - e6
     - ``buf_2`` leaves and ``buf_4`` tree, no dummy loads, receive tree
       unbalanced
     - 18.41
     - 42.7%
     - 13.4%
     - -0.18
     - -0.16 (fast)
   * - e7
     - chains below their gates where the enable allows
     - 17.75
     - 41.6%
     - 13.3%
     - -0.16
     - -0.20 (fast)

Hold is from ``make timing-cts``; from e4 on the shift constraints disable
the unused D checks of the pad capture registers. e2 (pad buffer and gates
amid their loads) was stopped on its timing, with registers 7.6 ns behind
the pad. Moving the gates and their first buffers gave nothing in power
and a longer tree. ``repair_clock_nets`` put 334 buffers on 151 nets and
added 1.9 mW.

The e7 tree takes 5.02 mW at full load, 3.09 mW at partial load and
1.39 mW at idle, against 18.0, 11.1 and 5.10 mW before. Idle is within its
budget. Partial load is 2.3 mW over the 35% line and 0.3 mW over 40%:

.. list-table:: e7 at partial load (mW)
   :header-rows: 1

   * - Group
     - Partial
     - Full
   * - registers
     - 3.62
     - 9.25
   * - logic
     - 0.67
     - 3.48
   * - clock network
     - 3.09
     - 5.02

The registers alone run at 39% of their full-load power, because one wake
opens the merge, the noise banks, all eight accumulation banks and the
window engine, and at partial load a record still arrives about every nine
cycles while each bin still closes and sends its marker to every bank. The
unit gates are open in 99.9% of partial-load cycles, the accumulation
banks of the two loaded layers in 52%, and the other six in 17% for their
close markers. No tree reaches the ratio on this gating (review row C1). It
needs a wake of its own for the accumulation unit and the window engine
and banks that handle a close marker with their clock stopped when both of
its bins are empty, which is an RTL change that this run does not make.

What was not run
----------------

The e2 tree's power was not measured. The experiments' own power and
timing figures are estimates from placement, and the routed figures of the
same tree are in ``runs/010-clock-rebuild.rst``.
