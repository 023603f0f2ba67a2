First routed run
================

The flow was taken through clock trees, repair, global and detailed routing,
finishing, seal ring and fill for the first time, with the back-end scripts
in ``flow/backend.mk`` and ``flow/scripts/``. The run started from a copy of
the RTL taken before the long cross-die paths were registered (commit
9e39ab8), so it still holds the unregistered collar compare. Its figures
show the back end, not the timing of the current RTL.

Sign-off was run on its database without the decks and the function group::

    signoff run signoff/butterwort.toml -D flow=RUN --only timing,layout,logic

Routing and clock tree
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - detailed route
     - 0 violations after the 7th iteration (3,583 after the first)
   * - ``router_violations`` (sign-off's own checker)
     - 0
   * - wire length
     - 2.65 m on Metal2 to Metal5, none on TopMetal1 or TopMetal2
   * - macro clock lead after the clock tree (``make clock-report``)
     - 0.888 ns at the slow corner, 0.623 ns typical, 0.435 ns fast,
       against the bank registers
   * - clock pin slew at typical
     - 81 ps, worst of 5,801 pins (limit 150)
   * - clock skew
     - 0.91 ns
   * - placed cells, utilization
     - 42,272, 50.9%

The first detailed route stopped at its end with ``[ERROR DPL-0036]
Detailed placement failed`` while it placed antenna diodes in rows already
full of filler cells. The repair after detailed routing
(``flow/scripts/antennas_route.tcl``) now takes the fillers out before it
places the diodes and puts them back after, and the second route passed.

Sign-off items
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - setup, ``func`` slow
     - -2.358 ns, 134 endpoints
     - the collar compare from ``A_DOUT``, registered in the current RTL
   * - hold, every mode
     - -0.015 to -0.194 ns, 1 to 17 endpoints
     - scan inputs from ``rx_a_data[0]`` and one merge path
   * - recovery, ``func`` slow
     - -0.708 ns, 1 endpoint
     - the divider's reset from the core reset synchronizer
   * - electrical
     - slew, capacitance and fanout over on a few hundred pins
     - collar address nets and two fanout buffers; clock roots with
       fanout 16
   * - routing ``top_layer``
     - 54 nets above Metal5
     - the pad connections, which the pad cells bring to TopMetal2
   * - ``sdc``
     - port budgets read against the pin edge
     - the receive, SPI and shift budgets count from the mean arrival
   * - ``constrained``
     - rx_clk to clk without a bound on 7 scan-input paths
     - scan data into other domains' flops
   * - ``crossings``
     - no ``[[crossing]]`` entries yet
     -
   * - ``rtl``
     - registers differ
     - the layout is older than the RTL
   * - power, IR, clocks, macros, placement, antenna, structure, size
     - pass
     -

Power on the bench's workload was 53.1 mW (cells 21.5 mW with clock
13.2 mW, macros 19.8 mW, pads 11.8 mW), and the static drop 0.34% (4.1 mV)
against the locked 1.6%. DRC, LVS, gate-level simulation and the density
rules were not run on this GDS.

Constraints withdrawn after the run
-----------------------------------

The run used three flow-side constraint changes. The first two failed the
CI checks of the placed design, so all three were withdrawn and the SDCs are
again those of the placed runs:

* ``set_false_path -from [get_ports test_mode]`` in the flow SDC left the
  enables of the ten collar clock gates, which ``test_mode`` drives,
  without a check (``check placed: 10 unconstrained endpoints``).
* ``set_false_path -from $receive_inputs -to [get_clocks clk]`` in the
  mission SDC took the bound off the paths from ``rx_a_data[7:0]`` into the
  first flop of each scan chain, which ``signoff --early`` reads as a
  crossing without a bound (``fail crossings/func: rx_clk to clk``).
* A false path to the trigger port in the flow SDC, which hid its timing
  from the flow's repair.

The back end therefore has to be run again with these SDCs, which is part
of the next routed run.
