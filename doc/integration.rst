Butterwort-HDT integration
==========================

Butterwort-HDT is a packaged chip that serves one calorimeter tower. Its
two receive ports take hit records from the tower's 32 front-end chips, its
trigger port sends one word per 200 ns bin to the front-end readout, and an
SPI master on the board sets its registers. This page gives what you need
to place the chip on a board and in a test setup. Every rule seen at the
pins is specified in the interface specification (Butterwort-HDT interface),
and this page refers to its sections rather than repeating them.

Pads and supplies
-----------------

The die is 2840 um square with 74 pads: 54 signal pads, six ``VDD`` and six
``VSS`` core supply pads, and four ``IOVDD`` and four ``IOVSS`` pads for the
I/O ring. Each side has at least one pad of every supply. The core supply
is 1.2 V and the I/O supply 3.3 V, and the chip is timed from 1.08 to
1.32 V and from 3.0 to 3.6 V. The outputs (``tx_data``, ``tx_clk``,
``tx_busy`` and ``spi_miso``) are 30 mA pads sized for 8 pF of board load.
The pad order on each side, the cells and the instance names are listed in
the pad ring document (Butterwort-HDT pad ring).

The pads are grouped by function, so the board routes each port to one
side.

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
   * - west
     - ``rx_clk``, ``rx_a_frame``, ``rx_a_data[15:0]``
   * - north
     - ``rx_b_frame``, ``rx_b_data[15:0]``
   * - east
     - ``tx_clk``, ``tx_busy``, ``tx_data[7:0]``
   * - south
     - ``clk``, ``rst_n``, SPI, ``scan_en``, ``test_mode``, ``mbist_en``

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
The receive data window is given in the interface specification (section
Receive ports). Trigger data and ``tx_busy`` change on the falling edge of
``tx_clk``, so the readout samples them on the rising edge, and the output
budget is 7.0 ns against ``tx_clk`` into 8 pF. The SPI pins have a budget of
45 ns in each direction against ``spi_sck``.

Front-end senders
-----------------

Both receive ports share ``rx_clk``, and each sender keeps to the
``tx_busy`` rule of the interface specification (section Flow control): it
samples ``tx_busy`` on each rising ``tx_clk`` edge, completes the record
that it has started and starts no new one while ``tx_busy`` is high. A
sender that does so loses no record. The chip raises ``tx_busy`` when a
receive FIFO holds half of its 16 records, which happens only when one layer
takes more than about 19 hits per bin, and during every reset, restart and
memory test. A sender that ignores ``tx_busy`` loses records, which are then
counted in ``DROP_OVERFLOW`` while the chip is ready.

The first record after a reset, a restart or the memory test aligns the
chip's bin timer to its tag, so the senders must send their current bin tags
from the first record on.

Reset and start-up
------------------

#. Apply the supplies with ``rst_n`` low, ``test_mode``, ``scan_en`` and
   ``mbist_en`` low, and ``spi_cs_n`` high.
#. Run ``clk`` and ``rx_clk``, and hold ``rst_n`` low for at least 100 ns.
   ``tx_busy`` is high during the reset.
#. Release ``rst_n``. The chip clears its ten SRAMs, and then
   ``STATUS.ready`` rises and ``tx_busy`` falls. The ready time is given in
   the interface specification, section Resets and restarts.
#. Configure the registers over SPI. Registers can be written a few core
   cycles after ``rst_n`` rises, also during the SRAM clear. A new
   ``WINDOW`` takes effect only with a restart (``CTRL.restart``), which
   clears the accumulation memories again.
#. Start the senders. The first well-formed record aligns the bin timer,
   the first bin closes one bin time later, and its trigger word follows
   within the trigger latency.

A reset in operation follows the same steps. It cuts off the trigger words
still in flight, as the interface specification states in section Resets
and restarts.

SPI access
----------

The SPI slave works in mode 0 with 32-bit frames, a read or write bit, a
7-bit address and 16 data bits, with ``spi_cs_n`` high between frames. Reads
and writes never stall the data flow. The register map, the reset values and
the timing of reads, writes and counters are given in the interface
specification, sections SPI slave and Registers. Reading ``ID`` is a quick
check of the link.

Memory test
-----------

The memory test runs March C- on all ten SRAMs at the functional clock.

#. Keep ``test_mode`` low and ``clk`` at 115 MHz.
#. Raise ``mbist_en``. ``tx_busy`` rises and the receive ports discard
   every record, so the senders stop.
#. Poll ``STATUS`` over SPI until ``mbist_done`` is 1. The test time is
   given in the interface specification, section Memory test.
#. Read ``STATUS.mbist_fail`` and ``MBIST_RESULT``. A set bit names a failing
   macro: bits 0 and 1 are the noise memories and bit 2 + ``n`` is the
   accumulation memory of layer ``n``.
#. Lower ``mbist_en``. The chip clears all ten SRAMs and is ready again
   after the clear. The registers and counters keep their values.
   Write ``CTRL.restart`` if ``WINDOW`` was changed since the last restart.

Keep ``mbist_en`` low while ``rst_n`` is low, since the test starts again
when a reset ends with ``mbist_en`` high.

Scan test
---------

The chip has eight scan chains, shifted at 25 MHz on ``clk``. Chain ``n``
starts at ``rx_a_data[n]`` and ends at ``tx_data[n]``. While ``test_mode``
is high, ``clk`` clocks every domain, the reset synchronizers are bypassed
so that ``rst_n`` resets every flop directly, and every SRAM enable is held
low.

.. list-table::
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``clk``
   * - shift
     - 1
     - 1
     - 1
     - 25 MHz
   * - capture
     - 1
     - 0
     - 1
     - one pulse at the shift rate

Hold ``mbist_en`` low and ``spi_cs_n`` high throughout. The shift
constraints allow 10 ns of input delay and 10 ns of output delay against
``clk``. ``tx_clk`` keeps toggling at half the shift clock, and
``tx_busy`` carries chain data while ``scan_en`` is high. The chain lengths
are given in the floorplan document (Butterwort-HDT floorplan, section
Scan). The divider and the SRAM test enables are not in the chains, and the
SRAMs themselves are covered by the memory test.

Analog keep-out
---------------

A square of 6% of the core area at the core's northeast corner is kept free
for the process monitor and temperature diode, which are placed there later.
It holds no standard cells and no shapes on Metal1 to Metal5, metal fill
included. Only the TopMetal1 and TopMetal2 straps of the power grid cross
it. Its coordinates are given in the floorplan document, section Keep-out.
No signal of the digital core connects to it yet.

Hand-off views
--------------

``make views`` builds the routed chip through ``make gds`` and writes the
hand-off views into ``build/views`` (``VIEWS_DIR``) in a few minutes. A view
is written again only when the flow's results, the view scripts or the
constraints have changed. To write the views of a routed run kept elsewhere,
give its results folder, for example ``make -o gds views
FLOW_RESULTS=/path/to/results VIEWS_DIR=/path/to/views``.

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
pin lies on the top layer of its bond pads. The seal ring and the fill are
in the GDS only.

Each timing model is written in an OpenROAD session that loads its own
corner alone, from the routed database, the functional constraints and the
SPEF of that corner, with propagated clocks. The arcs start at the pins,
because the board driver of the constraints is left out, so your own timing
adds its driver. The derates of the constraints are in the arcs and the
clock uncertainty is not. ``test_mode``, ``scan_en`` and ``mbist_en`` are
held by case analysis and have no arcs.

Note that the models leave out the trigger port. ``tx_data`` and
``tx_busy`` are launched by the internal half-rate clock, which the model
writer cannot trace to a pin, so they have no arcs, and ``tx_clk`` has two
arcs related to itself, which OpenSTA ignores with a warning (STA-1212).
Take the trigger port's timing from the sign-off reports, which check it
against its output budget.

Sign-off state
--------------

The chip is not yet signed off. The README gives the current state: which
checks pass, each open item with its figure, and the measured results
against the targets.
