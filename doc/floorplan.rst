Butterwort-HDT floorplan
========================

Butterwort-HDT is one flat level inside a ring of 74 pads. The core holds ten
two-port 512x32 SRAM macros in five rows of two, the standard cells in the
bands and channels that the macro pin edges face, and a keep-out in the
northeast corner for the process monitor and temperature diode.

Coordinates are in micrometres from the core's southwest corner unless a
line says "die". The core's southwest corner lies at (363.84, 362.88) on the
die.

Size
----

The core is sized for 52% utilization, counted as standard-cell plus macro
area over the core less the keep-out. The cell area is taken from the
floorplan database of the first synthesis, after the flow has removed the
synthesis buffers, swapped the flops for scan flops and placed the tie cells,
because that is the netlist that placement starts from.

.. list-table:: First synthesis
   :header-rows: 1

   * - Item
     - Value
   * - cells after synthesis, with its buffers
     - 48,629 (pads and macros excluded)
   * - synthesis buffers, removed at the floorplan
     - 9,085
   * - logic cells without those buffers
     - 39,544
   * - flops (all of them scan flops but 11)
     - 5,414
   * - standard-cell area at the floorplan
     - 0.6745 mm\ :sup:`2` (flops 0.3437, tie cells 0.0149)
   * - macro area, ten macros of 685.49 x 219.77
     - 1.5065 mm\ :sup:`2`

The core area A then follows from (0.6745 + 1.5065) / (0.94 A) = 0.52, which
gives A = 4.462 mm\ :sup:`2`. The core is 2112.00 um wide (4,400 sites of
0.48 um) and 2113.02 um tall (559 rows of 3.78 um), and the floorplan check
reads 52.0%.

The floorplan check holds the utilization at the floorplan to 52 +- 3%. If
the RTL moves it out of that band, you size the core again by the same
formula and move the die with it.

The width cannot shrink much further with this macro plan. Two macro columns
with their street and the west strip take 1,551 um, and the east column below
the keep-out must be at least as wide as the keep-out (518 um), or the noise
row would run into it.

The die is 2840 um square. Each side has a pad row 180 um deep, 140 um inside
the die edge (70 um seal-ring offset and 70 um bond pads). Between the pad
rows and the core there are 43 to 44 um on every side, which hold the 30 um of the
core ring.

Keep-out
--------

The keep-out is a square of 6% of the core area, 517.46 um on a side, at the
core's northeast corner (x from 1594.54, y from 1595.56). The flow puts a
placement blockage and routing blockages on Metal1 to Metal5 over it, and ends
the standard-cell rows at its west edge, so that no Metal1 rail enters it.
Only the TopMetal1 and TopMetal2 straps of the grid cross it.

Macro rows
----------

The rows are planned from the north edge. Every macro has all its signal pins
on one long edge, so each row is turned to face a band or a channel where its
bank logic sits. Rows that face away from each other stand back to back, 40 um
apart, and that gap carries only supply straps.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 44

   * - Band or row
     - y (um)
     - Orientation
     - Contents
   * - north band
     - 1873.02 to 2113.02
     -
     - receive port B capture, both FIFOs, ``rx_merge``, noise pipelines
   * - noise 0, noise 1
     - 1653.25 to 1873.02
     - MX, pins north
     -
   * - gap
     - 1613.25 to 1653.25
     -
     - supply straps only
   * - banks 0, 1
     - 1393.48 to 1613.25
     - R0, pins south
     -
   * - channel C1
     - 1153.48 to 1393.48
     -
     - banks 0 to 3
   * - banks 2, 3
     - 933.71 to 1153.48
     - MX, pins north
     -
   * - gap
     - 893.71 to 933.71
     -
     - supply straps only
   * - banks 4, 5
     - 673.94 to 893.71
     - R0, pins south
     -
   * - channel C2
     - 433.94 to 673.94
     -
     - banks 4 to 7
   * - banks 6, 7
     - 214.17 to 433.94
     - MX, pins north
     -
   * - south band
     - 0 to 214.17
     -
     - clock and reset, test pin logic

Even-numbered macros stand in the west column (x 100.00 to 785.49) and
odd-numbered ones in the east column (x 865.49 to 1550.98), with an 80 um
street between them. Receive port A's capture registers use the 100 um strip
along the west edge. The east column (x from 1550.98, below the keep-out)
holds the window engine, the transmitter, the SPI slave, the register file
and the memory test sequencer. The macro scripts find each macro by its
instance name (``u_noise_bank_N`` or ``gen_accum[N]``) and place it on the
5 nm manufacturing grid.

The rows are cut 10 um around every macro, and a placement blockage covers
each 40 um gap. Soft blockages over the street beside the macro rows keep
logic out of it, so that it stays free for the wires from the north band
down to C1 and C2.

Channel exits
~~~~~~~~~~~~~

Bank buses run east along their channel into the east column and never cross
a macro. Metal3 and Metal5 carry them, at a pitch of 0.42 um. Metal5 over the
macros is mostly taken by their supply straps.

.. list-table::
   :header-rows: 1

   * - Exit
     - Width (um)
     - Horizontal tracks (Metal3 and Metal5)
     - After the 0.3 routing reduction
   * - C1 into the east column
     - 240.0
     - 1,142
     - 800
   * - C2 into the east column
     - 240.0
     - 1,142
     - 800
   * - south band into the east column
     - 214.2
     - 1,020
     - 714

The north band needs no east exit, since the keep-out lies east of it. Its
hits go down the street, which has 166 vertical tracks on each of Metal2 and
Metal4 (333 in all, 233 after the reduction). Each channel has about 200 bank
wires to carry at its exit: four layer sums of 20 bits with their status bits,
and the broadcast hit, window and BIST buses.

Pads
----

Each side's pads are placed in the order of their instance names
(``pad_<side><position>_<signal>``). West and east pads are counted from the
north, north and south pads from the west. The keep-out reaches the north and
east pad rows over its 518 um, and a signal pad in front of it must route
around it. So the supply pads at the keep-out end of those two rows are
placed in front of the keep-out, and the other pads are spread evenly over
the rest of the row.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Pitch (um)
     - Contents, in order
   * - west
     - 22
     - 100.0
     - ``rx_clk``, ``rx_a_frame``, ``rx_a_data[0..15]`` with VDD, VSS, IOVDD and IOVSS between
   * - north
     - 21
     - 104.8
     - ``rx_b_frame``, ``rx_b_data[0..15]`` with VDD, VSS, IOVDD and IOVSS between
   * - east
     - 14 + 2
     - 117.0, and 280.8 in front of the keep-out
     - VDD, VSS (in front of the keep-out), ``tx_data[0..3]``, IOVDD, ``tx_clk``, ``tx_busy``, IOVSS, ``tx_data[4..7]``, VDD, VSS
   * - south
     - 15
     - 146.7
     - VDD, VSS, ``scan_en``, ``test_mode``, ``mbist_en``, IOVDD, ``clk``, ``rst_n``, IOVSS, SPI, VDD, VSS

With the present order, ``rx_b_data[10..15]`` face the keep-out. If the north
side's four supply pads move to its east end, the other 17 pads share
1,638 um at a 96 um pitch and only ``rx_b_data[15]`` still reaches past the
keep-out's west edge. The floorplan check lists the signal pads that face the
keep-out. I/O fillers close every gap between pads, so no supply pad abuts
another pad.

Power grid
----------

The core ring runs on TopMetal1 (west and east) and TopMetal2 (north and
south), 10 um wide with 5 um between the two rails, and joins the pad ring at
every pad. Straps 4 um wide on TopMetal1 and TopMetal2 cross the core at a
pitch of 75.6 um and reach Metal1 rails through via stacks. Over each macro,
2 um Metal5 straps at a 20 um pitch cross its upright Metal4 supply pins
(VDD!, VDDARRAY! and VSS!) and connect up to TopMetal1. Every TopMetal2 line
keeps 5 um to its neighbours, so the TM2.bR rule holds whatever the width.

Clock plan
----------

The macros are clocked from the ungated root (``clk_free``), while the bank
registers sit behind the unit-level and bank-level gates. The tree is to put
the macro clock pins on their own branch about 0.9 ns ahead of the bank
registers at the slow corner (about 0.4 ns at the fast one). That advance adds to
the read path, whose clock-to-output is 6.6 to 6.9 ns, and covers the
macros' address and data hold of up to 1.0 ns without delay cells in the pin
fields. The clock pins of each macro lie near the middle of its pin edge (327
to 358 um from its west end), so the early branch runs from the ``clk`` pad
on the south side up the west strip and the street, and taps each row at
x 442 (west column) and 1207 (east column).

The receive inputs have too little hold against the receive clock tree
(design review R13), because data is valid only 1.0 ns after ``rx_clk`` at
the pin. Port A's capture registers therefore stay in the west strip and
port B's in the north band, close to their pads, and the tree stage is to add
the missing delay on the data side of each capture register, with a delay
cell where the wire does not supply it.

Scan
----

Eight chains are stitched by placement after global placement, each about
676 flops long. Chain n starts at ``rx_a_data[n]`` and ends in a mux at the
``tx_data[n]`` pad that selects the chain in test mode. The divider flop and
the ten BIST_EN flops stay plain flops outside the chains, and no chain ends
on a synchronizer's first stage.

Checks
------

Run ``make -f flow/flow.mk ci-place`` from the repository root. It runs the
flow through global placement into ``build/flow`` (set ``FLOW_DIR`` for
another folder) and then two checks on the placed database. A stage reruns
only when the content of its inputs changes, which a stamp per stage in
``build/flow/stamps`` records. ``flow/scripts/check_placed.tcl``
fails on a constraint that matches nothing, an unconstrained endpoint, an
illegal macro placement or a supply pin without a net.
``scripts/check_floorplan.tcl`` holds the design to this page: utilization,
keep-out, pad sides, macro rows and orientations, scan chains and routing
layers. ``make -f flow/flow.mk check-floorplan-fault`` turns one macro and
moves it into the street (``tests/cases/move_macro.tcl``), and passes only if
the floorplan check then fails. ``make -f flow/flow.mk timing-place`` runs
detailed placement and reports the worst paths of each mode.
