Registered cross-die paths
==========================

The first placement (``runs/001-first-placement.rst``) named seven path
families that missed the 8.696 ns period at the slow corner. Each was fixed
in the RTL at its receiving end (commit 9e39ab8), and the design was placed
again with the same flow. Both columns are the ``func`` constraints at the
slow corner with 5% derates, 0.25 ns setup uncertainty, scan flops, clock
gates, placement parasitics and ideal clocks. The last column is after one
``repair_timing -setup`` pass on the placed database, which inserted 14
buffers and resized 35 cells.

.. list-table::
   :header-rows: 1

   * - Path family
     - Fix
     - Before (ns)
     - Placed (ns)
     - One repair pass (ns)
   * - collar compare from ``A_DOUT``
     - read data and expected data registered, compare a cycle later
     - -2.68
     - +0.64
     - +0.64
   * - weights into the bank products
     - each bank keeps a copy taken with the marker
     - -4.08
     - -0.21
     - +0.08
   * - close marker into the window commands
     - marker registered in each bank
     - -5.17
     - +3.00
     - +3.00
   * - FIFO head into the bin timer
     - two checked hold entries per port in the merge
     - -3.18
     - +2.37
     - +2.37
   * - bank sweep state into the window engine
     - registered in the engine
     - -1.00
     - -1.68
     - +0.35
   * - flush into the banks
     - registered in each bank
     - -8.73
     - +1.33
     - +1.33
   * - reset net into gate enables
     - a local reset flop per unit
     - -5.89
     - +0.19
     - +1.74

The ``clk`` group went from -8.73 ns with 1,035 failing endpoints to
-1.68 ns with 18 placed, and to +0.02 ns after the repair pass. The tightest
paths left are inside bank 2 (forwarding into the window sums, and the
weight copy into the multiplier). The trigger port still showed -4.6 ns
there, because ``tx_clk`` is ideal before the clock tree. The change cost
1,534 cells (38,931 to 40,465 with synthesis buffers) and 601 flops (5,801
to 6,402, of which about 330 in the collars).

Flat synthesis had merged the eight banks' identical input registers and the
unit enable flops in ``clock_reset`` into single flops. ``(* keep *)`` on
them restores one copy per bank and per gate.

The plain ``make place`` of the flow runs no setup repair, and reads -5.51 ns
on the same RTL, with the reset recovery paths (-2.70 ns) and the trigger
port first. Both are repaired or judged after the clock tree.
