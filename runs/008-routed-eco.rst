Routed ECO and the first whole sign-off
=======================================

The second routed run (``runs/007-second-routed-run.rst``) missed setup by
2.657 ns on two clock gate enables, hold in every mode, and the slew limit
on the same long nets. A new ``eco`` stage (``flow/scripts/eco.tcl``, make
target ``eco``) repairs the routed database in rounds, each in one mode at
one corner. A round extracts the routed wires in a session of its own with
the kit's rules and cut resistances and the sign-off capacitance scale
(1.12 slow, 0.88 fast), repairs with the mode's sign-off constraints, places
only the new and resized cells, takes the wires off every net whose pins
changed, and routes, repairs antennas and fills again.

.. list-table:: ECO rounds
   :header-rows: 1

   * - Round
     - Mode, corner
     - Repairs
     - Cells added
     - Nets routed again
   * - 1
     - ``func``, slow
     - slew and capacitance, setup, hold
     - 73
     - 321
   * - 2
     - ``func``, fast
     - hold
     - 452
     - 903
   * - 3
     - ``shift``, slow
     - hold
     - 41
     - 67
   * - 4
     - ``func``, slow
     - buffers on the slow nets of the failing paths, hold
     - 32
     - 64
   * - 5
     - ``shift``, slow
     - slew and capacitance, delay chains on large hold misses, hold
     - 53
     - 87
   * - 6
     - ``func``, slow
     - the slow nets of the failing paths, with small buffers upsized, hold
     - 0 (one buffer upsized)
     - 2

Each round takes 10 to 25 minutes, most of it in the detailed router and
its antenna passes. Rounds 1 and 2 ran at 6 threads, the others at 8.

Three traps came up on the way:

- Extraction in the repair session rewrites the router's patches, and the
  detailed router then stopped on them (``DRT-1010 Unsupported
  non-orthogonal wire``). Extraction now runs in a session of its own that
  writes the SPEF and leaves the database alone.
- With both corners loaded, the half-rate and forwarded clocks took the slow
  latency at the fast corner, and hold repair chased a -3.44 ns miss at
  ``tx_enable_reg`` that no corner has, inserting 756 buffers. Each round
  now loads one corner.
- Once nets have been routed again, ``repair_timing -setup`` cannot build
  trees from the incremental global route (``RSZ-0075``, then
  ``RSZ-0074 Failed to build tree from global routes``). Round 1 repaired
  setup before any net was rerouted. Round 4 gives each output on a path
  within 0.15 ns of failing whose slew is over 0.6 ns a ``sg13g2_buf_8``
  beside its driver.

Hold repair adds one buffer at a time and stopped 4 ns short on the scan
inputs, which the pads time from the ``clk`` pin while the chain heads clock
4.9 ns later at the slow corner. Round 5 puts a chain of delay cells in
front of each endpoint more than 0.3 ns short, and hold repair closes the
rest.

A seventh round fixed a 10 ps hold miss in shift mode at the fast corner
(``spi_mosi`` into the SPI shift register), but its buffer landed at the
``rx_a_data[6]`` pad, on the receive capture path, and cost that path
0.7 ns of setup at the slow corner. The round was dropped, and the final
layout is the database of round 6.

The eight chain heads take the receive pads on their scan data pins. In
``func`` and ``mbist`` the delay that their hold needs in shift mode read as
a miss of the 8 ns receive crossing bound on those pins (-3.09 ns after
round 3). The kit's Liberty gives ``SCD`` unconditional checks, although
``scan_en`` is held low there, so the functional constraints now disable the
checks from ``CLK`` to ``SCD`` of exactly those eight flops, found by
walking each pad's net through buffers and delay cells.

Figures
-------

The whole ``signoff run --record`` on the final layout, built by the flow
of commit a9a060c, ran every group in every mode and corner in 71 minutes
on 8 threads and ended in SIGNOFF OPEN. Its figures are in
``runs/signoff.csv``, and timing is from sign-off's own extraction. The
fill then changed (commit 4f33172), and DRC and LVS ran again on the new
GDS with ``signoff run --only drc,lvs``, which passed both in 50 minutes::

    PASS  lvs          24 of 24 items passed, 1366 s
    PASS  drc          3 of 3 items passed, 2977 s

The whole run had read the pending list of commit 6948b24, in which a
``drc`` row was still open, so its one density miss (AFil.g3, the 65% Activ
maximum in the 800 um window over the keep-out, where the keep-out had
taken the core's dense Activ grid) counted as open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed run
     - After the ECO
   * - setup, ``func`` and ``mbist``, slow
     - -2.657 ns, 30 endpoints
     - -0.110 ns, 1 endpoint
   * - setup, typical and fast
     - +1.224, +1.309 ns
     - +1.225, +1.309 ns
   * - hold, ``func``, slow, typical, fast
     - -0.100, -0.094, -0.159 ns
     - +0.121, +0.101, +0.026 ns
   * - hold, ``shift``, slow, typical, fast
     - -4.361, -2.769, -1.853 ns
     - +0.121, +0.080, -0.010 ns
   * - slew and capacitance misses
     - 14 and 2 pins
     - 4 and 1 pins
   * - DRC
     - 3 density rules
     - AFil.g3 in one window, then clean with the fill of commit 4f33172
   * - power on the workload
     - 55.5 mW
     - 55.6 mW
   * - static IR drop
     - 0.38%
     - 0.38%

What is left
------------

- Setup misses by 0.110 ns at the slow corner from
  ``gen_accum[0].update_threshold[0]`` to ``B_DIN[2]`` of its SRAM. The path
  carries a 0.80 ns hold buffer (``hold10986``) that round 2 put in at the
  fast corner, where the path has ample setup.
- Hold in shift mode misses by 0.010 ns at the fast corner from
  ``spi_mosi`` to ``u_spi_slave.shift_in[0]``.
- Four pins are over the slew limit at the slow corner (``_57649_`` into
  ``wire2631`` at 3.44 ns, and ``_39545_`` into ``products[45]`` of bank 2 at
  2.81 ns, against 2.507 ns), and ``wire11179`` drives 336 fF against
  300 fF at slow and typical. Repair in the ECO reads the extracted
  capacitance of a net that it has just split, so it sees no gain from its
  own buffers and leaves some long nets short.
- The own power check fails on the final netlist (see below).

Clock tree on the final layout
------------------------------

``make clock-report CLOCK_ODB=6_final.odb`` extracts the final database and
reports at each corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk`` registers, mean and skew (ns)
     - 5.011, 0.984
     - 3.250, 0.567
     - 2.232, 0.483
   * - macro clock pins, mean (ns)
     - 4.302
     - 2.816
     - 1.970
   * - macro lead on the bank registers (ns)
     - 0.695
     - 0.430
     - 0.259
   * - worst clock pin slew (ps)
     - 144
     - 97
     - 78

The macro lead is 0.2 ns under its 0.9 ns target at the slow corner and
0.14 ns under 0.4 ns at the fast corner. The register trees of this run
arrive 0.5 ns later than those of the first routed run, while the macro
branch's delay chain was sized at the clock tree stage. Setup and hold at
the SRAM pins are met with this lead, apart from the path above.

Power on the final netlist
--------------------------

``make power-ratios`` runs the bench's idle, partial and full-load
stretches on the final netlist with the final SPEF at the typical corner::

    power_ratios: FAIL idle 19.7%, partial 50.2% of 30.77 mW at full load,
      macro enables high in at most 0.00% of 4000 idle cycles

.. list-table:: Standard-cell power (mW)
   :header-rows: 1

   * - Group
     - Full
     - Partial
     - Idle
   * - sequential
     - 9.24
     - 3.62
     - 0.94
   * - combinational
     - 3.53
     - 0.72
     - 0.03
   * - clock tree
     - 18.0
     - 11.1
     - 5.10
   * - total
     - 30.77
     - 15.44
     - 6.07

On the placed design, with ideal clocks, the ratios were 8.6% and 35.2%.
The clock tree now takes 84% of the idle power. The balance step put a
3 ns chain of delay cells at the root of the free registers' tree, so that
they line up with the registers behind two or three gates, and that chain,
the buffer tree over the whole die that feeds the 191 free registers and
the unit gates, the macro clock branch and the receive clock tree toggle in
every cycle. The ratios need a tree whose balancing delay sits below the
unit gates and a gated macro branch, which means a new clock tree stage.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, eight chains
     - pass, 6,391 flops, longest chain 799, at 40 ns
   * - memory test on the netlist, and with a faulty SRAM
     - pass, ``MBIST_RESULT`` 0x0000; the faulty case reports 0x0080 (bank 5)
   * - four-state simulation after reset, RTL and netlist
     - pass, 0 of 6,748 samples unknown
   * - flops behind clock gates
     - pass, 97.0% of 6,402
   * - power ratios, macro enables
     - fail, idle 19.7%, partial 50.2%; enables high in 0.00% of idle cycles
   * - IR map at 1.25 times full load
     - pass, 0.800% worst static drop per rail
   * - TopMetal2 spacing (TM2.bR)
     - pass, 0 gaps, 188 wide parts checked
   * - keep-out in the GDS
     - pass, 0 shapes on Metal1 to Metal5
   * - signal layers
     - pass, 45,892 nets, 54 ports on bond pads

Each has a fault case in ``make own-scripts-faults`` that must fail, and
all of them did. After the fill change of commit 4f33172 the keep-out and
TopMetal2 checks ran again on the new GDS and passed with the same figures.

RTL freeze
----------

The RTL is frozen at commit 9e39ab8, the RTL of both routed runs. No report
of these runs called for an RTL change.
