# irbis_cfr back end: clock tree, routing, ECO and finishing

KLAYOUT ?= klayout
KLAYOUT_VERSION := $(shell $(KLAYOUT) -v 2>&1 | head -1)
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Clock tree
$(FLOW_DIR)/4_cts.inputs: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) $(CLOCK_SCRIPT) flow/clock_nets.tcl flow/stitch.tcl flow/scan_reorder.tcl flow/padding.tcl $(LAYOUT_HOOKS),$(PNR_VERSION))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.inputs
	@mkdir -p $(FLOW_REPORTS)
	$(PNR_RUN) $(CLOCK_SCRIPT) 2>&1 | tee $(FLOW_REPORTS)/4_cts.log

# Global route and repair
ROUTE_SCRIPTS := $(ROUTE_SCRIPT) flow/clock_nets.tcl flow/extraction.tcl flow/padding.tcl $(LAYOUT_HOOKS)

$(FLOW_DIR)/5_1_grt.inputs: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) $(ROUTE_SCRIPTS),$(PNR_VERSION))

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.inputs
	ROUTE_STEP=global $(PNR_RUN) $(ROUTE_SCRIPT) 2>&1 | tee $(FLOW_REPORTS)/5_1_grt.log

# Detailed route and antennas
$(FLOW_DIR)/5_2_route.inputs: $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) $(ROUTE_SCRIPTS),$(PNR_VERSION))

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.inputs
	ROUTE_STEP=detailed $(PNR_RUN) $(ROUTE_SCRIPT) 2>&1 | tee $(FLOW_REPORTS)/5_2_route.log

# ECO on the routed database. It passes the database on unchanged when nothing is left to mend.
# ECO_SPEF_DIR may name a folder with sign-off's slow.spef and fast.spef.
ECO_SPEF_FILES := $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/slow.spef $(ECO_SPEF_DIR)/fast.spef))

$(FLOW_DIR)/6_1_eco.inputs: $(FLOW_DIR)/5_2_route.odb FORCE
	$(call stamp_inputs,$< $(ECO_SPEF_FILES) $(FLOW_COMMON) $(ECO_SCRIPT) $(ROUTE_SCRIPTS),$(PNR_VERSION))

$(FLOW_DIR)/6_1_eco.odb: $(FLOW_DIR)/6_1_eco.inputs
	$(PNR_RUN) $(ECO_SCRIPT) 2>&1 | tee $(FLOW_REPORTS)/6_1_eco.log

# Fill, final database, DEF, netlist and the merged GDS
$(FLOW_DIR)/6_final.inputs: $(FLOW_DIR)/6_1_eco.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) $(FINISH_SCRIPT) flow/extraction.tcl flow/clock_nets.tcl flow/def_to_gds.py,$(PNR_VERSION) $(KLAYOUT_VERSION))

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.inputs
	FINISH_FROM=6_1_eco KLAYOUT=$(KLAYOUT) $(PNR_RUN) $(FINISH_SCRIPT) 2>&1 | tee $(FLOW_REPORTS)/6_final.log

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.gds ;

# Rule and clock reports, run afresh on every call. RULE_LAYOUT may name another database or DEF,
# and CLOCK_LAYOUT another database.
RULE_LAYOUT ?= $(FLOW_DIR)/6_final.odb
rule-report: $(if $(filter $(FLOW_DIR)/6_final.odb,$(RULE_LAYOUT)),$(FLOW_DIR)/6_final.odb)
	CHECK_LAYOUT=$(RULE_LAYOUT) $(PNR_RUN) scripts/rule_report.tcl 2>&1 | tee $(FLOW_REPORTS)/rule_report.log

CLOCK_LAYOUT ?= $(FLOW_DIR)/6_final.odb
clock-report: $(if $(filter $(FLOW_DIR)/6_final.odb,$(CLOCK_LAYOUT)),$(FLOW_DIR)/6_final.odb)
	FLOW_CORNERS="slow typical fast" CHECK_LAYOUT=$(CLOCK_LAYOUT) $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(FLOW_REPORTS)/clock_report.log

# Spare cells by type, their distance from every standard cell, and the metal revision tie cells
spare-report: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v
	python3 scripts/spare_report.py $< --netlist $(LAYOUT_DIR)/6_final.v 2>&1 | tee $(LAYOUT_REPORTS)/spare_report.txt

# Faulty copies of the final DEF, one without group spare_4_2 in the middle of the die and one
# without any spare cell. The target passes only when the report fails on both.
SPARE_BAD_DIR = $(FLOW_DIR)/spare_bad

spare-report-bad: $(FLOW_DIR)/6_final.def
	@mkdir -p $(SPARE_BAD_DIR)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !(inside && /^ *- spare_4_2_/)' $< \
	  > $(SPARE_BAD_DIR)/no_group.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !(inside && /^ *- spare_/)' $< \
	  > $(SPARE_BAD_DIR)/no_spares.def
	@for case in no_group no_spares; do \
	  if python3 scripts/spare_report.py $(SPARE_BAD_DIR)/$$case.def > $(SPARE_BAD_DIR)/$$case.log 2>&1; then \
	    echo "spare-report-bad: the report passed $$case.def"; exit 1; \
	  fi; \
	  grep '^FAIL' $(SPARE_BAD_DIR)/$$case.log | head -5; \
	  echo "spare-report-bad: the report failed on $$case.def, as it must"; \
	done

# Final timing in each mode, one session a mode
timing-report: $(FLOW_DIR)/6_final.odb
	TIMING_MODE=func $(PNR_RUN) flow/timing_report.tcl 2>&1 | tee $(FLOW_REPORTS)/6_final.func.log
	TIMING_MODE=shift $(PNR_RUN) flow/timing_report.tcl 2>&1 | tee $(FLOW_REPORTS)/6_final.shift.log

# Twenty worst setup and hold endpoints, one corner a session, in mode TIMING_MODE (func by
# default). PATHS_SPEF_DIR may name a folder with sign-off's SS.spef and FF.spef, and PATHS_FROM
# input ports from which alone the paths count, as in PATHS_FROM=scan_en TIMING_MODE=shift.
TIMING_MODE ?= func
PATHS_ENV = TIMING_MODE=$(TIMING_MODE) PATHS_FROM=$(PATHS_FROM)

worst-paths: $(FLOW_DIR)/6_final.odb
	$(PATHS_ENV) FLOW_CORNERS=slow $(if $(PATHS_SPEF_DIR),PATHS_SPEF=$(PATHS_SPEF_DIR)/SS.spef) $(PNR_RUN) \
	  scripts/worst_paths.tcl 2>&1 | tee $(FLOW_REPORTS)/worst_paths.slow.log
	$(PATHS_ENV) FLOW_CORNERS=fast $(if $(PATHS_SPEF_DIR),PATHS_SPEF=$(PATHS_SPEF_DIR)/FF.spef) $(PNR_RUN) \
	  scripts/worst_paths.tcl 2>&1 | tee $(FLOW_REPORTS)/worst_paths.fast.log

# Back-end targets
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/6_1_eco.odb
final: $(FLOW_DIR)/6_final.gds
back-end: final timing-report rule-report clock-report spare-report

.PHONY: cts grt route eco final back-end timing-report rule-report clock-report spare-report spare-report-bad worst-paths
