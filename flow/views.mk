# irbis_cfr hand-off views

VIEWS_DIR := build/views
VIEWS_WORK := build/views_work
VIEW_CORNERS := slow typical fast
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) FLOW_RESULTS=$(LAYOUT_DIR) FLOW_REPORTS=$(LAYOUT_REPORTS)

# Shell function that runs one step and adds its time to the step list
VIEW_STEP = step() { \
	  start=$$(date +%s.%N); eval "$$2"; status=$$?; \
	  awk -v name="$$1" -v start=$$start -v end=$$(date +%s.%N) -v status=$$status \
	    'BEGIN { printf "views: %-30s %7.1f s%s\n", name, end - start, status ? "  FAILED" : "" }' \
	    | tee -a $(VIEWS_WORK)/times.txt; \
	  return $$status; \
	}

# Every view from the routed database into one folder, emptied first so that no older view stays
views: $(LAYOUT_DIR)/6_final.gds rule-report
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR)/gds $(VIEWS_DIR)/reports $(VIEWS_DIR)/sdc $(VIEWS_WORK)
	@$(VIEW_STEP); step "GDS" "cp $(LAYOUT_DIR)/6_final.gds $(VIEWS_DIR)/gds/$(DESIGN).gds"
	@$(VIEW_STEP); step "netlists, SPEF, abstract, pins" \
	  "FLOW_CORNERS=typical $(VIEWS_ENV) $(PNR_RUN) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1"
	@$(VIEW_STEP); step "abstract" "python3 scripts/abstract_lef.py $(VIEWS_WORK)/occupied.lef \
	  $(LAYOUT_DIR)/6_final.def $(TECH_LEF) flow/settings.tcl $(VIEWS_DIR)/lef/$(DESIGN).lef"
	@$(VIEW_STEP); step "reserved track check" "python3 scripts/check_abstract.py $(VIEWS_DIR)/lef/$(DESIGN).lef \
	  $(LAYOUT_DIR)/6_final.def $(TECH_LEF) flow/settings.tcl | tee $(VIEWS_DIR)/reports/track_check.txt"
	@$(VIEW_STEP); step "model wrapper" "python3 scripts/timing_model_check.py wrapper \
	  $(VIEWS_DIR)/netlist/$(DESIGN).v $(VIEWS_WORK)/model_wrapper.v"

	@# Measure the clock tree, write the constraints and then the models, one corner and mode a session
	@$(VIEW_STEP); for corner in $(VIEW_CORNERS); do \
	  step "clock tree $$corner" "FLOW_CORNERS=$$corner VIEW_CORNER=$$corner $(VIEWS_ENV) \
	    $(PNR_RUN) flow/views_clock.tcl > $(VIEWS_WORK)/clock.$$corner.log 2>&1" || exit 1; \
	  for mode in func shift; do \
	    step "SDC $$mode $$corner" "python3 scripts/standalone_sdc.py constraints/$(DESIGN).$$mode.sdc \
	      $(VIEWS_WORK)/clock.$$corner.txt $$corner $(LAYOUT_DIR)/6_final.odb \
	      $(VIEWS_DIR)/sdc/$(DESIGN).$$mode.$$corner.sdc" || exit 1; \
	  done; \
	  for mode in func shift; do \
	    step "model SDC $$mode $$corner" "python3 scripts/standalone_sdc.py constraints/$(DESIGN).$$mode.sdc \
	      $(VIEWS_WORK)/clock.$$corner.txt $$corner $(LAYOUT_DIR)/6_final.odb \
	      $(VIEWS_WORK)/$(DESIGN).$$mode.$$corner.model.sdc --no-driving-cell" || exit 1; \
	    step "timing model $$mode $$corner" "FLOW_CORNERS=$$corner VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	      $(VIEWS_ENV) $(PNR_RUN) flow/views_model.tcl > $(VIEWS_WORK)/model.$$mode.$$corner.log 2>&1" || exit 1; \
	    step "model in place $$mode $$corner" "VIEW_CORNER=$$corner VIEW_MODE=$$mode $(VIEWS_ENV) \
	      $(PNR_RUN) flow/views_model_check.tcl > $(VIEWS_WORK)/model_check.$$mode.$$corner.log 2>&1" || exit 1; \
	  done; \
	done

	@$(VIEW_STEP); step "abstract in a trial top" "($(VIEWS_ENV) $(PNR_RUN) flow/views_top_trial.tcl \
	  > $(VIEWS_WORK)/top_trial.log 2>&1; status=\$$?; grep '^top trial\|ERROR' $(VIEWS_WORK)/top_trial.log \
	  | tee $(VIEWS_DIR)/reports/top_trial.txt; exit \$$status)"
	@$(VIEW_STEP); step "func model against block" "python3 scripts/timing_model_check.py compare func $(VIEWS_WORK) \
	  $(VIEWS_DIR)/reports/timing_model_check.txt $(VIEW_CORNERS)"
	@$(VIEW_STEP); step "shift model against block" "python3 scripts/timing_model_check.py compare shift $(VIEWS_WORK) \
	  $(VIEWS_DIR)/reports/timing_model_check.shift.txt $(VIEW_CORNERS)"
	@$(VIEW_STEP); step "clock insertion table" "awk -f scripts/clock_table.awk \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/clock.$(corner).txt) > $(VIEWS_DIR)/clock_insertion.txt"
	@$(VIEW_STEP); step "scan chains" "python3 scripts/scan_table.py $(VIEWS_DIR)/netlist/$(DESIGN).v \
	  $(VIEWS_DIR)/scan_chains.txt"
	@$(VIEW_STEP); step "rule report" "cp $(LAYOUT_REPORTS)/rule_report.txt $(VIEWS_DIR)/reports/rule_report.txt"
	@$(VIEW_STEP); step "release compare" "$(RELEASE_COMPARE) $(RELEASE_REFERENCE) $(VIEWS_DIR) \
	  | tee $(VIEWS_DIR)/reports/release_compare.txt"
	@$(VIEW_STEP); step "manifest" "python3 scripts/views_manifest.py $(VIEWS_DIR) $(LAYOUT_DIR)/6_final.odb \
	  $(LAYOUT_DIR)/6_final.inputs"
	@echo "views: every view written to $(VIEWS_DIR)"

# Abstract, reserved tracks and pin table against those of an earlier release. Both abstracts are
# checked on the tracks of this build's DEF. RELEASE_VIEWS may name another views folder.
RELEASE_REFERENCE ?= tests/cases/views_1.0
RELEASE_VIEWS ?= $(VIEWS_DIR)
RELEASE_COMPARE = python3 scripts/compare_releases.py --def $(LAYOUT_DIR)/6_final.def --tech-lef $(TECH_LEF) \
	--settings flow/settings.tcl

release-compare:
	$(RELEASE_COMPARE) $(RELEASE_REFERENCE) $(RELEASE_VIEWS)

# Fault test of the compare: a copy of the views with one pin moved by a track, which must fail
MOVED_PIN_DIR := $(VIEWS_WORK)/moved_pin

release-compare-bad:
	python3 tests/cases/views_1.0/move_pin.py $(VIEWS_DIR) $(MOVED_PIN_DIR) $(TECH_LEF) --pin 'dpd_data[0]'
	@$(RELEASE_COMPARE) $(RELEASE_REFERENCE) $(MOVED_PIN_DIR) > $(MOVED_PIN_DIR)/compare.txt; status=$$?; \
	cat $(MOVED_PIN_DIR)/compare.txt; \
	if [ $$status = 1 ] && grep -qF 'pin dpd_data[0] M4' $(MOVED_PIN_DIR)/compare.txt; then \
	  echo "release-compare-bad: the moved pin was found"; \
	else \
	  echo "release-compare-bad: expected the compare to fail on the moved pin, got exit $$status"; exit 1; \
	fi

.PHONY: views release-compare release-compare-bad
