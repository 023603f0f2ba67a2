Clock trees and the macro lead
==============================

The clock trees of the first routed run were built on the placed database of
its RTL copy (5,801 flops, ten macros). All figures are at the slow and fast
corners in the ``func`` constraints, one corner per session, from
``flow/scripts/clock_report.tcl``. The second routed run uses the same
scripts, with one more step that keeps every clock net to a fanout of eight.

Stock tree
----------

The tree builder was run with clusters of eight, 200 um between buffers and
the macro clock pins detached. It builds one tree per clock net and stops at
every clock gate, so each gate level adds its own gate and subtree delay, and
nothing balances the levels against each other::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 0 delay buffers

Registers behind three gates (the bank groups) arrived 2.4 ns after the free
registers of ``clock_reset`` and ``rx_merge``, and the receive FIFO words
1.7 ns after the receive capture registers. In sparse regions the builder
also stops dividing once a region holds eight sinks, so one leaf buffer drove
collar registers 700 um apart (0.49 ns of slew at the clock pin). Its own
long-wire repair (``-repair_clock_nets``) made that worse, because the
repeaters it placed on the root and leaf nets stayed inside the tree.

Balanced tree
-------------

The post-tree hook now does the balancing itself:

- clock pins farther than 150 um from their leaf driver get a buffer of their
  own, in the middle of each group of up to eight;
- from the deepest gates up, every entry of a gate's output net (a child
  gate's clock pin, or the first buffer of a register-only subtree) is
  brought to the latest entry of that net with a chain of delay cells, then
  the same at each clock root, in two passes;
- the ``clk`` inputs of the three test clock muxes get the delay that puts
  the receive, SPI and half-rate registers beside the core registers in shift
  mode;
- ``tx_clk`` gets the delay that leaves the trigger beats 0.2 to 0.5 ns
  behind it at the pads, where both go through identical output pads.

The ten macros' forty clock pins hang on their own branch from the pad net:
a root buffer at the core edge, one buffer per band in the street between the
macro columns, and one buffer beside each macro's clock pins. A delay chain
at the root sets the lead on the bank registers. The target is 0.9 ns at the
slow corner, which gives about 0.45 ns at the fast one, since the branch and
the register trees scale alike between the corners.

.. list-table:: Clock tree on the CTS database (placement parasitics)
   :header-rows: 1

   * - Figure
     - Stock, slow
     - Stock, fast
     - Balanced, slow
     - Balanced, fast
   * - ``clk`` mean latency (ns)
     - 3.95
     - 2.05
     - 5.13
     - 2.56
   * - ``clk`` register skew (ns)
     - 2.43
     - 1.15
     - 0.62
     - 0.48
   * - ``rx_clk`` register skew (ns)
     - 1.69
     - 0.87
     - 0.39
     - 0.28
   * - macro lead on the bank registers (ns)
     - (pins detached)
     -
     - 0.96
     - 0.48
   * - clock pins over 150 ps of slew
     - 157
     - 139
     - 0
     - 0

After routing, with extracted parasitics (the flow's extraction rules,
written to SPEF and read back), the ``clk`` registers arrive at 4.50 ns (slow) and
2.02 ns (fast) with 0.89 and 0.46 ns of skew, and the macro lead is 0.99 and
0.47 ns. The worst clock pin slew is 120 ps at the slow corner. The balance costs 681 delay cells, 186 leaf buffers and the
longer insertion delay: clock buffers and delay cells take 0.089 mm\ :sup:`2`,
12% of the standard-cell area.

Sign-off on this run found nine nets of the tree with a fanout of sixteen,
where the builder's root drives the sixteen buffers of its next level::

    fail fanout/func/slow_1p08V_125C: 9 pins over; worst clkbuf_0_u_core.clk_spi/X 16 (at most 8)

The balance step now sorts the loads of every clock net over eight along x
and gives each run of eight a buffer of its own.

Not checked
-----------

The shift and ``mbist`` modes were timed only in sign-off. The lead lands up
to 0.1 ns off its 0.9 ns target, because the delay chain is sized from
nominal cell delays and the trim only adds delay.
