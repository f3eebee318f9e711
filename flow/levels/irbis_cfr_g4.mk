# irbis_cfr_g4 level: the derivative's top with four hardened cfr_stage blocks

export FLOW_SETTINGS := flow/levels/irbis_cfr_g4.tcl

# The router's and the repairs' results depend on the thread count, so the level always runs on six
# threads, as its sign-off runs did
override THREADS := 6

# Views of the hardened block. BLOCK_VIEWS may name another folder with lef/ and lib/ laid out alike.
BLOCK_VIEWS ?= build/views/cfr_stage
export BLOCK_VIEWS
BLOCK_LEF = $(BLOCK_VIEWS)/lef/cfr_stage.lef
BLOCK_LIBS = $(foreach corner,slow typical fast,$(BLOCK_VIEWS)/lib/cfr_stage_$(corner).lib)

# Synthesis keeps the stages as instances of the block, timed by a model of the block's port
# budgets. The routed block's own views moved the top's netlist with every change inside the block,
# and its layout with it, while the budgets stay as long as the block's constraints do.
export SYNTH_BLOCKS := cfr_stage
BLOCK_NETLIST := build/synth/cfr_stage/cfr_stage.synth.v
BLOCK_BUDGET_SDC := constraints/cfr_stage.func.sdc
BUDGET_MODEL := $(SYNTH_DIR)/cfr_stage_budget.lib
export SYNTH_BLOCK_LIBS := $(BUDGET_MODEL)
SYNTH_EXTRA_INPUTS := $(BUDGET_MODEL)

# The block's own synthesis must not inherit the top's black boxes
$(BLOCK_NETLIST): FORCE
	$(MAKE) LEVEL=cfr_stage THREADS=$(THREADS) SYNTH_BLOCKS= SYNTH_BLOCK_LIBS= $@

$(SYNTH_DIR)/budget.inputs: $(BLOCK_NETLIST) FORCE
	$(call stamp_inputs,$(BLOCK_NETLIST) $(BLOCK_BUDGET_SDC) flow/cfr_stage/budget_model.tcl,$(PNR_VERSION))

$(BUDGET_MODEL): $(SYNTH_DIR)/budget.inputs
	FLOW_SETTINGS=flow/levels/cfr_stage.tcl FLOW_CORNERS=slow FLOW_RESULTS=$(SYNTH_DIR) FLOW_REPORTS=$(SYNTH_DIR) \
	  BLOCK_NETLIST=$(BLOCK_NETLIST) BLOCK_SDC=$(BLOCK_BUDGET_SDC) BUDGET_MODEL=$@ \
	  $(PNR_RUN) flow/cfr_stage/budget_model.tcl 2>&1 | tee $(SYNTH_DIR)/budget_model.log

# Stamp the block's views and the top's own helper scripts into every layout stage, so that a new
# abstract or timing view of the block, or a changed helper, lays the top out again
LEVEL_HELPERS := flow/irbis_cfr_g4/stitch.tcl flow/irbis_cfr_g4/scan_reorder.tcl
PNR_VERSION := $(PNR_VERSION) block views $(shell cat $(BLOCK_LEF) $(BLOCK_LIBS) $(LEVEL_HELPERS) 2>/dev/null | sha256sum | cut -c1-16)

# Stage scripts of the top: the block places, the supply down to the blocks, scan chains through
# them and a clock tree that balances to their clock pins
FLOORPLAN_SCRIPT := flow/irbis_cfr_g4/floorplan.tcl
POWER_SCRIPT := flow/irbis_cfr_g4/power.tcl
SPARES_SCRIPT := flow/irbis_cfr_g4/spares.tcl
PLACE_SCRIPT := flow/irbis_cfr_g4/place.tcl
CLOCK_SCRIPT := flow/irbis_cfr_g4/clock.tcl
FINISH_SCRIPT := flow/irbis_cfr_g4/finish.tcl
export ECO_LEVEL_TIMING := flow/irbis_cfr_g4/eco_timing.tcl

# Static drop at placement. Every copy draws the power that the block's own sign-off run measured,
# and the block's own drop in that run adds to the top's at the copy's supply pins. The levels share
# 2% per rail, of which the top's grid keeps 1%. BLOCK_SIGNOFF_FIGURES may give the power in mW and
# the block's drop on VDD and VSS in % instead of the report.
export BLOCK_SIGNOFF_REPORT ?= build/signoff/cfr_stage/report.json
BLOCK_SIGNOFF_READ = import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
  assert checks["power"]["status"] == checks["ir"]["status"] == "pass"; \
  drops = {item["name"]: item["text"].split()[0] for item in checks["ir"]["items"]}; \
  print(checks["power"]["figures"]["power_mw"]["value"], drops["drop/VDD"], drops["drop/VSS"])
ifndef BLOCK_SIGNOFF_FIGURES
BLOCK_SIGNOFF_FIGURES := $(shell python3 -c '$(BLOCK_SIGNOFF_READ)' $(BLOCK_SIGNOFF_REPORT) 2>/dev/null)
endif
export BLOCK_SIGNOFF_FIGURES
export DROP_LIMITS := 1.0 2.0

# Stamp the block's figures and the limits, so that new ones run the report again
$(FLOW_DIR)/3_place.drop.inputs: FORCE
	$(call stamp_inputs,$(FLOW_SETTINGS),$(BLOCK_SIGNOFF_FIGURES) $(DROP_LIMITS))

$(FLOW_REPORTS)/3_place.rpt: $(FLOW_DIR)/3_place.drop.inputs

# The final GDS merges the block's routed layout, so a newer one streams the top again
BLOCK_GDS := build/flow/cfr_stage/6_final.gds
$(FLOW_DIR)/6_final.gds: $(wildcard $(BLOCK_GDS))
include flow/levels/irbis_cfr_g4.checks.mk
include flow/levels/irbis_cfr_g4.assembled.mk
