First synthesis and placement
=============================

The complete RTL went through the flow for the first time, from synthesis to
detailed placement, with the own floorplan, pad ring, power grid and scan
stitching. The run sized the core, found two faults in the flow and gave the
first list of long paths for the RTL. All timing below is at the slow corner
(1.08 V, 125 C) in the ``func`` constraints, with 5% derates, 0.25 ns setup
uncertainty, scan flops and the RTL's clock gates, on placement parasitics and
ideal clocks.

Cell count and core size
------------------------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Synthesis buffers
     - Logic cells without them
     - Flops
     - Utilization at the floorplan
   * - first complete RTL (sizes the core)
     - 48,629
     - 9,085
     - 39,544
     - 5,414
     - 52.0%
   * - RTL at the end of this run
     - 38,931
     - 7,524
     - 31,407
     - 5,801
     - 50.6%

The first synthesis gave 0.6745 mm\ :sup:`2` of standard cells at the
floorplan, which with the macros sets the core to 2112.00 x 2113.02 um (the
floorplan document has the derivation). The later RTL stays inside the
52 +- 3% band.

Collar registers merged
-----------------------

Flat synthesis merged the ten collars' copies of the BIST bus into one set of
flops in ``u_noise_bank_0.u_collar``, since they register the same broadcast::

    u_core.u_noise_bank_0.u_collar.macro_address[0]   (one copy left)
    u_core.gen_accum[N].u_accum_bank.u_collar          fail and BIST_EN only

One flop would then drive a BIST pin on all ten macros across the die. The
synthesis hook now sets ``keep`` on the collars' registers before flattening.

.. list-table::
   :header-rows: 1

   * - Collar flops
     - Before
     - After
   * - in all ten collars
     - 35
     - 180

Synthesis also renames a flop after its output wire, so the collars'
``bist_enable_reg`` flops appear as ``u_collar.macro_bist_enable``, and the
name pattern for them matched ``u_clock_reset.mbist_enable_reg`` instead. The
scan swap now finds the BIST_EN flops by the macro pins they drive. Before,
the divider and ``mbist_enable_reg`` stayed out of the chains; after, the
divider and the ten BIST_EN flops do.

Flow constraints with free test pins
------------------------------------

With ``test_mode`` and ``scan_en`` left free, ``clk`` reaches the SPI and
receive registers through the test muxes. The first setup repair stopped on a
path that exists only in that view::

    worst slack max -42.876   endpoint spi_miso

The SPI port budgets count from ``spi_sck``, so a ``clk`` launch against a
45 ns output delay inside an 8 ns crossing bound cannot close. The flow
constraints now cut the SPI port paths under ``clk``, the scan hops between
the receive, SPI and half-rate domains, and ``test_mode`` into the trigger
port. The sign-off modes hold the test pins by case analysis and are not
affected. ``signoff run --early`` on the placed database passed ``sdc``,
``constrained`` and ``exceptions`` in all three modes (18 exceptions, each
with a reason and a path).

Timing
------

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - after global placement
     - -566.68
     - -2,407,592
     - unbuffered nets
   * - after detailed placement with repair_design
     - -8.82
     - -3,930
     - 3,283
   * - after one setup repair pass
     - -5.50 (-1.94 without the trigger port)
     - -236
     - 256

Global placement has no buffering yet, so its figures only show the
unbuffered reset, scan enable and broadcast nets. The trigger port fails by
4.6 to 5.5 ns before the tree, because ``tx_clk`` is still ideal while its
pad delay into 8 pF (5.8 ns) counts on the data side. It is judged after the
tree. Hold before the tree fails only at macro inputs, by up to 0.33 ns at
the slow corner and 0.16 ns at the fast one, which the planned early macro
branch (0.9 and 0.4 ns) covers. The shift mode has 12.3 ns of setup slack.

The families that repair could not close, worst slack after the repair pass
and before it:

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 10 20

   * - Start register
     - End register
     - Before
     - After
     - Fix in RTL
   * - ``u_noise_bank_0.u_sram.u_macro`` A_DOUT (all ten macros)
     - ``u_collar.fail``
     - -2.70
     - -1.94
     - compare the registered read data, or register the 32 mismatch bits
       and reduce them in the next cycle
   * - ``u_reg_file.cfg_w2[1]``, ``cfg_w3[1]``
     - ``gen_accum[N].u_accum_bank.products[*]``
     - -4.08
     - -1.93
     - keep a copy of the weights in each bank, so the multiply starts from a
       local flop
   * - ``u_rx_merge.close_bin[0]``
     - ``gen_accum[N].u_accum_bank.window_pending[*]``
     - -5.31
     - -1.89
     - register the close marker and bin in each bank before the compare
   * - ``u_rx_fifo_a.rd_ptr_gray[1]``
     - ``u_rx_merge.current_bin[5]``
     - -3.14
     - -1.74
     - register the FIFO's valid before the merge's tag and alignment logic
   * - ``gen_accum[4].u_accum_bank.sweeping``
     - ``u_window_engine.latency[0]``
     - -1.01
     - -1.02
     - register the banks' sweep state in the window engine before it is
       combined
   * - ``u_window_engine.flush_ingest``
     - ``gen_accum[N].u_accum_bank.sweep_address[*]``, ``window_pending``
     - -8.82
     - -1.01
     - register ``flush`` in each bank
   * - ``u_clock_reset.u_sync_rst_clk.q``
     - bank gate enables (``u_gate_sums``, ``u_gate_bank``)
     - -5.89
     - met
     - none needed now; the reset tree drives ``resetting = !rst_n`` into
       every bank gate's enable, and a local flop would take it out of the
       enable path

The path excerpts, from the tool's report after the repair pass::

    u_core.u_noise_bank_0.u_sram.u_macro/A_DOUT[3]    6.947    6.947 ^
    _64572_/Y (sg13g2_a221oi_1)                         1.166    8.944 ^
    u_core.u_noise_bank_0.u_collar.fail$_DFFE_PN0P_/D         10.014
    slack (VIOLATED)                                           -1.944

    u_core.u_reg_file.cfg_w2[1]$_DFFE_PN1P_/Q           0.765    0.765 v
    fanout3490/X (sg13g2_buf_1)                         0.614    5.894 ^
    u_core.gen_accum[2].u_accum_bank.products[34]$_DFF_PN0_/D 10.017

The broadcast takes 5.9 ns to reach the far bank before 4.1 ns of multiply,
and the read data leaves the macro at 6.95 ns before a 32-bit compare and a
long wire to the single fail flop.

Pads in front of the keep-out
-----------------------------

The keep-out reaches the north and east pad rows. With even spacing,
``tx_data[0]`` and ``tx_data[1]`` faced it, and their wires ran around it
(1.22 ns on the mux that drives ``tx_data[0]``'s pad). The pad script now
puts the supply pads at the keep-out end of the north and east rows in front
of it and spreads the other pads over the rest. On the east side that moved
all tx pads clear. The north side ends in ``rx_b_data[10..15]``, so six
receive pads still face the keep-out. Moving the north side's VDD, VSS, IOVDD
and IOVSS pads to its east end would clear all but one of them.

Not checked
-----------

Clock tree, global route, hold after the tree and the trigger port's output
budget were not run. The setup repair pass was a single run of
``repair_timing -setup`` on the placed database, kept in the build folder,
and is not part of the flow.
