# Team tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 8

# Versions go into the stage stamps, so that a new tool reruns its stages
SYNTH_VERSION := $(shell $(GATESYN) --version 2>&1 | head -1)
PNR_VERSION := $(shell $(LAYPNR) -version 2>&1 | tail -1)

# Synthesis: OUT_DIR THREADS RTL_FILES INCLUDE_DIRS, the lists quoted
SYNTH_RUN = $(GATESYN) tools/synth.tcl

# Layout: one flow script a session
PNR_RUN = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# Simulation: file list, then simulator options
SIM_RUN = $(POPPY) sim

# Equivalence: the job file
EQUIV_RUN = $(EQCHECK) --config

# Equivalence of the synthesized netlist with the RTL, run in the real folder since the build
# folder is a link, and with the inputs one folder below it
EQUIV_DIR = $(realpath $(SYNTH_DIR))/equivalence
SLOW_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*))
SEQ_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIBS = $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(SYNTH_DIR)/equivalence/inputs/reference.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SEQ_LIB) $(MACRO_LIBS)) -o $@ $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(@D)/netlist.v

$(SYNTH_DIR)/equivalence/job.yaml: $(SYNTH_DIR)/equivalence/inputs/reference.v
	@libs=$$(for lib in $(SLOW_LIBS) $(MACRO_LIBS); do printf "'%s', " $$lib; done); \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$${libs%, }]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, ring_clk]" \
	  "control_rule: off" \
	  "hints: ['$(realpath $(SYNTH_DIR))/stages']" \
	  "budget_wall_s: 3600" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" > $@

equiv-synth: $(SYNTH_DIR)/equivalence/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml

.PHONY: equiv-synth

# Equivalence of the routed netlist with the RTL. Both sides lose scan_out and scan_en is held
# low, so the scan chains are not checked here. Fill and tap cells have no Liberty view and no
# pins, and the netlist copy leaves them out.
FINAL_NETLIST = $(FLOW_DIR)/6_final.v
FINAL_EQUIV_DIR = $(realpath $(FLOW_DIR))/equivalence
FINAL_EQUIV_BUDGET ?= 1200
PHYSICAL_CELLS = FILLER\w*|TAPCELL\w*|DECAP\w*

$(FLOW_DIR)/equivalence/inputs/reference.v: $(RTL_FILES) design.json
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SEQ_LIB) $(MACRO_LIBS)) --remove-port scan_out \
	  -o $@ $(RTL_FILES)

$(FLOW_DIR)/equivalence/inputs/netlist.v: $(FINAL_NETLIST) scripts/drop_port.py
	@mkdir -p $(@D)
	python3 scripts/drop_port.py $< $@ --port scan_out --drop-cells '$(PHYSICAL_CELLS)'

# The hints are the synthesis stages of the same build. Stages of another synthesis leave even a
# sound netlist without an answer at the budget, so the floorplan stamp has to name this netlist.
# The job is written on every call, so that a budget or thread count given to make takes effect.
$(FLOW_DIR)/equivalence/job.yaml: $(FLOW_DIR)/equivalence/inputs/reference.v $(FLOW_DIR)/equivalence/inputs/netlist.v FORCE
	@sum=$$(sha256sum < $(SYNTH_NETLIST) | cut -d' ' -f1); \
	grep -q "^$$sum " $(FLOW_DIR)/2_1_floorplan.inputs || \
	  { echo "equiv-final: $(FLOW_DIR) was not laid out from $(SYNTH_NETLIST), whose stages are the hints"; exit 1; }
	@libs=$$(for lib in $(SLOW_LIBS) $(MACRO_LIBS); do printf "'%s', " $$lib; done); \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$${libs%, }]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, ring_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "no_guess: true" \
	  "hints: ['$(realpath $(SYNTH_DIR))/stages']" \
	  "budget_wall_s: $(FINAL_EQUIV_BUDGET)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" > $@

# Pass on exit 0 and an EQUIVALENT verdict alone. A time-out or an inconclusive search fails.
equiv-final: $(FLOW_DIR)/equivalence/job.yaml
	rm -f $(FINAL_EQUIV_DIR)/report.json
	cd $(FINAL_EQUIV_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
	@grep -q '"verdict":"EQUIVALENT"' $(FINAL_EQUIV_DIR)/report.json || \
	  { echo "equiv-final: the report gives no EQUIVALENT verdict"; exit 1; }

.PHONY: equiv-final

# Fault test of the check: the same job on a copy with one AND2 changed to OR2. The target
# passes when the check ends in a difference (exit 1) or without an answer (exit 2), and fails
# when the check passes or refuses its inputs.
$(FLOW_DIR)/equivalence_bad/job.yaml: $(FLOW_DIR)/equivalence/job.yaml scripts/break_gate.py
	@mkdir -p $(@D)/inputs
	python3 scripts/break_gate.py $(<D)/inputs/netlist.v $(@D)/inputs/netlist.v
	cp $(<D)/inputs/reference.v $(<D)/inputs/reference.v.boxes $(@D)/inputs/
	cp $< $@

equiv-final-bad: $(FLOW_DIR)/equivalence_bad/job.yaml
	cd $(realpath $(FLOW_DIR))/equivalence_bad && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log; \
	status=$$?; \
	case $$status in \
	  1|2) echo "equiv-final-bad: the changed gate was not passed (exit $$status)" ;; \
	  *) echo "equiv-final-bad: expected exit 1 or 2 for the changed gate, got $$status"; exit 1 ;; \
	esac

.PHONY: equiv-final-bad
