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
south), 10 um wide with 5 um between the two rails. VSS is the inner rail and
VDD the outer one. Straps 4 um wide on TopMetal1 and TopMetal2 cross the core
at a pitch of 75.6 um and reach Metal1 rails through via stacks. Over each
macro, 2 um Metal5 straps at a 20 um pitch cross its upright Metal4 supply
pins (VDD!, VDDARRAY! and VSS!) and connect up to TopMetal1. Every TopMetal2
line keeps 5 um to its neighbours, so the TM2.bR rule holds whatever the
width.

Supply pads
~~~~~~~~~~~

Every I/O cell carries the core supplies along the pad row in two buses on
Metal4 to TopMetal1, with VSS nearer the core and VDD behind it. A VDD pad
also has a TopMetal2 pin over its VDD bus. Each of the twelve core supply
pads has straps of its own to its rail, so that no pad reaches the core only
through the buses of the cells beside it.

.. list-table::
   :header-rows: 1

   * - Pads
     - Straps
     - Joined to the rail by
   * - west and east VSS
     - TopMetal2, from the ring's pad connection in pdngen, on the pad's
       TopMetal1 bus
     - a TopVia2 array onto the TopMetal1 rail
   * - west and east VDD
     - TopMetal2, on the pad's TopMetal2 pin
     - a TopVia2 array onto the TopMetal1 rail
   * - north and south VDD
     - TopMetal2, on the pad's TopMetal2 pin
     - overlap with the TopMetal2 rail
   * - north and south VSS
     - TopMetal1, on the pad's TopMetal1 bus, passing under the VDD rail
     - a TopVia2 array onto the TopMetal2 rail

The ring's pad connection (``-connect_to_pads``) lays a TopMetal2 strap on
the buses of every I/O cell on the west and east sides. It lands on no VDD
pad, because the pad's own TopMetal2 covers its VDD bus and leaves no room
for the via, and on no north or south pad, because a strap from the ring
would have to cross the other supply's bus. ``flow/scripts/pdn.tcl``
therefore draws the other straps itself once pdngen has built the ring. A
strap spans the pad less 7.5 um at each end, which is the width of the VDD
pad's TopMetal2 pin, and leaves a gap of 5 um beside any other TopMetal1 or
TopMetal2 wire, such as a core strap or one of pdngen's pad straps. Its
TopVia2 array follows the kit's via rule (0.9 um cuts, 1.06 um apart).

A wide strap is drawn as parts of at most 28 um with 5 um gaps, because the
kit requires slits in TopMetal1 and TopMetal2 wider than 30 um (Slt.c.TM1,
Slt.c.TM2). The rebuild of ``runs/010-clock-rebuild.rst`` still had single
straps up to 65 um wide, and its DRC found five slit markers on them. The
floorplan of the current synthesis (``make floorplan``) has these straps.

.. list-table::
   :header-rows: 1

   * - Pad
     - Straps, width in um
   * - ``pad_w06_vdd``
     - 7.50 and 15.48
   * - ``pad_w07_vss``
     - 13.33
   * - ``pad_n05_vdd``
     - 18.33, 18.33 and 18.34
   * - ``pad_n06_vss``
     - 6.74, 15.13 and 15.13
   * - ``pad_e00_vdd``
     - 27.50
   * - ``pad_e01_vss``
     - 13.33
   * - ``pad_e14_vdd``
     - 27.50
   * - ``pad_e15_vss``
     - 13.33
   * - ``pad_s00_vdd``
     - 18.33, 18.33 and 18.34
   * - ``pad_s01_vss``
     - 14.14 and 27.86
   * - ``pad_s13_vdd``
     - 18.33, 18.33 and 18.34
   * - ``pad_s14_vss``
     - 18.10 and 18.10

``scripts/supply_pads.tcl`` follows the special wires and vias of each
pad's supply from the pad's supply pin, reports the straps that reach the
ring, and fails unless all twelve pads reach their own rail. A path through
the I/O cells' buses does not count. You can run it on any database from
the floorplan on::

   SUPPLY_ODB=build/flow/results/ihp-sg13g2/butterwort/base/2_floorplan.odb \
     openroad -exit -no_splash scripts/supply_pads.tcl

``tests/cases/cut_pad_straps.tcl`` removes the straps of one pad
(``FAULT_PAD``) from a copy of a database (``FAULT_IN`` to ``FAULT_OUT``),
and the check must then fail on that pad.

Clock plan
----------

Power budget
~~~~~~~~~~~~

The clock tree is sized from the two power ratios of the specification:
standard-cell power at idle at most 15% and at partial load at most 40% of
full load, on the final netlist. Routing adds wire capacitance to the tree, so
the tree stage is judged against 12% and 35% with placement parasitics.

The first routed layout (``runs/008-routed-eco.rst``) missed both ratios,
19.7% and 50.2% of 30.77 mW. Its clock power by branch
(``runs/009-clock-power.rst``, made by ``scripts/clock_power.tcl``) shows
where the power went: the tree builder had used ``sg13g2_buf_16`` for every
one of its 1,894 buffers, and the free registers' tree alone took 2.3 mW in
every load. The delay cells that balance the tree took 1.0 mW at full load.

At full load the registers draw about 9.3 mW and the logic 3.4 mW whatever the
tree, and the registers that clock in every cycle (the free registers, the
receive capture registers and the SPI side) draw 0.94 mW at idle. That leaves
the tree these budgets with placement parasitics, for a full load of about
20 mW:

.. list-table::
   :header-rows: 1

   * - Load
     - Ratio
     - Cells
     - Registers and logic
     - Clock tree
   * - idle
     - 12%
     - 2.4 mW
     - 0.98 mW
     - 1.4 mW
   * - partial
     - 35%
     - 7.0 mW
     - 4.3 mW
     - 2.7 mW

At partial load the gating decides more than the tree does. The ingest,
accumulation and window gates open on wake requests of their own
(specification, section Clock gating), so the window engine's tree runs
only for the done pulses of each close, and the level-1 trees of the three
units follow their own traffic. An accumulation bank whose closing and
leaving bins are both empty handles a close on its control gate, a small
group beside the bank gate, so the six banks without hits keep their bank
trees still. The window engine's settings sit behind a gate on the
free-running clock, because they change only at a restart.

At idle, the trees that still run are those of the free registers, the
trunk and the receive ports. The routed layout of
``runs/010-clock-rebuild.rst`` drew twice the tree stage's estimate in
them, most of it in the coupling of wires routed at the minimum spacing,
so the tree stage gives the nets of those trees (232 nets in
``runs/011-wakes-and-memory-gate.rst``) a rule of twice
the spacing on every layer, and the macro branch stops behind its gate.

Idle after traffic differs from idle after reset, because the bin timer
stays aligned and a word leaves every bin. The timer's phase gate then runs
in every cycle, the quiet close count's gate for ten cycles of each bin, the
window gate for four edges and the transmitter for its three beats. The
ingest, accumulation and memory gates stay shut, because a close sends no
marker while every bin of every layer is empty (specification, section Bank
pipeline). The gates of the quiet count, the timer's bins and the two FIFO
read pointers sit at the root of the free clock with small groups behind
them. Their enables come from registers of the late, gated trees, so the
clock balance cannot put their delay below them, and on the layout of
``runs/015-quiet-close.rst`` it put 32 delay cells ahead of them, on nets
that switch in every cycle. Those chains drew more than the gates save
(0.20 mW more in the root trunk at idle), so such a gate now takes its
clock from a late net of the free registers' tree instead (section Tree),
which switches in every cycle anyway.

At partial load the trees behind the gates that open with any traffic
switch as at full load: the macro branch behind the memory gate and the
trees behind the ingest, accumulation, window and merge timer gates, 1.07
of 1.13 mW at partial load in ``runs/012-two-corner-hold.rst`` (``make
clock-power``). A saving in them lowers partial and full load by the same
amount, which lowers the partial ratio, so they take the same rule (367
spaced nets in all in ``runs/013``, 448 in ``runs/015``). The trees behind the bank-level gates switch at
partial load less than 40% as often as at full load, where spacing would
raise the ratio, and keep the minimum spacing.

Tree
~~~~

``clk`` enters at the south pad and drives one ``sg13g2_buf_16`` beside the
pad's core pin, so that the pad sees a single short load. A second one halfway
to the middle of the die drives the far trunks. The tree builder then builds a
tree below the root and below every clock gate, from ``sg13g2_buf_2`` leaf
buffers and ``sg13g2_buf_4`` tree buffers, without dummy loads. Each leaf
buffer drives at most eight clock pins, which is the kit's fanout limit.

The gates form the hierarchy of the specification, so the registers of one
unit sit behind one to three gates. The registers behind fewer gates get a
chain of delay cells at the entry of their group, placed below the gate that
opens for them, so that the chain switches only when that gate is open. Groups
within 0.25 ns of the latest group of their gate are left as they are, and
hold repair covers the rest. The free registers are balanced the same way at
the root. A gate on the root whose enable cannot spare its group's delay
gets no chain in front of it, since that chain would switch in every cycle.
Once the root is balanced, the gate's clock pin moves to the net of the free
registers' tree that arrives when the gate needs its edge, the latest
group's arrival less the gate's own delay to its registers: a net within
500 um, up to 1 ns early or 0.25 ns late, with room under the fanout of
eight, 100 um of wire counting as 0.25 ns of earliness. Repeaters left
without loads go, and a group still more than 0.25 ns early takes a short
chain, below its gate where the enable can spare it. A gate for which no
net qualifies keeps the chain in front of it, as before. The clk inputs of
the three clock muxes, which carry the test clock in shift mode and switch
in every cycle of functional mode too, take a net of that tree the same way
before any chain makes up the rest. On the tree of
``runs/016-free-tree-taps.rst`` six of the seven such gates took a net,
their groups ending between 0.06 ns early and 0.31 ns late against the
latest group, and the transmitter's pending gate kept a chain of 3.3 ns.
The SPI and half-rate muxes took a net, and the receive mux kept a chain of
1.7 ns. Every timing repair after the tree stage times the enables at the
moved pins.

The receive tree is not balanced against the others. The receive unit gate
opens with the link clock, so its tree switches at 100 MHz in every load.
The tree builder's H-tree for it spanned both port edges, whose capture
registers sit beside their pads over up to 1.2 mm, and on the routed layout of
``runs/015`` it drew 0.62 mW at idle in 69 buffers. The tree stage therefore
rebuilds it from its sinks alone: the registers and word gates are bisected
along the longer side into leaves of at most eight, each driven by an
``sg13g2_buf_4`` at its middle, the leaves are grouped in fours under an
``sg13g2_buf_8``, and those hang on one ``sg13g2_buf_8`` beside the gate.
Registers and word gates take leaves and branches of their own. The
sign-off wants each port register within 0.5 ns of the mean arrival of all
registers of its clock, which for ``rx_clk`` is set by the 1,076 FIFO words
behind their word gates. On the layout of ``runs/016`` the rebuilt tree put
the capture registers 0.76 ns ahead of that mean, so the register branches
now take a chain of the difference (0.77 ns at the tree stage, leaving
0.08 ns), and the capture chains' hold sizing follows it. On the final
layout of ``runs/017-capture-chains.rst`` the farthest capture register
sits 0.28 ns from the mean at the slow corner. The capture
registers still clock a little ahead of the FIFO words, and a few hold
buffers on the capture outputs cost less than delay cells that switch at
100 MHz in every load.

The divider takes its own branch from the root buffer. The half-rate
registers clock a clock-to-output, the mux and their own tree after the
divider, so the divider's branch is delayed to put them beside the core
registers instead of 1.3 ns after them.

Rebuilt tree
~~~~~~~~~~~~

Release 1.1 takes the ``clk`` tree that the clock tree stage builds itself
(``flow/scripts/clock_tree.tcl``, ``CLOCK_TREE = rebuilt`` in
``flow/backend.mk``, the default). ``CLOCK_TREE = release-1.0`` takes the
tree of release 1.0 (section Tree). The tree builder of the flow runs
first, only to give every gate a net, and its buffers are removed. ``clk``
enters at the south pad and drives one ``sg13g2_buf_8`` beside the pad's
core pin. A trunk of ``sg13g2_buf_8`` repeaters, one every 600 um at most,
runs from there to an ``sg13g2_buf_16`` hub at the middle of the gated
registers, and the unit gates that hold gates of their own (ingest,
accumulation, window, memory test and register file) stand beside the hub.
Buffer sizes and the slew repair pass were chosen against the power ratios
in ``runs/018-short-clock-tree.rst`` and ``runs/019-release-1-1.rst``.

Insertion delay floor
^^^^^^^^^^^^^^^^^^^^^

The floor is the delay to the farthest ``clk`` register with one gate level,
at the slow corner with placement parasitics. Its stage delays are read on
the latest path of the built tree (attempt C of
``runs/018-short-clock-tree.rst``, tree stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Delay (ns)
   * - pad input, ``clk`` to the pad's core pin
     - ``sg13g2_IOPadIn``
     - 0.43
   * - pad buffer and its first 500 um
     - ``sg13g2_buf_8``
     - 0.22
   * - trunk, the other 2.5 mm of the 3.0 mm from the south pad to the north
       corners of the 2112 um core, in 600 um stages of 0.19 ns
     - ``sg13g2_buf_16``
     - 0.76
   * - one gate, clock pin to the input of the buffer beside it
     - ``sg13g2_slgcp_1``
     - 0.19
   * - gate drive buffer
     - ``sg13g2_buf_8``
     - 0.14
   * - leaf, eight clock pins within 350 um
     - ``sg13g2_buf_4``
     - 0.21
   * - floor
     -
     - 1.95

A tree that is balanced within the spread target puts every register near
the farthest one, so this is also the floor of the mean. The specification's
gating has up to four gate levels in series (accumulation unit, bank, bank
control, group), and each extra level adds its gate, its drive buffer and
the buffer that spreads its loads, 0.45 to 0.62 ns on the built tree. The
bank logic is also spread further than the floor assumes: the latest group
of the built tree, the forward registers of noise bank 1, stands 1.2 mm
south of its bank gate, and repeaters that land inside a macro are
legalized into the street, which lengthens their runs. The extracted wires
of the routed layout are faster than the placement estimate (0.89 times it
on the tree of ``runs/017-capture-chains.rst``), so the target of 3.5 ns
for the routed mean is planned as 3.9 ns at the tree stage.

On the tree of release 1.1 (tree stage, ``runs/019-release-1-1.rst``) the
pad, its buffer and a trunk of ``sg13g2_buf_8`` repeaters reach the hub's
``sg13g2_buf_16`` at 1.02 ns and the unit gates at 1.20 ns, 0.08 ns later
than the floor's stages. The latest group without a chain, the forward
registers of noise bank 1, clocks at 4.01 ns: its bank gate at 2.20 ns,
its forward gate at 2.84 ns, and then 1.17 ns of buffers and wire to
registers 1.1 mm south of that gate, which stands within reach of its
enable's driver in the north row. Runs of this kind below the lower gates,
not the trunk, keep the mean over the 3.5 ns target, since the balance
brings the other groups of a gate within 0.25 ns of its latest one.

Gates and levels
^^^^^^^^^^^^^^^^

A unit or bank gate stands at the middle of every register that it gates,
its own gates' included. A gate below another gate stands beside its
parent, so that the gate levels follow each other over wires of a few
micrometres and each register sees one spread tree after its last gate. No
gate moves further than 250 um from the driver of its enable, or than
placement had it if that was further, since the enable must settle before
the gate's clock edge. The gates are legalized before their trees are built.

A gate output drives at most two gate clock pins beside it and one
``sg13g2_buf_8``, about 20 fF, because the kit has one gate size and its
output reaches 0.16 ns of transition at 23 fF at the slow corner. The
buffer drives the rest, through further buffers at most eight to a net
where there are more than eight loads.

Below a gate, the register clock pins and the clock pins of gates and muxes
get separate trees. The registers are halved along the longer side into
leaves of at most eight pins and 350 um, and the leaves are grouped again
by eight until at most eight groups remain. Each buffer is sized by the
reach of its loads and by how often its tree switches. At the root and
below the unit gates, whose trees run in every cycle or with any traffic,
it is an ``sg13g2_buf_2`` within 150 um, an ``sg13g2_buf_4`` to 400 um and
an ``sg13g2_buf_8`` beyond. Below the gates of the second level and deeper,
whose trees switch at partial load less than 40% as often as at full load,
it is one size larger (``sg13g2_buf_4`` within 100 um, ``sg13g2_buf_8`` to
400 um, ``sg13g2_buf_16`` beyond); those trees hold the latest groups, to
which every other group is balanced. Each register group can then be
delayed at its own leaves without moving the gates. Every wire run longer
than 600 um gets ``sg13g2_buf_8`` repeaters. A first build with
``sg13g2_buf_16`` repeaters every 300 um on every branch met the clock-path
limit with margin, but took idle cell power to 18.0% and partial load to
43.7% of full load at the tree stage. The larger sizes everywhere read
13.0% and 38.1% (3.42 ns), the smaller ones everywhere 11.2% and 36.3%
(3.90 ns), and this split 10.6% and 35.6% (3.79 ns), all at the tree stage
(``runs/019-release-1-1.rst``). Each gate keeps six sites free on either
side at the tree stage, since the gates of two banks beside each other
left one gcell that global routing could not clear.

Balance
^^^^^^^

The balance of ``flow/scripts/clock_balance.tcl`` then brings every group
within 0.25 ns of the latest group of its gate, level by level from the
deepest gates up, and the root last. A group is delayed by a chain of delay
cells below its gate where the gate's enable keeps 0.3 ns of setup slack,
so that the chain switches only while the gate is open. Each chain ends on
an ``sg13g2_buf_4``, because a delay cell's own edge is too slow for the
clock-path limit. A gate on the root whose enable cannot spare the delay
takes its clock from a net of the free registers' tree that arrives when
the gate needs its edge, within 500 um, up to 1 ns early or 0.25 ns late.
The clk inputs of the SPI and half-rate muxes, which carry the test clock
in shift mode, take such a net in the same way before any chain makes up
the rest. The receive mux's clk input hangs on the pad buffer itself,
because the receive tree behind the mux is longer than the core tree, so
the receive registers clock later than the core registers in shift mode and
need no chain. Every timing repair after the tree stage times the enables
at the moved pins.

The registers that clock apart from the balanced groups on purpose are the
divider and the ``clk_half`` branch (next paragraphs), the memory test
sequencer behind its own gate, which is balanced only against its memory
pins, and the reset and mode synchronizers. Their offsets are listed with
the clock report of the release.

Clock-path transition
^^^^^^^^^^^^^^^^^^^^^

The SDC of each mode limits the transition on clock paths to 0.20 ns
(``set_max_transition -clock_path``). The slew of a clock edge adds to the
clock-to-output of the register it clocks. At the slow corner the kit's
``sg13g2_sdfrbpq_1`` takes 0.42 ns from an edge of 0.06 ns, the slew of a
short leaf, and 0.48 ns from one of 0.20 ns (23 fF load), so the limit
keeps the skew that slews add, which the balance does not see, to about
65 ps. The limit cannot be tighter than the clock pads allow. The kit's
``sg13g2_IOPadIn`` has 0.21 ns of fall time at its smallest characterized
load (24 fF) at the slow corner, so each clock pad drives a single
``sg13g2_buf_8`` beside its core pin, which keeps the pad's output near
0.19 ns.

A slew repair pass (``CLOCK_SLEW_REPAIR`` in ``flow/backend.mk``, in ns)
can keep every clock net below a slew with the placement estimate and
propagated clocks: after the tree is built and legalized, and again after
the balance, it makes the driver of each net over that larger, splits a net
of an ``sg13g2_buf_16`` or of a pad buffer in two (a single far load takes
a repeater halfway), or puts a buffer beside a gate or logic cell that
drives one, for up to five passes. At 0.15 ns it met the limit at the tree
stage and took the idle and partial ratios over the specification's 15% and
40% once routed (attempt C of ``runs/018-short-clock-tree.rst``), so release
1.1 runs without it (``none``) and misses the limit on the pins that its
smaller buffers leave over. ``scripts/clock_slew.tcl`` (``make
clock-slew``) reads the slew at every pin of the clock tree at each corner
and mode on the final layout and fails ``make signoff`` where one is over.
The tree of release 1.0 misses the limit on 383 pins at the slow corner of
its final layout.

With the rebuilt tree the receive tree's leaves take an ``sg13g2_buf_2``
(``sg13g2_buf_4`` where a pin is over 100 um from the leaf buffer), its
branches an ``sg13g2_buf_4`` (``sg13g2_buf_8``), every run over 600 um gets
repeaters, and the receive mux's clk input hangs on the clk pad's buffer.

Macro branch
~~~~~~~~~~~~

The macro clock pins have their own branch, while the bank registers sit
behind the unit-level and bank-level gates. The branch starts at the memory
gate (specification, section Clock gating), which the tree stage moves to
the core's south edge below the street and feeds straight from the root
buffer, so that the whole branch, its delay chain and the ten macros' clock
pins stop at idle. The branch runs up the street and taps each row near the
middle of each pin edge. It leads the bank registers by an amount that the
SRAM's own timing sets. ``make sram-timing`` times each macro's pins at the
slow and fast corners with extracted wires; on the routed database of
``runs/011-wakes-and-memory-gate.rst`` before its ECO, with a lead of
0.760 ns at the slow corner and 0.266 ns at the fast one, it gave:

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Worst slack over the ten macros (ns)
     - Effect of a longer lead
   * - read, ``A_CLK`` to ``A_DOUT`` into the read register
     - slow
     - setup +0.335 (bank 3)
     - gains it
   * - issue, register to ``A_MEN``, ``A_ADDR``
     - slow
     - setup -0.034 (``A_MEN``, bank 1), +2.269 (``A_ADDR``)
     - loses it
   * - write, register to ``B_DIN``
     - slow
     - setup +0.312 (bank 3), hold +0.274
     - loses it for setup
   * - write and issue, register to ``B_DIN``, ``B_ADDR``, ``A_ADDR`` and
       the BIST inputs
     - fast
     - hold -0.132 (``A_ADDR``, bank 2), -0.115 (``B_DIN``, bank 2),
       -0.162 (port B's BIST inputs, bank 5)
     - gains about a third of the slow corner's change

The SRAM's hold at the fast corner reaches 0.46 ns on ``B_DIN`` and 0.64 ns
on the address pins at the slews of these nets, more than a register's
clock-to-output and wire, so any lead that the slow corner allows leaves
short paths into the SRAM that need hold buffers there. The address paths
have over 2 ns of setup to spare at the slow corner, the write data paths
0.3 to 1.3 ns. The lead is therefore set at about 0.9 ns at the slow corner
on the routed layout, which puts the read and issue paths about even, and
the fast-corner hold buffers go in with both corners loaded, so that none
lands on a path whose slow setup cannot pay for it (section Hold repair).

A delay chain at the root of the branch sets the lead with placement
parasitics. Routing took 0.27 ns off it at the slow corner in ``runs/011``
(1.031 ns at the tree, 0.760 ns routed), when the branch still had the
minimum spacing, and 0.13 ns on the tree of ``runs/017`` (1.045 ns at the
tree, 0.919 ns routed), with the branch spaced like the other trees that
switch with any traffic. The tree stage aims at 1.15 ns. The branch root
and the band buffers are ``sg13g2_buf_8``, no delay cell is needed in the
pin fields, and with the rebuilt tree every run up the street and out to a
macro over 600 um has repeaters.

Hold repair
~~~~~~~~~~~

Hold buffers go in with the slow and fast corners loaded together, at the
tree stage and in ECO rounds 1 and 4, so that each buffer is placed with the
slow corner's setup slack of its path in view. In such a session the divided
clock ``clk_half`` takes the slow corner's latency up to its divider at the
fast corner as well, 3.4 ns too late on this tree, which made the tree
stage of ``runs/011`` stop its hold repair on 66 false misses into the
trigger transmitter. Hold from and to ``clk_half`` is therefore left out of
the two-corner sessions and repaired in ECO round 2 at the fast corner alone,
and again at the slow corner in round 5, a session of one corner where it
is timed correctly (experiment e10 of ``runs/012-two-corner-hold.rst``
found a scan path from ``clk_half`` 0.196 ns short at the slow corner).

Round 4's own routing can lengthen a net that its setup repair judged with
the estimate: on the rebuild of ``runs/013-spaced-traffic-trees.rst`` an
``sg13g2_xnor2_1`` ended up driving 0.16 pF at 2.0 ns of slew and took a
path that round 4 had left at +0.159 ns to -0.20 ns. Round 5 therefore
drives the slow nets of paths within 0.15 ns from an ``sg13g2_buf_8`` beside
their driver, found on round 4's extracted wires, then repairs setup at the
slow corner, before its hold repair. The order matters: once
``repair_timing`` has swapped a path's pins, the timer reads the changed
nets from their estimate, which put that path at +0.151 ns while sign-off
read -0.080 ns, and left the net without its buffer
(``runs/014-clean-rebuild.rst``).

Recovery
~~~~~~~~

The reset fans out from its synchronizer to every register through a tree
of buffers that synthesis and repair build, and its recovery check at the
slow corner is timed like setup. ``repair_timing`` repairs no recovery path,
and ``repair_design`` splits a net over the fanout limit of eight with the
smallest buffer. ECO rounds 1, 4 and 5 therefore first make every buffer
larger whose output slew is over 0.4 ns on a path within 0.3 ns of its
limit, with the round's extracted wires (``runs/012-two-corner-hold.rst``).

Receive, scan and SPI inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive inputs have too little hold against the receive clock tree
(design review R13), because data is valid only 1.0 ns after ``rx_clk`` at
the pin. Port A's capture registers therefore stay in the west strip and
port B's in the north band, close to their pads, and the tree stage adds the
missing delay on the data side of each capture register.

In ``shift`` mode the pads' budgets count from the ``clk`` pin, while the
registers clock an insertion delay later. The tree stage puts a chain of delay
cells in front of the scan data pin of each chain head and in front of the
SPI input registers, sized from the register's clock at the fast corner. The
capture registers take their pads on D, which shift mode does not use, and
the shift constraints disable those D checks.

Scan
----

Eight chains are stitched by placement after global placement. The stitch
gives each chain ceil(flops / 8) flops and the last one the rest: on the
release 1.1 layout (``runs/019-release-1-1.rst``), 6,415 scan flops in
chains 0 to 6 of 802 and chain 7 of 801. Chain n starts at ``rx_a_data[n]`` and ends in a mux at the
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
