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
  grep -E '^(setup|hold|inside the copies|all registers|port registers|FAIL|PASS|Error)' $(1)/flat.$$corner.log \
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

# Hand-off views under the cell name irbis_cfr_g4, one timing model corner a session, with the
# check of their cell names and of the pin table against irbis_cfr's
G4_VIEWS := build/views/irbis_cfr_g4
G4_VIEWS_WORK := build/flow/irbis_cfr_g4/views_work
G4_VIEWS_ENV = VIEWS_DIR=$(G4_VIEWS) VIEWS_WORK=$(G4_VIEWS_WORK) FLOW_RESULTS=$(LAYOUT_DIR) FLOW_REPORTS=$(LAYOUT_REPORTS)

g4-views: $(LAYOUT_DIR)/6_final.gds
	rm -rf $(G4_VIEWS) $(G4_VIEWS_WORK)
	mkdir -p $(G4_VIEWS)/gds $(G4_VIEWS)/sdc $(G4_VIEWS_WORK)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.top_cell(); assert top.name == "irbis_cfr", top.name; top.name = sys.argv[3]; layout.write(sys.argv[2])' \
	  $(LAYOUT_DIR)/6_final.gds $(G4_VIEWS)/gds/irbis_cfr_g4.gds irbis_cfr_g4
	VIEW_STEP=layout FLOW_CORNERS=typical $(G4_VIEWS_ENV) $(PNR_RUN) flow/irbis_cfr_g4/views.tcl \
	  > $(G4_VIEWS_WORK)/layout.log 2>&1 || { tail -20 $(G4_VIEWS_WORK)/layout.log; exit 1; }
	sed '/^set_driving_cell /d' constraints/irbis_cfr_g4.func.sdc > $(G4_VIEWS_WORK)/model.sdc
	for corner in slow typical fast; do \
	  VIEW_STEP=model VIEW_CORNER=$$corner VIEW_SDC=$(G4_VIEWS_WORK)/model.sdc FLOW_CORNERS=$$corner $(G4_VIEWS_ENV) \
	    $(PNR_RUN) flow/irbis_cfr_g4/views.tcl > $(G4_VIEWS_WORK)/model.$$corner.log 2>&1 \
	    || { tail -20 $(G4_VIEWS_WORK)/model.$$corner.log; exit 1; }; \
	done
	cp constraints/irbis_cfr_g4.func.sdc constraints/irbis_cfr_g4.shift.sdc $(G4_VIEWS)/sdc/
	python3 scripts/g4_view_names.py $(G4_VIEWS) tests/cases/views_1.0/pins.txt | tee $(G4_VIEWS)/names.txt

# Fault test of the name and pin check: views whose abstract is named irbis_cfr and whose pin table
# has two east pins swapped. The target passes only when the check fails on both.
G4_VIEWS_BAD := $(G4_VIEWS_WORK)/bad

g4-views-bad:
	rm -rf $(G4_VIEWS_BAD) && mkdir -p $(G4_VIEWS_BAD)/lef
	for item in gds lib netlist spef; do ln -s $(abspath $(G4_VIEWS))/$$item $(G4_VIEWS_BAD)/$$item; done
	sed 's/^\(MACRO\|END\) irbis_cfr_g4$$/\1 irbis_cfr/' $(G4_VIEWS)/lef/irbis_cfr_g4.lef > $(G4_VIEWS_BAD)/lef/irbis_cfr_g4.lef
	python3 -c 'import sys; rows = open(sys.argv[1]).read().splitlines(); \
	  a = next(i for i, r in enumerate(rows) if r.split()[0] == "dpd_data[0]"); \
	  b = next(i for i, r in enumerate(rows) if r.split()[0] == "dpd_data[1]"); \
	  ra, rb = rows[a].split(), rows[b].split(); ra[0], rb[0] = rb[0], ra[0]; \
	  rows[a], rows[b] = " ".join(ra), " ".join(rb); open(sys.argv[2], "w").write("\n".join(rows) + "\n")' \
	  $(G4_VIEWS)/pins.txt $(G4_VIEWS_BAD)/pins.txt
	@if python3 scripts/g4_view_names.py $(G4_VIEWS_BAD) tests/cases/views_1.0/pins.txt > $(G4_VIEWS_BAD)/names.txt; then \
	  cat $(G4_VIEWS_BAD)/names.txt; echo "g4-views-bad: the check passed views with a wrong name and pin order"; exit 1; \
	fi
	@grep '^FAIL' $(G4_VIEWS_BAD)/names.txt
	@grep -q '^FAIL LEF' $(G4_VIEWS_BAD)/names.txt && grep -q '^FAIL east edge' $(G4_VIEWS_BAD)/names.txt && \
	  echo "g4-views-bad: the check failed on the wrong abstract name and on the swapped pins, as it must"

.PHONY: g4-views g4-views-bad

# Spare cells of the top's own area, with the stage blocks left out like macros
g4-spare-report: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v
	BLOCK_LEF=$(BLOCK_LEF) python3 scripts/g4_spare_report.py $< --netlist $(LAYOUT_DIR)/6_final.v \
	  --settings $(FLOW_SETTINGS) 2>&1 | tee $(LAYOUT_REPORTS)/spare_report.txt

.PHONY: g4-spare-report

# Distance from each copy's pins to the top's cells at their far end, by bus, against the 150 um
# that the block's port budgets assume. A report only: the budgets themselves are timed.
block-wires: $(LAYOUT_DIR)/6_final.odb
	LAYOUT_DB=$< $(PNR_RUN) scripts/g4_block_wires.tcl 2>&1 | tee $(LAYOUT_REPORTS)/block_wires.rpt

.PHONY: block-wires
