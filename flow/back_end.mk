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
	$(call stamp_inputs,$< $(ECO_SPEF_FILES) $(FLOW_COMMON) $(ECO_SCRIPT) $(ECO_LEVEL_TIMING) $(ROUTE_SCRIPTS),$(PNR_VERSION))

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
	FLOW_CORNERS="slow typical fast" CHECK_LAYOUT=$(CLOCK_LAYOUT) $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(FLOW_REPORTS)/clock_report.log \
	  || { grep -q '^$(DESIGN).clock_report ' signoff/pending && echo "clock-report: a limit missed, open in signoff/pending as $(DESIGN).clock_report"; }

# Fault test of a top's clock report: a copy of the block's views whose registers take their clock
# 100 ps later. The target passes only when the skew limit fails at SS.
CLOCK_BAD_DIR = build/checks/$(LEVEL)/clock_bad

clock-report-bad: $(if $(filter $(FLOW_DIR)/6_final.odb,$(CLOCK_LAYOUT)),$(FLOW_DIR)/6_final.odb)
	@test -n "$(SYNTH_BLOCKS)" || { echo "clock-report-bad: level $(LEVEL) places no hardened block"; exit 1; }
	rm -rf $(CLOCK_BAD_DIR) && mkdir -p $(CLOCK_BAD_DIR)/views
	ln -s $(abspath $(BLOCK_VIEWS))/lef $(abspath $(BLOCK_VIEWS))/lib $(CLOCK_BAD_DIR)/views/
	awk '$$2 == "registers" { $$5 += 100; $$7 += 100; $$9 += 100 } { print }' $(BLOCK_VIEWS)/clock_insertion.txt \
	  > $(CLOCK_BAD_DIR)/views/clock_insertion.txt
	@if BLOCK_VIEWS=$(CLOCK_BAD_DIR)/views FLOW_CORNERS=slow CLOCK_REPORT=$(CLOCK_BAD_DIR)/clock_report.txt \
	    CHECK_LAYOUT=$(CLOCK_LAYOUT) $(PNR_RUN) scripts/clock_report.tcl > $(CLOCK_BAD_DIR)/clock_report.log 2>&1; then \
	  echo "clock-report-bad: the report passed the blocks clocked 100 ps late"; exit 1; \
	fi
	@grep -A1 '^  slow ' $(CLOCK_BAD_DIR)/clock_report.txt | grep '^  FAIL at slow' \
	  || { tail -5 $(CLOCK_BAD_DIR)/clock_report.log; echo "clock-report-bad: the report did not run through"; exit 1; }
	@head -5 $(CLOCK_BAD_DIR)/clock_report.txt
	@echo "clock-report-bad: the skew limit failed on the blocks clocked 100 ps late, as it must"

# Spare cells by type, their distance from every standard cell, and the metal revision tie cells of
# a level that holds the register file. A top measures its own cells, with its blocks left out.
SPARE_LEVEL_ARGS = --settings $(FLOW_SETTINGS) $(if $(BLOCK_LEF),--block-lef $(BLOCK_LEF)) \
  $(if $(filter %/cfr_regs.sv,$(RTL_FILES)),,--no-revision)

spare-report: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v
	python3 scripts/spare_report.py $< --netlist $(LAYOUT_DIR)/6_final.v $(SPARE_LEVEL_ARGS) 2>&1 | tee $(LAYOUT_REPORTS)/spare_report.txt

# Faulty copies of the final DEF, one without a group in the middle of the die, one without any
# spare cell, and one without the revision tie cells, or with a stray one at a level that has none.
# The target passes only when the report fails on each.
SPARE_BAD_FROM ?= $(FLOW_DIR)/6_final.def
SPARE_BAD_DIR = $(FLOW_DIR)/spare_bad
SPARE_BAD_GROUP.irbis_cfr := spare_4_2
SPARE_BAD_GROUP.cfr_stage := spare_2_0
SPARE_BAD_GROUP.irbis_cfr_g4 := spare_9_3
SPARE_BAD_REVISION = $(if $(filter --no-revision,$(SPARE_LEVEL_ARGS)),stray_revision,no_revision)
SPARE_BAD_AWK.no_revision = !(inside && /^ *- u_regs\.gen_revision/)
SPARE_BAD_AWK.stray_revision = { print } inside && !stray && sub(/- spare_[0-9_]+_tielo /, "- u_regs.gen_revision\\[0\\].u_low ") \
  { print; stray = 1 }

spare-report-bad: $(SPARE_BAD_FROM)
	@mkdir -p $(SPARE_BAD_DIR)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !(inside && /^ *- $(SPARE_BAD_GROUP.$(LEVEL))_/)' $< \
	  > $(SPARE_BAD_DIR)/no_group.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !(inside && /^ *- spare_/)' $< \
	  > $(SPARE_BAD_DIR)/no_spares.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } $(SPARE_BAD_AWK.$(SPARE_BAD_REVISION))' $< \
	  > $(SPARE_BAD_DIR)/$(SPARE_BAD_REVISION).def
	@for case in no_group no_spares $(SPARE_BAD_REVISION); do \
	  if python3 scripts/spare_report.py $(SPARE_BAD_DIR)/$$case.def $(SPARE_LEVEL_ARGS) > $(SPARE_BAD_DIR)/$$case.log 2>&1; then \
	    echo "spare-report-bad: the report passed $$case.def"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(SPARE_BAD_DIR)/$$case.log || { tail -5 $(SPARE_BAD_DIR)/$$case.log; \
	    echo "spare-report-bad: the report did not run through on $$case.def"; exit 1; }; \
	  grep '^FAIL' $(SPARE_BAD_DIR)/$$case.log | head -5; \
	  echo "spare-report-bad: the report failed on $$case.def, as it must"; \
	done

# Final timing in OpenROAD, the timer that sign-off runs, on the final DEF and on wires that
# OpenROAD extracts from it once, then in a session of its own for each mode and corner. A miss
# fails the target unless signoff/pending lists it under LEVEL.final_timing_MODE. A session that
# stops before its summary fails the target in any case.
OPENROAD ?= openroad
TIMING_RUN = $(OPENROAD) -no_splash -exit -threads $(THREADS)
TIMING_PENDING = grep -q '^$(DESIGN).final_timing_$(1) ' signoff/pending && \
  echo "timing-report: mode $(1) misses, open in signoff/pending as $(DESIGN).final_timing_$(1)"

define TIMING_SESSION
rm -f $(FLOW_REPORTS)/6_final.$(1).$(2).rpt
TIMING_STEP=time TIMING_MODE=$(1) TIMING_CORNER=$(2) $(TIMING_RUN) flow/timing_report.tcl 2>&1 \
  | tee $(FLOW_REPORTS)/6_final.$(1).$(2).log \
  || { test -s $(FLOW_REPORTS)/6_final.$(1).$(2).rpt && $(call TIMING_PENDING,$(1)); }
endef

$(FLOW_DIR)/6_final.rcx.spef: $(FLOW_DIR)/6_final.def
	TIMING_STEP=extract $(TIMING_RUN) flow/timing_report.tcl 2>&1 | tee $(FLOW_REPORTS)/6_final.rcx.log

timing-report: $(FLOW_DIR)/6_final.rcx.spef
	$(call TIMING_SESSION,func,slow)
	$(call TIMING_SESSION,func,fast)
	$(call TIMING_SESSION,shift,slow)
	$(call TIMING_SESSION,shift,fast)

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

.PHONY: cts grt route eco final back-end timing-report rule-report clock-report clock-report-bad spare-report
.PHONY: spare-report-bad worst-paths
