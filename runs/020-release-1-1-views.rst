Views of release 1.1
====================

This record holds the hand-off views of release 1.1 and the timing at the
pins that they measure. Release 1.1 (``runs/019-release-1-1.rst``) was
built without ``make views``, so the integration notes' pin tables were
those of release 1.0, whose ``clk`` tree had a mean insertion delay of
5.94 ns at slow against 3.56 ns.

Build
-----

The database of release 1.1 was not kept, so it was rebuilt: ``make gds
NUM_CORES=8`` in a fresh clone of commit 60e8514 with an empty build
folder, every stage and ECO round at 8 threads, no step by hand. Then
``make views`` in the same clone, which found ``make gds`` up to date and
wrote the views, and ``make views-liberty-fault pad-list-fault``. No flow
input differs from the build of release 1.1, and the results agree with it
wherever that run recorded one:

- the scan stitch: 6,415 flops, chains 0 to 6 of 802 and chain 7 of 801;
- the routed ECO rounds: 88, 13, 7, 9 and 21 cells, as in release 1.1;
- the views' timing of the routed chip in ``func``: worst setup +0.146 ns
  at slow, +0.953 ns at typical and +1.192 ns at fast, worst hold +0.136,
  +0.111 and +0.079 ns, the figures of release 1.1's sign-off;
- ``signoff run signoff/butterwort.toml --release --out
  build/signoff_release -j 8`` on the rebuild, with release 1.1's
  ``runs/signoff.csv`` in the clone: SIGNOFF FAIL on the two rows of
  ``signoff/pending`` only (mutants 25 of 30; ``routing:top_layer``, tried
  again as a tool row and still counting the bond pads' own TopMetal2 pins,
  54 nets), 28 groups passing, DRC with density and LVS among them, and the
  record item 19 of 19: every figure of release 1.1's ``--record`` run
  (setup +0.146 ns, hold +0.078 ns, cell area, wire length 2.962 m, power
  39.69 mW) read again. The run took 46 min.

SHA-256 of the rebuilt results, for a later rebuild to compare (the GDS
carries date stamps and is left out)::

    a6f6cc7e95d3dfba341b64e482ee70032b386d627f73d5d0ea87e3fd3c8143ee  6_final.odb
    cd1da8a9050220bda794ff6a800144c7b45a2712c82ab9b3eac43717b537ed5f  6_final.def
    05a1517ca06907aca5df9227c9f225325efdc88d7963085f39201138ae53a1c7  6_final.v
    080ef96a046dbfb9f15182e4a60dc3505d68b4d1d5edaf7a378aefeb5bc8e330  butterwort_chip.lef
    815d3ac206e24a2cc6f22b0023f44d4126f7fee8034f513a8b9b378c6cd04b48  butterwort_chip_slow.lib
    a43bfdac2fbc2320cca3b01d47acef7b87bfc1fccbb35b4fce35d1abe488773f  butterwort_chip_typ.lib
    c580eee687a7ef59e99f52cdd8878970af205d86d2228129c599ca2d1303f17c  butterwort_chip_fast.lib
    5a01da004c5fc9e4a7a3c347b31d83ccb3059dc5c328187b0727b2abe11ba6e8  butterwort_pads.csv

Stage times on this machine, from the log dates, beside release 1.1's
build: 4.0 min to placement (1.9), 7.4 min for the clock tree (4.7), 9.0
min for global route (4.5), 52.1 min for detailed route (28.1), 121.7 min
for the five ECO rounds (54.5) and 21.5 min for finishing, seal ring and
fill (15.5), 3 h 36 min to the GDS against 1 h 49 min. A CI run shared the
machine during the first 30 minutes and nothing else ran during the ECO
rounds, so the machine, not the load, is slower. The views took 4 min.

Views
-----

``make views`` wrote the GDS, LEF, netlist, pad list, the SDC of each mode
and the SPEF and Liberty of each corner, one OpenROAD session for each
corner with that corner's views alone loaded. Its own checks passed::

    views lef: wrote build/views/butterwort_chip.lef, 2840 by 2840 um, 58 pins on TopMetal2
    views lef: every pin lies on the top layer of its bond pads, and the size is the die's
    pad_list: PASS 74 pads match the pad list in side, order, cell, pin and direction
    views liberty: wrote build/views/butterwort_chip_slow.lib, 58 pins, 92 arcs
    views liberty: every output has an arc
    views liberty: wrote build/views/butterwort_chip_typ.lib, 58 pins, 92 arcs
    views liberty: every output has an arc
    views liberty: wrote build/views/butterwort_chip_fast.lib, 58 pins, 92 arcs
    views liberty: every output has an arc

Both fault cases were caught::

    views liberty: FAIL, no clock launches the min rise of tx_data[0]
    views-liberty-fault: PASS, the check caught the fault
    pad_list: FAIL, 1 mismatches between the layout and the pad list
    pad-list-fault: PASS, the check caught the fault

Timing at the pins
------------------

Slack against the port budgets of the functional constraints, every output
at 8 pF, from the Liberty sessions (ns):

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup, slow / typical / fast
     - Hold, slow / typical / fast
     - Release 1.0 setup; hold
   * - ``rx_*_data``, ``rx_*_frame``
     - 3.661 / 4.480 / 4.934
     - 1.020 / 0.997 / 1.000
     - 3.331 / 4.282 / 4.786; 1.323 / 1.201 / 1.159
   * - ``tx_data``, ``tx_busy``
     - 0.576 / 0.953 / 1.192
     - 7.072 / 7.438 / 7.670
     - 0.260 / 0.796 / 1.115; 6.769 / 7.249 / 7.551
   * - ``spi_cs_n``, ``spi_mosi``
     - 50.191 / 51.887 / 52.858
     - 1.485 / 0.760 / 0.393
     - 46.909 / 49.853 / 51.499; 1.143 / 0.620 / 0.344
   * - ``spi_miso``
     - 3.715 / 6.012 / 7.151
     - 4.590 / 2.623 / 1.723
     - 3.585 / 5.933 / 7.097; 4.691 / 2.681 / 1.763

The trigger port after the rising edge at the ``clk`` pin, 8 pF (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``tx_clk`` falls
     - Beats and ``tx_busy`` change
     - Release 1.0
   * - slow
     - 8.257 to 9.133
     - 7.426 to 9.398
     - 10.654 to 11.803; 9.663 to 12.444
   * - typical
     - 4.889 to 5.410
     - 4.351 to 5.762
     - 6.436 to 7.134; 5.800 to 7.678
   * - fast
     - 3.226 to 3.571
     - 2.851 to 3.875
     - 4.316 to 4.787; 3.871 to 5.177

The shorter ``clk`` tree moves the trigger port 2.2 to 3.0 ns earlier at
slow. ``tx_clk`` and the beats share the tree to the divider, so the
trigger pins' setup slack at the receiver grows by 0.32 ns at slow, and
their hold slack by 0.30 ns.

Not checked
-----------

- The views' SPEF comes from the kit's OpenRCX rules, not from sign-off's
  extraction; the slacks above are the views' own.
- The GDS of the rebuild differs from that of release 1.1's build in its
  date stamps at least; no earlier digest of release 1.1's databases was
  recorded, so the identity rests on the figures above.
