# Testbench runs in Verilator and Poppy

# Level's design file and bench folder; irbis_cfr keeps design.json and build/bench
BENCH_DESIGN ?= $(or $(DESIGN_JSON),design.json)
BENCH_LEVEL ?= $(or $(LEVEL),irbis_cfr)
BENCH_DIR ?= $(if $(filter irbis_cfr,$(BENCH_LEVEL)),build/bench,build/bench/$(BENCH_LEVEL))
BENCH_JOBS ?= 4
BENCH_SEED ?= 1
BENCH_VERILATOR ?= verilator
BENCH_POPPY ?= $(or $(POPPY),poppy)
BENCH_PYTHON ?= python3

# Sources and runs from the design description
BENCH_JSON = $(BENCH_PYTHON) -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print(*eval(sys.argv[1]), sep="\n")'
BENCH_RTL_FILES := $(shell $(BENCH_JSON) 'd["files"]')
BENCH_TB_FILES := $(shell $(BENCH_JSON) 'd["bench"]["files"]')
BENCH_MODEL_FILES := $(sort $(wildcard tb/models/*.sv))
BENCH_FILES := $(BENCH_RTL_FILES) $(BENCH_MODEL_FILES) $(BENCH_TB_FILES)
BENCH_INCLUDES := $(addprefix -I,$(shell $(BENCH_JSON) 'd["inc"] + d["bench"]["inc"]'))
BENCH_TOP := $(shell $(BENCH_JSON) '[d["bench"]["top"]]')
BENCH_TIMESCALE := $(shell $(BENCH_JSON) '[d["bench"].get("timescale", "1ns/1ps")]')
BENCH_PERIOD := $(shell $(BENCH_JSON) '[d["clocks"][0]["period_ns"]]')

# Verdict of one run: its last line that the simulator did not print is BENCH PASS, and
# nothing failed on the way
define BENCH_VERDICT
grep -v -E '^(- |FIGURE |\s*$$)' "$$log" | tail -n 1 | grep -qx 'BENCH PASS' && \
  ! grep -q -E 'BENCH FAIL|%Error|^ERROR|Assertion failed' "$$log"
endef

# Run every plusargs entry with one command, then print the summary
# $(1): command before the plusargs, $(2): folder of the logs
define BENCH_RUN_ALL
@$(BENCH_JSON) 'd["bench"]["plusargs"]' | { \
  passed=0; failed=0; \
  while read -r args; do \
    name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
    log=$(2)/$$(echo "$$name" | tr '=,/' '_._').log; \
    echo "run $$name"; \
    start=$$(date +%s.%N); \
    $(1) $$args +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1 < /dev/null; \
    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
    if $(BENCH_VERDICT); then \
      passed=$$((passed + 1)); echo "  PASS in $$seconds s"; \
    else \
      failed=$$((failed + 1)); echo "  FAIL in $$seconds s, see $$log"; \
      grep -m 4 -E 'MISMATCH|BENCH FAIL|%Error|^ERROR' "$$log" | sed 's/^/    /'; \
    fi; \
    grep '^FIGURE ' "$$log" | sed 's/^/  /'; \
  done; \
  echo "$$passed passed, $$failed failed"; \
  test $$failed -eq 0 -a $$passed -gt 0; }
endef

.PHONY: bench bench-build bench-poppy bench-clean

bench: bench-build
	$(call BENCH_RUN_ALL,$(BENCH_DIR)/verilator/$(BENCH_TOP),$(BENCH_DIR)/verilator)

bench-build: $(BENCH_DIR)/verilator/$(BENCH_TOP)

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_FILES) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --binary --timing --timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_JOBS) --top-module $(BENCH_TOP) $(BENCH_INCLUDES) -Mdir $(@D)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bench-poppy: $(BENCH_FILES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_INCLUDES) $(BENCH_FILES) > $(BENCH_DIR)/poppy/files.f
	$(call BENCH_RUN_ALL,$(BENCH_POPPY) sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) \
	  --timescale $(BENCH_TIMESCALE) --threads $(BENCH_JOBS) --seed $(BENCH_SEED),$(BENCH_DIR)/poppy)

bench-clean:
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/poppy
