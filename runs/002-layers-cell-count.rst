Cell count against LAYERS
=========================

The size parameter ``LAYERS`` was set from the cell count at synthesis. The
core (``butterwort_core``, without the pad ring) was synthesized with the
flow's settings (flat, ``ABC_AREA = 1``) at each legal value, from the RTL of
commit addbc04. Logic cells are counted without the buffers that ABC inserts
and without the macros.

.. list-table::
   :header-rows: 1

   * - ``LAYERS``
     - Cells
     - Synthesis buffers
     - Logic cells
     - Flops
     - Macros
   * - 6
     - 27,762
     - 1,901
     - 25,853
     - 4,891
     - 8
   * - 7
     - 35,942
     - 6,965
     - 28,968
     - 5,346
     - 9
   * - 8
     - 39,735
     - 7,715
     - 32,010
     - 5,801
     - 10

Each layer adds about 3,100 logic cells and 455 flops. ``LAYERS`` = 8 comes
nearest the planned 32,000 cells and is the only value that gives the ten
macros of the plan, so the chip is built with 8.

The number of synthesis buffers jumps between 6 and 7 layers. Its cause was
not looked into, since the flow removes these buffers again
(``REMOVE_ABC_BUFFERS``). To repeat a row::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
      DESIGN_NAME=butterwort_core "VERILOG_TOP_PARAMS=LAYERS 6" \
      WORK_HOME=/tmp/layers6 do-yosys-canonicalize do-yosys
