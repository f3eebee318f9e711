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
