# irbis_cfr_g4 rule report on the assembled die

ASSEMBLED_DIR := build/checks/irbis_cfr_g4_assembled
ASSEMBLED_BLOCK ?= $(BLOCK_FLOW)/6_final.odb
ASSEMBLED_TOP ?= $(LAYOUT_DIR)/6_final.odb
ASSEMBLED_GDS ?= $(LAYOUT_DIR)/6_final.gds

# Run step $(1) of the check in folder $(2), which holds the block record
ASSEMBLED_RUN = FLOW_CORNERS=typical FLOW_RESULTS=$(2) FLOW_REPORTS=$(2) ASSEMBLED_STEP=$(1) \
  ASSEMBLED_RECORD=$(2)/cfr_stage.record $(PNR_RUN) scripts/g4_assembled_rules.tcl

# Record the block $(1) into folder $(2): its cells, pins, metal on the reserved layers and clock
# network in its own coordinates. The layouts are read as they stand and never rebuilt from here.
define ASSEMBLED_RECORD
@test -f $(1) || { echo "rule-report-assembled: no routed block at $(1)"; exit 1; }
@mkdir -p $(2) && rm -f $(2)/cfr_stage.record
ASSEMBLED_BLOCK=$(1) FLOW_SETTINGS=flow/levels/cfr_stage.tcl $(call ASSEMBLED_RUN,record,$(2)) \
  > $(2)/record.log 2>&1 || { tail -20 $(2)/record.log; exit 1; }
@grep '^recorded' $(2)/record.log
endef

# Check the merged GDS $(1) for metal on the reserved tracks that the check in folder $(2) wrote
ASSEMBLED_GDS_RUN = $(PYTHON_EXE) scripts/g4_assembled_rules_gds.py $(1) $(2)/reserved_tracks.txt \
  $(PLATFORM_DIR)/KLayout/asap7.lyt $(2)/gds_report.txt

# Check the top with every copy of the block in place, against the top's tracks and clocks, then
# the merged GDS against the same tracks. Both run, and the target fails when either fails.
rule-report-assembled:
	$(call ASSEMBLED_RECORD,$(ASSEMBLED_BLOCK),$(ASSEMBLED_DIR))
	@test -f $(ASSEMBLED_TOP) || { echo "rule-report-assembled: no routed top at $(ASSEMBLED_TOP)"; exit 1; }
	rm -f $(ASSEMBLED_DIR)/rule_report.txt $(ASSEMBLED_DIR)/reserved_tracks.txt $(ASSEMBLED_DIR)/gds_report.txt
	@status=0; \
	ASSEMBLED_TOP=$(ASSEMBLED_TOP) RULE_REPORT=$(ASSEMBLED_DIR)/rule_report.txt ASSEMBLED_TRACKS=$(ASSEMBLED_DIR)/reserved_tracks.txt \
	  $(call ASSEMBLED_RUN,check,$(ASSEMBLED_DIR)) 2>&1 | tee $(ASSEMBLED_DIR)/rule_report.log || status=1; \
	test -f $(ASSEMBLED_DIR)/reserved_tracks.txt && \
	  $(call ASSEMBLED_GDS_RUN,$(ASSEMBLED_GDS),$(ASSEMBLED_DIR)) 2>&1 | tee $(ASSEMBLED_DIR)/gds_report.log || status=1; \
	exit $$status

# Fault test on copies of both DEFs: the block's clk trunk with one M6 wire lowered to M4, copy
# u_lane1_stage2 one M6 track off the reserved phase, and a top cell against the west edge cell of
# u_lane0_stage1, half a row off the block's row. The target passes only when the check fails with
# the lowered wire in all four copies, the shifted copy's metal on reserved tracks, and padding
# broken on both sides of the block's edge, and when the GDS check fails on a copy of the merged
# GDS whose first block instance is moved one M6 track (0.064 um) in y.
ASSEMBLED_BAD := $(ASSEMBLED_DIR)/bad

rule-report-assembled-bad:
	@mkdir -p $(ASSEMBLED_BAD)
	rm -f $(ASSEMBLED_BAD)/cfr_stage.def $(ASSEMBLED_BAD)/irbis_cfr_g4.def $(ASSEMBLED_BAD)/irbis_cfr_g4.gds \
	  $(ASSEMBLED_BAD)/rule_report.txt $(ASSEMBLED_BAD)/reserved_tracks.txt $(ASSEMBLED_BAD)/gds_report.txt
	python3 scripts/g4_assembled_rules_faults.py block $(BLOCK_FLOW)/6_final.def $(ASSEMBLED_BAD)/cfr_stage.def \
	  --net clk --layer M4
	$(call ASSEMBLED_RECORD,$(ASSEMBLED_BAD)/cfr_stage.def,$(ASSEMBLED_BAD))
	python3 scripts/g4_assembled_rules_faults.py top $(ASSEMBLED_BAD)/cfr_stage.record $(LAYOUT_DIR)/6_final.def \
	  $(ASSEMBLED_BAD)/irbis_cfr_g4.def --shift-copy u_lane1_stage2 --shift-tracks 1 --layer M6 --crowd-copy u_lane0_stage1
	@if ASSEMBLED_TOP=$(ASSEMBLED_BAD)/irbis_cfr_g4.def RULE_REPORT=$(ASSEMBLED_BAD)/rule_report.txt \
	  ASSEMBLED_TRACKS=$(ASSEMBLED_BAD)/reserved_tracks.txt $(call ASSEMBLED_RUN,check,$(ASSEMBLED_BAD)) > $(ASSEMBLED_BAD)/rule_report.log 2>&1; then \
	  echo "rule-report-assembled-bad: the faulty die passed"; exit 1; \
	fi
	@test -f $(ASSEMBLED_BAD)/rule_report.txt || { tail -20 $(ASSEMBLED_BAD)/rule_report.log; \
	  echo "rule-report-assembled-bad: the check did not run to its report"; exit 1; }
	@sed -n '/^Clock trunks/,/^Padding/p;/source  /,$$p' $(ASSEMBLED_BAD)/rule_report.txt
	@awk '$$1 == "source" { table = 1; next } NF != 4 { table = 0 } \
	  table && $$1 ~ /^u_lane/ && $$2 > 0 { lowered++ } table && $$1 == "u_lane1_stage2" && $$4 > 0 { shifted = 1 } \
	  table && $$1 == "top" && $$3 > 0 { crowding = 1 } table && $$1 == "u_lane0_stage1" && $$3 > 0 { crowded = 1 } \
	  END { exit !(lowered == 4 && shifted && crowding && crowded) }' $(ASSEMBLED_BAD)/rule_report.txt || \
	  { echo "rule-report-assembled-bad: the faults were not all counted"; exit 1; }
	$(PYTHON_EXE) scripts/g4_assembled_rules_faults.py gds $(ASSEMBLED_GDS) $(ASSEMBLED_BAD)/irbis_cfr_g4.gds --shift 0.064
	@if $(call ASSEMBLED_GDS_RUN,$(ASSEMBLED_BAD)/irbis_cfr_g4.gds,$(ASSEMBLED_BAD)) > $(ASSEMBLED_BAD)/gds_report.log 2>&1; then \
	  echo "rule-report-assembled-bad: the merged GDS with a shifted copy passed"; exit 1; \
	fi
	@grep -q '^merged GDS: [1-9]' $(ASSEMBLED_BAD)/gds_report.txt || { tail -20 $(ASSEMBLED_BAD)/gds_report.log; \
	  echo "rule-report-assembled-bad: the GDS check did not run to its report"; exit 1; }
	@grep '^merged GDS' $(ASSEMBLED_BAD)/gds_report.txt
	@echo "rule-report-assembled-bad: the lowered trunk wire, the shifted copies and the crowded block edge failed, as they must"

.PHONY: rule-report-assembled rule-report-assembled-bad
