RUN ?= flow
BUILD := build/$(RUN)
DESIGN_JSON ?= design.json
LANES ?=
THREADS := 4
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

.PHONY: ci model-test function picture synth floorplan place ci-flow check-timing check-floorplan check-floorplan-bad early lanes-study clean-flow FORCE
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

# CONTINUOUS INTEGRATION
model-test:
	python3 -m pytest -q model

function:
	signoff run signoff/cfe.toml --only lock,design,bench,mutants --out build/ci_function -j $(THREADS)

ci: model-test function ci-flow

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
