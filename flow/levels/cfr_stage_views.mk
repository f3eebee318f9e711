# cfr_stage views for the top: abstract, and after routing the timing models, netlist, SPEF and GDS

BLOCK_VIEWS := build/views/$(LEVEL)
BLOCK_VIEWS_WORK := build/views_work/$(LEVEL)
BLOCK_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Abstract from any stage: the floorplan for a first one, the final layout later
ABSTRACT_FROM ?= 6_final

block-abstract: $(FLOW_DIR)/$(ABSTRACT_FROM).odb
	@mkdir -p $(BLOCK_VIEWS)/lef $(BLOCK_VIEWS_WORK)
	ABSTRACT_FROM=$(ABSTRACT_FROM) VIEWS_WORK=$(BLOCK_VIEWS_WORK) $(PNR_RUN) flow/cfr_stage/views_abstract.tcl \
	  2>&1 | tee $(BLOCK_VIEWS_WORK)/abstract.log
	python3 scripts/cfr_stage_abstract.py $(BLOCK_VIEWS_WORK)/occupied.lef $(FLOW_DIR)/$(ABSTRACT_FROM).def \
	  $(BLOCK_TECH_LEF) $(FLOW_SETTINGS) $(BLOCK_VIEWS)/lef/$(LEVEL).lef

.PHONY: block-abstract

# Views of the routed block: the final abstract, a Liberty model and the clock insertion at each
# corner, one corner a session, and a SPEF for each corner beside the final layout. The kit has one
# set of extraction rules, so the three SPEF files are the same extraction.
BLOCK_CORNERS := slow typical fast
BLOCK_VIEWS_ENV = VIEWS_DIR=$(BLOCK_VIEWS) VIEWS_WORK=$(BLOCK_VIEWS_WORK)

block-views: $(FLOW_DIR)/6_final.gds
	$(MAKE) block-abstract ABSTRACT_FROM=6_final
	@mkdir -p $(BLOCK_VIEWS)/lib $(BLOCK_VIEWS_WORK)
	sed '/^set_driving_cell /d' $(FLOW_SDC) > $(BLOCK_VIEWS_WORK)/$(LEVEL).func.model.sdc
	@if grep -q set_driving_cell $(BLOCK_VIEWS_WORK)/$(LEVEL).func.model.sdc; then \
	  echo "block-views: the model constraints still set a driving cell"; exit 1; fi
	for corner in $(BLOCK_CORNERS); do cp $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.$$corner.spef || exit 1; done
	for corner in $(BLOCK_CORNERS); do \
	  FLOW_CORNERS=$$corner VIEW_CORNER=$$corner $(BLOCK_VIEWS_ENV) $(PNR_RUN) flow/cfr_stage/views_model.tcl \
	    > $(BLOCK_VIEWS_WORK)/model.$$corner.log 2>&1 || { tail -20 $(BLOCK_VIEWS_WORK)/model.$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(BLOCK_CORNERS),$(BLOCK_VIEWS_WORK)/clock.$(corner).txt) | tee $(BLOCK_VIEWS)/clock_insertion.txt
	@echo "block-views: abstract, models and clock insertion in $(BLOCK_VIEWS)"

.PHONY: block-views
