# Butterwort-HDT layout reports that start no flow stage

.PHONY: sram-timing

# Report setup and hold at the SRAM pins at the slow and fast corners, one corner a session
# SRAM_ODB names a database in the flow's results; a routed one is extracted, a placed one estimated.
SRAM_ODB ?= 6_final.odb
SRAM_SDC ?= func
sram-timing:
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sram_timing.tcl RUN_LOG_NAME_STEM=sram_timing_$$corner \
	    CORNERS=$$corner CHECK_ODB=$(SRAM_ODB) TIMING_SDC=flow/sdc/butterwort_$(SRAM_SDC).sdc || exit 1; \
	done
