# Butterwort-HDT hand-off views

VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 3
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift mbist

# Layout that the views are taken from
# An empty VIEWS_LAYOUT writes the views of a finished run in VIEWS_RESULTS without starting its flow.
VIEWS_LAYOUT ?= gds
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_SOURCED_SDC = flow/sdc/butterwort_mission.sdc flow/sdc/butterwort_board.sdc

# Liberty of each corner
# The standard cells are the flow's own copies, which sign-off also reads. The SRAM has no view at -40 C, so
# the fast corner takes its -55 C view.
VIEWS_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_PAD_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
VIEWS_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_LIBS_slow = $(VIEWS_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(VIEWS_PAD_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(VIEWS_SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
VIEWS_LIBS_typ = $(VIEWS_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(VIEWS_PAD_LIBS)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(VIEWS_SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
VIEWS_LIBS_fast = $(VIEWS_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(VIEWS_PAD_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(VIEWS_SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# Capacitance scale of each corner, as sign-off takes it
VIEWS_CAP_slow = 1.12
VIEWS_CAP_typ = 1.0
VIEWS_CAP_fast = 0.88

VIEWS_FILES = $(VIEWS_DIR)/butterwort_chip.gds $(VIEWS_DIR)/butterwort_chip.v $(VIEWS_DIR)/butterwort_chip.lef \
  $(VIEWS_DIR)/butterwort_pads.csv \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/butterwort_chip_$(corner).lib $(VIEWS_DIR)/butterwort_chip_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/butterwort_$(mode).sdc)

.PHONY: views view-files pad-list pad-list-fault views-liberty-fault

# Build the layout first, then the views in a make of their own
# The second make reads the dates of the flow's results only after the layout step has written them.
views: $(VIEWS_LAYOUT)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-files

view-files: $(VIEWS_FILES)
	@echo "views: $(VIEWS_DIR) holds the GDS, LEF, netlist, pad list, Liberty and SPEF at $(VIEWS_CORNERS), and the SDC of $(VIEWS_MODES)"

$(VIEWS_DIR)/butterwort_chip.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
	@echo "views: wrote $@"

$(VIEWS_DIR)/butterwort_chip.v: $(VIEWS_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
	@echo "views: wrote $@"

$(VIEWS_DIR)/butterwort_chip.lef: $(VIEWS_ODB) flow/scripts/views_lef.tcl
	@mkdir -p $(@D)/logs
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ \
	  openroad -exit -no_splash -threads $(VIEWS_THREADS) flow/scripts/views_lef.tcl 2>&1 | tee $(@D)/logs/lef.log \
	  || { rm -f $@; exit 1; }

# Check the pads against the pad ring document and list them with their bond pads
$(VIEWS_DIR)/butterwort_pads.csv: $(VIEWS_ODB) scripts/pad_list.tcl doc/pads.rst
	@mkdir -p $(@D)/logs
	set -o pipefail; PAD_ODB=$(VIEWS_ODB) PAD_DOC=doc/pads.rst PAD_LIST=$@ \
	  openroad -exit -no_splash scripts/pad_list.tcl 2>&1 | tee $(@D)/logs/pad_list.log || { rm -f $@; exit 1; }

pad-list: $(VIEWS_DIR)/butterwort_pads.csv

# Give the tx_clk pad a weaker cell in a copy of the database and expect the pad list check to fail
pad-list-fault: $(VIEWS_ODB) scripts/pad_list.tcl tests/cases/pad_weak_driver.tcl
	@mkdir -p $(VIEWS_DIR)/faults
	FAULT_IN=$(VIEWS_ODB) FAULT_OUT=$(VIEWS_DIR)/faults/pad_weak_driver.odb \
	  openroad -exit -no_splash tests/cases/pad_weak_driver.tcl
	$(EXPECT_FAIL) pad-list-fault $(VIEWS_DIR)/faults/pad_list.log "pad_e07_tx_clk has cell 'sg13g2_IOPadOut4mA'" \
	  env PAD_ODB=$(VIEWS_DIR)/faults/pad_weak_driver.odb PAD_DOC=doc/pads.rst PAD_LIST=$(VIEWS_DIR)/faults/pads.csv \
	  openroad -exit -no_splash scripts/pad_list.tcl
	rm -f $(VIEWS_DIR)/faults/pad_weak_driver.odb

# Extract and write the timing model of each corner, one corner a session
$(VIEWS_DIR)/butterwort_chip_%.lib $(VIEWS_DIR)/butterwort_chip_%.spef: $(VIEWS_ODB) flow/scripts/views_liberty.tcl \
  flow/sdc/butterwort_func.sdc $(VIEWS_SOURCED_SDC)
	@mkdir -p $(@D)/logs
	set -o pipefail; VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_CAP_SCALE=$(VIEWS_CAP_$*) \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_SDC=flow/sdc/butterwort_func.sdc \
	  VIEWS_SPEF=$(@D)/butterwort_chip_$*.spef VIEWS_LIBERTY=$(@D)/butterwort_chip_$*.lib \
	  openroad -exit -no_splash -threads $(VIEWS_THREADS) flow/scripts/views_liberty.tcl 2>&1 \
	  | tee $(@D)/logs/liberty_$*.log || { rm -f $(@D)/butterwort_chip_$*.lib $(@D)/butterwort_chip_$*.spef; exit 1; }

# Drop the half-rate clock from the constraints and expect the slow model to stop without trigger arcs
views-liberty-fault: $(VIEWS_ODB) flow/scripts/views_liberty.tcl tests/cases/trigger_clock_missing.sdc
	@mkdir -p $(VIEWS_DIR)/faults
	$(EXPECT_FAIL) views-liberty-fault $(VIEWS_DIR)/faults/liberty.log "views liberty: FAIL, no clock launches" \
	  env VIEWS_CORNER=slow VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_CAP_SCALE=$(VIEWS_CAP_slow) VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_SDC=tests/cases/trigger_clock_missing.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/faults/clock_missing.spef VIEWS_LIBERTY=$(VIEWS_DIR)/faults/clock_missing.lib \
	  openroad -exit -no_splash -threads $(VIEWS_THREADS) flow/scripts/views_liberty.tcl

# Copy each mode's constraints with their sourced files in line
# The header names the files, and every other line is as written.
$(VIEWS_DIR)/butterwort_%.sdc: flow/sdc/butterwort_%.sdc $(VIEWS_SOURCED_SDC)
	@mkdir -p $(@D)
	@awk 'function copy(file, line, words, status) { \
	    sources = sources (sources == "" ? "" : ", ") file; \
	    while ((status = getline line < file) > 0) { \
	      if (split(line, words) == 2 && words[1] == "source" && words[2] ~ /^flow\/sdc\//) copy(words[2]); \
	      else text = text line "\n"; \
	    } \
	    if (status < 0) { print "views: cannot read " file > "/dev/stderr"; exit 1 } \
	    close(file); \
	  } \
	  BEGIN { copy(ARGV[1]); printf "# Copied from %s\n%s", sources, text }' $< > $@.tmp && mv $@.tmp $@
	@echo "views: wrote $@"
