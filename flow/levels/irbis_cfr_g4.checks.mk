# irbis_cfr_g4 checks and views across the levels

BLOCK_FLOW ?= build/flow/cfr_stage
G4_FLAT_DIR := build/flat/irbis_cfr_g4
G4_FLAT_CORNERS := slow fast

# Run flat timing at corners $(3) into folder $(1) from the top netlist $(2); the call fails when
# a corner fails or cannot run
define G4_FLAT_RUN
mkdir -p $(1); failed=0; \
for corner in $(3); do \
  FLOW_CORNERS=$$corner FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(LAYOUT_DIR)/6_final.spef \
    FLAT_BLOCK_NETLIST=$(BLOCK_FLOW)/6_final.v FLAT_BLOCK_SPEF=$(BLOCK_FLOW)/6_final.spef \
    FLAT_REPORT=$(1)/flat.$$corner.rpt FLOW_RESULTS=$(1) FLOW_REPORTS=$(1) \
    $(PNR_RUN) scripts/g4_flat_timing.tcl > $(1)/flat.$$corner.log 2>&1 || failed=1; \
  grep -E '^(setup|hold|all registers|port registers|FAIL|PASS|Error)' $(1)/flat.$$corner.log \
    | sed "s/^/flat $$corner: /"; \
done; exit $$failed
endef

# Flat timing of the top over each copy's netlist and parasitics, at SS and FF
flat-timing:
	@$(call G4_FLAT_RUN,$(G4_FLAT_DIR),$(LAYOUT_DIR)/6_final.v,$(G4_FLAT_CORNERS))

# Fault test of the flat timing: a copy of the top netlist whose block u_lane1_stage2 takes clk
# straight from the pin, ahead of the tree. The target passes only when the skew limit fails.
G4_FLAT_BAD_DIR := $(G4_FLAT_DIR)/bad

flat-timing-bad:
	@mkdir -p $(G4_FLAT_BAD_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  head = text.index("cfr_stage u_lane1_stage2 ("); body = text.index(");", head); \
	  new = re.sub(r"\.clk\([^)]*\)", ".clk(clk)", text[head:body], count=1); \
	  assert new != text[head:body]; open(sys.argv[2], "w").write(text[:head] + new + text[body:])' \
	  $(LAYOUT_DIR)/6_final.v $(G4_FLAT_BAD_DIR)/6_final.v
	@if ( $(call G4_FLAT_RUN,$(G4_FLAT_BAD_DIR),$(G4_FLAT_BAD_DIR)/6_final.v,slow) ); then \
	  echo "flat-timing-bad: the block clocked ahead of the tree passed"; exit 1; \
	fi
	@grep -q '^FAIL: skew on clk' $(G4_FLAT_BAD_DIR)/flat.slow.rpt && \
	  echo "flat-timing-bad: the skew limit failed on the block clocked ahead of the tree, as it must"

.PHONY: flat-timing flat-timing-bad

# Spare cells of the top's own area, with the stage blocks left out like macros
g4-spare-report: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v
	BLOCK_LEF=$(BLOCK_LEF) python3 scripts/g4_spare_report.py $< --netlist $(LAYOUT_DIR)/6_final.v \
	  --settings $(FLOW_SETTINGS) 2>&1 | tee $(LAYOUT_REPORTS)/spare_report.txt

.PHONY: g4-spare-report
