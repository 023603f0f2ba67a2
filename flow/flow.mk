# Butterwort-HDT flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
NUM_CORES ?= 8
FLOW_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/butterwort/base
FLOW_STAMPS = $(FLOW_DIR)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(NUM_CORES)

# Stage inputs
# config.mk feeds every stage, and each stage's stamp also covers the stage before it.
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/scripts/synth_keep.tcl \
  flow/sdc/butterwort_flow.sdc flow/sdc/butterwort_mission.sdc flow/sdc/butterwort_board.sdc
FLOORPLAN_INPUTS = flow/scripts/footprint.tcl flow/scripts/pad_nets.tcl flow/scripts/tracks.tcl \
  flow/scripts/fastroute.tcl flow/scripts/scan_swap.tcl flow/scripts/macros.tcl flow/scripts/rows.tcl \
  flow/scripts/pdn.tcl
GLOBAL_PLACE_INPUTS = flow/scripts/scan_stitch.tcl
DETAIL_PLACE_INPUTS = flow/config.mk
# backend.mk feeds the stages from the clock tree on.
CTS_INPUTS = flow/backend.mk flow/scripts/cts_pre.tcl flow/scripts/clock_structure.tcl flow/scripts/cts_post.tcl \
  flow/scripts/clock_balance.tcl flow/scripts/clock_root.tcl flow/scripts/clock_tree.tcl \
  flow/scripts/cts_pre_rebuilt.tcl flow/scripts/cts_post_rebuilt.tcl flow/scripts/clock_balance_rebuilt.tcl \
  flow/scripts/clock_structure_rebuilt.tcl flow/scripts/macro_clock_rebuilt.tcl \
  flow/scripts/macro_clock.tcl flow/scripts/receive_hold.tcl flow/scripts/input_hold.tcl
GLOBAL_ROUTE_INPUTS = flow/backend.mk flow/scripts/grt_layers.tcl flow/scripts/antennas.tcl
ROUTE_INPUTS = flow/backend.mk flow/scripts/fill_cells.tcl flow/scripts/antennas_route.tcl
ECO_INPUTS = flow/flow.mk flow/backend.mk flow/scripts/eco.tcl flow/sdc/butterwort_func.sdc flow/sdc/butterwort_shift.sdc \
  flow/sdc/butterwort_mission.sdc flow/sdc/butterwort_board.sdc
FINAL_INPUTS = flow/backend.mk

# Run ORFS steps unless the stamp of the stage's inputs is unchanged
# Arguments: stage, inputs, previous stage, result file, ORFS targets.
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@stamp=$$(cat $(2) $(if $(3),$(FLOW_STAMPS)/$(3)) | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(FLOW_RESULTS)/$(4) ] && [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  echo "flow: running $(1)"; \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  $(ORFS) $(5) && echo $$stamp > $(FLOW_STAMPS)/$(1); \
	fi
endef

# Run a command of the flow's own unless the stamp of its inputs is unchanged
# Arguments: step, inputs, previous stage, result file, command.
define run_step
	@mkdir -p $(FLOW_STAMPS)
	@stamp=$$(cat $(2) $(FLOW_STAMPS)/$(3) | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(FLOW_RESULTS)/$(4) ] && [ "$$stamp" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  echo "flow: running $(1)"; \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  $(5) && echo $$stamp > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan global-place place cts global-route route eco final gds layout-picture clock-report clock-groups \
  timing-final timing-cts ci-place \
  check-placed check-floorplan check-floorplan-fault timing-place

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),,1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),synth,2_floorplan.odb,do-floorplan)

global-place: floorplan
	$(call run_stage,global_place,$(GLOBAL_PLACE_INPUTS),floorplan,3_3_place_gp.odb,\
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: global-place
	$(call run_stage,place,$(DETAIL_PLACE_INPUTS),global_place,3_place.odb,\
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),place,4_cts.odb,do-cts)

global-route: cts
	$(call run_stage,global_route,$(GLOBAL_ROUTE_INPUTS),cts,5_1_grt.odb,do-5_1_grt)

route: global-route
	$(call run_stage,route,$(ROUTE_INPUTS),global_route,5_route.odb,\
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Repair the routed database with extracted wires, one mode a round at one corner or both
# Round 1 loads both corners: it strengthens the clock buffers that leave a slow clock pin, shortens receive
# capture chains that miss setup, strengthens weak buffers on paths short of setup or recovery, repairs slew,
# capacitance and setup at the slow corner, and hold at both corners with the slow corner's setup slack in
# view. Round 2 repairs, at the fast corner alone, the hold of
# the paths from and to clk_half, which a session with both corners times wrongly. Round 3 repairs hold in
# shift mode at both corners, since a scan link missed at the slow corner alone in runs/016 (shift mode has no
# clk_half). Round 4 repeats round 1 with buffers on the slow nets of the paths that
# remain, since repair_timing cannot rebuffer nets that were routed again (RSZ-0074). Round 5 extracts
# round 4's wires, strengthens weak buffers again and repairs slew and capacitance, splitting any net that
# repair_design leaves over its limit, since round 4 repairs against the wires of round 3 and its own routing
# lengthens some of the nets it buffered. It also repairs hold at the slow corner, where the paths from and
# to clk_half, which rounds 1 and 4 leave out, are timed correctly in a session of one corner. Before that
# hold repair it drives the slow nets of the paths within 0.15 ns from a buffer beside their driver, then
# repairs setup at the slow corner, then drives again the slow nets of what remains, since round 4's routing
# can lengthen a net that round 4 judged with its estimate: a 0.16 pF net behind an sg13g2_xnor2_1, at 2.0 ns
# of slew, took a path that round 4 left at +0.159 ns to -0.20 ns, and repair_design, whose margin starts at
# 2.0 ns, left it alone. The slow nets are found on the extracted wires first, because a setup repair that
# swaps a path's pins leaves the net to its estimate, which put the same path at +0.151 ns and sign-off at
# -0.080 ns.
# Arguments: round, mode, corner (slow, fast or both), input, output, repairs.
ECO_CORNERS = $(if $(filter both,$(1)),slow fast,$(1))
ECO_ARGS = RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_NAME=$(1)_$(2)_$(3) ECO_INPUT=$(4) \
  ECO_OUTPUT=$(5) ECO_SDC=flow/sdc/butterwort_$(2).sdc ECO_REPAIR="$(6)"
ECO_ROUND = $(foreach corner,$(call ECO_CORNERS,$(3)),$(ORFS) run RUN_LOG_NAME_STEM=5_4_extract_$(1)_$(2)_$(corner) \
  ECO_STEP=extract CORNERS=$(corner) $(ECO_ARGS) && ) \
  $(ORFS) run RUN_LOG_NAME_STEM=5_4_eco_$(1)_$(2)_$(3) ECO_STEP=repair CORNERS="$(call ECO_CORNERS,$(3))" $(ECO_ARGS)
eco: route
	$(call run_step,eco,$(ECO_INPUTS),route,6_1_fill.odb,\
	  $(call ECO_ROUND,1,func,both,5_route.odb,5_4_eco_1.odb,clock receive weak design setup hold) && \
	  $(call ECO_ROUND,2,func,fast,5_4_eco_1.odb,5_4_eco_2.odb,half hold) && \
	  $(call ECO_ROUND,3,shift,both,5_4_eco_2.odb,5_4_eco_3.odb,hold) && \
	  $(call ECO_ROUND,4,func,both,5_4_eco_3.odb,5_4_eco_4.odb,clock receive weak design heavy resize setup hold) && \
	  $(call ECO_ROUND,5,func,slow,5_4_eco_4.odb,6_1_fill.odb,weak design sized cap macro heavy_first setup heavy hold) && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc)

final: eco
	$(call run_stage,final,$(FINAL_INPUTS),eco,6_final.odb,do-6_final.sdc do-6_report)

# Stream the layout, then add the seal ring and fill in its top cell
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
gds: final
	$(call run_stage,stream,$(FINAL_INPUTS),final,6_1_merged.gds,do-gds)
	$(call run_step,seal_fill,flow/scripts/seal_fill.py flow/scripts/fill_boxes.tcl,stream,6_final.gds,\
	  FILL_ODB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_splash flow/scripts/fill_boxes.tcl \
	    > $(FLOW_DIR)/fill_boxes.txt && \
	  $(KLAYOUT_KIT) -r flow/scripts/seal_fill.py -rd input_gds=$(FLOW_RESULTS)/6_1_merged.gds \
	    -rd output_gds=$(FLOW_RESULTS)/6_final.gds \
	    -rd "keepout_box=$$(sed -n 's/^keepout: //p' $(FLOW_DIR)/fill_boxes.txt)" \
	    -rd "row_grid=$$(sed -n 's/^rows: //p' $(FLOW_DIR)/fill_boxes.txt)")

# Draw the routed chip for the documents
layout-picture: gds
	$(KLAYOUT_KIT) -r flow/scripts/layout_picture.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd out=doc/layout.png -rd size=800

# Report routed timing in each mode at the slow and fast corners
timing-final: final
	for mode in func shift mbist; do for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/final_timing.tcl RUN_LOG_NAME_STEM=final_timing_$${mode}_$$corner \
	    CORNERS=$$corner CHECK_ODB=6_final.odb TIMING_SDC=flow/sdc/butterwort_$$mode.sdc || exit 1; \
	done; done

# Report clock tree timing in each mode at the slow and fast corners, one corner a session
timing-cts: cts
	for mode in func shift mbist; do for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_timing.tcl RUN_LOG_NAME_STEM=cts_timing_$${mode}_$$corner \
	    CORNERS=$$corner CHECK_ODB=4_cts.odb TIMING_SDC=flow/sdc/butterwort_$$mode.sdc || exit 1; \
	done; done

# Report insertion delay, skew and the macro lead at each corner
CLOCK_ODB ?= 4_cts.odb
clock-report: cts
	for corner in slow typ fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    CORNERS=$$corner CHECK_ODB=$(CLOCK_ODB) TIMING_SDC=flow/sdc/butterwort_func.sdc || exit 1; \
	done

# Print the earliest and latest clk arrival of every register group at the slow corner
clock-groups: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_groups.tcl RUN_LOG_NAME_STEM=clock_groups_slow \
	  CORNERS=slow CHECK_ODB=$(CLOCK_ODB) TIMING_SDC=flow/sdc/butterwort_func.sdc

check-placed: global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_ODB=3_3_place_gp.odb

check-floorplan: global-place
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

ci-place: check-placed check-floorplan

# Report placed timing in each mode at the slow corner
timing-place: place
	for mode in func shift mbist; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing_$$mode \
	    CHECK_ODB=3_place.odb TIMING_SDC=flow/sdc/butterwort_$$mode.sdc || exit 1; \
	done

# Move one macro and expect the floorplan check to fail
check-floorplan-fault: global-place
	@mkdir -p $(FLOW_DIR)/faults
	PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FAULT_ODB=$(FLOW_DIR)/faults/moved_macro.odb \
	  openroad -exit -no_splash tests/cases/move_macro.tcl
	@if CHECK_ODB=$(FLOW_DIR)/faults/moved_macro.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fault: the moved macro passed the check"; exit 1; \
	else \
	  echo "check-floorplan-fault: the moved macro failed the check, as it must"; \
	fi
