# Butterwort-HDT back-end settings

# Clock tree
# The flags replace CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, and the tree builder's own long-wire repair stays
# off, because its repeaters left 700 um leaf wires behind them. Without a buffer list the tree builder took
# sg13g2_buf_16 for every buffer, which cost the first routed layout 18 mW of its 31 mW at full load. Small
# buffers and no dummy loads meet the kit's fanout of eight and the clock pin slew.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 \
  -buf_list "sg13g2_buf_2 sg13g2_buf_4" -root_buf sg13g2_buf_4 -tree_buf sg13g2_buf_4 \
  -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load
# Release 1.1 takes the tree that the tree stage builds itself (flow/scripts/clock_tree.tcl, runs/018) without
# its slew repair pass: the pass meets the clock-path transition limit of 0.20 ns but takes the idle and
# partial power ratios over release 1.0's (attempts B to E in runs/018). CLOCK_TREE = release-1.0 takes the
# tree of release 1.0, and CLOCK_SLEW_REPAIR a slew in ns above which the pass makes a clock net's driver
# larger. Set them here rather than on the command line, so that the stage stamps follow them.
CLOCK_TREE = rebuilt
export CLOCK_SLEW_REPAIR = none
CTS_SCRIPTS = $(if $(filter rebuilt,$(CLOCK_TREE)),_rebuilt)
export PRE_CTS_TCL = $(FLOW_ROOT)/scripts/cts_pre$(CTS_SCRIPTS).tcl
export POST_CTS_TCL = $(FLOW_ROOT)/scripts/cts_post$(CTS_SCRIPTS).tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(FLOW_ROOT)/sdc/butterwort_flow.sdc

# Timing repair
# Sign-off extracts 12% more capacitance than the global route estimate that repair sees, and the detailed
# route adds its detours, so slew and capacitance are repaired with a margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
# The stock metric reports take half a minute a stage, and the flow's own timing and clock reports stand in.
export SKIP_REPORT_METRICS = 1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/scripts/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/scripts/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/scripts/fill_cells.tcl
# The stock repair after routing cannot place diodes in rows that are already filled.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/scripts/antennas_route.tcl
