Butterwort-HDT pad ring
=======================

The chip has 74 pads on a square die: 54 signal pads, six core supply pairs
(``VDD``, ``VSS``) and four I/O supply pairs (``IOVDD``, ``IOVSS``). Every pad
is one IHP SG13G2 I/O cell instantiated by name in ``butterwort_chip``. Inputs
use ``sg13g2_IOPadIn``. The trigger port and ``spi_miso`` use
``sg13g2_IOPadOut30mA`` to drive the 8 pF board load. The supply pads carry
the ``keep`` attribute so that synthesis leaves them in place, and their
supply pins, like those of the signal pads, are joined by the flow.

Placement
---------

Each instance name gives the side, the position on that side and the pin,
for example ``pad_w00_rx_clk``. Positions count from 0. On the west and east
sides they run from north to south, and on the north and south sides from
west to east, so sorting the names of one side gives the order in which the
flow places its pads. The corner cells and the filler between pads are added
by the flow and do not appear in the RTL.

``rx_clk`` sits at the north end of the west side and receive port B starts
at the west end of the north side, so that one receive clock tree serves
both ports from the northwest corner. ``clk`` sits near the middle of the
south side below the clock and reset logic. The SPI pads are at the east
end of the south side, next to the east column that holds the register
file. ``tx_clk`` and ``tx_busy`` sit in the middle of the trigger port,
between the two halves of ``tx_data``, to keep the forwarded clock close to
its data.

In shift mode ``rx_a_data[7:0]`` carry scan inputs 0 to 7 and
``tx_data[7:0]`` carry scan outputs 0 to 7.

Pad list
--------

.. list-table::
   :header-rows: 1

   * - Side
     - Position
     - Pin
     - Cell
     - Direction
     - Instance
   * - west
     - 0
     - ``rx_clk``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w00_rx_clk``
   * - west
     - 1
     - ``rx_a_frame``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w01_rx_a_frame``
   * - west
     - 2
     - ``rx_a_data[0]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w02_rx_a_data_0``
   * - west
     - 3
     - ``rx_a_data[1]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w03_rx_a_data_1``
   * - west
     - 4
     - ``rx_a_data[2]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w04_rx_a_data_2``
   * - west
     - 5
     - ``rx_a_data[3]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w05_rx_a_data_3``
   * - west
     - 6
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     - ``pad_w06_vdd``
   * - west
     - 7
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     - ``pad_w07_vss``
   * - west
     - 8
     - ``rx_a_data[4]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w08_rx_a_data_4``
   * - west
     - 9
     - ``rx_a_data[5]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w09_rx_a_data_5``
   * - west
     - 10
     - ``rx_a_data[6]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w10_rx_a_data_6``
   * - west
     - 11
     - ``rx_a_data[7]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w11_rx_a_data_7``
   * - west
     - 12
     - ``rx_a_data[8]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w12_rx_a_data_8``
   * - west
     - 13
     - ``rx_a_data[9]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w13_rx_a_data_9``
   * - west
     - 14
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     - ``pad_w14_iovdd``
   * - west
     - 15
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     - ``pad_w15_iovss``
   * - west
     - 16
     - ``rx_a_data[10]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w16_rx_a_data_10``
   * - west
     - 17
     - ``rx_a_data[11]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w17_rx_a_data_11``
   * - west
     - 18
     - ``rx_a_data[12]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w18_rx_a_data_12``
   * - west
     - 19
     - ``rx_a_data[13]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w19_rx_a_data_13``
   * - west
     - 20
     - ``rx_a_data[14]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w20_rx_a_data_14``
   * - west
     - 21
     - ``rx_a_data[15]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_w21_rx_a_data_15``
   * - north
     - 0
     - ``rx_b_frame``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n00_rx_b_frame``
   * - north
     - 1
     - ``rx_b_data[0]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n01_rx_b_data_0``
   * - north
     - 2
     - ``rx_b_data[1]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n02_rx_b_data_1``
   * - north
     - 3
     - ``rx_b_data[2]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n03_rx_b_data_2``
   * - north
     - 4
     - ``rx_b_data[3]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n04_rx_b_data_3``
   * - north
     - 5
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     - ``pad_n05_vdd``
   * - north
     - 6
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     - ``pad_n06_vss``
   * - north
     - 7
     - ``rx_b_data[4]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n07_rx_b_data_4``
   * - north
     - 8
     - ``rx_b_data[5]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n08_rx_b_data_5``
   * - north
     - 9
     - ``rx_b_data[6]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n09_rx_b_data_6``
   * - north
     - 10
     - ``rx_b_data[7]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n10_rx_b_data_7``
   * - north
     - 11
     - ``rx_b_data[8]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n11_rx_b_data_8``
   * - north
     - 12
     - ``rx_b_data[9]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n12_rx_b_data_9``
   * - north
     - 13
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     - ``pad_n13_iovdd``
   * - north
     - 14
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     - ``pad_n14_iovss``
   * - north
     - 15
     - ``rx_b_data[10]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n15_rx_b_data_10``
   * - north
     - 16
     - ``rx_b_data[11]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n16_rx_b_data_11``
   * - north
     - 17
     - ``rx_b_data[12]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n17_rx_b_data_12``
   * - north
     - 18
     - ``rx_b_data[13]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n18_rx_b_data_13``
   * - north
     - 19
     - ``rx_b_data[14]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n19_rx_b_data_14``
   * - north
     - 20
     - ``rx_b_data[15]``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_n20_rx_b_data_15``
   * - east
     - 0
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     - ``pad_e00_vdd``
   * - east
     - 1
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     - ``pad_e01_vss``
   * - east
     - 2
     - ``tx_data[0]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_e02_tx_data_0``
   * - east
     - 3
     - ``tx_data[1]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_e03_tx_data_1``
   * - east
     - 4
     - ``tx_data[2]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_e04_tx_data_2``
   * - east
     - 5
     - ``tx_data[3]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_e05_tx_data_3``
   * - east
     - 6
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     - ``pad_e06_iovdd``
   * - east
     - 7
     - ``tx_clk``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_e07_tx_clk``
   * - east
     - 8
     - ``tx_busy``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_e08_tx_busy``
   * - east
     - 9
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     - ``pad_e09_iovss``
   * - east
     - 10
     - ``tx_data[4]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_e10_tx_data_4``
   * - east
     - 11
     - ``tx_data[5]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_e11_tx_data_5``
   * - east
     - 12
     - ``tx_data[6]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_e12_tx_data_6``
   * - east
     - 13
     - ``tx_data[7]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_e13_tx_data_7``
   * - east
     - 14
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     - ``pad_e14_vdd``
   * - east
     - 15
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     - ``pad_e15_vss``
   * - south
     - 0
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     - ``pad_s00_vdd``
   * - south
     - 1
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     - ``pad_s01_vss``
   * - south
     - 2
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_s02_scan_en``
   * - south
     - 3
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_s03_test_mode``
   * - south
     - 4
     - ``mbist_en``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_s04_mbist_en``
   * - south
     - 5
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     - ``pad_s05_iovdd``
   * - south
     - 6
     - ``clk``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_s06_clk``
   * - south
     - 7
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_s07_rst_n``
   * - south
     - 8
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     - ``pad_s08_iovss``
   * - south
     - 9
     - ``spi_sck``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_s09_spi_sck``
   * - south
     - 10
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_s10_spi_cs_n``
   * - south
     - 11
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - in
     - ``pad_s11_spi_mosi``
   * - south
     - 12
     - ``spi_miso``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``pad_s12_spi_miso``
   * - south
     - 13
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     - ``pad_s13_vdd``
   * - south
     - 14
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     - ``pad_s14_vss``

Supply pads
-----------

.. list-table::
   :header-rows: 1

   * - Side
     - ``VDD``
     - ``VSS``
     - ``IOVDD``
     - ``IOVSS``
   * - west
     - 1
     - 1
     - 1
     - 1
   * - north
     - 1
     - 1
     - 1
     - 1
   * - east
     - 2
     - 2
     - 1
     - 1
   * - south
     - 2
     - 2
     - 1
     - 1

Check
-----

``make pad-list`` reads the final database and holds every pad to the pad
list above: its side, taken from the nearest die edge, its position along
that side, its cell, the port or supply on its bond pad, and the direction
of that port. It fails on any difference and on a row that it cannot read,
and it writes the pads with the centres of their bond pads to
``butterwort_pads.csv`` in the views folder. ``make pad-list-fault`` gives
the ``tx_clk`` pad the kit's 4 mA output cell in a copy of the database and
passes only if the check then fails. On the final database of the routed
ECO run (``runs/008-routed-eco.rst``) all 74 pads match.
