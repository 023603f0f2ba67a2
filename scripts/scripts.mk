# Own sign-off scripts

# Inputs
SCRIPTS_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/butterwort/base)
FINAL_ODB ?= $(SCRIPTS_RESULTS)/6_final.odb
FINAL_GDS ?= $(SCRIPTS_RESULTS)/6_final.gds
FINAL_SPEF ?= $(SCRIPTS_RESULTS)/6_final.spef
FINAL_DEF ?= $(SCRIPTS_RESULTS)/6_final.def
SYNTH_NETLIST ?= $(SCRIPTS_RESULTS)/1_2_yosys.v
NETLIST_ODB ?= $(FINAL_ODB)
KEEPOUT_ODB ?= $(FINAL_ODB)
POWER_ODB ?= $(FINAL_ODB)
POWER_SPEF ?= $(FINAL_SPEF)
FUNC_SDC ?= flow/sdc/butterwort_func.sdc
SDF_CORNERS = slow fast

# Tools and kit views
SCRIPTS_BUILD ?= build/scripts
SCRIPTS_THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SCRIPTS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SCRIPTS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCRIPTS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SCRIPTS_STDCELL_LIB = $(SCRIPTS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCRIPTS_LIBERTY = $(SCRIPTS_STDCELL_LIB) $(SCRIPTS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SCRIPTS_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
SCRIPTS_KIT_MODELS = $(SCRIPTS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
SCRIPTS_KIT_CELLS = $(SCRIPTS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCRIPTS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCRIPTS_RTL = rtl/butterwort_pkg.sv $(filter-out rtl/butterwort_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SCRIPTS_BENCH = tb/butterwort_tb_pkg.sv tb/rx_sender.sv tb/trigger_monitor.sv tb/spi_master.sv tb/butterwort_tb.sv
SCRIPTS_LEFS = $(SCRIPTS_PLATFORM)/lef/sg13g2_tech.lef $(SCRIPTS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(SCRIPTS_PLATFORM)/lef/sg13g2_io.lef $(SCRIPTS_PLATFORM)/lef/bondpad_70x70.lef \
  $(SCRIPTS_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SCRIPTS_NETLIST = $(SCRIPTS_BUILD)/netlist.v
SCRIPTS_CELLS = $(SCRIPTS_BUILD)/cells.v
EXPECT_FAIL = scripts/expect_fail.sh

# Clock path slew sessions, one for each corner and mode
CLOCK_SLEW_SESSIONS = $(foreach corner,slow typ fast,$(foreach mode,func shift mbist,clock-slew-$(corner)-$(mode)))
CLOCK_SLEW_ENV = CLOCK_SLEW_CORNER=$(1) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_LIBERTY="$(VIEWS_LIBS_$(1))" \
  CLOCK_SLEW_SDC=flow/sdc/butterwort_$(2).sdc CLOCK_SLEW_RCX_RULES=$(VIEWS_RCX_RULES) CLOCK_SLEW_CAP_SCALE=$(VIEWS_CAP_$(1))

.PHONY: own-scripts own-scripts-faults scan-shift-sim scan-shift-sim-fault xcheck-sim xcheck-sim-fault \
  xcheck-sim-netlist xcheck-sim-netlist-fault mbist-sim mbist-sim-fault gate-coverage gate-coverage-fault \
  power-ratios power-ratios-fault power-reports ir-map ir-map-fault ir-map-pictures tm2-spacing tm2-spacing-fault \
  keepout-gds keepout-gds-fault top-layer top-layer-fault scan-shift-sim-sdf scan-shift-sim-sdf-fault \
  mbist-sim-sdf mbist-sim-sdf-fault supply-pads supply-pads-fault clock-power idle-after-power \
  idle-after-power-fault idle-after-clock-power clock-slew clock-slew-fault $(CLOCK_SLEW_SESSIONS)

own-scripts: scan-shift-sim xcheck-sim xcheck-sim-netlist mbist-sim gate-coverage power-ratios idle-after-power \
  ir-map tm2-spacing keepout-gds top-layer scan-shift-sim-sdf mbist-sim-sdf supply-pads pad-list clock-slew

own-scripts-faults: scan-shift-sim-fault xcheck-sim-fault xcheck-sim-netlist-fault mbist-sim-fault \
  gate-coverage-fault power-ratios-fault idle-after-power-fault ir-map-fault tm2-spacing-fault \
  keepout-gds-fault top-layer-fault scan-shift-sim-sdf-fault mbist-sim-sdf-fault supply-pads-fault pad-list-fault \
  clock-slew-fault

# Netlist and cell models for simulation
$(SCRIPTS_NETLIST): $(NETLIST_ODB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$(NETLIST_ODB) NETLIST_OUT=$@ openroad -no_splash -exit scripts/write_netlist.tcl

$(SCRIPTS_CELLS): $(SCRIPTS_STDCELL_LIB) scripts/gate_cells.v
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(SCRIPTS_STDCELL_LIB); write_verilog -noattr $@.liberty"
	cat $@.liberty scripts/gate_cells.v > $@

# Scan shift through every chain
scan-shift-sim: $(SCRIPTS_NETLIST) $(SCRIPTS_CELLS)
	python3 scripts/scan_shift_sim.py $(SCRIPTS_NETLIST) --cells $(SCRIPTS_CELLS) --models $(SCRIPTS_KIT_MODELS) \
	  --build $(SCRIPTS_BUILD)/scan --threads $(SCRIPTS_THREADS)

scan-shift-sim-fault: $(SCRIPTS_NETLIST) $(SCRIPTS_CELLS)
	python3 tests/cases/scan_enable_cut.py $(SCRIPTS_NETLIST) $(SCRIPTS_BUILD)/netlist_scan_cut.v
	$(EXPECT_FAIL) scan-shift-sim-fault $(SCRIPTS_BUILD)/faults/scan.log "scan_shift_sim: FAIL 1 of 8" \
	  python3 scripts/scan_shift_sim.py $(SCRIPTS_BUILD)/netlist_scan_cut.v --cells $(SCRIPTS_CELLS) \
	  --models $(SCRIPTS_KIT_MODELS) --build $(SCRIPTS_BUILD)/scan_fault --threads $(SCRIPTS_THREADS)

# Unknown control outputs after reset
xcheck-sim:
	python3 scripts/xcheck_sim.py --rtl $(SCRIPTS_RTL) --liberty $(SCRIPTS_LIBERTY) \
	  --models $(SCRIPTS_KIT_MODELS) $(SCRIPTS_KIT_CELLS) --build $(SCRIPTS_BUILD)/xcheck

xcheck-sim-fault:
	$(EXPECT_FAIL) xcheck-sim-fault $(SCRIPTS_BUILD)/faults/xcheck.log "samples with an unknown control output" \
	  python3 scripts/xcheck_sim.py --rtl $(SCRIPTS_RTL) --liberty $(SCRIPTS_LIBERTY) \
	  --models $(SCRIPTS_KIT_MODELS) $(SCRIPTS_KIT_CELLS) --edit tests/cases/divider_unknown.ys \
	  --build $(SCRIPTS_BUILD)/xcheck_fault

xcheck-sim-netlist: $(SCRIPTS_NETLIST) $(SCRIPTS_CELLS)
	python3 scripts/xcheck_sim.py --netlist $(SCRIPTS_NETLIST) --cells $(SCRIPTS_CELLS) \
	  --models $(SCRIPTS_KIT_MODELS) --build $(SCRIPTS_BUILD)/xcheck_netlist

xcheck-sim-netlist-fault: $(SCRIPTS_NETLIST) $(SCRIPTS_CELLS)
	python3 tests/cases/tie_pin.py $(SCRIPTS_NETLIST) $(SCRIPTS_BUILD)/netlist_divider_unreset.v \
	  'half_divider_reg' RESET_B "1'b1"
	$(EXPECT_FAIL) xcheck-sim-netlist-fault $(SCRIPTS_BUILD)/faults/xcheck_netlist.log \
	  "samples with an unknown control output" \
	  python3 scripts/xcheck_sim.py --netlist $(SCRIPTS_BUILD)/netlist_divider_unreset.v --cells $(SCRIPTS_CELLS) \
	  --models $(SCRIPTS_KIT_MODELS) --build $(SCRIPTS_BUILD)/xcheck_netlist_fault

# Memory test on the netlist, then with one faulty macro
MBIST_NETLIST ?= $(SCRIPTS_NETLIST)

mbist-sim: $(MBIST_NETLIST) $(SCRIPTS_CELLS)
	python3 scripts/mbist_sim.py $(MBIST_NETLIST) --cells $(SCRIPTS_CELLS) --models $(SCRIPTS_KIT_MODELS) \
	  --build $(SCRIPTS_BUILD)/mbist --threads $(SCRIPTS_THREADS)

mbist-sim-fault: $(MBIST_NETLIST) $(SCRIPTS_CELLS)
	$(EXPECT_FAIL) mbist-sim-fault $(SCRIPTS_BUILD)/faults/mbist.log "mbist_sim: FAIL MBIST_RESULT 0x0080 (bank 5)" \
	  python3 scripts/mbist_sim.py $(MBIST_NETLIST) --cells $(SCRIPTS_CELLS) --models $(SCRIPTS_KIT_MODELS) \
	  --fault-model tests/cases/sram_bit_flip.v --fault-instance 'gen_accum\[5\]' \
	  --build $(SCRIPTS_BUILD)/mbist_fault --threads $(SCRIPTS_THREADS)

# Scan shift and memory test with the layout's delays
# The SDF of each corner is written from the final database and SPEF. The simulations run in Icarus on the kit's
# own cell models, since Verilator takes no SDF; each fault twin runs at the slow corner.
SDF_SIM_ARGS = --kit-cells $(SCRIPTS_KIT_CELLS) --models $(SCRIPTS_KIT_MODELS) --liberty $(SCRIPTS_LIBERTY)
SDF_FILE = $(SCRIPTS_BUILD)/sdf/butterwort_$(1).sdf

.PRECIOUS: $(SCRIPTS_BUILD)/sdf/butterwort_%.sdf

$(SCRIPTS_BUILD)/sdf/butterwort_%.sdf: $(NETLIST_ODB) $(FINAL_SPEF) scripts/write_sdf.tcl flow/sdc/butterwort_board.sdc
	@mkdir -p $(@D)
	SDF_LIBERTY="$(VIEWS_LIBS_$*)" SDF_ODB=$(NETLIST_ODB) SDF_SPEF=$(FINAL_SPEF) \
	  SDF_SDC=flow/sdc/butterwort_board.sdc SDF_CORNER=$* SDF_OUT=$@ \
	  openroad -no_splash -exit -threads $(SCRIPTS_THREADS) scripts/write_sdf.tcl

scan-shift-sim-sdf: $(foreach corner,$(SDF_CORNERS),scan-shift-sim-sdf-$(corner))

scan-shift-sim-sdf-%: $(SCRIPTS_NETLIST) $(SCRIPTS_BUILD)/sdf/butterwort_%.sdf
	python3 scripts/scan_shift_sim.py $(SCRIPTS_NETLIST) --sdf $(call SDF_FILE,$*) --corner $* $(SDF_SIM_ARGS) \
	  --build $(SCRIPTS_BUILD)/scan_sdf_$*

scan-shift-sim-sdf-fault: $(SCRIPTS_NETLIST) $(call SDF_FILE,slow)
	python3 tests/cases/scan_enable_cut.py $(SCRIPTS_NETLIST) $(SCRIPTS_BUILD)/netlist_scan_cut.v
	$(EXPECT_FAIL) scan-shift-sim-sdf-fault $(SCRIPTS_BUILD)/faults/scan_sdf.log "scan_shift_sim: FAIL 1 of 8" \
	  python3 scripts/scan_shift_sim.py $(SCRIPTS_BUILD)/netlist_scan_cut.v --sdf $(call SDF_FILE,slow) --corner slow \
	  $(SDF_SIM_ARGS) --build $(SCRIPTS_BUILD)/scan_sdf_fault

mbist-sim-sdf: $(foreach corner,$(SDF_CORNERS),mbist-sim-sdf-$(corner))

mbist-sim-sdf-%: $(MBIST_NETLIST) $(SCRIPTS_BUILD)/sdf/butterwort_%.sdf
	python3 scripts/mbist_sim.py $(MBIST_NETLIST) --sdf $(call SDF_FILE,$*) --corner $* $(SDF_SIM_ARGS) \
	  --build $(SCRIPTS_BUILD)/mbist_sdf_$*

mbist-sim-sdf-fault: $(MBIST_NETLIST) $(call SDF_FILE,slow)
	$(EXPECT_FAIL) mbist-sim-sdf-fault $(SCRIPTS_BUILD)/faults/mbist_sdf.log \
	  "mbist_sim: FAIL MBIST_RESULT 0x0080 (bank 5)" \
	  python3 scripts/mbist_sim.py $(MBIST_NETLIST) --sdf $(call SDF_FILE,slow) --corner slow $(SDF_SIM_ARGS) \
	  --fault-model tests/cases/sram_bit_flip.v --fault-instance 'gen_accum\[5\]' \
	  --build $(SCRIPTS_BUILD)/mbist_sdf_fault

# Clock gate coverage
gate-coverage: $(SCRIPTS_NETLIST)
	python3 scripts/gate_coverage.py $(SCRIPTS_NETLIST) --liberty $(SCRIPTS_LIBERTY)

gate-coverage-fault: $(SCRIPTS_NETLIST)
	python3 tests/cases/bypass_gates.py $(SCRIPTS_NETLIST) $(SCRIPTS_BUILD)/netlist_ungated.v 'u_gate_accum\.|gen_accum\['
	$(EXPECT_FAIL) gate-coverage-fault $(SCRIPTS_BUILD)/faults/gate_coverage.log "flops behind clock gates" \
	  python3 scripts/gate_coverage.py $(SCRIPTS_BUILD)/netlist_ungated.v --liberty $(SCRIPTS_LIBERTY)

# Bench on the netlist with activity traces
# Verilator builds the whole netlist with its cells, which takes about four minutes.
define power_sim
	@mkdir -p $(dir $(1))
	@echo "power sim: building $(2) with the bench in Verilator, log in $(dir $(1))build.log"
	verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	  -Wno-MULTIDRIVEN -DFUNCTIONAL -j $(SCRIPTS_THREADS) --top-module power_trace_top -Mdir $(dir $(1))obj \
	  -o power_tb scripts/power_trace.vlt $(SCRIPTS_CELLS) $(SCRIPTS_KIT_MODELS) $(2) $(SCRIPTS_BENCH) \
	  scripts/power_trace_top.sv > $(dir $(1))build.log 2>&1 || { echo "power sim: build failed, see $(dir $(1))build.log"; exit 1; }
	cp $(dir $(1))obj/power_tb $(1)
endef

$(SCRIPTS_BUILD)/power_sim/power_tb: $(SCRIPTS_NETLIST) $(SCRIPTS_CELLS) $(SCRIPTS_BENCH) scripts/power_trace_top.sv
	$(call power_sim,$@,$(SCRIPTS_NETLIST))

$(SCRIPTS_BUILD)/power_sim_fault/power_tb: $(SCRIPTS_NETLIST) $(SCRIPTS_CELLS) $(SCRIPTS_BENCH) scripts/power_trace_top.sv
	python3 tests/cases/tie_pin.py $(SCRIPTS_NETLIST) $(SCRIPTS_BUILD)/netlist_enable_high.v \
	  'gen_accum\[3\]\.u_accum_bank\.u_sram\.u_macro$$' A_MEN "1'b1"
	$(call power_sim,$@,$(SCRIPTS_BUILD)/netlist_enable_high.v)

# Power ratios and macro enable duty
POWER_ARGS = --odb $(POWER_ODB) --spef "$(POWER_SPEF)" --sdc $(FUNC_SDC) --liberty $(SCRIPTS_LIBERTY) \
  --rc $(SCRIPTS_PLATFORM)/setRC.tcl --threads $(SCRIPTS_THREADS)

power-ratios: $(SCRIPTS_BUILD)/power_sim/power_tb
	python3 scripts/power_ratios.py --sim $< $(POWER_ARGS) --build $(SCRIPTS_BUILD)/power

# Clock power by branch at each load, from the traces of the last power-ratios run
clock-power:
	@for load in full partial idle; do \
	  test -f $(SCRIPTS_BUILD)/power/$$load.vcd || { echo "clock power: FAIL, no $$load trace; run make power-ratios first"; exit 1; }; \
	done
	@mkdir -p $(SCRIPTS_BUILD)/clock_power
	POWER_ODB=$(POWER_ODB) POWER_SPEF="$(POWER_SPEF)" POWER_SDC=$(FUNC_SDC) POWER_LIBERTY="$(SCRIPTS_LIBERTY)" \
	  POWER_RC=$(SCRIPTS_PLATFORM)/setRC.tcl POWER_SCOPE=power_trace_top/bench/dut \
	  POWER_VCDS="$(foreach load,full partial idle,$(load) $(SCRIPTS_BUILD)/power/$(load).vcd)" \
	  POWER_OUT=$(SCRIPTS_BUILD)/clock_power openroad -no_splash -exit -threads $(SCRIPTS_THREADS) scripts/clock_power.tcl
	cat $(SCRIPTS_BUILD)/clock_power/clock_power.txt

# Each core supply pad joined to its ring by the layout's own straps
supply-pads:
	SUPPLY_ODB=$(FINAL_ODB) openroad -exit -no_splash scripts/supply_pads.tcl

supply-pads-fault:
	@mkdir -p $(SCRIPTS_BUILD)/faults
	FAULT_IN=$(FINAL_ODB) FAULT_OUT=$(SCRIPTS_BUILD)/faults/cut_pad_straps.odb FAULT_PAD=pad_n06_vss \
	  openroad -no_splash -exit tests/cases/cut_pad_straps.tcl
	$(EXPECT_FAIL) supply-pads-fault $(SCRIPTS_BUILD)/faults/supply_pads.log \
	  "supply_pads: FAIL 1 of 12 pads not joined to the ring: pad_n06_vss" \
	  env SUPPLY_ODB=$(SCRIPTS_BUILD)/faults/cut_pad_straps.odb openroad -no_splash -exit scripts/supply_pads.tcl
	rm -f $(SCRIPTS_BUILD)/faults/cut_pad_straps.odb

# Copy the reports of the last power-ratios run into the repository
POWER_RECORD ?= runs/power
POWER_REPORTS = $(foreach load,idle partial full,$(SCRIPTS_BUILD)/power/reports/$(load).rst)

power-reports:
	@for report in $(POWER_REPORTS); do \
	  test -f $$report || { echo "power reports: FAIL, no $$report; run make power-ratios first"; exit 1; }; \
	done
	@mkdir -p $(POWER_RECORD)
	cp $(POWER_REPORTS) $(POWER_RECORD)/
	@echo "power reports: idle, partial and full load in $(POWER_RECORD)"

power-ratios-fault: $(SCRIPTS_BUILD)/power_sim_fault/power_tb
	$(EXPECT_FAIL) power-ratios-fault $(SCRIPTS_BUILD)/faults/power.log \
	  "gen_accum\[3\].u_accum_bank.u_sram.u_macro/A_MEN high in 100.00% of idle cycles" \
	  python3 scripts/power_ratios.py --sim $< $(POWER_ARGS) --build $(SCRIPTS_BUILD)/power_fault

# Idle power after traffic, with the bin timer aligned, against full load of the same netlist
idle-after-power: $(SCRIPTS_BUILD)/power_sim/power_tb
	python3 scripts/idle_after_power.py --sim $< $(POWER_ARGS) --build $(SCRIPTS_BUILD)/idle_after

idle-after-power-fault: $(SCRIPTS_BUILD)/power_sim_fault/power_tb
	$(EXPECT_FAIL) idle-after-power-fault $(SCRIPTS_BUILD)/faults/idle_after.log \
	  "gen_accum\[3\].u_accum_bank.u_sram.u_macro/A_MEN high in 100.00% of idle-after-traffic cycles" \
	  python3 scripts/idle_after_power.py --sim $< $(POWER_ARGS) --build $(SCRIPTS_BUILD)/idle_after_fault

# Clock power by branch at idle after traffic, beside idle from reset and full load, from the last idle-after-power run
IDLE_AFTER_LOADS = full idle idle_after

idle-after-clock-power:
	@for load in $(IDLE_AFTER_LOADS); do \
	  test -f $(SCRIPTS_BUILD)/idle_after/$$load.vcd || { echo "idle after clock power: FAIL, no $$load trace; run make idle-after-power first"; exit 1; }; \
	done
	@mkdir -p $(SCRIPTS_BUILD)/idle_after_clock_power
	POWER_ODB=$(POWER_ODB) POWER_SPEF="$(POWER_SPEF)" POWER_SDC=$(FUNC_SDC) POWER_LIBERTY="$(SCRIPTS_LIBERTY)" \
	  POWER_RC=$(SCRIPTS_PLATFORM)/setRC.tcl POWER_SCOPE=power_trace_top/bench/dut \
	  POWER_VCDS="$(foreach load,$(IDLE_AFTER_LOADS),$(load) $(SCRIPTS_BUILD)/idle_after/$(load).vcd)" \
	  POWER_OUT=$(SCRIPTS_BUILD)/idle_after_clock_power openroad -no_splash -exit -threads $(SCRIPTS_THREADS) \
	  scripts/clock_power.tcl
	cat $(SCRIPTS_BUILD)/idle_after_clock_power/clock_power.txt

# Static IR map at 1.25 times full load
IR_ODB ?= $(POWER_ODB)
IR_ARGS = --spef "$(POWER_SPEF)" --sdc $(FUNC_SDC) --liberty $(SCRIPTS_LIBERTY) --rc $(SCRIPTS_PLATFORM)/setRC.tcl \
  --vcd $(SCRIPTS_BUILD)/power/full.vcd --threads $(SCRIPTS_THREADS)

# The map takes the full-load activity that power-ratios writes, whether or not the ratios pass.
IR_VCD_CHECK = @test -f $(SCRIPTS_BUILD)/power/full.vcd || { echo "ir map: FAIL, no full-load activity; run make power-ratios first"; exit 1; }

ir-map:
	$(IR_VCD_CHECK)
	$(SCRIPTS_KLAYOUT_PYTHON) scripts/ir_map.py --odb $(IR_ODB) $(IR_ARGS) --build $(SCRIPTS_BUILD)/ir

# Copy the pictures and the report of the last ir-map run into the repository
IR_RECORD = $(foreach file,ir_vdd.png ir_vss.png ir_map.rst,$(SCRIPTS_BUILD)/ir/$(file))

ir-map-pictures:
	@for file in $(IR_RECORD); do \
	  test -f $$file || { echo "ir map pictures: FAIL, no $$file; run make ir-map first"; exit 1; }; \
	done
	@mkdir -p $(POWER_RECORD)
	cp $(IR_RECORD) $(POWER_RECORD)/
	@echo "ir map pictures: VDD and VSS maps and their report in $(POWER_RECORD)"

ir-map-fault:
	$(IR_VCD_CHECK)
	@mkdir -p $(SCRIPTS_BUILD)/ir_fault
	FAULT_IN=$(IR_ODB) FAULT_OUT=$(SCRIPTS_BUILD)/ir_fault/narrow_straps.odb \
	  openroad -no_splash -exit tests/cases/narrow_straps.tcl
	$(EXPECT_FAIL) ir-map-fault $(SCRIPTS_BUILD)/faults/ir.log "static drop on" \
	  $(SCRIPTS_KLAYOUT_PYTHON) scripts/ir_map.py --odb $(SCRIPTS_BUILD)/ir_fault/narrow_straps.odb $(IR_ARGS) \
	  --build $(SCRIPTS_BUILD)/ir_fault

# DEF of a database without a GDS, for the layout checks before the final run
$(SCRIPTS_BUILD)/layout.def: $(NETLIST_ODB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$(NETLIST_ODB) NETLIST_DEF=$@ openroad -no_splash -exit scripts/write_netlist.tcl

# TopMetal2 spacing, on the final GDS and on two small cases
TM2_LAYOUT ?= $(FINAL_GDS)

tm2-spacing:
	$(SCRIPTS_KLAYOUT_PYTHON) scripts/tm2_spacing.py $(TM2_LAYOUT) --lef $(SCRIPTS_LEFS) \
	  --layer-map $(SCRIPTS_PLATFORM)/sg13g2.map --report $(SCRIPTS_BUILD)/tm2_spacing.txt

tm2-spacing-fault:
	@mkdir -p $(SCRIPTS_BUILD)/tm2
	$(SCRIPTS_KLAYOUT_PYTHON) tests/cases/tm2_lines.py $(SCRIPTS_BUILD)/tm2/close.gds $(SCRIPTS_BUILD)/tm2/apart.gds
	$(EXPECT_FAIL) tm2-spacing-fault $(SCRIPTS_BUILD)/faults/tm2.log "tm2_spacing: FAIL 1 TopMetal2 gaps" \
	  $(SCRIPTS_KLAYOUT_PYTHON) scripts/tm2_spacing.py $(SCRIPTS_BUILD)/tm2/close.gds
	$(SCRIPTS_KLAYOUT_PYTHON) scripts/tm2_spacing.py $(SCRIPTS_BUILD)/tm2/apart.gds

# Keep-out on the final GDS, and on two cases at the database's keep-out
KEEPOUT_LAYOUT ?= $(FINAL_GDS)

$(SCRIPTS_BUILD)/keepout.box: $(KEEPOUT_ODB) scripts/keepout_box.tcl
	@mkdir -p $(@D)
	KEEPOUT_ODB=$(KEEPOUT_ODB) KEEPOUT_OUT=$@ openroad -no_splash -exit scripts/keepout_box.tcl

keepout-gds: $(SCRIPTS_BUILD)/keepout.box
	$(SCRIPTS_KLAYOUT_PYTHON) scripts/keepout_gds.py $(KEEPOUT_LAYOUT) --box $< --lef $(SCRIPTS_LEFS) \
	  --layer-map $(SCRIPTS_PLATFORM)/sg13g2.map

keepout-gds-fault: $(SCRIPTS_BUILD)/keepout.box
	@mkdir -p $(SCRIPTS_BUILD)/keepout
	$(SCRIPTS_KLAYOUT_PYTHON) tests/cases/keepout_shapes.py $< $(SCRIPTS_BUILD)/keepout/inside.gds \
	  $(SCRIPTS_BUILD)/keepout/outside.gds
	$(EXPECT_FAIL) keepout-gds-fault $(SCRIPTS_BUILD)/faults/keepout.log "keepout_gds: FAIL 1 shapes" \
	  $(SCRIPTS_KLAYOUT_PYTHON) scripts/keepout_gds.py $(SCRIPTS_BUILD)/keepout/inside.gds --box $<
	$(SCRIPTS_KLAYOUT_PYTHON) scripts/keepout_gds.py $(SCRIPTS_BUILD)/keepout/outside.gds --box $<

# Signal wires on Metal1 to Metal5, port pins above it only on bond pads
top-layer:
	python3 scripts/top_layer.py $(FINAL_DEF)

top-layer-fault:
	@mkdir -p $(SCRIPTS_BUILD)/faults
	python3 tests/cases/top_layer_route.py $(FINAL_DEF) $(SCRIPTS_BUILD)/faults/top_layer.def
	$(EXPECT_FAIL) top-layer-fault $(SCRIPTS_BUILD)/faults/top_layer.log "shapes above Metal5" \
	  python3 scripts/top_layer.py $(SCRIPTS_BUILD)/faults/top_layer.def

# Clock path slew at every pin of the clock network, in each mode at each corner
clock-slew:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(SCRIPTS_THREADS) --output-sync=target \
	  $(CLOCK_SLEW_SESSIONS)

$(CLOCK_SLEW_SESSIONS): clock-slew-%:
	@mkdir -p $(SCRIPTS_BUILD)
	env $(call CLOCK_SLEW_ENV,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) CLOCK_SLEW_ODB=$(FINAL_ODB) \
	  CLOCK_SLEW_REPORT=$(SCRIPTS_BUILD)/clock_slew_$(subst -,_,$*).txt openroad -exit -no_splash scripts/clock_slew.tcl

# Put the smallest buffer in place of a strong clock sink driver in a database copy, and expect the slow
# functional session to report that buffer's pins over the limit
# The fault session reads the final SPEF, because extraction of the copy would not join the smaller buffer's
# pins to the routed wires.
CLOCK_SLEW_FAULT = $(SCRIPTS_BUILD)/faults/weak_clock_buffer

clock-slew-fault:
	@mkdir -p $(SCRIPTS_BUILD)/faults
	rm -f $(CLOCK_SLEW_FAULT).txt
	FAULT_IN=$(FINAL_ODB) FAULT_OUT=$(CLOCK_SLEW_FAULT).odb FAULT_LIBERTY=$(SCRIPTS_STDCELL_LIB) \
	  FAULT_EXPECT=$(CLOCK_SLEW_FAULT).expect openroad -no_splash -exit tests/cases/weak_clock_buffer.tcl
	$(EXPECT_FAIL) clock-slew-fault $(SCRIPTS_BUILD)/faults/clock_slew.log "clock pins over the limit" \
	  env $(call CLOCK_SLEW_ENV,slow,func) CLOCK_SLEW_ODB=$(CLOCK_SLEW_FAULT).odb CLOCK_SLEW_SPEF=$(FINAL_SPEF) \
	  CLOCK_SLEW_REPORT=$(CLOCK_SLEW_FAULT).txt openroad -exit -no_splash scripts/clock_slew.tcl
	@grep -q -f $(CLOCK_SLEW_FAULT).expect $(CLOCK_SLEW_FAULT).txt \
	  || { echo "clock-slew-fault: FAIL, the report gives no pin of the weakened buffer over the limit"; exit 1; }
	@echo "clock-slew-fault: the report gives the weakened buffer's pins over the limit"
	rm -f $(CLOCK_SLEW_FAULT).odb
