# Post-route timing ECO

# Input: the routed block, which the stage extracts itself
ECO_INPUT ?= $(BUILD)/5_route.odb

# ECO settings, margins in ps and percent
ECO_CORNERS ?= slow typical fast
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 5
# The route stage repairs to wider margins, since a new route moves slack by a few ps both ways
ECO_ROUTE_SETUP_MARGIN ?= 10
ECO_ROUTE_HOLD_MARGIN ?= 8
ECO_SLEW_MARGIN ?= 10
# The route stage first splits each scan-enable net whose routed slew at any corner is over
# ECO_SE_SLEW ps into groups of at most ECO_SE_LOADS loads within ECO_SE_SPAN um (width plus
# height), each driven by an ECO_SE_BUFFER at its centre, and groups those buffers within
# ECO_SE_TRUNK_SPAN um (eco_split.tcl). r21 left 6 pins at TT and 27 at FF over the 320 ps
# limit on such nets, up to 102 loads on one buffer. Other nets of more than ECO_SE_LOADS loads
# are grouped the same way over ECO_SPLIT_SLEW ps (r23 left a 43-load net at 321.1 ps at FF).
ECO_SE_PORT ?= scan_en
ECO_SE_SLEW ?= 200
ECO_SPLIT_SLEW ?= 280
ECO_SE_LOADS ?= 16
ECO_SE_SPAN ?= 40
ECO_SE_TRUNK_SPAN ?= 120
ECO_SE_BUFFER ?= BUFx6f_ASAP7_75t_L
ECO_CAP_MARGIN ?= 10
# The route stage (5_2_eco_route): repair slew, capacitance, setup and hold with buffers and
# sizing on the routed parasitics, then route again. ECO_UNROUTE=touched destroys only the wires
# of nets whose pins changed, so every other net keeps the route on which the repairs judged it;
# all destroys every signal wire and keeps the global guides, so that the router starts as it did
# in detailed routing, and the new routes are then not those that were judged (r25: a 110 um net
# at 374.1 ps at SS after the route). A touched route can stop on DRT-1231 at a pin of an untouched
# net beside a new cell (r14); the stage then runs again with that net unrouted, up to
# ECO_ROUTE_ATTEMPTS times. ECO_ROUTE=0 leaves the stage out, and the swap stage then reads the
# routed block.
ECO_ROUTE ?= 1
ECO_UNROUTE ?= touched
ECO_ROUTE_ATTEMPTS ?= 4
ECO_TIE_PORTS ?= TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H
# The swap stage (5_2_eco): threshold swaps for setup and for slew, which keep every wire
# Slew target (ps) of the threshold swaps on drivers of slow pins, below the 320 ps limit
ECO_SLEW_TARGET ?= 300

ECO_ROUTE_OUTPUT := $(BUILD)/5_2_eco_route.odb
ifeq ($(ECO_ROUTE),1)
ECO_SWAP_INPUT := $(ECO_ROUTE_OUTPUT)
else
ECO_SWAP_INPUT := $(ECO_INPUT)
endif

ECO_SE_SETTINGS := ECO_SE_PORT=$(ECO_SE_PORT) ECO_SE_SLEW=$(ECO_SE_SLEW) ECO_SPLIT_SLEW=$(ECO_SPLIT_SLEW) ECO_SE_LOADS=$(ECO_SE_LOADS) \
  ECO_SE_SPAN=$(ECO_SE_SPAN) ECO_SE_TRUNK_SPAN=$(ECO_SE_TRUNK_SPAN) ECO_SE_BUFFER=$(ECO_SE_BUFFER)
ECO_COMMON_SETTINGS := ECO_CORNERS=$(ECO_CORNERS) TNS_END_PERCENT=$(TNS_END_PERCENT)
ECO_ROUTE_SETTINGS := $(ROUTE_COMMON) $(ECO_COMMON_SETTINGS) ECO_ROUTE_SETUP_MARGIN=$(ECO_ROUTE_SETUP_MARGIN) \
  ECO_ROUTE_HOLD_MARGIN=$(ECO_ROUTE_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_UNROUTE=$(ECO_UNROUTE) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
  ECO_TIE_PORTS='$(ECO_TIE_PORTS)' HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) \
  DRT_END_ITERATION=$(DRT_END_ITERATION) FILL_CELLS=$(FILL_CELLS) $(ECO_SE_SETTINGS)
ECO_SWAP_SETTINGS := $(ROUTE_COMMON) $(ECO_COMMON_SETTINGS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE=$(ECO_ROUTE) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) \
  GRT_ADJUSTMENT=$(GRT_ADJUSTMENT)
ECO_COMMON_ENV := ECO_CORNERS='$(ECO_CORNERS)' ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_UNROUTE=$(ECO_UNROUTE) \
  ECO_TIE_PORTS='$(ECO_TIE_PORTS)' ECO_SLEW_TARGET=$(ECO_SLEW_TARGET)
ECO_ROUTE_ENV := $(ECO_COMMON_ENV) $(ECO_SE_SETTINGS) ECO_SETUP_MARGIN=$(ECO_ROUTE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_ROUTE_HOLD_MARGIN) ECO_MOVES=all ECO_STAGE=5_2_eco_route ECO_INPUT=$(ECO_INPUT) ECO_SPEF=$(BUILD)/5_route.spef \
  ECO_OUTPUT=$(ECO_ROUTE_OUTPUT) ECO_SUMMARY=$(BUILD)/reports/5_2_eco_route.rpt
ECO_SWAP_SPEF := $(basename $(ECO_SWAP_INPUT)).spef
ECO_SWAP_ENV := $(ECO_COMMON_ENV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MOVES=vt_swap ECO_STAGE=5_2_eco ECO_INPUT=$(ECO_SWAP_INPUT) ECO_SPEF=$(ECO_SWAP_SPEF) \
  ECO_OUTPUT=$(BUILD)/5_2_eco.odb ECO_SUMMARY=$(BUILD)/reports/5_2_eco.rpt

.PHONY: eco eco-route

eco: $(BUILD)/5_2_eco.odb
eco-route: $(ECO_ROUTE_OUTPUT)

$(eval $(call stamp,$(BUILD)/stamps/eco_route.sha,\
  $(ECO_INPUT) $(PNR_SDC) $(PNR_RC_TCL) $(RCX_RULES) $(ROUTE_SCRIPTS)/eco.tcl $(ROUTE_SCRIPTS)/eco_common.tcl \
  $(ROUTE_SCRIPTS)/eco_split.tcl $(ROUTE_SCRIPTS)/extract.tcl $(PNR_COMMON),$(ECO_ROUTE_SETTINGS)))
$(BUILD)/stamps/eco_route.sha: $(ECO_INPUT)

$(eval $(call stamp,$(BUILD)/stamps/eco.sha,\
  $(ECO_SWAP_INPUT) $(PNR_SDC) $(PNR_RC_TCL) $(RCX_RULES) $(ROUTE_SCRIPTS)/eco.tcl $(ROUTE_SCRIPTS)/eco_common.tcl \
  $(ROUTE_SCRIPTS)/eco_swap.tcl $(ROUTE_SCRIPTS)/extract.tcl $(PNR_COMMON),$(ECO_SWAP_SETTINGS)))
$(BUILD)/stamps/eco.sha: $(ECO_SWAP_INPUT)

# eco_extract DATABASE, SPEF, LOG: extraction in a session of its own
define eco_extract
	@echo "eco: extraction of $(1), log $(BUILD)/logs/$(3).log"
	@rm -f $(2)
	@env EXTRACT_DB=$(1) EXTRACT_SPEF=$(2) $(ROUTE_OPENROAD) $(ROUTE_SCRIPTS)/extract.tcl \
	  > $(BUILD)/logs/$(3).log 2>&1 || { tail -20 $(BUILD)/logs/$(3).log; exit 1; }
endef

# Repair, legalise and reroute the routed block
# The script exits with 3 after a DRT-1231, having listed the pin, and is run again up to
# ECO_ROUTE_ATTEMPTS times. The list starts empty at each run of the stage, so that a list
# left by an earlier run cannot change the result. It stops non-zero on any other error or
# when the route leaves violations.
$(ECO_ROUTE_OUTPUT): $(BUILD)/stamps/eco_route.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $@ $(BUILD)/reports/5_2_eco_route_no_access.txt
	$(call eco_extract,$(ECO_INPUT),$(BUILD)/5_route.spef,5_2_eco_route_extract)
	@echo "eco: 5_2_eco_route on $(NUM_CORES) threads, log $(BUILD)/logs/5_2_eco_route.log"
	@for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	  /usr/bin/time -o $(BUILD)/logs/5_2_eco_route.time -f "eco: 5_2_eco_route took %e s, peak %M KB" \
	    env $(ECO_ROUTE_ENV) $(ROUTE_OPENROAD) $(ROUTE_SCRIPTS)/eco.tcl > $(BUILD)/logs/5_2_eco_route.log 2>&1; \
	  status=$$?; cat $(BUILD)/logs/5_2_eco_route.time; \
	  if [ $$status -ne 3 ]; then break; fi; \
	  cp $(BUILD)/logs/5_2_eco_route.log $(BUILD)/logs/5_2_eco_route_attempt$$attempt.log; \
	  echo "eco: attempt $$attempt stopped on a pin without access, running again"; \
	done; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/logs/5_2_eco_route.log; exit 1; fi
	@if grep -E '^\[ERROR' $(BUILD)/logs/5_2_eco_route.log; then \
	  mv -f $@ $@.failed; exit 1; fi
	@cat $(BUILD)/reports/5_2_eco_route.rpt

# Threshold swaps on the routed block (or the ECO's rerouted block)
# eco.tcl lists the swaps for setup, and eco_swap.tcl applies them to a fresh read of the
# block in a second session (5_2_eco_swap.log) and swaps the drivers of slow pins.
$(BUILD)/5_2_eco.odb: $(BUILD)/stamps/eco.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $@ $(BUILD)/reports/5_2_eco_swaps.txt
	$(call eco_extract,$(ECO_SWAP_INPUT),$(ECO_SWAP_SPEF),5_2_eco_extract)
	@echo "eco: 5_2_eco on $(NUM_CORES) threads, log $(BUILD)/logs/5_2_eco.log"
	@/usr/bin/time -o $(BUILD)/logs/5_2_eco.time -f "eco: 5_2_eco took %e s, peak %M KB" \
	  env $(ECO_SWAP_ENV) $(ROUTE_OPENROAD) $(ROUTE_SCRIPTS)/eco.tcl > $(BUILD)/logs/5_2_eco.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/5_2_eco.log; exit 1; }
	@cat $(BUILD)/logs/5_2_eco.time
	@echo "eco: threshold swaps applied in their own session, log $(BUILD)/logs/5_2_eco_swap.log"
	@env $(ECO_SWAP_ENV) $(ROUTE_OPENROAD) $(ROUTE_SCRIPTS)/eco_swap.tcl > $(BUILD)/logs/5_2_eco_swap.log 2>&1 || \
	  { tail -20 $(BUILD)/logs/5_2_eco_swap.log; exit 1; }
	@if grep -E '^\[ERROR' $(BUILD)/logs/5_2_eco.log $(BUILD)/logs/5_2_eco_swap.log; then \
	  mv -f $@ $@.failed; exit 1; fi
	@cat $(BUILD)/reports/5_2_eco.rpt

# Slew and capacitance on the released routes (5_3_slew)
# The last routing step of the ECO route stage takes every wire up again after its repair has
# judged them, and the threshold swaps change drivers after that (r25: a 110 um net left at
# 374.1 ps at SS after the route, 360.0 ps after the swaps). This stage judges every net on the
# extracted routes of the swapped block, and hold at every endpoint. With no pin over its slew or
# capacitance limit and no hold slack under zero at any corner it passes the block on unchanged.
# Otherwise it repairs hold to ECO_HOLD_MARGIN ps and the nets of those pins, reroutes only the
# nets whose pins changed, extracts the result and judges it again, for up to SLEW_ROUNDS rounds of
# repair. A pin still over a limit or a hold miss after the last round stops the stage (r26: 5 pins
# up to 499.8 ps and one hold endpoint at -2.8 ps at FF after the ECO route and swaps).
SLEW_INPUT := $(BUILD)/5_2_eco.odb
SLEW_OUTPUT := $(BUILD)/5_3_slew.odb
SLEW_ROUNDS ?= 2
# The repair holds every other net and buffers the nets over a limit wherever their wire is
# longer than ECO_SLEW_WIRE_UM um, and sizes them to ECO_SLEW_REPAIR_MARGIN percent inside the
# limits on the placement estimate, which reads a long net's slew low (r25: a net of 361 ps routed
# was under the limit on it).
ECO_SLEW_WIRE_UM ?= 40
ECO_SLEW_REPAIR_MARGIN ?= 30
# An input port's net over a limit gets this buffer beside the pin, since repair_design leaves it as it is
ECO_SLEW_PORT_BUFFER ?= BUFx12f_ASAP7_75t_L
SLEW_SETTINGS := $(ROUTE_COMMON) ECO_CORNERS=$(ECO_CORNERS) ECO_SLEW_WIRE_UM=$(ECO_SLEW_WIRE_UM) ECO_SLEW_PORT_BUFFER=$(ECO_SLEW_PORT_BUFFER) \
  ECO_SLEW_REPAIR_MARGIN=$(ECO_SLEW_REPAIR_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SLEW_ROUNDS=$(SLEW_ROUNDS) \
  ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) \
  ECO_TIE_PORTS='$(ECO_TIE_PORTS)' GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) DRT_END_ITERATION=$(DRT_END_ITERATION) \
  FILL_CELLS=$(FILL_CELLS)
SLEW_ENV := ECO_CORNERS='$(ECO_CORNERS)' ECO_SLEW_WIRE_UM=$(ECO_SLEW_WIRE_UM) ECO_SLEW_REPAIR_MARGIN=$(ECO_SLEW_REPAIR_MARGIN) \
  ECO_SLEW_PORT_BUFFER=$(ECO_SLEW_PORT_BUFFER) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
  ECO_UNROUTE=touched ECO_TIE_PORTS='$(ECO_TIE_PORTS)' ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) $(ECO_SE_SETTINGS) \
  ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MOVES=slew ECO_STAGE=5_3_slew ECO_SPEF=$(BUILD)/5_3_slew_input.spef

.PHONY: slew
slew: $(SLEW_OUTPUT)

$(eval $(call stamp,$(BUILD)/stamps/slew.sha,\
  $(SLEW_INPUT) $(PNR_SDC) $(PNR_RC_TCL) $(RCX_RULES) $(ROUTE_SCRIPTS)/eco.tcl $(ROUTE_SCRIPTS)/eco_slew.tcl $(ROUTE_SCRIPTS)/eco_common.tcl \
  $(ROUTE_SCRIPTS)/eco_split.tcl $(ROUTE_SCRIPTS)/extract.tcl $(PNR_COMMON),$(SLEW_SETTINGS)))
$(BUILD)/stamps/slew.sha: $(SLEW_INPUT)

# Each round extracts its input, judges it and, while rounds are left, repairs and reroutes it
# (exit 4). Exit 3 is a route stopped by DRT-1231, run again up to ECO_ROUTE_ATTEMPTS times with
# the pin's net unrouted; exit 0 is a block with no pin over a limit, which becomes the output.
$(SLEW_OUTPUT): $(BUILD)/stamps/slew.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $@ $(BUILD)/5_3_slew_round*.odb $(BUILD)/reports/5_3_slew_no_access.txt $(BUILD)/reports/5_3_slew*.rpt
	@input=$(SLEW_INPUT); \
	for round in $$(seq 1 $$(($(SLEW_ROUNDS) + 1))); do \
	  repair=$$([ $$round -le $(SLEW_ROUNDS) ] && echo 1 || echo 0); \
	  output=$(BUILD)/5_3_slew_round$$round.odb; \
	  echo "slew: round $$round extracts $$input, log $(BUILD)/logs/5_3_slew_extract$$round.log"; \
	  rm -f $(BUILD)/5_3_slew_input.spef; \
	  env EXTRACT_DB=$$input EXTRACT_SPEF=$(BUILD)/5_3_slew_input.spef $(ROUTE_OPENROAD) $(ROUTE_SCRIPTS)/extract.tcl \
	    > $(BUILD)/logs/5_3_slew_extract$$round.log 2>&1 || { tail -20 $(BUILD)/logs/5_3_slew_extract$$round.log; exit 1; }; \
	  for attempt in $$(seq 1 $(ECO_ROUTE_ATTEMPTS)); do \
	    log=$(BUILD)/logs/5_3_slew_round$$round.log; \
	    echo "slew: round $$round judges$$([ $$repair = 1 ] && echo ' and repairs'), log $$log"; \
	    /usr/bin/time -o $$log.time -f "slew: round $$round took %e s, peak %M KB" \
	      env $(SLEW_ENV) ECO_SLEW_REPAIR=$$repair ECO_INPUT=$$input ECO_OUTPUT=$$output \
	      ECO_SUMMARY=$(BUILD)/reports/5_3_slew_round$$round.rpt $(ROUTE_OPENROAD) $(ROUTE_SCRIPTS)/eco.tcl > $$log 2>&1; \
	    status=$$?; cat $$log.time; \
	    if [ $$status -ne 3 ]; then break; fi; \
	    cp $$log $(BUILD)/logs/5_3_slew_round$${round}_attempt$$attempt.log; \
	    echo "slew: attempt $$attempt stopped on a pin without access, running again"; \
	  done; \
	  if grep -E '^\[ERROR' $$log; then exit 1; fi; \
	  head -1 $(BUILD)/reports/5_3_slew_round$$round.rpt; \
	  if [ $$status -eq 0 ]; then cp $$output $@; echo "slew: $$output has no pin over a limit"; exit 0; fi; \
	  if [ $$status -ne 4 ]; then tail -20 $$log; exit 1; fi; \
	  input=$$output; \
	done; \
	echo "slew: no result"; exit 1
