# Butterwort-HDT

SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF_CONFIG = signoff/butterwort.toml

.PHONY: all lint unit bench model model-test test ci ci-signoff ci-early signoff clean

all: place

include flow/flow.mk
include flow/views.mk
include flow/reports.mk
include model/model.mk
include scripts/scripts.mk

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module butterwort_chip \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	  rtl/butterwort_pkg.sv $(filter-out rtl/butterwort_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Unit tests
unit:
	BUILD_DIR=$(CURDIR)/build/unit tests/unit/run_accum_bank.sh
	BUILD_DIR=$(CURDIR)/build/unit tests/unit/run_periphery.sh

# Chip testbench
bench:
	TB_BUILD=$(CURDIR)/build/tb tb/run.sh

# Sign-off groups that CI runs
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(NUM_CORES)

ci-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb

# Whole sign-off from a clean checkout
# The own checks run even when signoff reports misses, and the target fails if either fails.
# SIGNOFF_ARGS=--record writes the figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-scripts own-scripts-faults || status=1; \
	exit $$status

test: ci

ci: model-test ci-signoff ci-place ci-early

clean:
	rm -rf build/*
