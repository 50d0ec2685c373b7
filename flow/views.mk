# INTEGRATION VIEWS
VIEWS := $(BUILD)/views
CORNERS := slow fast
VIEW_FILES := $(addprefix $(VIEWS)/cfe,.gds .v .lef $(CORNERS:%=_%.spef) $(MODES:%=_%.sdc) $(CORNERS:%=_%.lib))
SIGNOFF_SDC := /opt/signoff/sdc.tcl

.PHONY: views check-views check-views-bad

# Every session that sources flow/setup.tcl rewrites the same macro library copies, so the views are
# built one at a time.
.NOTPARALLEL: views
views: $(VIEW_FILES)

# STAMPS
$(BUILD)/stamps/views_gds: FORCE $(BUILD)/6_final.gds
	@$(STAMP) $@ $(BUILD)/6_final.gds

$(BUILD)/stamps/views_netlist: FORCE $(BUILD)/6_final.v
	@$(STAMP) $@ $(BUILD)/6_final.v

$(BUILD)/stamps/views_lef: FORCE $(BUILD)/6_final.odb
	@$(STAMP) $@ $(BUILD)/6_final.odb flow/views_lef.tcl

# The finish stage writes 6_final.spef beside the database.
$(CORNERS:%=$(BUILD)/stamps/views_spef_%): $(BUILD)/stamps/views_spef_%: FORCE $(BUILD)/6_final.odb
	@$(STAMP) $@ $(BUILD)/6_final.spef --setting SCALE=$(SPEF_SCALE_$*)

$(MODES:%=$(BUILD)/stamps/views_sdc_%): $(BUILD)/stamps/views_sdc_%: FORCE $(BUILD)/6_final.odb \
  $(CORNERS:%=$(VIEWS)/cfe_%.spef)
	@$(STAMP) $@ $(BUILD)/6_final.odb $(CORNERS:%=$(VIEWS)/cfe_%.spef) flow/setup.tcl flow/views_sdc.tcl \
	  flow/views_read.tcl constraints/cfe_$*.sdc constraints/cfe_mission.sdc $(SIGNOFF_SDC)

$(CORNERS:%=$(BUILD)/stamps/views_lib_%): $(BUILD)/stamps/views_lib_%: FORCE $(BUILD)/6_final.odb \
  $(VIEWS)/cfe_%.spef $(VIEWS)/cfe_func.sdc
	@$(STAMP) $@ $(BUILD)/6_final.odb $(VIEWS)/cfe_$*.spef $(VIEWS)/cfe_func.sdc flow/views_lib.tcl \
	  flow/views_read.tcl

# LAYOUT AND NETLIST
$(VIEWS)/cfe.gds: $(BUILD)/stamps/views_gds
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $@

$(VIEWS)/cfe.v: $(BUILD)/stamps/views_netlist
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/cfe.lef: $(BUILD)/stamps/views_lef
	@mkdir -p $(VIEWS) $(BUILD)/logs
	$(OPENROAD) flow/views_lef.tcl > $(BUILD)/logs/7_views_lef.log 2>&1 || (tail -20 $(BUILD)/logs/7_views_lef.log; exit 1)

# PARASITICS
# The flow extracts once with the kit's nominal rules, and sign-off scales the capacitance by corner
# through the unit in the SPEF header. Each corner gets its own SPEF with that unit, as flow/setup.tcl
# reads it, so the top times the parasitics that sign-off timed without a scale of its own.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_fast := 0.88
$(CORNERS:%=$(VIEWS)/cfe_%.spef): $(VIEWS)/cfe_%.spef: $(BUILD)/stamps/views_spef_%
	@mkdir -p $(VIEWS)
	sed -e '0,/^\*C_UNIT /s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $(BUILD)/6_final.spef > $@
	@test "$$(grep -m1 '^\*C_UNIT' $@)" = "*C_UNIT $(SPEF_SCALE_$*) PF" \
	  || { echo "cannot set the capacitance unit of $@: $$(grep -m1 '^\*C_UNIT' $@)"; exit 1; }

# CONSTRAINTS
$(MODES:%=$(VIEWS)/cfe_%.sdc): $(VIEWS)/cfe_%.sdc: $(BUILD)/stamps/views_sdc_%
	MODE=$* $(OPENROAD) flow/views_sdc.tcl > $(BUILD)/logs/7_views_sdc_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/7_views_sdc_$*.log; exit 1)
	VIEW=$@ $(OPENROAD) flow/views_read.tcl >> $(BUILD)/logs/7_views_sdc_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/7_views_sdc_$*.log; exit 1)

# TIMING MODELS
$(CORNERS:%=$(VIEWS)/cfe_%.lib): $(VIEWS)/cfe_%.lib: $(BUILD)/stamps/views_lib_%
	CORNER=$* $(OPENROAD) flow/views_lib.tcl > $(BUILD)/logs/7_views_lib_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/7_views_lib_$*.log; exit 1)
	VIEW=$@ $(OPENROAD) flow/views_read.tcl >> $(BUILD)/logs/7_views_lib_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/7_views_lib_$*.log; exit 1)
	@grep '^views:' $(BUILD)/logs/7_views_lib_$*.log

# CHECK
check-views:
	python3 scripts/check_views.py $(VIEWS) $(BUILD)/6_final.def --corners $(CORNERS) --modes $(MODES)

# The bad case holds one planted fault of each kind. The target passes only when the check fails on
# every one of them, and not by crashing.
VIEWS_BAD := tests/cases/views_bad
check-views-bad:
	@mkdir -p $(BUILD)
	@python3 scripts/check_views.py $(VIEWS_BAD) $(VIEWS_BAD)/design.def --corners $(CORNERS) --modes $(MODES) \
	  > $(BUILD)/check_views_bad.txt 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_views returned $$status on the bad case, expected 1"; exit 1; fi; \
	while read -r fault; do \
	  grep -qxF -- "$$fault" $(BUILD)/check_views_bad.txt || { echo "bad case not caught: $$fault"; exit 1; }; \
	done < $(VIEWS_BAD)/expected.txt
	@echo "check_views refused the bad case with all $$(wc -l < $(VIEWS_BAD)/expected.txt) expected lines"

# CONTINUOUS INTEGRATION
ci: check-views-bad
