# Project checks of the derivative's levels

# The scan and reset testbenches instantiate irbis_cfr, so a level whose module is another one is a
# block, and its chains and reset are simulated where its top places it
VERIFY_BLOCK = $(filter-out irbis_cfr,$(FLOW_TOP))
BLOCK_TOP_LEVEL ?= irbis_cfr_g4
BLOCK_COPIES ?= 4
LEVEL_FAULT = python3 tests/cases/level_checks/block_fault.py

# Equivalence inputs of the derivative's routed netlists
ifneq ($(filter-out irbis_cfr,$(LEVEL)),)
$(addprefix $(LAYOUT_DIR)/equivalence/inputs/,synthesized.v netlist.v): scripts/levels_equiv_copy.py
endif
ifneq ($(SYNTH_BLOCKS),)
$(addprefix $(LAYOUT_DIR)/equivalence/inputs/,synthesized.v netlist.v): $(LAYOUT_DIR)/equivalence/inputs/reference.v
endif

# Top with blocks: one flat netlist with every block's routed netlist inlined in its instances
ifneq ($(SYNTH_BLOCKS),)
BLOCK_LAYOUTS ?= $(addprefix build/flow/,$(SYNTH_BLOCKS))
BLOCK_NETLISTS = $(addsuffix /6_final.v,$(BLOCK_LAYOUTS))
FLAT_DIR = build/flat/$(LEVEL)_netlist
VERIFY_NETLIST = $(FLAT_DIR)/$(LEVEL).v
FLATTEN = python3 scripts/levels_flatten.py

$(VERIFY_NETLIST): $(LAYOUT_DIR)/6_final.v $(BLOCK_NETLISTS) scripts/levels_flatten.py
	@mkdir -p $(@D)
	$(FLATTEN) $< $(addprefix --block ,$(BLOCK_NETLISTS)) --expect $(BLOCK_COPIES) -o $@ | tee $(@D)/flatten.log

flat-netlist: $(VERIFY_NETLIST)

# SLVT share of each block alone and over all levels, which decides, then the utilization over the
# whole die from the routed layouts
LEVEL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
LEVEL_SHARE_REPORT = $(LAYOUT_REPORTS)/slvt_share_levels.rpt

slvt-share: slvt-share-levels

slvt-share-levels: $(VERIFY_NETLIST) $(LAYOUT_DIR)/6_final.def $(addsuffix /6_final.def,$(BLOCK_LAYOUTS)) \
  scripts/levels_utilization.py
	@mkdir -p $(LAYOUT_REPORTS)
	@for netlist in $(BLOCK_NETLISTS); do \
	  echo "SLVT share of $$netlist alone, for reference"; python3 scripts/slvt_share.py $$netlist; echo; \
	done | tee $(LEVEL_SHARE_REPORT)
	@echo "SLVT share over all levels, the top's own cells and $(BLOCK_COPIES) copies of each block" | tee -a $(LEVEL_SHARE_REPORT)
	@python3 scripts/slvt_share.py $(VERIFY_NETLIST) | tee -a $(LEVEL_SHARE_REPORT); status=$$?; \
	echo | tee -a $(LEVEL_SHARE_REPORT); \
	python3 scripts/levels_utilization.py $(LAYOUT_DIR)/6_final.def \
	  $(foreach layout,$(BLOCK_LAYOUTS),--block $(notdir $(layout))=$(layout)/6_final.def) \
	  $(addprefix --lef ,$(LEVEL_LEFS)) | tee -a $(LEVEL_SHARE_REPORT) || status=1; \
	if [ $$status -eq 0 ]; then echo "slvt-share-levels: PASS"; else echo "slvt-share-levels: FAIL"; exit 1; fi

# Faulty copy with every logic cell of the first block made SLVT, which the share over all levels
# must reject
LEVEL_SLVT_DIR = $(FLAT_DIR)/bad/slvt_all

slvt-share-bad: $(VERIFY_NETLIST)
	@mkdir -p $(LEVEL_SLVT_DIR)
	$(LEVEL_FAULT) slvt_all $(firstword $(BLOCK_NETLISTS)) $(LEVEL_SLVT_DIR)/block.v
	$(FLATTEN) $(LAYOUT_DIR)/6_final.v --block $(LEVEL_SLVT_DIR)/block.v $(addprefix --block ,$(wordlist 2,99,$(BLOCK_NETLISTS))) \
	  --expect $(BLOCK_COPIES) -o $(LEVEL_SLVT_DIR)/flat.v > $(LEVEL_SLVT_DIR)/flatten.log
	@$(call EXPECT_FAIL,python3 scripts/slvt_share.py $(LEVEL_SLVT_DIR)/flat.v > $(LEVEL_SLVT_DIR)/slvt_share.rpt,slvt_all,grep -q '^FAIL SLVT share' $(LEVEL_SLVT_DIR)/slvt_share.rpt)
	@tail -n 1 $(LEVEL_SLVT_DIR)/slvt_share.rpt

# Faulty copy with the first block's reset port read as low, so that its registers never leave
# the unknown state. The reset check must fail on an output of the top.
LEVEL_RESET_DIR = $(VERIFY_DIR)/bad/block_reset_open

reset-check-block-bad: $(VERIFY_NETLIST) $(VERIFY_CELLS)
	@mkdir -p $(LEVEL_RESET_DIR)
	$(LEVEL_FAULT) reset_open $(firstword $(BLOCK_NETLISTS)) $(LEVEL_RESET_DIR)/block.v
	$(FLATTEN) $(LAYOUT_DIR)/6_final.v --block $(LEVEL_RESET_DIR)/block.v $(addprefix --block ,$(wordlist 2,99,$(BLOCK_NETLISTS))) \
	  --expect $(BLOCK_COPIES) -o $(LEVEL_RESET_DIR)/flat.v > $(LEVEL_RESET_DIR)/flatten.log
	@$(call EXPECT_FAIL,$(call RESET_CHECK,$(VERIFY_MODELS) $(VERIFY_CELLS) $(LEVEL_RESET_DIR)/flat.v,$(LEVEL_RESET_DIR),-nospecify),block_reset_open,grep -q '^UNKNOWN' $(LEVEL_RESET_DIR)/reset_check.log)

# The flat netlist against the levels' synthesized netlists, registers paired by name, with eqcheck
# joining the hierarchy of the golden itself. This shows that the inlining connects every block pin
# as the synthesized top does. Each block must have been laid out from its synthesized netlist.
FLAT_EQUIV_DIR = $(FLAT_DIR)/equivalence
FLAT_EQUIV_BUDGET ?= 900
BLOCK_SYNTH_NETLISTS = $(foreach block,$(SYNTH_BLOCKS),build/synth/$(block)/$(block).synth.v)

define FLAT_EQUIV_JOB
@$(EQUIV_LIBS); \
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/synthesized.v'$(foreach block,$(SYNTH_BLOCKS),$(COMMA) 'inputs/$(block).synth.v')]" \
  "  - 'inputs/netlist.v'" \
  "verilog_design1_top: '$(EQUIV_TOP)'" \
  "verilog_design2_top: '$(EQUIV_TOP)'" \
  "liberty_files: [$${libs%, }]" \
  "registers: paired" \
  "mode: strict" \
  "clock: [$(EQUIV_CLOCKS)]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "no_guess: true" \
  "budget_wall_s: $(FLAT_EQUIV_BUDGET)" \
  "threads: $(THREADS)" \
  "report_json: report.json" > $(1)/job.yaml
endef

# Run the job of folder $(1) in its real path; the status is eqcheck's own
define FLAT_EQUIV_RUN
cd $$(realpath $(1)) && rm -f report.json && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
grep -o 'Verdict: .*' eqcheck.log | tail -n 1 | cut -c1-200; exit $$status
endef

$(FLAT_EQUIV_DIR)/inputs/netlist.v: $(VERIFY_NETLIST) $(LAYOUT_DIR)/equivalence/inputs/synthesized.v \
  $(BLOCK_SYNTH_NETLISTS) scripts/levels_equiv_copy.py
	@for block in $(SYNTH_BLOCKS); do \
	  sum=$$(sha256sum < build/synth/$$block/$$block.synth.v | cut -d' ' -f1); \
	  grep -q "^$$sum " build/flow/$$block/2_1_floorplan.inputs || \
	    { echo "flat-equiv: $$block was not laid out from its synthesized netlist"; exit 1; }; \
	done
	@rm -rf $(FLAT_EQUIV_DIR) && mkdir -p $(@D)
	cp $(LAYOUT_DIR)/equivalence/inputs/synthesized.v $(BLOCK_SYNTH_NETLISTS) $(@D)/
	python3 scripts/levels_equiv_copy.py $< $@ --port scan_out --drop-cells '$(PHYSICAL_CELLS)' \
	  --drop-instances '\\?(?:\S+\.)?spare_\S+'

flat-equiv: $(FLAT_EQUIV_DIR)/inputs/netlist.v
	$(call FLAT_EQUIV_JOB,$(FLAT_EQUIV_DIR))
	@echo "flat-equiv: the flat netlist against the synthesized levels, registers paired by name"
	@( $(call FLAT_EQUIV_RUN,$(FLAT_EQUIV_DIR)) ) && echo "flat-equiv: PASS" || { echo "flat-equiv: FAIL"; exit 1; }

# Faulty copy of the flat netlist with one AND2 changed to OR2, which must end in a difference
flat-equiv-bad: $(FLAT_EQUIV_DIR)/inputs/netlist.v
	@rm -rf $(FLAT_EQUIV_DIR)_bad && mkdir -p $(FLAT_EQUIV_DIR)_bad/inputs
	python3 scripts/break_gate.py $< $(FLAT_EQUIV_DIR)_bad/inputs/netlist.v
	cp $(FLAT_EQUIV_DIR)/inputs/*.synth.v $(FLAT_EQUIV_DIR)/inputs/synthesized.v $(FLAT_EQUIV_DIR)_bad/inputs/
	$(call FLAT_EQUIV_JOB,$(FLAT_EQUIV_DIR)_bad)
	@( $(call FLAT_EQUIV_RUN,$(FLAT_EQUIV_DIR)_bad) ); status=$$?; \
	if [ $$status -eq 1 ]; then echo "flat-equiv-bad: the changed gate gave a difference (exit 1)"; \
	else echo "flat-equiv-bad: expected a difference for the changed gate, got exit $$status"; exit 1; fi

.PHONY: flat-netlist slvt-share-levels slvt-share-bad reset-check-block-bad flat-equiv flat-equiv-bad
endif

# Block: its chains traced in its own netlist, then shifted in the top's flat netlist, where each
# must be one unbroken run of a top chain in every copy
ifneq ($(VERIFY_BLOCK),)
BLOCK_TOP_DIR = build/scansim/$(BLOCK_TOP_LEVEL)
BLOCK_TRACE_DIR = $(VERIFY_DIR)/scan_trace
BLOCK_NETLIST = $(VERIFY_DIR)/$(LEVEL).v
BLOCK_TOP_MAKE = $(MAKE) --no-print-directory LEVEL=$(BLOCK_TOP_LEVEL) THREADS=$(THREADS)
BLOCK_TOP_LAYOUT ?= build/flow/$(BLOCK_TOP_LEVEL)

# The trace reads no assignments, so they are resolved first
$(BLOCK_NETLIST): $(VERIFY_NETLIST) scripts/levels_flatten.py
	@mkdir -p $(@D)
	python3 scripts/levels_flatten.py $< -o $@

scan-trace: $(BLOCK_NETLIST)
	@python3 scripts/scan_chains.py $< --out $(BLOCK_TRACE_DIR) 2>&1 | tee $(BLOCK_TRACE_DIR).log

scan-shift: scan-trace
	@echo "scan-shift: the testbench instantiates irbis_cfr, so $(LEVEL) is shifted in $(BLOCK_TOP_LEVEL)"
	@$(BLOCK_TOP_MAKE) scan-shift
	@python3 scripts/levels_block_chains.py $(BLOCK_TRACE_DIR)/chains.order $(BLOCK_TOP_DIR)/scan_shift/chains.order \
	  --copies $(BLOCK_COPIES) | tee $(VERIFY_DIR)/block_chains.log && echo "scan-shift: PASS" || \
	  { echo "scan-shift: FAIL"; exit 1; }

reset-check reset-check-rtl:
	@echo "$@: the testbench instantiates irbis_cfr, so $(LEVEL) is checked in $(BLOCK_TOP_LEVEL)"
	@$(BLOCK_TOP_MAKE) $@

# Faulty copies of the block: two scan inputs of its chain 0 swapped, which the trace of the top
# must reject, and the block's reset port read as low
BLOCK_BAD_DIR = $(VERIFY_DIR)/bad

scan-shift-bad: scan-trace
	@mkdir -p $(BLOCK_BAD_DIR)
	$(FAULT) si_swap $(VERIFY_NETLIST) $(BLOCK_BAD_DIR)/si_swap_block.v --order $(BLOCK_TRACE_DIR)/chains.order
	python3 scripts/levels_flatten.py $(BLOCK_TOP_LAYOUT)/6_final.v --block $(BLOCK_BAD_DIR)/si_swap_block.v \
	  --expect $(BLOCK_COPIES) -o $(BLOCK_BAD_DIR)/si_swap.v > $(BLOCK_BAD_DIR)/si_swap_flatten.log
	@$(call EXPECT_FAIL,python3 scripts/scan_chains.py $(BLOCK_BAD_DIR)/si_swap.v --out $(BLOCK_BAD_DIR)/si_swap > $(BLOCK_BAD_DIR)/si_swap.log,si_swap,grep -q 'on no chain' $(BLOCK_BAD_DIR)/si_swap.log)
	@grep 'ERROR' $(BLOCK_BAD_DIR)/si_swap.log

reset-check-bad:
	@$(BLOCK_TOP_MAKE) reset-check-block-bad

.PHONY: scan-trace
endif
