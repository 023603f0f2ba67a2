Butterwort-HDT integration
==========================

Butterwort-HDT is a packaged chip that serves one calorimeter tower. Its
two receive ports take hit records from the tower's 32 front-end chips, its
trigger port sends one word per 200 ns bin to the front-end readout, and an
SPI master on the board sets its registers. This page is what you need to
place the chip on a board and in a test setup. The rules seen at the pins
are specified in the interface specification (Butterwort-HDT interface),
and the pad order in the pad ring document (Butterwort-HDT pad ring).

Supplies and pads
-----------------

The die is 2840 um square with 74 pads: 54 signal pads, six ``VDD`` and six
``VSS`` core supply pads, and four ``IOVDD`` and four ``IOVSS`` pads for the
pad ring. The core supply is 1.2 V and the I/O supply 3.3 V, and the chip
is timed from 1.08 to 1.32 V and from 3.0 to 3.6 V. Connect every pad of a
supply, because each side carries at least one of each. The outputs
(``tx_data``, ``tx_clk``, ``tx_busy`` and ``spi_miso``) are 30 mA pads sized
for 8 pF of board load. On the bench's full-load workload the chip takes
58.0 mW at the typical corner, pads included (19.6 mW of standard cells,
25.4 mW of macros and 13.0 mW of pads), on the layout of release 1.1
(``runs/019-release-1-1.rst``, ``runs/power/full.rst``).

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Supply pads
   * - west
     - ``rx_clk``, ``rx_a_frame``, ``rx_a_data[15:0]``
     - 1 ``VDD``, 1 ``VSS``, ``IOVDD``, ``IOVSS``
   * - north
     - ``rx_b_frame``, ``rx_b_data[15:0]``
     - 1 ``VDD``, 1 ``VSS``, ``IOVDD``, ``IOVSS``
   * - east
     - ``tx_clk``, ``tx_busy``, ``tx_data[7:0]``
     - 2 ``VDD``, 2 ``VSS``, ``IOVDD``, ``IOVSS``
   * - south
     - ``clk``, ``rst_n``, SPI, ``scan_en``, ``test_mode``, ``mbist_en``
     - 2 ``VDD``, 2 ``VSS``, ``IOVDD``, ``IOVSS``

``make pad-list`` checks every pad of the final database against the pad
ring document and writes ``butterwort_pads.csv`` into the views folder, one
line per pad with its side, position, pin, cell, direction, instance and the
centre of its 70 um bond pad in die coordinates.

Core supply connection
~~~~~~~~~~~~~~~~~~~~~~

Every pad cell, I/O filler and corner cell carries the core rails ``vdd``
and ``vss`` of the pad ring, joined by abutment. The core ring lies inside
the pad ring, 10 um wide per rail with the ``VDD`` rail outside, on
TopMetal1 along the west and east sides and on TopMetal2 along the north
and south sides. Inside the core, 4 um straps on TopMetal1 and TopMetal2 at
a 75.6 um pitch reach the Metal1 rails through via stacks, and Metal5 straps
over each SRAM reach its Metal4 supply pins.

Each of the twelve core supply pads is joined to its own rail of the core
ring by straps of its own, so the IR figures can feed each rail at its six
pads. A ``VDD`` pad's straps run on TopMetal2 from the pad's TopMetal2 pin
to the ``VDD`` rail, through a TopVia2 array on the west and east sides. A
north or south ``VSS`` pad's straps run on TopMetal1 from the pad's bus,
under the ``VDD`` rail, to the ``VSS`` rail. The west and east ``VSS`` pads
are joined by the power grid tool's own pad straps. Every strap keeps 5 um
from the other TopMetal wires, and none is wider than 28 um, since the kit
requires slits in wider TopMetal lines. ``make supply-pads`` follows each pad's
special wires and vias to its rail in the final database and fails if a pad
is not joined.

.. list-table:: Straps from each core supply pad to its rail (layout of ``runs/011-wakes-and-memory-gate.rst``, the same on ``runs/017-capture-chains.rst``)
   :header-rows: 1

   * - Pad
     - Straps
   * - ``pad_n05_vdd``, ``pad_n06_vss``, ``pad_s00_vdd``, ``pad_s13_vdd``
     - 3 each
   * - ``pad_w06_vdd``, ``pad_s01_vss``, ``pad_s14_vss``
     - 2 each
   * - ``pad_w07_vss``, ``pad_e00_vdd``, ``pad_e01_vss``, ``pad_e14_vdd``,
       ``pad_e15_vss``
     - 1 each

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Frequency
     - Source
   * - ``clk``
     - in
     - 115 MHz (25 MHz in scan shift)
     - board clock, frequency-locked to the front-ends' bin clock
   * - ``rx_clk``
     - in
     - 100 MHz
     - forwarded by the front-end senders with both receive ports
   * - ``spi_sck``
     - in
     - 10 MHz at most
     - SPI master
   * - ``tx_clk``
     - out
     - 57.5 MHz
     - ``clk`` divided by two, forwarded with the trigger data

The core clock must give exactly 23 cycles per front-end bin (200 ns),
because the bin timer is aligned once after each reset and never corrected.
``rx_clk`` and ``spi_sck`` may have any phase and drift against ``clk``.

Power-up and reset
------------------

#. Apply the supplies with ``rst_n`` low, ``test_mode``, ``scan_en`` and
   ``mbist_en`` low, and ``spi_cs_n`` high.
#. Run ``clk`` and ``rx_clk`` and hold ``rst_n`` low for at least 100 ns.
   ``tx_busy`` is high by the fourth rising ``clk`` edge of the reset.
#. Release ``rst_n``. The chip clears its ten SRAMs, then ``STATUS.ready``
   rises and ``tx_busy`` falls.
#. Configure the registers over SPI. The first frame may start 100 ns after
   ``rst_n`` rises, also during the SRAM clear.
#. Start the senders. The first well-formed record aligns the bin timer, and
   the first bin closes one bin time later.

.. list-table:: Resets (interface specification, section Resets and restarts)
   :header-rows: 1

   * - Event
     - Minimum length
     - Ready again
   * - ``rst_n`` low
     - 100 ns, with ``clk`` and ``rx_clk`` running
     - within 600 core cycles (5.3 us) after ``rst_n`` rises
   * - ``spi_cs_n`` high
     - 100 ns between frames
     - at the next frame
   * - ``CTRL.restart``
     - one write
     - within 600 core cycles after the 32nd edge of the write
   * - ``mbist_en`` falling
     - high for at least 3 core cycles; a shorter request may be ignored
     - within 600 core cycles after ``mbist_en`` falls

A restart written while ``STATUS.ready`` is low, in one of these clears or
during the memory test, is taken when that clear ends and adds a second
clear, so ready returns within 1,200 core cycles (interface specification,
section Resets and restarts).

A reset in operation follows the same steps and cuts off the trigger words
still in flight, as the interface specification states. A new ``WINDOW``
takes effect only with ``CTRL.restart``.

Timing at the pins
------------------

Every output drives 8 pF, the inputs are driven with sharp edges, and the
slacks carry the 5% derates and the clock uncertainty of the constraints.
The figures were measured by ``make views`` on the final database of
release 1.1, rebuilt by ``make gds`` from its commit in
``runs/020-release-1-1-views.rst``, with the views' own extraction.

.. list-table:: Slack against the port budgets, slow / typical / fast (ns)
   :header-rows: 1

   * - Pins
     - Budget at the pins
     - Setup slack
     - Hold slack
   * - ``rx_*_data``, ``rx_*_frame``
     - change 1.0 to 4.0 ns after rising ``rx_clk``
     - 3.661 / 4.480 / 4.934
     - 1.020 / 0.997 / 1.000
   * - ``tx_data``, ``tx_busy``
     - valid 7.0 ns before rising ``tx_clk``
     - 0.576 / 0.953 / 1.192
     - 7.072 / 7.438 / 7.670
   * - ``spi_cs_n``, ``spi_mosi``
     - change 0 to 45 ns after rising ``spi_sck``
     - 50.191 / 51.887 / 52.858
     - 1.485 / 0.760 / 0.393
   * - ``spi_miso``
     - valid 45 ns before rising ``spi_sck``
     - 3.715 / 6.012 / 7.151
     - 4.590 / 2.623 / 1.723

The trigger beats and ``tx_busy`` change on the rising ``clk`` edge on
which ``tx_clk`` falls, and both paths run through the same pad type, so
they leave the chip together. Sample them on the rising edge of ``tx_clk``.

.. list-table:: Trigger port after the rising edge at the ``clk`` pin, 8 pF (ns)
   :header-rows: 1

   * - Corner
     - ``tx_clk`` falls
     - Beats and ``tx_busy`` change
   * - slow
     - 8.257 to 9.133
     - 7.426 to 9.398
   * - typical
     - 4.889 to 5.410
     - 4.351 to 5.762
   * - fast
     - 3.226 to 3.571
     - 2.851 to 3.875

Front-end senders
-----------------

Both receive ports share ``rx_clk``. A sender samples ``tx_busy`` on each
rising ``tx_clk`` edge, completes the record that it has started and starts
no new one while ``tx_busy`` is high, and then loses no record. The chip
raises ``tx_busy`` when a receive FIFO holds 8 of its 16 records, which
happens only when one layer takes more than about 19 hits per bin, and
during every reset, restart and memory test. The first record after a
reset, a restart or the memory test aligns the bin timer to its tag, so the
senders must send their current bin tags from the first record on.

SPI access
----------

The SPI slave works in mode 0 with 32-bit frames: a read or write bit, a
7-bit address, 8 turnaround bits and 16 data bits, with ``spi_cs_n`` high
between frames. Reads and writes never stall the data flow. The register map
and the read and write latencies are given in the interface specification,
sections SPI slave and Registers. Reading ``ID`` (0xB7D1) is a quick check
of the link.

Memory test
-----------

The memory test runs March C- on all ten SRAMs at the functional clock,
through their BIST ports.

#. Keep ``test_mode`` and ``scan_en`` low, ``rst_n`` high and ``clk`` at
   115 MHz.
#. Raise ``mbist_en``. ``tx_busy`` rises and the receive ports discard
   every record, so the senders stop.
#. Poll ``STATUS`` over SPI until ``mbist_done`` is 1, which takes at most
   5,200 core cycles.
#. Read ``STATUS.mbist_fail`` and ``MBIST_RESULT``. Bits 0 and 1 name the
   noise memories and bit 2 + ``n`` the accumulation memory of layer ``n``.
#. Lower ``mbist_en``. The chip clears all ten SRAMs and is ready within 600
   core cycles. The registers and counters keep their values.

Keep ``mbist_en`` low while ``rst_n`` is low, since the test starts again
when a reset ends with ``mbist_en`` high. ``make mbist-sim`` runs this
sequence on the final netlist and fails when one SRAM is faulty.

Scan test
---------

The chip has eight scan chains. Chain ``n`` starts at ``rx_a_data[n]`` and
ends at ``tx_data[n]``, through a multiplexer beside the pad that
``test_mode`` switches. While ``test_mode`` is high, ``clk`` clocks every
domain, ``rst_n`` reaches every flop's reset directly, and every SRAM enable
is held low.

.. list-table:: Pin levels
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``spi_cs_n``
     - ``clk``
   * - shift
     - 1
     - 1
     - 1
     - 0
     - 25 MHz
   * - capture
     - 1
     - 0
     - 1
     - 0
     - one pulse at the shift rate

Hold ``mbist_en`` low and keep the other inputs steady throughout.
``spi_cs_n`` must stay low, because a high level clears the SPI frame flops
asynchronously in test mode too and would cut the chain through them. Apply
the scan inputs 0 to 10 ns after the rising ``clk`` edge and strobe the scan
outputs in the last 10 ns before the next one, as the shift constraints
assume. ``tx_clk`` toggles at half the shift clock, and ``tx_busy`` changes
during shift but is not a scan output.

.. list-table:: Chains of the release 1.1 layout (``runs/019-release-1-1.rst``)
   :header-rows: 1

   * - Chains
     - Scan input
     - Scan output
     - Flops each
   * - 0 to 6
     - ``rx_a_data[0]`` to ``rx_a_data[6]``
     - ``tx_data[0]`` to ``tx_data[6]``
     - 802
   * - 7
     - ``rx_a_data[7]``
     - ``tx_data[7]``
     - 801

That is 6,415 scan flops. A bit shifted in at ``rx_a_data[n]`` appears at
``tx_data[n]`` after as many shift cycles as the chain has flops, so load
chain 7 with one leading pad bit. The stitch orders the flops in a snake
over 16 horizontal bands of the core, from its south edge up, and gives
chain 0 the first 802 of them, so chain 0 holds the southernmost flops and
chain 7 the northernmost. The flop order of each chain is found in the
netlist view by following the ``SCD`` pins from its ``rx_a_data`` pad. The divider flop and the ten flops that drive the SRAMs'
``BIST_EN`` pins are not in the chains, and the SRAMs are covered by the
memory test. ``make scan-shift-sim`` shifts all eight chains on the final
netlist at 40 ns.

Analog keep-out
---------------

The keep-out is the square from (1958.383, 1958.443) to (2475.840,
2475.900) um on the die, 517.457 um on a side at the core's northeast
corner, as the blockage of the final database gives it (``make
keepout-gds`` prints it). The database puts a placement blockage and
routing blockages on Metal1 to Metal5 over it. In the final GDS of the
routed ECO run the square holds only these shapes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Contents
   * - TopMetal1, TopMetal2
     - 14 grid straps on each layer, ``VDD`` and ``VSS``, 4 um wide at a
       75.6 um pitch
   * - TopVia2
     - the cuts between those straps
   * - Activ fill (1/22)
     - 4.6 um squares at a 6.9 um pitch, about 42% of the area

There is no cell, no shape on Metal1 to Metal5, no TopVia1 and no other
fill inside. The Activ fill keeps the 800 um density windows over the
corner at their 25% minimum, and the metal fill around the square is dense
for the same reason, so when you place the process monitor and the
temperature diode you replace the fill that they displace and check the
windows again. No signal of the digital core connects to the keep-out yet.

Hand-off views
--------------

``make views`` builds the routed chip through ``make gds`` and writes the
views into ``build/views`` (``VIEWS_DIR``). A view is written again only
when the flow's results, its script or its constraints have changed. To
write the views of a finished run without starting its flow, leave the
layout step out and name its results folder, for example ``make views
VIEWS_LAYOUT= VIEWS_RESULTS=/path/to/results VIEWS_DIR=/path/to/views``.
The whole set took four minutes on the layout of
``runs/020-release-1-1-views.rst``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``butterwort_chip.gds``
     - sealed and filled layout with the pad ring
   * - LEF
     - ``butterwort_chip.lef``
     - abstract of the die with one pin on each bond pad, on TopMetal2, and
       every layer from Metal1 to TopMetal2 blocked inside the pad ring
   * - pad list
     - ``butterwort_pads.csv``
     - every pad with its bond pad centre, checked against the pad ring
       document
   * - netlist
     - ``butterwort_chip.v``
     - final Verilog netlist with scan, without supply pins or physical cells
   * - SPEF
     - ``butterwort_chip_slow.spef``, ``butterwort_chip_typ.spef``,
       ``butterwort_chip_fast.spef``
     - parasitics extracted with the PDK's OpenRCX rules
   * - Liberty
     - ``butterwort_chip_slow.lib``, ``butterwort_chip_typ.lib``,
       ``butterwort_chip_fast.lib``
     - timing model of the chip in the functional mode
   * - SDC
     - ``butterwort_func.sdc``, ``butterwort_shift.sdc``,
       ``butterwort_mbist.sdc``
     - constraints of each mode, with the files that they source copied in
       line and named in the first line

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Cells and pads
     - SRAM
     - Capacitance
   * - slow
     - 1.08 V, 125 C, pads at 3.0 V
     - 1.08 V, 125 C
     - 1.12 times extracted
   * - typ
     - 1.20 V, 25 C, pads at 3.3 V
     - 1.20 V, 25 C
     - as extracted
   * - fast
     - 1.32 V, -40 C, pads at 3.6 V
     - 1.32 V, -55 C
     - 0.88 times extracted

The LEF step fails unless the abstract has the size of the die and every
pin lies on the top layer of its bond pads. The pad list step fails on any
pad whose side, order, cell, pin or direction differs from the pad ring
document (``make pad-list-fault`` gives the ``tx_clk`` pad a 4 mA cell in a
copy of the database and must fail).

Timing models
~~~~~~~~~~~~~

Each timing model is written in an OpenROAD session that loads its own
corner alone, with the routed database, the functional constraints and the
SPEF of that corner, and propagated clocks. The model writer of OpenSTA
gives every input its setup and hold against its clock and every output its
delay from its clock. Each output arc carries the latest delay, with the
derates of the constraints, and no clock uncertainty. The arcs start at the pins,
because the board driver of the constraints is left out, so your own timing
adds its driver.

The model writer cannot trace the internal half-rate clock, which launches
the trigger port, to a pin. The trigger arcs are therefore measured in the
same session. For each load of the model's table (2 to 30 pF) the load is
set on the trigger pins and the timing is updated. ``tx_data[7:0]`` and
``tx_busy`` then get a ``rising_edge`` arc from ``clk`` with their latest
rise and fall arrival after the ``clk`` edge that launches them, and
``tx_clk`` gets one with its earliest rise and fall arrival after the
``clk`` edge on which it toggles. With the late beats and the early clock,
a setup check at your receiver is never more optimistic than the chip's
own. The session fails if any output ends without an arc, and ``make
views-liberty-fault`` drops the half-rate clock from the constraints to
show it.

To time the trigger port with the model, declare ``tx_clk`` as a generated
clock at the chip's ``tx_clk`` pin, ``clk`` divided by two and inverted,
with propagated latency. The arcs let every ``clk`` edge launch a beat,
although the beats change only on the edges where ``tx_clk`` falls, so the
hold check against the ``tx_clk`` edge that rises with the same ``clk``
edge does not exist in the chip. Cut it with ``set_false_path -hold`` to
the trigger pins, and take the hold margin from the table above. The setup
slack that the model gives at your receiver is lower than the chip's own in
that table, because the model cannot take back the derate on the clock path
that the beats and ``tx_clk`` share.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The models cover the functional mode only. ``test_mode``, ``scan_en``
  and ``mbist_en`` are held by case analysis and have no arcs, so scan
  shift and the memory test are timed only by the constraints of their
  modes.
- Every output arc holds one delay, so the models carry no early output
  delays apart from ``tx_clk``, and no clock reconvergence credit.
- The asynchronous rise of ``tx_busy`` when ``rst_n`` falls has no arc.
- The models and the netlist hold no power or leakage, and the netlist no
  supply pins or physical cells.
- The SPEF comes from the PDK's OpenRCX rules, not from the extraction of
  sign-off.
- The LEF blocks the whole die, keep-out included. The seal ring, the fill
  and the keep-out's contents are in the GDS only.

Sign-off state
--------------

The chip is not yet signed off. The README gives the current state: which
checks pass, each open item with its figure, and the measured results
against the targets.
