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
