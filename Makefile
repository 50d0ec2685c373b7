RUN ?= flow
BUILD := build/$(RUN)
DESIGN_JSON ?= design.json
LANES ?=
THREADS := 12
PYTHON_EXE ?= /opt/eda/bin/python3

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export RUN_DIR := $(BUILD)
export DESIGN_JSON
export FLOW_DIR := flow
export YOSYS_MAX_THREADS := $(THREADS)

OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS := yosys
STAMP := python3 scripts/flow_stamp.py
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC := constraints/cfe_flow.sdc constraints/cfe_mission.sdc
MODES := func shift mbist

.PHONY: ci model-test sram-reset-test order-bad function throughput paired-bench picture picture-final route-probe synth floorplan place cts global-route detail-route eco eco2 eco3 finish gds signoff \
  check-floorplan-final \
  ci-flow check-timing check-floorplan check-floorplan-bad early lanes-study clean-flow FORCE
FORCE:
.DELETE_ON_ERROR:

# STAMPS
# A stage reruns when the content of its inputs changes. Each stamp holds a hash of them and is
# rewritten only when that hash changes, so dates alone never trigger a stage.
$(BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc_delay.script --setting LANES=$(LANES)

$(BUILD)/stamps/floorplan: FORCE $(BUILD)/1_synth.v
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl $(FLOW_SDC)

$(BUILD)/stamps/place: FORCE $(BUILD)/2_floorplan.odb
	@$(STAMP) $@ $(BUILD)/2_floorplan.odb flow/setup.tcl flow/place.tcl flow/scan.tcl $(FLOW_SDC)

$(BUILD)/stamps/cts: FORCE $(BUILD)/3_5_place_dp.odb
	@$(STAMP) $@ $(BUILD)/3_5_place_dp.odb flow/setup.tcl flow/cts.tcl $(FLOW_SDC)

$(BUILD)/stamps/cts_repair: FORCE $(BUILD)/4_2_cts_trunk.odb
	@$(STAMP) $@ $(BUILD)/4_2_cts_trunk.odb flow/setup.tcl flow/cts_repair.tcl flow/weak_drivers.tcl $(FLOW_SDC)

$(BUILD)/stamps/global_route: FORCE $(BUILD)/4_cts.odb
	@$(STAMP) $@ $(BUILD)/4_cts.odb flow/setup.tcl flow/global_route.tcl flow/weak_drivers.tcl $(FLOW_SDC)

$(BUILD)/stamps/detail_route: FORCE $(BUILD)/5_1_grt.odb
	@$(STAMP) $@ $(BUILD)/5_1_grt.odb flow/setup.tcl flow/detail_route.tcl $(FLOW_SDC)

$(BUILD)/stamps/eco: FORCE $(BUILD)/5_2_route.odb
	@$(STAMP) $@ $(BUILD)/5_2_route.odb flow/setup.tcl flow/extract.tcl flow/eco.tcl flow/eco_route.tcl $(FLOW_SDC)

$(BUILD)/stamps/eco2: FORCE $(BUILD)/5_3_eco.odb
	@$(STAMP) $@ $(BUILD)/5_3_eco.odb flow/setup.tcl flow/extract.tcl flow/eco.tcl flow/eco_route.tcl $(FLOW_SDC)

$(BUILD)/stamps/eco3: FORCE $(BUILD)/5_4_eco.odb
	@$(STAMP) $@ $(BUILD)/5_4_eco.odb flow/setup.tcl flow/extract.tcl flow/eco.tcl flow/eco_route.tcl $(FLOW_SDC)

$(BUILD)/stamps/finish: FORCE $(BUILD)/5_5_eco.odb
	@$(STAMP) $@ $(BUILD)/5_5_eco.odb flow/setup.tcl flow/finish.tcl $(FLOW_SDC)

$(BUILD)/stamps/gds: FORCE $(BUILD)/6_final.def
	@$(STAMP) $@ $(BUILD)/6_final.def scripts/flow_gds.py

$(BUILD)/stamps/checks: FORCE $(BUILD)/3_5_place_dp.odb
	@$(STAMP) $@ $(BUILD)/3_5_place_dp.odb flow/setup.tcl flow/checks.tcl $(SDC_FILES)

# STAGES
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	LANES=$(LANES) $(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	@cat $(BUILD)/synth_units.txt

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/2_floorplan.log; exit 1)

place: $(BUILD)/3_5_place_dp.odb
$(BUILD)/3_5_place_dp.odb: $(BUILD)/stamps/place
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/place.tcl > $(BUILD)/logs/3_place.log 2>&1 || (tail -20 $(BUILD)/logs/3_place.log; exit 1)
	@head -3 $(BUILD)/place_timing.txt

# The tree, its macro trunk and the macro clock offset; then timing repair with the tree's latencies.
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_2_cts_trunk.odb: $(BUILD)/stamps/cts
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/cts.tcl > $(BUILD)/logs/4_1_cts.log 2>&1 || (tail -20 $(BUILD)/logs/4_1_cts.log; exit 1)
	@cat $(BUILD)/macro_offset.txt

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts_repair
	$(OPENROAD) flow/cts_repair.tcl > $(BUILD)/logs/4_2_cts_repair.log 2>&1 || (tail -20 $(BUILD)/logs/4_2_cts_repair.log; exit 1)
	@head -3 $(BUILD)/cts_timing.txt

global-route: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/global_route
	$(OPENROAD) flow/global_route.tcl > $(BUILD)/logs/5_1_grt.log 2>&1 || (tail -20 $(BUILD)/logs/5_1_grt.log; exit 1)
	@head -3 $(BUILD)/grt_timing.txt

detail-route: $(BUILD)/5_2_route.odb
$(BUILD)/5_2_route.odb: $(BUILD)/stamps/detail_route
	$(OPENROAD) flow/detail_route.tcl > $(BUILD)/logs/5_2_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_2_route.log; exit 1)

# Net repair, setup sizing and hold on the routed design's extraction, and the touched nets routed again.
eco: $(BUILD)/5_3_eco.odb
$(BUILD)/5_3_eco.odb: $(BUILD)/stamps/eco
	EXTRACT_DB=$(BUILD)/5_2_route.odb EXTRACT_SPEF=$(BUILD)/5_2_route.spef $(OPENROAD) flow/extract.tcl \
	  > $(BUILD)/logs/5_3_extract.log 2>&1 || (tail -20 $(BUILD)/logs/5_3_extract.log; exit 1)
	$(OPENROAD) flow/eco.tcl > $(BUILD)/logs/5_3_eco.log 2>&1 || (tail -20 $(BUILD)/logs/5_3_eco.log; exit 1)
	@grep '^eco:' $(BUILD)/logs/5_3_eco.log
	$(OPENROAD) flow/eco_route.tcl > $(BUILD)/logs/5_3_eco_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_3_eco_route.log; exit 1)

# A second pass on the first one's routed extraction, for what routing changed after the first pass timed
# it on global-route estimates.
eco2: $(BUILD)/5_4_eco.odb
$(BUILD)/5_4_eco.odb: $(BUILD)/stamps/eco2
	EXTRACT_DB=$(BUILD)/5_3_eco.odb EXTRACT_SPEF=$(BUILD)/5_3_eco.spef $(OPENROAD) flow/extract.tcl \
	  > $(BUILD)/logs/5_4_extract.log 2>&1 || (tail -20 $(BUILD)/logs/5_4_extract.log; exit 1)
	ECO_PASS=2 $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/5_4_eco.log 2>&1 || (tail -20 $(BUILD)/logs/5_4_eco.log; exit 1)
	@grep '^eco:' $(BUILD)/logs/5_4_eco.log
	ECO_PASS=2 $(OPENROAD) flow/eco_route.tcl > $(BUILD)/logs/5_4_eco_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_4_eco_route.log; exit 1)

# A third pass on the second one's routed extraction: limit repairs and hold rounds only, for nets that
# routing the second pass's changes left over a capacitance or slew limit.
eco3: $(BUILD)/5_5_eco.odb
$(BUILD)/5_5_eco.odb: $(BUILD)/stamps/eco3
	EXTRACT_DB=$(BUILD)/5_4_eco.odb EXTRACT_SPEF=$(BUILD)/5_4_eco.spef $(OPENROAD) flow/extract.tcl \
	  > $(BUILD)/logs/5_5_extract.log 2>&1 || (tail -20 $(BUILD)/logs/5_5_extract.log; exit 1)
	ECO_PASS=3 $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/5_5_eco.log 2>&1 || (tail -20 $(BUILD)/logs/5_5_eco.log; exit 1)
	@grep '^eco:' $(BUILD)/logs/5_5_eco.log
	ECO_PASS=3 $(OPENROAD) flow/eco_route.tcl > $(BUILD)/logs/5_5_eco_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_5_eco_route.log; exit 1)

finish: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/stamps/finish
	$(OPENROAD) flow/finish.tcl > $(BUILD)/logs/6_finish.log 2>&1 || (tail -20 $(BUILD)/logs/6_finish.log; exit 1)
	@head -3 $(BUILD)/final_timing.txt

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_MASTERS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/stamps/gds
	$(PYTHON_EXE) scripts/flow_gds.py $(PLATFORM)/sg13g2.lyt $(BUILD)/6_final.def $@ cfe \
	  $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM)/lef/$(macro).lef $(PLATFORM)/gds/$(macro).gds) \
	  > $(BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(BUILD)/logs/6_gds.log; exit 1)

include flow/views.mk

# ROUTING PROBE
# Global routing of the placement alone, for judging floorplan and placement changes; saves nothing.
PROBE_ITERATIONS ?= 30
route-probe: $(BUILD)/3_5_place_dp.odb
	PROBE_ITERATIONS=$(PROBE_ITERATIONS) $(OPENROAD) flow/route_probe.tcl > $(BUILD)/logs/route_probe.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/route_probe.log; exit 1)
	@grep -A10 'Final congestion report' $(BUILD)/logs/route_probe.log
	python3 scripts/congestion_map.py $(BUILD)/probe_congestion.rpt

# CI CHECKS
check-timing: $(BUILD)/checks.ok
$(BUILD)/checks.ok: $(BUILD)/stamps/checks
	@rm -f $@
	for mode in $(MODES); do \
	  MODE=$$mode $(OPENROAD) flow/checks.tcl > $(BUILD)/logs/4_checks_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/4_checks_$$mode.log; exit 1; }; \
	done
	@touch $@

check-floorplan: $(BUILD)/3_5_place_dp.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/3_5_place_dp.odb \
	  $(BUILD)/floorplan.json $(BUILD)/cfe.scandef

# The bad case holds one planted fault of each kind. The target passes only when the check fails on
# every one of them, and not by crashing.
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@openroad -python -no_splash -exit scripts/check_floorplan.py $(BAD_CASE)/design.def $(BAD_CASE)/floorplan.json \
	  $(BAD_CASE)/cfe.scandef > $(BUILD)/check_floorplan_bad.txt 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_floorplan returned $$status on the bad case, expected 1"; exit 1; fi; \
	while read -r fault; do \
	  grep -qF -- "$$fault" $(BUILD)/check_floorplan_bad.txt || { echo "bad case not caught: $$fault"; exit 1; }; \
	done < $(BAD_CASE)/expected.txt
	@echo "check_floorplan refused the bad case on all $$(wc -l < $(BAD_CASE)/expected.txt) planted faults"

# SIGN-OFF CONSTRAINT CHECK
early: $(BUILD)/3_5_place_dp.odb
	signoff run signoff/cfe.toml --early $(BUILD)/3_3_place_gp.odb --out build/flow_early -j $(THREADS)

ci-flow: place check-timing check-floorplan check-floorplan-bad early

# PICTURE
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
picture: $(BUILD)/3_5_place_dp.odb
	PICTURE_DB=$< PICTURE_DEF=$(BUILD)/picture.def $(OPENROAD) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/flow_picture.py $(BUILD)/picture.def $(BUILD)/place.png $(PLATFORM_LEF)/sg13g2_tech.lef \
	  $(PLATFORM_LEF)/sg13g2_stdcell.lef $(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,RM_IHPSG13_1P_256x48_c2_bm_bist \
	  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist))

picture-final: $(BUILD)/6_final.def
	$(PYTHON_EXE) scripts/flow_picture.py $< $(BUILD)/final.png $(PLATFORM_LEF)/sg13g2_tech.lef \
	  $(PLATFORM_LEF)/sg13g2_stdcell.lef $(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,$(MACRO_MASTERS)))

# OWN SIGN-OFF CHECKS
include checks/physical.mk
-include checks/gate.mk

# FULL SIGN-OFF
# signoff judges the layout in every mode at both corners; the own checks then read its extraction,
# power and drop results. Every check runs even after a failure, and the target fails if any did.
SIGNOFF_DIR := build/signoff
OWN_CHECKS := check-floorplan-final check-utilization check-insertion-delay check-clock-trunk-em check-supply-em \
  check-scan-shift check-four-state check-bist-netlist
signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.v
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/cfe.toml -j $(THREADS) $(if $(RECORD),--record) > $(SIGNOFF_DIR)/cfe.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/cfe.status; tail -5 $(SIGNOFF_DIR)/cfe.log
	@rm -f $(SIGNOFF_DIR)/own.txt
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$check: $$(grep -E '^(PASS|FAIL)' $(SIGNOFF_DIR)/$$check.log | tail -1)" | tee -a $(SIGNOFF_DIR)/own.txt; \
	done
	@test "$$(cat $(SIGNOFF_DIR)/cfe.status)" = 0 && ! grep -q '^FAIL' $(SIGNOFF_DIR)/own.txt

check-floorplan-final: $(BUILD)/6_final.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/6_final.odb \
	  $(BUILD)/floorplan.json $(BUILD)/cfe.scandef

# CONTINUOUS INTEGRATION
model-test:
	python3 -m pytest -q model

function:
	signoff run signoff/cfe.toml --only lock,design,bench,coverage,mutants --out build/ci_function -j $(THREADS)

# The lane's energy step against the 24-bit square, for every input; the bad case drops the row that
# takes back the wrapped square of -2^12 and must be refused.
LANE_ENERGY_RTL := rtl/cfe_clock_gate.sv rtl/cfe_sine_table.sv rtl/cfe_phasor.sv rtl/cfe_rotate.sv
lane-energy-test:
	@mkdir -p build/lane_energy
	verilator --binary -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module lane_energy_tb \
	  -Mdir build/lane_energy/good tb/lane_energy_tb.sv $(LANE_ENERGY_RTL) rtl/cfe_lane.sv > build/lane_energy/good.log 2>&1
	build/lane_energy/good/Vlane_energy_tb

lane-energy-bad:
	@mkdir -p build/lane_energy
	sed "s/{7'h7f, 24'd0} : 31'd0/31'd0 : 31'd0/" rtl/cfe_lane.sv > build/lane_energy/bad_lane.sv
	! cmp -s rtl/cfe_lane.sv build/lane_energy/bad_lane.sv
	verilator --binary -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module lane_energy_tb \
	  -Mdir build/lane_energy/bad tb/lane_energy_tb.sv $(LANE_ENERGY_RTL) build/lane_energy/bad_lane.sv > build/lane_energy/bad.log 2>&1
	! build/lane_energy/bad/Vlane_energy_tb > build/lane_energy/bad_run.log 2>&1
	grep -q '^FAIL lane energy' build/lane_energy/bad_run.log
	@echo "PASS lane-energy-bad: the planted fault is refused"

# The bank wrappers against a core reset that falls between clk edges during an access, on the kit's
# functional macro models.
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_RESET_RTL := rtl/cfe_clock_gate.sv rtl/cfe_sram_64x64.sv rtl/cfe_sram_256x48.sv rtl/cfe_sram_256x64.sv
sram-reset-test:
	@mkdir -p build/sram_reset
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
	  --top-module sram_reset_tb -Mdir build/sram_reset/obj tb/sram_reset_tb.sv $(SRAM_RESET_RTL) \
	  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addprefix $(SRAM_MODEL_DIR)/,$(addsuffix .v,$(MACRO_MASTERS))) \
	  > build/sram_reset/build.log 2>&1 || (tail -20 build/sram_reset/build.log; exit 1)
	build/sram_reset/obj/Vsram_reset_tb

# THROUGHPUT
# The workload run of the bench at every lane count, built at -O0 since the run takes seconds and the
# build minutes. A lane count fails on its burst cycles less 300 a search round above the limit, on a
# FIGURE line that is missing, or on a run that does not end in BENCH PASS.
THROUGHPUT_LANES := 2 3 4 5
THROUGHPUT_LIMIT := 3300
THROUGHPUT_DIR := build/throughput
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(addprefix $(KIT_VERILOG)/sg13g2_sram/verilog/,$(addsuffix .v,$(MACRO_MASTERS)) \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v) $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DTHROUGHPUT_LANES --top-module cfe_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(THROUGHPUT_DIR)/lanes_%/Vcfe_tb: $(RTL_FILES) tb/cfe_tb.sv
	@mkdir -p $(@D)
	verilator $(BENCH_FLAGS) -j 1 -GLANES=$* -Mdir $(@D) $(BENCH_MODELS) $(RTL_FILES) tb/cfe_tb.sv \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

.PRECIOUS: $(THROUGHPUT_DIR)/lanes_%/Vcfe_tb

$(THROUGHPUT_DIR)/lanes_%/workload.log: $(THROUGHPUT_DIR)/lanes_%/Vcfe_tb
	-$< +test=workload +period_ns=7.326 > $@ 2>&1

throughput: $(foreach lanes,$(THROUGHPUT_LANES),$(THROUGHPUT_DIR)/lanes_$(lanes)/workload.log)
	@status=0; for lanes in $(THROUGHPUT_LANES); do \
	  log=$(THROUGHPUT_DIR)/lanes_$$lanes/workload.log; \
	  cycles=$$(awk '$$1 == "FIGURE" && $$2 == "burst_cycles" {print $$3}' $$log); \
	  rounds=$$(awk '$$1 == "FIGURE" && $$2 == "search_rounds" {print $$3}' $$log); \
	  if ! grep -q '^BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
	    echo "FAIL throughput LANES=$$lanes: the workload run did not pass, see $$log"; status=1; \
	  elif [ -z "$$cycles" ] || [ -z "$$rounds" ]; then \
	    echo "FAIL throughput LANES=$$lanes: FIGURE burst_cycles or search_rounds missing in $$log"; status=1; \
	  else \
	    rest=$$((cycles - 300 * rounds)); verdict=PASS; \
	    if [ $$rest -gt $(THROUGHPUT_LIMIT) ]; then verdict=FAIL; status=1; fi; \
	    echo "$$verdict throughput LANES=$$lanes: $$cycles burst cycles - 300 x $$rounds search rounds = $$rest" \
	      "(limit $(THROUGHPUT_LIMIT))"; \
	  fi; \
	done; exit $$status

# PAIRED UNITS
# Every bench run at three and five lanes, where the odd symbol units exist. Sign-off runs the bench at
# two lanes only, and each run takes about 40 s at -O0, so this stays out of ci.
PAIRED_LANES := 3 5
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON))

$(THROUGHPUT_DIR)/lanes_%/all.log: $(THROUGHPUT_DIR)/lanes_%/Vcfe_tb
	@rm -f $@
	@for test in $(BENCH_RUNS); do \
	  $< +test=$$test +period_ns=7.326 > $(@D)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(@D)/$$test.log && ! grep -q '^BENCH FAIL' $(@D)/$$test.log; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict LANES=$* test=$$test" >> $@; \
	done

paired-bench: $(foreach lanes,$(PAIRED_LANES),$(THROUGHPUT_DIR)/lanes_$(lanes)/all.log)
	@cat $^
	@test -n "$(BENCH_RUNS)" && ! grep -q -v '^PASS' $^

# TAKE ORDER FAULT
# The order run against a sample writer that weighs slot 0 against slot 3 where it should weigh slot 1
# against slot 2 in choosing slot 2 as the oldest complete burst. The run must end in BENCH FAIL.
ORDER_BAD_DIR := build/order_bad
order-bad:
	@mkdir -p $(ORDER_BAD_DIR)
	sed 's/^\(    first\[2\] = .* & (~waiting\[1\] | ~older\)\[3\]/\1[2]/' rtl/cfe_rx_write.sv > $(ORDER_BAD_DIR)/cfe_rx_write.sv
	test "$$(diff rtl/cfe_rx_write.sv $(ORDER_BAD_DIR)/cfe_rx_write.sv | grep -c '^>')" = 1
	verilator $(subst -DTHROUGHPUT_LANES,,$(BENCH_FLAGS)) -j $(THREADS) -Mdir $(ORDER_BAD_DIR)/obj $(BENCH_MODELS) \
	  $(filter-out rtl/cfe_rx_write.sv,$(RTL_FILES)) $(ORDER_BAD_DIR)/cfe_rx_write.sv tb/cfe_tb.sv \
	  > $(ORDER_BAD_DIR)/build.log 2>&1 || (tail -20 $(ORDER_BAD_DIR)/build.log; exit 1)
	$(ORDER_BAD_DIR)/obj/Vcfe_tb +test=order +period_ns=7.326 > $(ORDER_BAD_DIR)/run.log 2>&1
	grep -q '^BENCH FAIL' $(ORDER_BAD_DIR)/run.log && ! grep -q '^BENCH PASS' $(ORDER_BAD_DIR)/run.log
	@echo "PASS order-bad: the order run refuses the fault: $$(grep -m1 '^BENCH FAIL' $(ORDER_BAD_DIR)/run.log)"

ci: model-test lane-energy-test lane-energy-bad sram-reset-test order-bad function throughput ci-flow check-physical-bad check-gate-bad

# LANES STUDY
LANE_COUNTS := 2 3 4 5
lanes-study:
	for lanes in $(LANE_COUNTS); do \
	  $(MAKE) --no-print-directory synth RUN=flow_lanes/$$lanes LANES=$$lanes || exit 1; \
	done
	python3 scripts/flow_lanes_table.py $(addprefix build/flow_lanes/,$(LANE_COUNTS)) > build/flow_lanes/lanes.txt
	@cat build/flow_lanes/lanes.txt

clean-flow:
	rm -rf $(BUILD)
