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
SYNTH_LEVEL_SCRIPT = tools/synth_$(LEVEL).tcl

# Layout: one flow script a session
PNR_RUN = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# Simulation: file list, then simulator options
SIM_RUN = $(POPPY) sim

# Equivalence of the synthesized netlist with the RTL, run in the real folder since the build
# folder is a link, and with the inputs one folder below it
EQUIV_DIR = $(realpath $(SYNTH_DIR))/equivalence
SLOW_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*))
SEQ_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
TIE_LIB = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_2*.lib*)
MACRO_LIBS = $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Top module and clocks of the level. The hardened blocks that synthesis keeps as instances are
# black boxes on both sides, compared at their pins, and proved in their own level.
EQUIV_TOP = $(FLOW_TOP)
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(", ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
EQUIV_BLOCKS = $(SYNTH_BLOCKS)

# Glitches on clocks and clears are looked for where the level has one clock. A level of several
# clocks needs the guard off, so its crossings go unchecked. The routed jobs below always run with
# it off, since the scan chains give registers readers that the golden lacks.
COMMA := ,
EQUIV_CONTROL_RULE = $(if $(findstring $(COMMA),$(EQUIV_CLOCKS)),off,on)

# The synthesis stages leave the blocks undefined, and eqcheck drops a stage that it cannot read.
# A level with blocks therefore takes a copy of the stages with the blocks' ports appended, in
# folder $(1)/inputs.
EQUIV_HINTS = $(if $(EQUIV_BLOCKS),inputs/stages,$(realpath $(SYNTH_DIR))/stages)
define EQUIV_HINTS_STAGES
@rm -rf $(1)/inputs/stages && mkdir -p $(1)/inputs/stages && \
for stage in $(SYNTH_DIR)/stages/*; do \
  case $$stage in \
    *.v) cat $$stage $(1)/inputs/reference.v.boxes > $(1)/inputs/stages/$${stage##*/} ;; \
    *) cp $$stage $(1)/inputs/stages/ ;; \
  esac; \
done
endef
EQUIV_HINTS_COPY = $(if $(EQUIV_BLOCKS),$(call EQUIV_HINTS_STAGES,$(1)))
EQUIV_REF = $(strip $(GATESYN) ref --top $(EQUIV_TOP) $(addprefix --blackbox ,$(EQUIV_BLOCKS)) \
  $(addprefix --lib ,$(SEQ_LIB) $(TIE_LIB) $(MACRO_LIBS)))

$(SYNTH_DIR)/equivalence/inputs/reference.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	$(EQUIV_REF) -o $@ $(RTL_FILES)
	cp $(SYNTH_NETLIST) $(@D)/netlist.v

$(SYNTH_DIR)/equivalence/job.yaml: $(SYNTH_DIR)/equivalence/inputs/reference.v
	$(call EQUIV_HINTS_COPY,$(@D))
	@libs=$$(for lib in $(SLOW_LIBS) $(MACRO_LIBS); do printf "'%s', " $$lib; done); \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(EQUIV_TOP)'" \
	  "verilog_design2_top: '$(EQUIV_TOP)'" \
	  "liberty_files: [$${libs%, }]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIV_CLOCKS)]" \
	  "control_rule: $(EQUIV_CONTROL_RULE)" \
	  "hints: ['$(EQUIV_HINTS)']" \
	  "budget_wall_s: 3600" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" > $@

equiv-synth: $(SYNTH_DIR)/equivalence/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml

.PHONY: equiv-synth

# Equivalence of the routed netlist, in two jobs. Both sides lose scan_out and scan_en is held
# low, so the scan chains are not checked here. Fill and tap cells have no Liberty view and no
# pins, and the netlist copy leaves them out.
FINAL_NETLIST = $(LAYOUT_DIR)/6_final.v
FINAL_EQUIV_DIR = $(realpath $(LAYOUT_DIR))/equivalence
FINAL_EQUIV_BUDGET ?= 1200
PAIRED_EQUIV_BUDGET ?= 300
PHYSICAL_CELLS = FILLER\w*|TAPCELL\w*|DECAP\w*
EQUIV_LIBS = libs=$$(for lib in $(SLOW_LIBS) $(MACRO_LIBS); do printf "'%s', " $$lib; done)

# The hints and the paired job's golden come from the synthesis of the same build, so the
# floorplan stamp has to name that netlist. Stages of another synthesis leave even a sound
# netlist without an answer at the budget.
EQUIV_SAME_SYNTHESIS = sum=$$(sha256sum < $(SYNTH_NETLIST) | cut -d' ' -f1); \
  grep -q "^$$sum " $(LAYOUT_DIR)/2_1_floorplan.inputs || \
  { echo "equiv-final: $(LAYOUT_DIR) was not laid out from $(SYNTH_NETLIST)"; exit 1; }

$(LAYOUT_DIR)/equivalence/inputs/reference.v: $(RTL_FILES) $(DESIGN_JSON)
	@mkdir -p $(@D)
	$(EQUIV_REF) --remove-port scan_out -o $@ $(RTL_FILES)

# The derivative's levels take a copy of their own, since the block's routed netlist assigns
# scan_out and the top's blocks have scan pins. The blocks' scan inputs are tied low as in the RTL.
EQUIV_COPY = $(strip $(if $(filter irbis_cfr,$(LEVEL)),python3 scripts/drop_port.py,python3 scripts/levels_equiv_copy.py \
  $(if $(EQUIV_BLOCKS),--boxes $(@D)/reference.v.boxes $(addprefix --block ,$(EQUIV_BLOCKS)) --tie-pin scan_in)))

$(LAYOUT_DIR)/equivalence/inputs/synthesized.v: $(SYNTH_NETLIST) scripts/drop_port.py
	@mkdir -p $(@D)
	$(EQUIV_COPY) $< $@ --port scan_out

$(LAYOUT_DIR)/equivalence/inputs/netlist.v: $(FINAL_NETLIST) scripts/drop_port.py
	@mkdir -p $(@D)
	$(EQUIV_COPY) $< $@ --port scan_out --drop-cells '$(PHYSICAL_CELLS)' --drop-instances 'spare_\w+'

# Blocks have no Liberty view here, so their ports come from the reference's boxes
EQUIV_PAIRED_INPUTS = $(if $(EQUIV_BLOCKS),$(EQUIV_PAIRED_BOXED),"input_paths: [inputs/synthesized.v, inputs/netlist.v]")
EQUIV_PAIRED_BOXED = "input_paths:" \
  "  - ['inputs/synthesized.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"

# Registers keep their names from synthesis to the routed netlist, so the first job pairs each
# with its namesake in the synthesized netlist and compares them one by one. A fault that moves a
# D pin then ends as a difference within seconds. The RTL cannot be the golden here, because it
# holds registers that synthesis drops as unread and lacks the inferred clock gates.
$(LAYOUT_DIR)/equivalence/paired.yaml: $(LAYOUT_DIR)/equivalence/inputs/synthesized.v $(LAYOUT_DIR)/equivalence/inputs/netlist.v FORCE
	@$(EQUIV_SAME_SYNTHESIS)
	@$(EQUIV_LIBS); \
	printf '%s\n' \
	  $(EQUIV_PAIRED_INPUTS) \
	  "verilog_design1_top: '$(EQUIV_TOP)'" \
	  "verilog_design2_top: '$(EQUIV_TOP)'" \
	  "liberty_files: [$${libs%, }]" \
	  "registers: paired" \
	  "mode: strict" \
	  "clock: [$(EQUIV_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "no_guess: true" \
	  "budget_wall_s: $(PAIRED_EQUIV_BUDGET)" \
	  "threads: $(THREADS)" \
	  "report_json: paired.json" > $@

# The second job proves the routed netlist against the RTL with registers free, with the
# synthesis stages as hints. Both jobs are written on every call, so that a budget or thread
# count given to make takes effect.
$(LAYOUT_DIR)/equivalence/job.yaml: $(LAYOUT_DIR)/equivalence/inputs/reference.v $(LAYOUT_DIR)/equivalence/inputs/netlist.v FORCE
	@$(EQUIV_SAME_SYNTHESIS)
	$(call EQUIV_HINTS_COPY,$(@D))
	@$(EQUIV_LIBS); \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(EQUIV_TOP)'" \
	  "verilog_design2_top: '$(EQUIV_TOP)'" \
	  "liberty_files: [$${libs%, }]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIV_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "no_guess: true" \
	  "hints: ['$(EQUIV_HINTS)']" \
	  "budget_wall_s: $(FINAL_EQUIV_BUDGET)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" > $@

# Run both jobs in folder $(1), the paired one first. The call stops at the first job that does
# not pass and ends with its exit status (1 a difference, 2 no answer).
define EQUIV_FINAL_RUN
cd $(1) && rm -f paired.json report.json && \
echo "equivalence: registers paired by name with the synthesized netlist" && \
$(EQCHECK) --config paired.yaml 2>&1 | tee paired.log && \
echo "equivalence: registers free against the RTL" && \
$(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
endef

# Pass on exit 0 and an EQUIVALENT verdict from both jobs. A difference, a time-out or an
# inconclusive search fails.
equiv-final: $(LAYOUT_DIR)/equivalence/paired.yaml $(LAYOUT_DIR)/equivalence/job.yaml
	$(call EQUIV_FINAL_RUN,$(FINAL_EQUIV_DIR))
	@for report in paired.json report.json; do \
	  grep -q '"verdict":"EQUIVALENT"' $(FINAL_EQUIV_DIR)/$$report || \
	    { echo "equiv-final: $$report gives no EQUIVALENT verdict"; exit 1; }; \
	done

.PHONY: equiv-final

# Fault test of the check: both jobs on a copy with one AND2 changed to OR2. The target passes
# only when the paired job ends in a difference (exit 1).
EQUIV_BAD_DIR = $(LAYOUT_DIR)/equivalence_bad

$(EQUIV_BAD_DIR)/job.yaml: $(LAYOUT_DIR)/equivalence/paired.yaml $(LAYOUT_DIR)/equivalence/job.yaml scripts/break_gate.py
	@mkdir -p $(@D)/inputs
	python3 scripts/break_gate.py $(LAYOUT_DIR)/equivalence/inputs/netlist.v $(@D)/inputs/netlist.v
	cp $(addprefix $(LAYOUT_DIR)/equivalence/inputs/,reference.v reference.v.boxes synthesized.v) $(@D)/inputs/
	$(if $(EQUIV_BLOCKS),rm -rf $(@D)/inputs/stages && cp -r $(LAYOUT_DIR)/equivalence/inputs/stages $(@D)/inputs/)
	cp $(LAYOUT_DIR)/equivalence/paired.yaml $(LAYOUT_DIR)/equivalence/job.yaml $(@D)/

equiv-final-bad: $(EQUIV_BAD_DIR)/job.yaml
	@( $(call EQUIV_FINAL_RUN,$(realpath $(EQUIV_BAD_DIR))) ); status=$$?; \
	if [ $$status -eq 1 ] && grep -q '"verdict":"NOT-EQUIVALENT"' $(EQUIV_BAD_DIR)/paired.json; then \
	  echo "equiv-final-bad: the changed gate gave a difference (exit 1)"; \
	else \
	  echo "equiv-final-bad: expected a difference of the paired job for the changed gate, got exit $$status"; exit 1; \
	fi

.PHONY: equiv-final-bad
