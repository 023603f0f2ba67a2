Clock-path slew by sign-off item
================================

This record gives the clock-path transition of the layout of release 1.1
for each of the nine slew items of the sign-off's electrical group, one
for each mode and corner, by the names of those items. The electrical
group of the installed sign-off (1.6d) passes all nine on this layout
(``runs/019-release-1-1.rst``, ``runs/020-release-1-1-views.rst``),
although the SDC of every mode limits the transition on clock paths to
0.20 ns (``set_max_transition -clock_path``) and ``make clock-slew`` finds
pins over that limit in every session. The README lists the nine items as
known issues with the figures below.

Build
-----

``make gds NUM_CORES=8`` in a fresh clone of commit 1668c79 with an empty
build folder, every stage and ECO round at 8 threads, no step by hand,
from 07:52 to 12:14 UTC, with a bench build and a CI run on other cores
during the first two hours. No flow input differs from commit 60e8514, and
the results are those of ``runs/020-release-1-1-views.rst`` bit for bit:
the routed ECO rounds add 88, 13, 7, 9 and 21 cells, and the SHA-256 of
the databases equals the digests recorded there::

    a6f6cc7e95d3dfba341b64e482ee70032b386d627f73d5d0ea87e3fd3c8143ee  6_final.odb
    cd1da8a9050220bda794ff6a800144c7b45a2712c82ab9b3eac43717b537ed5f  6_final.def
    05a1517ca06907aca5df9227c9f225325efdc88d7963085f39201138ae53a1c7  6_final.v

Then ``make clock-slew SCRIPTS_THREADS=9`` in the same clone: nine
OpenROAD sessions, one for each corner and mode, on ``6_final.odb`` with
the wires extracted by the kit's rules and the corner's capacitance
scale, the mode's SDC and the corner's cell, pad and SRAM Liberty. Each
session walks every clock from its sources through buffers, gates, muxes
and pads to the register, SRAM and antenna diode pins, holds the walk to
OpenSTA's own clock network, and reads the slew at each pin.

Figures
-------

Pins over 0.20 ns, all of them and without the antenna diode pins, which
the sign-off's electrical group sets aside; slews of the two worst pins,
rise and fall (ns):

.. list-table::
   :header-rows: 1

   * - Item
     - Pins read
     - Over (without diodes)
     - ``clock_tree_38/A``
     - ``clock_tree_441/A``
   * - ``butterwort:electrical:slew/func/slow_1p08V_125C``
     - 11,583
     - 125 (112)
     - 0.984 / 0.951
     - 0.571 / 0.556
   * - ``butterwort:electrical:slew/shift/slow_1p08V_125C``
     - 11,567
     - 124 (111)
     - 0.984 / 0.951
     - 0.571 / 0.556
   * - ``butterwort:electrical:slew/mbist/slow_1p08V_125C``
     - 11,583
     - 125 (112)
     - 0.984 / 0.951
     - 0.571 / 0.556
   * - ``butterwort:electrical:slew/func/typ_1p20V_25C``
     - 11,583
     - 37 (35)
     - 0.810 / 0.784
     - 0.491 / 0.484
   * - ``butterwort:electrical:slew/shift/typ_1p20V_25C``
     - 11,567
     - 36 (34)
     - 0.810 / 0.784
     - 0.491 / 0.484
   * - ``butterwort:electrical:slew/mbist/typ_1p20V_25C``
     - 11,583
     - 37 (35)
     - 0.810 / 0.784
     - 0.491 / 0.484
   * - ``butterwort:electrical:slew/func/fast_1p32V_m40C``
     - 11,583
     - 16 (15)
     - 0.677 / 0.665
     - 0.420 / 0.416
   * - ``butterwort:electrical:slew/shift/fast_1p32V_m40C``
     - 11,567
     - 15 (14)
     - 0.677 / 0.665
     - 0.420 / 0.416
   * - ``butterwort:electrical:slew/mbist/fast_1p32V_m40C``
     - 11,583
     - 16 (15)
     - 0.677 / 0.665
     - 0.420 / 0.416

By kind at slow in ``func``, from the session's report::

    register pins                            6428 read, worst 0.278 ns, 1 over
    SRAM clock pins                            40 read, worst 0.107 ns, 0 over
    buffer, inverter and delay cell pins     4578 read, worst 0.984 ns, 101 over
    clock gate pins                           496 read, worst 0.209 ns, 8 over
    clock mux pins                              9 read, worst 0.367 ns, 2 over
    pad pins                                    4 read, worst 0.188 ns, 0 over
    antenna diode pins                         28 read, worst 0.367 ns, 13 over

The worst pins of that session::

       rise    fall   limit       pin                 cell           driven by
     0.9839  0.9505  0.2000 over  clock_tree_38/A     sg13g2_buf_8   clock_tree_41
     0.5708  0.5564  0.2000 over  clock_tree_441/A    sg13g2_buf_8   clock_tree_439
     0.4663  0.4355  0.2000 over  clock_tree_1326/A   sg13g2_buf_4   clock_tree_1393
     0.4571  0.4259  0.2000 over  clock_tree_1394/A   sg13g2_buf_8   clock_tree_1393
     0.4355  0.3814  0.2000 over  clock_tree_1397/A   sg13g2_buf_8   clock_tree_1406

The ``shift`` sessions read 16 pins fewer, and one fewer is over. The
figures at slow equal those of ``runs/019-release-1-1.rst`` (125 at slow in
``func`` and ``mbist``, 124 in ``shift``, 37 at typical and 16 at fast in
``func``).

Routing group
-------------

The tool row ``routing:top_layer`` was tried again on the rebuild with
``signoff run signoff/butterwort.toml --only routing`` (signoff 1.6d, 4
jobs): 54 nets above Metal5, every one a chip port on its bond pad's
TopMetal2 pin (``clk``, ``mbist_en``, ``rst_n``, ``rx_a_data[0]`` and the
rest), so the row stays pending as a tool row; the other 5 of its 6 items
pass, wire length 2.962 m. ``make top-layer`` on the rebuild, which
stands in for the item, passes: 74 bond pads, 45,881 nets and 54 signal
ports read, every signal wire on Metal1 to Metal5 and every port pin above
it on a bond pad.

Not checked
-----------

- ``signoff run`` was not run on the rebuild beyond the routing group
  (below); the electrical group's verdict on this layout is that of the
  release runs named above.
- Which of these pins the sign-off's electrical group would judge, beyond
  setting the antenna diode pins aside, was not examined.
- No change to the clock tree was tried in this run; the limit stays
  missed, and ``make clock-slew`` stays a failing check of ``make signoff``.
