Second routed run
=================

The second routed run took the current RTL (commit 9e39ab8) from synthesis
to a sealed and filled GDS with the committed constraints, the balanced
clock trees of ``runs/006-clock-trees.rst`` and the receive input delays.
Synthesis to the routed database took 1 h 40 min on 8 threads. The whole
``signoff run`` on it took 57 min on 8 threads and ended in
SIGNOFF FAIL, where every failure but the stale pending rows was on the
pending list.

What passed
-----------

The groups that had failed or not run on the first routed run now pass:
equivalence of the final netlist with the RTL, gate-level simulation of the
bench on the final netlist, LVS, the crossings with the seven
``[[crossing]]`` entries, the SDC checks with the port budgets counted from
each clock's pin, and the constrained-path check. The fanout-16 clock roots
of the first run are gone, since the clock balance step splits every clock
net over fanout 8. The function figures on the current RTL are the same as
in ``runs/003-function-checks.rst``: 20.00 records per bin, none dropped,
19.00 layer hits per bin, 29 cycles worst trigger latency, 97.5% of lines,
96.8% of branches, mutants 26 of 30 and 16 of 20.

.. list-table:: Sign-off figures of the second routed run
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells, registers
     - 33,061, 6,402
   * - Utilization
     - 52.7%
   * - Wire length
     - 2.78 m, 0 router violations
   * - Power on the workload
     - 55.5 mW (macros 19.8, pads 11.8, clock 14.8)
   * - Static IR drop
     - 0.38% (4.6 mV)
   * - ``clk`` mean arrival at slow, typical, fast
     - 4.89, 3.08, 2.05 ns
   * - Clock skew, port skew, clock pin slew
     - 0.93 ns, 0.40 ns, 100 ps

What failed
-----------

Setup at the slow corner missed by 2.657 ns on two clock gate enables in
``rx_merge``::

    fail setup/func/slow_1p08V_125C: -2.6565 ns (at least 0),
      u_core.u_rx_merge.current_bin[1]$_DFFE_PN0P_/Q to
      u_core.u_rx_merge.gen_hold[0].u_gate_second.u_cell/GATE; 30 of 14023 endpoints miss

The enable leaves an ``o21ai_1`` at x = 1179 um and runs 734 um west to the
clock gate, which the tree builder placed beside its registers. With
extracted wires that net carries 0.21 pF and its slew is 3.1 ns. At global
route the same path read -0.41 ns, because the platform's wire model and
the global route's estimate put less capacitance on the long nets than the
extraction finds. The same nets are the 14 slew misses of ``electrical``.

Hold missed in every mode. In ``func`` the worst was -0.159 ns at the fast
corner on 148 endpoints, mostly SRAM data inputs. In ``shift`` the scan
inputs missed by up to -4.361 ns at slow::

    fail hold/shift/slow_1p08V_125C: -4.3606 ns (at least 0),
      rx_a_data[5] to u_core.gen_accum[0].u_accum_bank.products[18]$_DFF_PN0_/SCD
    fail removal/shift/slow_1p08V_125C: -1.4828 ns (at least 0),
      spi_cs_n to u_core.u_spi_slave.read_address[4]$_DFFE_PN0P_/RESET_B

The scan inputs are timed from the ``clk`` pin edge, and the first flop of
each chain clocks 4.9 ns later. ``spi_cs_n`` clears the SPI frame
registers asynchronously in test mode too, so the tester must hold it low
through shift. The shift constraints now hold ``rst_n``, ``mbist_en`` and
``spi_cs_n`` at their test values by case analysis.

DRC had three density misses and no other marker::

    fail rule/AFil.g2: 1 of 'Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00' at (2000.00, 2000.00)
    fail rule/GFil.g: 1 of 'Min. global GatPoly density: 15.00'
    fail rule/M3Fil.h: 1 of 'Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00' at (2000.00, 2000.00)

The window at (2000, 2000) holds the whole core part of the keep-out and
the pad ring beside it, so only the ring's filler cells and the gap to the
core edge can take Metal3 fill there. The GDS of this run was written with
42% of the free device area given to GatPoly, which left it at 14.6%.

The routing check counts the 54 signal ports, which are the bond pads'
TopMetal2 pins::

    fail top_layer: 54 nets above Metal5: clk on TopMetal2 at 1273.000 105.000 um, ...

No routed wire of these nets exists; each joins its bond pad to its I/O
cell by their own pins. ``scripts/top_layer.py`` reads the final DEF and
finds every signal wire on Metal1 to Metal5 and every port pin above it on
a bond pad.

Fixes that followed
-------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Fix
   * - setup, slew and hold
     - ECO rounds on the routed database with extracted wires
       (``runs/008-routed-eco.rst``)
   * - shift removal on ``rst_n``, ``mbist_en``, ``spi_cs_n``
     - case analysis in the shift constraints
   * - Activ and Metal3 over the keep-out, GatPoly
     - Activ fill in the keep-out, Metal3 to Metal5 fill in the ring's
       filler cells, GatPoly given a larger share
   * - ``routing:top_layer``
     - pending row with a tool reason, ``make top-layer`` stands in
