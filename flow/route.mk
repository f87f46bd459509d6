# Clock tree, routing, final database and hand-off views


ROUTE_SCRIPTS := flow/scripts
PYTHON_EXE ?= python3

# Clock tree settings
CTS_GATE_CELL ?= ICGx5_ASAP7_75t_SL
CTS_LEAF_CELL ?= BUFx12f_ASAP7_75t_SL
CTS_SRAM_CELL ?= BUFx12f_ASAP7_75t_SL
CTS_LEVEL_CELL ?= BUFx16f_ASAP7_75t_SL
CTS_DELAY_CELL ?= BUFx2_ASAP7_75t_SL
CTS_LEAF_SIZE ?= 24
CTS_GATE_LEAF_SIZE ?= 16
CTS_LEAF_DIAMETER ?= 32
CTS_LEVEL_FANOUT ?= 8
CTS_LEVEL_DIAMETER ?= 60
CTS_LEVEL_PULL ?= 0.4
CTS_TRUNK_HOP_UM ?= 80
CTS_STAGE_PS ?= 21
CTS_TARGET_MARGIN_PS ?= 6
HOLD_SLACK_MARGIN ?= 5
TNS_END_PERCENT ?= 10
HOLD_BUFFER_PERCENT ?= 25
# Slew margin in percent for repair_design in the tree and global-route stages
REPAIR_SLEW_MARGIN ?= 20

# Routing settings
GRT_ADJUSTMENT ?= 0.25
GRT_ITERATIONS ?= 50
DRT_END_ITERATION ?= 64

# Platform files for fill, streaming and extraction
# Fill each flavour that the netlist uses, since a filler must match its neighbours' implant (DPL-0050)
FILL_CELLS := $(foreach vt,$(PNR_VT),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
CELL_LEFS := $(foreach vt,$(PNR_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(PNR_VT),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(foreach macro,$(PNR_MACROS),$(KIT_DIR)/lef/$(macro).lef)
STREAM_TECH := $(STACK_DIR)/asap7_7m.lyt

ROUTE_COMMON := $(PNR_SETTINGS) DONT_USE=$(DONT_USE_CELLS) THREADS=$(NUM_CORES)
CTS_TREE_SETTINGS := CTS_GATE_CELL=$(CTS_GATE_CELL) CTS_LEAF_CELL=$(CTS_LEAF_CELL) CTS_SRAM_CELL=$(CTS_SRAM_CELL) \
  CTS_LEVEL_CELL=$(CTS_LEVEL_CELL) CTS_DELAY_CELL=$(CTS_DELAY_CELL) CTS_LEAF_SIZE=$(CTS_LEAF_SIZE) CTS_GATE_LEAF_SIZE=$(CTS_GATE_LEAF_SIZE) \
  CTS_LEAF_DIAMETER=$(CTS_LEAF_DIAMETER) CTS_LEVEL_FANOUT=$(CTS_LEVEL_FANOUT) CTS_LEVEL_DIAMETER=$(CTS_LEVEL_DIAMETER) CTS_LEVEL_PULL=$(CTS_LEVEL_PULL) \
  CTS_TRUNK_HOP_UM=$(CTS_TRUNK_HOP_UM) CTS_STAGE_PS=$(CTS_STAGE_PS) CTS_TARGET_MARGIN_PS=$(CTS_TARGET_MARGIN_PS)
CTS_SETTINGS := $(ROUTE_COMMON) $(CTS_TREE_SETTINGS) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) GRT_ITERATIONS=$(GRT_ITERATIONS) \
  REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) TNS_END_PERCENT=$(TNS_END_PERCENT) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT)
GRT_SETTINGS := $(ROUTE_COMMON) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) GRT_ITERATIONS=$(GRT_ITERATIONS) \
  REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) TNS_END_PERCENT=$(TNS_END_PERCENT) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT)
DRT_SETTINGS := $(ROUTE_COMMON) DRT_END_ITERATION=$(DRT_END_ITERATION) FILL_CELLS=$(FILL_CELLS)
# The final stage reads the ECO's database; FINAL_INPUT=$(BUILD)/5_route.odb takes the routed block
# as it came from detailed routing, for a run whose ECO did not route clean
FINAL_INPUT ?= $(BUILD)/5_3_slew.odb
FINAL_SETTINGS := $(ROUTE_COMMON) FILL_CELLS=$(FILL_CELLS) FINAL_INPUT=$(notdir $(FINAL_INPUT))
ROUTE_ENV := $(PNR_ENV) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(CTS_TREE_SETTINGS) \
  REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) TNS_END_PERCENT=$(TNS_END_PERCENT) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) \
  GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) GRT_ITERATIONS=$(GRT_ITERATIONS) DRT_END_ITERATION=$(DRT_END_ITERATION) \
  FILL_CELLS='$(FILL_CELLS)' RCX_RULES=$(RCX_RULES)
ROUTE_OPENROAD = env $(ROUTE_ENV) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES)

# route_stage LOG, SCRIPT, VARIABLES: one OpenROAD session, its log and its run time
define route_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "route: $(1) on $(NUM_CORES) threads, log $(BUILD)/logs/$(1).log"
	@/usr/bin/time -o $(BUILD)/logs/$(1).time -f "route: $(1) took %e s, peak %M KB" \
	  env $(3) $(ROUTE_OPENROAD) $(2) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@cat $(BUILD)/logs/$(1).time
	@if grep -E '^\[ERROR' $(BUILD)/logs/$(1).log; then mv -f $@ $@.failed 2>/dev/null; exit 1; fi
endef

.PHONY: cts grt route final gds views pictures signoff check-clock check-clock-cts check-slvt check-grid-tracks \
  check-gds-layers own-checks check-clock-selftest check-slvt-selftest check-grid-tracks-selftest \
  check-gds-layers-selftest own-checks-selftest

cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
gds: $(BUILD)/6_final.gds

# Clock tree and repair
$(eval $(call stamp,$(BUILD)/stamps/cts.sha,\
  $(BUILD)/4_place.odb $(PNR_SDC) $(PNR_RC_TCL) $(ROUTE_SCRIPTS)/cts.tcl $(ROUTE_SCRIPTS)/clock_balance.tcl $(ROUTE_SCRIPTS)/scan_restitch.tcl $(PNR_COMMON),$(CTS_SETTINGS)))
$(BUILD)/stamps/cts.sha: $(BUILD)/4_place.odb

$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts.sha
	$(call route_stage,5_cts,$(ROUTE_SCRIPTS)/cts.tcl)
	@grep -E '^(Setup|Hold) at' $(BUILD)/logs/5_cts.log

# Global route
$(eval $(call stamp,$(BUILD)/stamps/grt.sha,\
  $(BUILD)/5_cts.odb $(PNR_SDC) $(PNR_RC_TCL) $(ROUTE_SCRIPTS)/grt.tcl $(PNR_COMMON),$(GRT_SETTINGS)))
$(BUILD)/stamps/grt.sha: $(BUILD)/5_cts.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/grt.sha
	$(call route_stage,5_1_grt,$(ROUTE_SCRIPTS)/grt.tcl)
	@grep -E '^(Setup|Hold) at|^Global route' $(BUILD)/logs/5_1_grt.log

# Detailed route
$(eval $(call stamp,$(BUILD)/stamps/route.sha,\
  $(BUILD)/5_1_grt.odb $(ROUTE_SCRIPTS)/drt.tcl $(ROUTE_SCRIPTS)/settings.tcl,$(DRT_SETTINGS)))
$(BUILD)/stamps/route.sha: $(BUILD)/5_1_grt.odb

$(BUILD)/5_route.odb: $(BUILD)/stamps/route.sha
	$(call route_stage,5_route,$(ROUTE_SCRIPTS)/drt.tcl)
	@grep -E '^Detailed route' $(BUILD)/logs/5_route.log

# Final database, DEF and netlist
$(eval $(call stamp,$(BUILD)/stamps/final.sha,\
  $(FINAL_INPUT) $(ROUTE_SCRIPTS)/final.tcl $(ROUTE_SCRIPTS)/settings.tcl,$(FINAL_SETTINGS)))
$(BUILD)/stamps/final.sha: $(FINAL_INPUT)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/stamps/final.sha
	$(call route_stage,6_final,$(ROUTE_SCRIPTS)/final.tcl,FINAL_INPUT=$(FINAL_INPUT))

# Pictures of the final layout, for the run records
pictures: $(BUILD)/6_final.odb
	$(call route_stage,6_pictures,$(ROUTE_SCRIPTS)/pictures.tcl)

# Stream the GDS with the seven-layer map
STREAM_INPUTS := $(BUILD)/6_final.def $(ROUTE_SCRIPTS)/gds.py $(STREAM_TECH) $(PNR_TECH_LEF) \
  $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)
$(eval $(call stamp,$(BUILD)/stamps/gds.sha,$(STREAM_INPUTS),TOP=iotlb))
$(BUILD)/stamps/gds.sha: $(BUILD)/6_final.def

$(BUILD)/6_final.gds: $(BUILD)/stamps/gds.sha
	@mkdir -p $(BUILD)/logs
	@echo "route: 6_final.gds, log $(BUILD)/logs/6_gds.log"
	@/usr/bin/time -o $(BUILD)/logs/6_gds.time -f "route: 6_gds took %e s, peak %M KB" \
	  $(PYTHON_EXE) $(ROUTE_SCRIPTS)/gds.py --def $(BUILD)/6_final.def --technology $(STREAM_TECH) \
	  --lef $(PNR_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --top iotlb --allow-empty 'fakeram.*' --out $@ > $(BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }
	@cat $(BUILD)/logs/6_gds.time

# Hand-off views, one OpenROAD session a corner
VIEW_CORNERS := slow typical fast
VIEWS_DIR := $(BUILD)/views
MODEL_SDC := $(VIEWS_DIR)/iotlb_model.sdc
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/iotlb_$(corner).lib $(VIEWS_DIR)/iotlb_$(corner).spef) \
  $(VIEWS_DIR)/iotlb.lef $(VIEWS_DIR)/iotlb.v $(VIEWS_DIR)/iotlb_func.sdc $(VIEWS_DIR)/iotlb_shift.sdc

views: $(VIEW_FILES)

# Drop the port driving cell from the functional constraints for the timing models
$(MODEL_SDC): constraints/iotlb_func.sdc
	@mkdir -p $(@D)
	@test $$(grep -c 'set_driving_cell' $<) -eq 1 || { echo "views: expected one set_driving_cell in $<"; exit 1; }
	sed '/set_driving_cell/d' $< > $@

$(eval $(call stamp,$(BUILD)/stamps/views.sha,\
  $(BUILD)/6_final.odb $(MODEL_SDC) $(RCX_RULES) $(ROUTE_SCRIPTS)/views.tcl $(PNR_COMMON),$(ROUTE_COMMON)))
$(BUILD)/stamps/views.sha: $(BUILD)/6_final.odb $(MODEL_SDC)

$(VIEWS_DIR)/iotlb_%.lib $(VIEWS_DIR)/iotlb_%.spef: $(BUILD)/stamps/views.sha
	$(call route_stage,7_views_$*,$(ROUTE_SCRIPTS)/views.tcl,VIEW_CORNER=$* MODEL_SDC=$(MODEL_SDC))

$(VIEWS_DIR)/iotlb.lef: $(VIEWS_DIR)/iotlb_slow.lib

$(VIEWS_DIR)/iotlb.v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/iotlb_%.sdc: constraints/iotlb_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Own checks
# Each prints what it checked and stops non-zero on a miss.
CHECK_OPENROAD = $(ROUTE_OPENROAD)
CLOCK_SDC := constraints/iotlb_func.sdc

# run_check LOG, COMMAND: a check with its log, showing its verdict lines
define run_check
	@mkdir -p $(BUILD)/logs
	@status=0; $(2) > $(BUILD)/logs/$(1).log 2>&1 || status=$$?; \
	grep -E '^(check_|PASS|FAIL|INFO)' $(BUILD)/logs/$(1).log; \
	test $$status -eq 0 || { echo "$(1): failed, log $(BUILD)/logs/$(1).log"; exit 1; }
endef

# clock_check DATABASE, SPEF, CORNER
clock_check = CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(CLOCK_SDC) CHECK_CORNER=$(3) \
  $(CHECK_OPENROAD) scripts/check_clock.tcl

check-clock: $(VIEW_FILES)
	$(call run_check,check_clock_slow,$(call clock_check,$(BUILD)/6_final.odb,$(VIEWS_DIR)/iotlb_slow.spef,slow))
	$(call run_check,check_clock_typical,$(call clock_check,$(BUILD)/6_final.odb,$(VIEWS_DIR)/iotlb_typical.spef,typical))
	$(call run_check,check_clock_fast,$(call clock_check,$(BUILD)/6_final.odb,$(VIEWS_DIR)/iotlb_fast.spef,fast))

# Judge the tree as built, on placement estimates
check-clock-cts: $(BUILD)/5_cts.odb
	$(call run_check,check_clock_cts_slow,$(call clock_check,$<,,slow))
	$(call run_check,check_clock_cts_typical,$(call clock_check,$<,,typical))
	$(call run_check,check_clock_cts_fast,$(call clock_check,$<,,fast))

check-slvt: $(BUILD)/6_final.odb
	$(call run_check,check_slvt,CHECK_DB=$< $(CHECK_OPENROAD) scripts/check_slvt.tcl)

check-grid-tracks: $(BUILD)/6_final.odb
	$(call run_check,check_grid_tracks,CHECK_DB=$< $(CHECK_OPENROAD) scripts/check_grid_tracks.tcl)

check-gds-layers: $(BUILD)/6_final.gds
	$(call run_check,check_gds_layers,$(PYTHON_EXE) scripts/check_gds_layers.py $<)

own-checks:
	@failed=""; \
	for check in check-clock check-slvt check-grid-tracks check-gds-layers scan-sim reset-sim reset-sim-netlist; do \
	  echo "own checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL$$failed"; exit 1; fi; \
	echo "own checks: every check passed"

# Self-tests: each bad case must fail its check on the rule, not on a crash
SELFTEST_DB := $(BUILD)/5_cts.odb

# expect_fail LOG, COMMAND
define expect_fail
	@mkdir -p $(BUILD)/logs
	@if $(2) > $(BUILD)/logs/$(1).log 2>&1; then echo "selftest: FAIL, $(1) passed the check"; exit 1; fi
	@grep -q '^FAIL' $(BUILD)/logs/$(1).log || { echo "selftest: FAIL, $(1) stopped without a rule miss"; \
	  tail -5 $(BUILD)/logs/$(1).log; exit 1; }
	@grep '^FAIL' $(BUILD)/logs/$(1).log | sed 's/^/  /'
	@echo "selftest: $(1) failed as expected"
endef

check-clock-selftest: $(SELFTEST_DB)
	$(call expect_fail,selftest_clock_sram_on_root,CHECK_DB=$< CHECK_SDC=$(CLOCK_SDC) CHECK_CORNER=slow \
	  CHECK_CASE=tests/cases/clock_sram_on_root.tcl $(CHECK_OPENROAD) scripts/check_clock.tcl)

check-slvt-selftest: $(SELFTEST_DB)
	$(call expect_fail,selftest_slvt_every_cell,CHECK_DB=$< CHECK_CASE=tests/cases/slvt_every_cell.tcl \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl)

check-grid-tracks-selftest: $(SELFTEST_DB)
	$(call expect_fail,selftest_grid_dense_m7,CHECK_DB=$< CHECK_CASE=tests/cases/grid_dense_m7.tcl \
	  $(CHECK_OPENROAD) scripts/check_grid_tracks.tcl)

check-gds-layers-selftest:
	@mkdir -p $(BUILD)/selftest
	$(PYTHON_EXE) tests/cases/gds_shape_on_m8.py $(BUILD)/selftest/shape_on_m8.gds
	$(call expect_fail,selftest_gds_shape_on_m8,$(PYTHON_EXE) scripts/check_gds_layers.py \
	  $(BUILD)/selftest/shape_on_m8.gds)

own-checks-selftest: check-clock-selftest check-slvt-selftest check-grid-tracks-selftest check-gds-layers-selftest

# Every stage from synthesis to the views, then sign-off and the own checks
# The own checks run whatever the verdict, and the target then fails if signoff run or an own check failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. SIGNOFF_JOBS sets signoff run's jobs
# (NUM_CORES by default), which no stage's result depends on.
SIGNOFF_JOBS ?= $(NUM_CORES)
signoff: $(VIEW_FILES) $(BUILD)/6_final.gds
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff-full || status=$$?; \
	echo "signoff: signoff run ended with status $$status, report in build/signoff-full"; \
	own=0; $(MAKE) --no-print-directory own-checks || own=$$?; \
	echo "signoff: own checks ended with status $$own"; \
	test $$status -eq 0 && test $$own -eq 0
