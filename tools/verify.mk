# Scan shift and reset checks of the routed netlist in Poppy

VERIFY_DIR ?= $(if $(filter irbis_cfr,$(LEVEL)),build/scansim,build/scansim/$(LEVEL))
VERIFY_THREADS ?= 4
VERIFY_SEED ?= 1
VERIFY_NETLIST = $(LAYOUT_DIR)/6_final.v
VERIFY_CELLS = $(VERIFY_DIR)/cells/asap7_cells.v
VERIFY_MODELS = $(sort $(wildcard tb/models/*.sv))
VERIFY_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
VERIFY_KIT_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
VERIFY_SIM = $(POPPY) sim --timescale 1ns/1ps --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) \
  --seed $(VERIFY_SEED)
VERIFY_TIME_FORMAT = %e s and %M kB at most
VERIFY_TIME = $(if $(wildcard /usr/bin/time),/usr/bin/time -f '$(VERIFY_TIME_FORMAT)' -o $(1).time)
FAULT = python3 tests/cases/netlist_faults/netlist_fault.py

# One simulation: $(1) file list, $(2) top, $(3) options, $(4) log without suffix, $(5) pass line.
# It passes on exit 0 with the pass line last, and prints what the bench printed.
define VERIFY_RUN
echo "$(2): simulating, log in $(4).log"; \
$(call VERIFY_TIME,$(4)) $(VERIFY_SIM) -f $(1) --top $(2) $(3) > $(4).log 2>&1; status=$$?; \
grep -v -E '^[^ ]+: warning:|^poppy: warning:' $(4).log | sed 's/^/  /'; \
test -f $(4).time && echo "$(2): $$(tail -n 1 $(4).time)"; \
test $$status -eq 0 && grep -v -E 'warning' $(4).log | tail -n 1 | grep -qx '$(5)'
endef

# Trace and shift every chain, then shift again with scan_en dropped in every cycle, which must
# hold all of scan_out at 0: $(1) netlist, $(2) folder
define SCAN_SHIFT
mkdir -p $(2) && \
python3 scripts/scan_chains.py $(1) --out $(2) 2>&1 | tee $(2)/chains.log && \
printf '%s\n' -I$(2) tb/scan_shift_tb.sv $(VERIFY_MODELS) $(VERIFY_CELLS) $(1) > $(2)/files.f && \
printf '%s\n' -I$(2) tb/scan_out_low_tb.sv $(VERIFY_MODELS) $(VERIFY_CELLS) $(1) > $(2)/files_low.f && \
{ $(call VERIFY_RUN,$(2)/files.f,scan_shift_tb,-nospecify,$(2)/scan_shift,SCAN SHIFT PASS); } && \
{ $(call VERIFY_RUN,$(2)/files_low.f,scan_out_low_tb,-nospecify,$(2)/scan_out_low,SCAN OUT LOW PASS); }
endef

# Reset and watch the control outputs: $(1) sources, $(2) folder, $(3) options
define RESET_CHECK
mkdir -p $(2) && \
printf '%s\n' tb/reset_check_tb.sv $(1) > $(2)/files.f && \
{ $(call VERIFY_RUN,$(2)/files.f,reset_check_tb,$(3),$(2)/reset_check,RESET CHECK PASS); }
endef

# A faulty netlist must fail its check: $(1) check, $(2) fault, $(3) test of the failure's cause
define EXPECT_FAIL
if $(1); then echo "$(2): the check passed on the faulty netlist"; exit 1; \
elif ! $(or $(3),true); then echo "$(2): the check failed, but not on the fault"; exit 1; \
else echo "$(2): the check failed on the faulty netlist, as it must"; fi
endef

# The derivative's levels: a top with blocks is simulated flat, and a block through its top
include tools/verify_levels.mk

$(VERIFY_CELLS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --out $@ $(VERIFY_KIT_CELLS)

ifeq ($(VERIFY_BLOCK),)
scan-shift: $(VERIFY_NETLIST) $(VERIFY_CELLS)
	@$(call SCAN_SHIFT,$(VERIFY_NETLIST),$(VERIFY_DIR)/scan_shift) && echo "scan-shift: PASS" || \
	  { echo "scan-shift: FAIL"; exit 1; }

reset-check: $(VERIFY_NETLIST) $(VERIFY_CELLS)
	@$(call RESET_CHECK,$(VERIFY_MODELS) $(VERIFY_CELLS) $(VERIFY_NETLIST),$(VERIFY_DIR)/reset_check,-nospecify) && \
	  echo "reset-check: PASS" || { echo "reset-check: FAIL"; exit 1; }

reset-check-rtl: $(VERIFY_RTL) $(VERIFY_MODELS)
	@$(call RESET_CHECK,$(VERIFY_MODELS) $(VERIFY_RTL),$(VERIFY_DIR)/reset_check_rtl,) && \
	  echo "reset-check-rtl: PASS" || { echo "reset-check-rtl: FAIL"; exit 1; }

# Faulty copies: two scan inputs of chain 0 swapped, which the trace must reject, one clock gate's
# test enable tied low, which only the shift finds, and chain 0's end gate made a buffer, which
# only the check of scan_out with scan_en low finds
scan-shift-bad: $(VERIFY_NETLIST) $(VERIFY_CELLS)
	@mkdir -p $(VERIFY_DIR)/bad
	python3 scripts/scan_chains.py $(VERIFY_NETLIST) --out $(VERIFY_DIR)/bad/good > $(VERIFY_DIR)/bad/good.log
	$(FAULT) si_swap $(VERIFY_NETLIST) $(VERIFY_DIR)/bad/si_swap.v --order $(VERIFY_DIR)/bad/good/chains.order
	@$(call EXPECT_FAIL,$(call SCAN_SHIFT,$(VERIFY_DIR)/bad/si_swap.v,$(VERIFY_DIR)/bad/si_swap),si_swap,grep -q 'on no chain' $(VERIFY_DIR)/bad/si_swap/chains.log)
	$(FAULT) gate_enable $(VERIFY_NETLIST) $(VERIFY_DIR)/bad/gate_enable.v
	@$(call EXPECT_FAIL,$(call SCAN_SHIFT,$(VERIFY_DIR)/bad/gate_enable.v,$(VERIFY_DIR)/bad/gate_enable),gate_enable,grep -q '^MISMATCH' $(VERIFY_DIR)/bad/gate_enable/scan_shift.log)
	$(FAULT) out_ungated $(VERIFY_NETLIST) $(VERIFY_DIR)/bad/out_ungated.v
	@$(call EXPECT_FAIL,$(call SCAN_SHIFT,$(VERIFY_DIR)/bad/out_ungated.v,$(VERIFY_DIR)/bad/out_ungated),out_ungated,grep -q 'SCAN SHIFT PASS' $(VERIFY_DIR)/bad/out_ungated/scan_shift.log && grep -q '^NOT HELD LOW' $(VERIFY_DIR)/bad/out_ungated/scan_out_low.log)

# Faulty copy with the core reset synchronizer's first flop fed a constant. The check must fail
# on dpd_valid, which the core reset alone defines.
RESET_CUT_DIR = $(VERIFY_DIR)/bad/reset_cut

reset-check-bad: $(VERIFY_NETLIST) $(VERIFY_CELLS)
	@mkdir -p $(VERIFY_DIR)/bad
	$(FAULT) reset_cut $(VERIFY_NETLIST) $(RESET_CUT_DIR).v
	@$(call EXPECT_FAIL,$(call RESET_CHECK,$(VERIFY_MODELS) $(VERIFY_CELLS) $(RESET_CUT_DIR).v,$(RESET_CUT_DIR),-nospecify),reset_cut,grep -q 'dpd_valid unknown' $(RESET_CUT_DIR)/reset_check.log)

endif

.PHONY: scan-shift reset-check reset-check-rtl scan-shift-bad reset-check-bad
