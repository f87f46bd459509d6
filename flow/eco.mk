# Post-route timing ECO

# Input: the routed block, which the stage extracts itself
ECO_INPUT ?= $(BUILD)/5_route.odb

# ECO settings, margins in ps and percent
ECO_CORNERS ?= slow typical fast
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 5
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
# Unroute only the nets whose pins changed (touched), or every signal net (all)
ECO_UNROUTE ?= touched
ECO_ROUTE_ATTEMPTS ?= 3
# Moves: all (repair and reroute) or vt_swap (threshold swaps for setup, no routing change).
# vt_swap is the default since r09: with all, the ECO's detailed route on r09's block first
# stopped on DRT-1231 and then, with that pin's net unrouted, rose to 3.5 million violations
# within its first iteration. Hold is then left as detailed routing left it, and slew is repaired
# only where a faster driver of the same size suffices (eco_swap.tcl).
ECO_MOVES ?= vt_swap
ECO_TIE_PORTS ?= TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H
# Slew target (ps) of the threshold swaps on drivers of slow pins, below the 320 ps limit
ECO_SLEW_TARGET ?= 300

ECO_SETTINGS := $(ROUTE_COMMON) ECO_MOVES=$(ECO_MOVES) ECO_CORNERS=$(ECO_CORNERS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
  ECO_UNROUTE=$(ECO_UNROUTE) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
  ECO_TIE_PORTS='$(ECO_TIE_PORTS)' ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) TNS_END_PERCENT=$(TNS_END_PERCENT) \
  HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) \
  DRT_END_ITERATION=$(DRT_END_ITERATION) FILL_CELLS=$(FILL_CELLS)
ECO_ENV := ECO_INPUT=$(ECO_INPUT) ECO_MOVES=$(ECO_MOVES) ECO_CORNERS='$(ECO_CORNERS)' \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_UNROUTE=$(ECO_UNROUTE) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) ECO_TIE_PORTS='$(ECO_TIE_PORTS)' ECO_SLEW_TARGET=$(ECO_SLEW_TARGET)

.PHONY: eco

eco: $(BUILD)/5_2_eco.odb

$(eval $(call stamp,$(BUILD)/stamps/eco.sha,\
  $(ECO_INPUT) $(PNR_SDC) $(PNR_RC_TCL) $(RCX_RULES) $(ROUTE_SCRIPTS)/eco.tcl $(ROUTE_SCRIPTS)/eco_common.tcl \
  $(ROUTE_SCRIPTS)/eco_swap.tcl $(ROUTE_SCRIPTS)/extract.tcl $(PNR_COMMON),$(ECO_SETTINGS)))
$(BUILD)/stamps/eco.sha: $(ECO_INPUT)

# Repair, legalise and reroute the routed block
# With ECO_MOVES=vt_swap, eco.tcl only lists its threshold swaps, and eco_swap.tcl applies them
# to a fresh read of the routed block in a second session (eco_swap.log).
# The script exits with 3 after a DRT-1231, having listed the pin, and is run again up to
# ECO_ROUTE_ATTEMPTS times. The list starts empty at each run of the stage, so that a list
# left by an earlier run cannot change the result. It stops non-zero on any other error or when the route leaves
# violations.
$(BUILD)/5_2_eco.odb: $(BUILD)/stamps/eco.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $(BUILD)/5_2_eco.odb $(BUILD)/reports/5_2_eco_no_access.txt $(BUILD)/reports/5_2_eco_swaps.txt
	@echo "eco: extraction of $(ECO_INPUT), log $(BUILD)/logs/5_2_eco_extract.log"
	@rm -f $(BUILD)/5_route.spef
	@env EXTRACT_DB=$(ECO_INPUT) EXTRACT_SPEF=$(BUILD)/5_route.spef $(ROUTE_OPENROAD) $(ROUTE_SCRIPTS)/extract.tcl \
	  > $(BUILD)/logs/5_2_eco_extract.log 2>&1 || { tail -20 $(BUILD)/logs/5_2_eco_extract.log; exit 1; }
	@echo "eco: 5_2_eco on $(NUM_CORES) threads, log $(BUILD)/logs/5_2_eco.log"
	@for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  /usr/bin/time -o $(BUILD)/logs/5_2_eco.time -f "eco: 5_2_eco took %e s, peak %M KB" \
	    env $(ECO_ENV) $(ROUTE_OPENROAD) $(ROUTE_SCRIPTS)/eco.tcl > $(BUILD)/logs/5_2_eco.log 2>&1; \
	  status=$$?; cat $(BUILD)/logs/5_2_eco.time; \
	  if [ $$status -ne 3 ]; then break; fi; \
	  cp $(BUILD)/logs/5_2_eco.log $(BUILD)/logs/5_2_eco_attempt$$attempt.log; \
	  echo "eco: attempt $$attempt stopped on a pin without access, running again"; \
	done; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/logs/5_2_eco.log; exit 1; fi
	@if [ "$(ECO_MOVES)" = vt_swap ]; then \
	  echo "eco: threshold swaps applied in their own session, log $(BUILD)/logs/5_2_eco_swap.log"; \
	  env $(ECO_ENV) $(ROUTE_OPENROAD) $(ROUTE_SCRIPTS)/eco_swap.tcl > $(BUILD)/logs/5_2_eco_swap.log 2>&1 || \
	    { tail -20 $(BUILD)/logs/5_2_eco_swap.log; exit 1; }; \
	  if grep -E '^\[ERROR' $(BUILD)/logs/5_2_eco_swap.log; then \
	    mv -f $(BUILD)/5_2_eco.odb $(BUILD)/5_2_eco.odb.failed; exit 1; fi; \
	fi
	@if grep -E '^\[ERROR' $(BUILD)/logs/5_2_eco.log; then \
	  mv -f $(BUILD)/5_2_eco.odb $(BUILD)/5_2_eco.odb.failed; exit 1; fi
	@cat $(BUILD)/reports/5_2_eco.rpt
