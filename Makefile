# irbis_cfr build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# A stage that fails leaves no database behind for the next one to take
.DELETE_ON_ERROR:

# Level to build: irbis_cfr, or the derivative's block cfr_stage and its top irbis_cfr_g4. Build
# folders, runs and views are keyed on the level's name.
LEVEL ?= irbis_cfr
DESIGN := $(LEVEL)
DESIGN_JSON := $(if $(filter irbis_cfr,$(LEVEL)),design.json,designs/$(LEVEL).json)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

DESIGN_FIELD = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL_FILES := $(call DESIGN_FIELD,d["files"])
RTL_INCLUDES := $(call DESIGN_FIELD,d["inc"])

# Module at the level's top; the derivative's top keeps the module name irbis_cfr
export FLOW_TOP := $(call DESIGN_FIELD,[d["top"]])
export FLOW_LEVEL := $(LEVEL)

SYNTH_DIR := $(if $(filter irbis_cfr,$(LEVEL)),build/synth,build/synth/$(LEVEL))
FLOW_DIR := build/flow/$(DESIGN)
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
export FLOW_SDC := constraints/$(DESIGN).func.sdc
export FLOW_RESULTS := $(FLOW_DIR)
export FLOW_REPORTS := $(FLOW_DIR)/reports

# Layout that the project's checks and the hand-off views read
LAYOUT_DIR ?= $(FLOW_DIR)
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports

include tools/tools.mk
include tools/bench.mk

# Stamp a stage's inputs by content. The stamp file changes only when they do, so a stage reruns
# when a script, a constraint or the previous stage changes, and not when a file is merely touched.
define stamp_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Stage scripts and settings, which a level's own make include may replace
export FLOW_SETTINGS := flow/settings.tcl
FLOORPLAN_SCRIPT := flow/floorplan.tcl
SCAN_SCRIPT := flow/scan.tcl
POWER_SCRIPT := flow/power.tcl
SPARES_SCRIPT := flow/spares.tcl
PLACE_SCRIPT := flow/place.tcl
CLOCK_SCRIPT := flow/clock.tcl
ROUTE_SCRIPT := flow/route.tcl
ECO_SCRIPT := flow/eco.tcl
FINISH_SCRIPT := flow/finish.tcl
-include flow/levels/$(LEVEL).mk

FLOW_COMMON := $(FLOW_SETTINGS) flow/setup.tcl $(FLOW_SDC)

# Synthesis
$(SYNTH_DIR)/synth.inputs: $(SYNTH_EXTRA_INPUTS) FORCE
	$(call stamp_inputs,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SYNTH_LEVEL_SCRIPT) $(FLOW_SDC) $(SYNTH_EXTRA_INPUTS),$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	$(SYNTH_RUN) $(SYNTH_DIR) $(THREADS) "$(RTL_FILES)" "$(RTL_INCLUDES)" 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan: outline, macros, pins and taps. The pin order file that the level's settings name is
# an input too.
PIN_ORDER_FILE := $(shell sed -n 's/^set pin_order_file //p' $(FLOW_SETTINGS))
$(FLOW_DIR)/2_1_floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call stamp_inputs,$(SYNTH_NETLIST) $(FLOW_COMMON) $(FLOORPLAN_SCRIPT) $(PIN_ORDER_FILE),$(PNR_VERSION))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.inputs
	@mkdir -p $(FLOW_REPORTS)
	$(PNR_RUN) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(FLOW_REPORTS)/2_1_floorplan.log

# Scan flops
$(FLOW_DIR)/2_2_scan.inputs: $(FLOW_DIR)/2_1_floorplan.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) $(SCAN_SCRIPT),$(PNR_VERSION))

$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_2_scan.inputs
	$(PNR_RUN) $(SCAN_SCRIPT) 2>&1 | tee $(FLOW_REPORTS)/2_2_scan.log

# Power grid
$(FLOW_DIR)/2_3_pdn.inputs: $(FLOW_DIR)/2_2_scan.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) $(POWER_SCRIPT),$(PNR_VERSION))

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_3_pdn.inputs
	$(PNR_RUN) $(POWER_SCRIPT) 2>&1 | tee $(FLOW_REPORTS)/2_3_pdn.log

# Manufacturability rules
$(FLOW_DIR)/2_4_rules.inputs: $(FLOW_DIR)/2_3_pdn.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) flow/rules.tcl flow/padding.tcl,$(PNR_VERSION))

$(FLOW_DIR)/2_4_rules.odb: $(FLOW_DIR)/2_4_rules.inputs
	$(PNR_RUN) flow/rules.tcl 2>&1 | tee $(FLOW_REPORTS)/2_4_rules.log

# Spare cells, fixed ahead of placement
$(FLOW_DIR)/2_5_spares.inputs: $(FLOW_DIR)/2_4_rules.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) $(SPARES_SCRIPT) flow/padding.tcl,$(PNR_VERSION))

$(FLOW_DIR)/2_5_spares.odb: $(FLOW_DIR)/2_5_spares.inputs
	$(PNR_RUN) $(SPARES_SCRIPT) 2>&1 | tee $(FLOW_REPORTS)/2_5_spares.log

# Placement with scan stitching
$(FLOW_DIR)/3_place.inputs: $(FLOW_DIR)/2_5_spares.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) $(PLACE_SCRIPT) flow/padding.tcl flow/stitch.tcl,$(PNR_VERSION))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.inputs
	$(PNR_RUN) $(PLACE_SCRIPT) 2>&1 | tee $(FLOW_REPORTS)/3_place.log

$(FLOW_DIR)/3_place.report.inputs: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) flow/report.tcl scripts/utilization.tcl,$(PNR_VERSION))

$(FLOW_REPORTS)/3_place.rpt: $(FLOW_DIR)/3_place.report.inputs
	$(PNR_RUN) flow/report.tcl 2>&1 | tee $(FLOW_REPORTS)/3_place_report.log

# Flow targets
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/2_5_spares.odb
place: $(FLOW_REPORTS)/3_place.rpt

CHECK_LAYOUT ?= $(FLOW_DIR)/3_place.odb
check-floorplan: $(if $(filter $(FLOW_DIR)/3_place.odb,$(CHECK_LAYOUT)),$(FLOW_DIR)/3_place.odb)
	@mkdir -p $(FLOW_REPORTS)
	DESIGN_JSON=$(DESIGN_JSON) CHECK_LAYOUT=$(CHECK_LAYOUT) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_REPORTS)/check_floorplan.log

# Faulty copy of the placed DEF: the first SRAM taken out with its connections, the die one row
# pitch higher and a mirrored block copy placed as drawn, which turns its pins from the channel.
# The target passes only when the check fails on each of them.
CHECK_BAD_FROM ?= $(FLOW_DIR)/3_place.def
CHECK_BAD_DIR = build/checks/$(LEVEL)/floorplan_bad

check-floorplan-bad:
	@mkdir -p $(CHECK_BAD_DIR)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && sram == "" && $$3 ~ /^fakeram/ { sram = "( " $$2 " "; next } \
	  inside && $$2 == "u_lane1_stage1" { sub(/ FS ;$$/, " N ;") } \
	  /^DIEAREA/ { $$8 += 270 } \
	  sram != "" { while ((at = index($$0, sram)) > 0) { rest = substr($$0, at); \
	    $$0 = substr($$0, 1, at - 1) substr(rest, index(rest, ")") + 1) } } { print }' \
	  $(CHECK_BAD_FROM) > $(CHECK_BAD_DIR)/3_place.def
	@if DESIGN_JSON=$(DESIGN_JSON) CHECK_LAYOUT=$(CHECK_BAD_DIR)/3_place.def $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(CHECK_BAD_DIR)/check_floorplan.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed the faulty floorplan"; exit 1; \
	fi
	@for item in 'die' 'SRAMs' $(if $(filter irbis_cfr_g4,$(LEVEL)),'4 cfr_stage blocks' '[0-9]* of [0-9]* block pins'); do \
	  grep "^FAIL  $$item" $(CHECK_BAD_DIR)/check_floorplan.log \
	    || { echo "check-floorplan-bad: no failure of the $$item check"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed on the faulty floorplan, as it must"

# Project checks on the final layout
PYTHON_EXE ?= python3

# A level with hardened blocks is counted over all levels by slvt-share-levels, not by its own netlist
slvt-share: $(if $(SYNTH_BLOCKS),,$(LAYOUT_DIR)/6_final.v)
	$(if $(SYNTH_BLOCKS),@echo "slvt-share: the share over all levels decides",python3 scripts/slvt_share.py $< 2>&1 | tee $(LAYOUT_REPORTS)/slvt_share.rpt)

# A top draws the routed layout of each block that it places in every copy
PICTURE_BLOCKS = $(foreach block,$(SYNTH_BLOCKS),build/flow/$(block)/6_final.def)

layout-picture: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(PICTURE_BLOCKS)
	$(PYTHON_EXE) scripts/layout_picture.py $< $(LAYOUT_REPORTS)/$(DESIGN)_layout.png --netlist $(LAYOUT_DIR)/6_final.v \
	  --top $(FLOW_TOP) $(addprefix --block-def ,$(PICTURE_BLOCKS))

# Cells per unit of the synthesized netlist
unit-sizes: $(SYNTH_NETLIST)
	python3 scripts/unit_sizes.py $< 2>&1 | tee $(SYNTH_DIR)/$(DESIGN).units.rpt

# Sign-off: the layout from the RTL, the project's own checks on it, then the sign-off command.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, and --release applies the release bars.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS = check-floorplan views slvt-share layout-picture spare-report bench unit-tests scan-shift reset-check \
  equiv-synth equiv-final

ifeq ($(LEVEL),irbis_cfr)
signoff:
	$(MAKE) back-end THREADS=$(THREADS)
	$(MAKE) $(SIGNOFF_CHECKS) THREADS=$(THREADS)
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
else
signoff: signoff-$(LEVEL)
endif

# Sign-off of the derivative: the block's layout, views, own checks and whole run, then the top's
# on the block's views, with the checks across the levels
BLOCK_SIGNOFF_CHECKS = check-floorplan spare-report slvt-share equiv-synth equiv-final
TOP_SIGNOFF_CHECKS = place check-floorplan spare-report slvt-share flat-timing rule-report-assembled block-wires \
  equiv-synth equiv-final scan-shift reset-check g4-views

signoff-cfr_stage:
	$(MAKE) back-end block-views $(BLOCK_SIGNOFF_CHECKS) LEVEL=cfr_stage THREADS=$(THREADS)
	signoff run signoff/cfr_stage.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The top's own checks all run, and the whole sign-off after them, even where a check misses; the
# target then fails on the first that missed, as signoff/pending lists them
signoff-irbis_cfr_g4: signoff-cfr_stage
	$(MAKE) back-end LEVEL=irbis_cfr_g4 THREADS=$(THREADS)
	$(MAKE) -k $(TOP_SIGNOFF_CHECKS) LEVEL=irbis_cfr_g4 THREADS=$(THREADS); checks=$$?; \
	signoff run signoff/irbis_cfr_g4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) && \
	  { test $$checks -eq 0 || { echo "signoff: a check of the top's own missed, see above"; exit 1; }; }

FORCE:

.PHONY: synth floorplan place check-floorplan check-floorplan-bad slvt-share layout-picture unit-sizes signoff signoff-cfr_stage signoff-irbis_cfr_g4 FORCE
include flow/back_end.mk
include flow/views.mk
include ci.mk
include releases.mk
include tools/verify.mk
include tools/equiv_release.mk
include tools/unit.mk
