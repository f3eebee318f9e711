# irbis_cfr metal-only ECO

# ECO_FROM is the flow folder of the release whose 6_final.odb the ECO starts from, and ECO_CASE
# the folder with the change list and the RTL patches. Results go to build/metal_eco.
ECO_FROM ?= build/releases/1.2/build/flow/$(DESIGN)
ECO_CASE ?= eco/zero_threshold
ECO_DIR := build/metal_eco
ECO_REPORTS := $(ECO_DIR)/reports
ECO_CHANGES := $(ECO_CASE)/changes.txt
ECO_PATCHES := $(sort $(wildcard $(ECO_CASE)/*.patch))
ECO_STAGE_ENV = FLOW_RESULTS=$(ECO_DIR) FLOW_REPORTS=$(ECO_REPORTS)

# Reconnect and reroute on the release's final database. Every other net is held while the
# router runs, as FIXED wire or as a special net, and the stage fails if any of their wires
# changed. ECO_HOLD=none routes without the hold, which lets that check be seen to fail.
ECO_HOLD ?= fixed

$(ECO_DIR)/6_1_metal_eco.inputs: $(ECO_FROM)/6_final.odb FORCE
	$(call stamp_inputs,$< $(ECO_CHANGES) $(FLOW_COMMON) flow/metal_eco.tcl flow/wire_check.tcl flow/clock_nets.tcl flow/extraction.tcl $(LAYOUT_HOOKS),$(PNR_VERSION) hold=$(ECO_HOLD))

$(ECO_DIR)/6_1_metal_eco.odb: $(ECO_DIR)/6_1_metal_eco.inputs
	@mkdir -p $(ECO_REPORTS)
	$(ECO_STAGE_ENV) ECO_FROM=$(ECO_FROM) ECO_CHANGES=$(ECO_CHANGES) ECO_HOLD=$(ECO_HOLD) \
	  $(PNR_RUN) flow/metal_eco.tcl 2>&1 | tee $(ECO_REPORTS)/6_1_metal_eco.log

# Finish as the flow does. The fill of the release is already in place, so none is added.
$(ECO_DIR)/6_final.inputs: $(ECO_DIR)/6_1_metal_eco.odb FORCE
	$(call stamp_inputs,$< $(FLOW_COMMON) flow/finish.tcl flow/extraction.tcl flow/clock_nets.tcl flow/def_to_gds.py,$(PNR_VERSION) $(KLAYOUT_VERSION))

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.inputs
	$(ECO_STAGE_ENV) FINISH_FROM=6_1_metal_eco KLAYOUT=$(KLAYOUT) $(PNR_RUN) flow/finish.tcl 2>&1 | \
	  tee $(ECO_REPORTS)/6_final.log

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.gds ;

# Manufacturability rules on the changed layout, run afresh on every call
metal-eco-rules: $(ECO_DIR)/6_final.odb
	$(ECO_STAGE_ENV) CHECK_LAYOUT=$< $(PNR_RUN) scripts/rule_report.tcl 2>&1 | tee $(ECO_REPORTS)/rule_report.log

# RTL of the ECO: a copy of the design's RTL with the case's patches, and a design description
# that lists the copy
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))

$(ECO_DIR)/design.json: design.json $(RTL_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp --parents $(RTL_FILES) $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  print(json.dumps(design, indent=2))' $(ECO_DIR) > $@

$(ECO_RTL_FILES): $(ECO_DIR)/design.json ;

# Synthesis of the ECO's RTL, for the equivalence with the changed netlist
ECO_SYNTH_DIR := $(ECO_DIR)/synth

$(ECO_SYNTH_DIR)/synth.inputs: $(ECO_DIR)/design.json FORCE
	$(call stamp_inputs,$< $(ECO_RTL_FILES) tools/synth.tcl $(FLOW_SDC),$(SYNTH_VERSION))

$(ECO_SYNTH_DIR)/$(DESIGN).synth.v: $(ECO_SYNTH_DIR)/synth.inputs
	$(SYNTH_RUN) $(ECO_SYNTH_DIR) $(THREADS) "$(ECO_RTL_FILES)" "$(RTL_INCLUDES)" 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# Sign-off groups of the changed layout, one after the other, each in its own folder
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ECO_SIGNOFF_GROUPS ?= logic timing layout decks
ECO_SIGNOFF_JOBS ?= 2

metal-eco-signoff: $(ECO_DIR)/6_final.gds $(SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)/signoff
	@status=0; \
	for group in $(ECO_SIGNOFF_GROUPS); do \
	  echo "metal-eco-signoff: $$group"; \
	  signoff run $(ECO_SIGNOFF_CONFIG) --only $$group -j $(ECO_SIGNOFF_JOBS) -D start=$(ECO_FROM) \
	    --out $(ECO_DIR)/signoff/$$group 2>&1 | tee $(ECO_DIR)/signoff/$$group.log || status=1; \
	done; \
	exit $$status

# A metal release: the base release rebuilt from its commit, the change on its routed database, and
# the views of the changed layout
metal-release:
	$(MAKE) release-build RELEASE=$(SIGNOFF_BASE) RELEASE_TARGETS=final THREADS=$(THREADS)
	$(MAKE) metal-eco views LAYOUT_DIR=$(ECO_DIR) THREADS=$(THREADS)

metal-eco: $(ECO_DIR)/6_final.gds metal-eco-rules
metal-eco-rtl: $(ECO_DIR)/design.json
metal-eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).synth.v

.PHONY: metal-release metal-eco metal-eco-rules metal-eco-rtl metal-eco-synth metal-eco-signoff
