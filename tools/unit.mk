# Unit testbenches in Poppy

UNIT_DIR ?= build/unit
UNIT_RTL ?= rtl
UNIT_BENCHES ?= capture ring_cdc peak pulse_gen tracker
UNIT_THREADS ?= 4
UNIT_SEED ?= 1
UNIT_SIM = $(POPPY) sim --timescale 1ns/1ps --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) \
  --seed $(UNIT_SEED)

# Sources of each bench. The RTL comes from UNIT_RTL, so that a changed copy can stand in for it.
UNIT_FILES_capture = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv \
  $(addprefix $(UNIT_RTL)/,cfr_sync.sv cfr_reset_sync.sv cfr_clock_gate.sv cfr_sram_256x64.sv cfr_capture.sv) \
  tb/unit/capture_tb.sv
UNIT_FILES_ring_cdc = $(addprefix $(UNIT_RTL)/,cfr_sync.sv cfr_reset_sync.sv cfr_ring_cdc.sv) tb/unit/ring_cdc_tb.sv
UNIT_FILES_peak = $(addprefix $(UNIT_RTL)/,cfr_tables_pkg.sv cfr_peak.sv) tb/unit/peak_tb.sv
UNIT_FILES_pulse_gen = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv \
  $(addprefix $(UNIT_RTL)/,cfr_sync.sv cfr_reset_sync.sv cfr_clock_gate.sv cfr_sram_256x32.sv cfr_pulse_gen.sv) \
  tb/unit/pulse_gen_tb.sv
UNIT_FILES_tracker = tb/models/ICGx1_ASAP7_75t_L.sv \
  $(addprefix $(UNIT_RTL)/,cfr_sync.sv cfr_reset_sync.sv cfr_clock_gate.sv cfr_tracker.sv) tb/unit/tracker_tb.sv

# A bench passes on exit 0 with UNIT PASS as its last line and no error on the way
define UNIT_RUN
log=$(UNIT_DIR)/$(1).log; \
printf '%s\n' $(UNIT_FILES_$(1)) > $(UNIT_DIR)/$(1).f; \
echo "run $(1)_tb, log in $$log"; \
start=$$(date +%s.%N); \
$(UNIT_SIM) -f $(UNIT_DIR)/$(1).f --top $(1)_tb > $$log 2>&1 < /dev/null; status=$$?; \
seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
if test $$status -eq 0 && grep -v -E 'warning' $$log | tail -n 1 | grep -qx 'UNIT PASS' && \
   ! grep -q -E '^ERROR|^FATAL|UNIT FAIL' $$log; then \
  passed=$$((passed + 1)); echo "  PASS in $$seconds s"; \
else \
  failed=$$((failed + 1)); echo "  FAIL in $$seconds s (exit $$status)"; \
  { grep -E '^(ERROR|FATAL)|error:' $$log || tail -n 4 $$log; } | head -n 6 | sed 's/^/    /'; \
fi; \
grep -E '^$(1): .*checked' $$log | sed 's/^/  /';
endef

unit-tests:
	@mkdir -p $(UNIT_DIR)
	@passed=0; failed=0; \
	$(foreach bench,$(UNIT_BENCHES),$(call UNIT_RUN,$(bench))) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# Each surviving mutant of the sign-off run, applied to a copy of the RTL, must fail its unit bench
unit-tests-mutants: unit-tests
	bash tests/cases/unit_mutants/unit_mutants.sh

.PHONY: unit-tests unit-tests-mutants
