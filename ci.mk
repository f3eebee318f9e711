# Continuous integration targets

CI_DIR := $(if $(filter irbis_cfr,$(LEVEL)),build/ci,build/ci/$(LEVEL))
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

# Regenerate each level's vectors and compare them with the committed ones
model-check:
	python3 model/gen_cases.py --check --design design.json
	python3 model/gen_cases.py --check --design designs/irbis_cfr_g4.json
	python3 model/gen_cases.py --check --design designs/cfr_stage.json

# Locked limits, design description, bench and mutants by the sign-off command
function-check:
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/function

# Constraints and taps on the placed layout
early-check: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def -j 6 --out $(CI_DIR)/early

# Routed results against the pending list: slack, router markers, unrouted nets. A level with
# hardened blocks is also timed flat across the levels first, and a miss there is judged by the
# pending list too; the reports are removed beforehand, so that a run that fails to write them fails.
FLAT_GATE = $(if $(SYNTH_BLOCKS),--flat $(G4_FLAT_DIR))
FLAT_RUN = rm -f $(G4_FLAT_DIR)/flat.*.rpt; $(MAKE) flat-timing || echo "flow-gate: the flat timing missed and is judged below"

flow-gate: back-end
	$(if $(SYNTH_BLOCKS),$(FLAT_RUN))
	python3 scripts/flow_gate.py $(FLOW_REPORTS) signoff/pending --level $(LEVEL) $(FLAT_GATE)

# The derivative: the block first, whose views the top reads, then the top with the flat timing
# across the levels and the scan and reset simulations of the flattened netlist
LEVEL_STEPS := function-check back-end check-floorplan flow-gate early-check equiv-synth equiv-final

derivative-check:
	$(MAKE) $(LEVEL_STEPS) block-views LEVEL=cfr_stage
	$(MAKE) $(LEVEL_STEPS) scan-shift reset-check LEVEL=irbis_cfr_g4

test: model-check unit-tests unit-tests-mutants function-check back-end check-floorplan flow-gate early-check views equiv-synth equiv-final scan-shift reset-check derivative-check
	@echo "ci: every step passed"

.PHONY: model-check function-check early-check flow-gate derivative-check test
