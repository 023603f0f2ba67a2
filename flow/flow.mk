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

.PHONY: synth floorplan global-place place ci-place check-placed check-floorplan check-floorplan-fault timing-place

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
