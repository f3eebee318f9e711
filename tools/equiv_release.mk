# Equivalence of the RTL with a release

# The candidate of a job has to be a netlist, so the RTL of both sides is proved against one
# netlist: the synthesis of the release's own RTL, made by the release's own Makefile in an
# export of its commit. The release's equiv-synth proves its RTL against that netlist, and the
# second job the present RTL. Both passing means both RTLs have the netlist's behaviour.
EQUIV_RELEASE ?= 1.4
EQUIV_RELEASE_DIR = build/equiv_release
EQUIV_RELEASE_TREE = $(EQUIV_RELEASE_DIR)/release_$(EQUIV_RELEASE)
EQUIV_RELEASE_NETLIST = $(EQUIV_RELEASE_TREE)/build/synth/irbis_cfr.synth.v
EQUIV_RELEASE_BUDGET ?= 1800
EQUIV_RELEASE_FAULTS ?= ring

# Planted differences, each a file and a text in it with its replacement. ring lets the ring
# node's output valid through only on the first byte of a frame. A flipped ID bit is not used:
# the proof found the register that differs but no run to a port, and ended without an answer.
EQUIV_FAULT_FILE.ring = rtl/cfr_ring_node.sv
EQUIV_FAULT_TEXT.ring = (output_first | ~blocked)
EQUIV_FAULT_NEW.ring = (output_first & ~blocked)

EQUIV_RELEASE_REF = $(GATESYN) ref --top irbis_cfr $(addprefix --lib ,$(SEQ_LIB) $(TIE_LIB) $(MACRO_LIBS))

# Write the job of folder $(1) against the release's netlist
define EQUIV_RELEASE_JOB
libs=$$(for lib in $(SLOW_LIBS) $(MACRO_LIBS); do printf "'%s', " $$lib; done); \
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: 'irbis_cfr'" \
  "verilog_design2_top: 'irbis_cfr'" \
  "liberty_files: [$${libs%, }]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk, ring_clk]" \
  "control_rule: off" \
  "no_guess: true" \
  "hints: ['$$(realpath $(EQUIV_RELEASE_TREE))/build/synth/stages']" \
  "budget_wall_s: $(EQUIV_RELEASE_BUDGET)" \
  "threads: $(THREADS)" \
  "report_json: report.json" > $(1)/job.yaml && \
cp $(EQUIV_RELEASE_NETLIST) $(1)/inputs/netlist.v
endef

# Run the job of folder $(1) in its real path, and print its verdict and time under label $(2).
# The status is eqcheck's own.
define EQUIV_RELEASE_RUN
cd $$(realpath $(1)) && rm -f report.json && start=$$(date +%s) && \
{ $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; } ; \
echo "$(2): $$(grep -o 'Verdict: .*' eqcheck.log | tail -n 1 | cut -c1-160)"; \
echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s, log in $(1)/eqcheck.log"; \
exit $$status
endef

# Check the level and export the release commit, then synthesize it there
equiv-release-netlist:
	@[ "$(LEVEL)" = irbis_cfr ] || { echo "equiv-release: releases are of irbis_cfr, not $(LEVEL)"; exit 1; }
	@commit=$(RELEASE_COMMIT.$(EQUIV_RELEASE)); \
	[ -n "$$commit" ] || { echo "equiv-release: unknown release '$(EQUIV_RELEASE)'"; exit 1; }; \
	if [ "$$(cat $(EQUIV_RELEASE_TREE)/.commit 2>/dev/null)" = "$$commit" ]; then \
	  echo "equiv-release: reusing the export of $${commit:0:7} in $(EQUIV_RELEASE_TREE)"; \
	else \
	  rm -rf $(EQUIV_RELEASE_TREE) && mkdir -p $(EQUIV_RELEASE_TREE) && \
	  git archive --format=tar $$commit | tar -x -C $(EQUIV_RELEASE_TREE) && \
	  echo $$commit > $(EQUIV_RELEASE_TREE)/.commit && \
	  echo "equiv-release: exported release $(EQUIV_RELEASE) at $${commit:0:7} to $(EQUIV_RELEASE_TREE)"; \
	fi
	@echo "equiv-release: synthesis of release $(EQUIV_RELEASE)'s RTL"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(EQUIV_RELEASE_TREE) synth THREADS=$(THREADS) > $(EQUIV_RELEASE_TREE)/synth.log 2>&1 || \
	  { tail -n 20 $(EQUIV_RELEASE_TREE)/synth.log; echo "equiv-release: synthesis of the release failed"; exit 1; }; \
	echo "equiv-release: netlist $(EQUIV_RELEASE_NETLIST) in $$(( $$(date +%s) - start )) s"

# Reference of the present RTL
$(EQUIV_RELEASE_DIR)/present/inputs/reference.v: $(RTL_FILES) $(DESIGN_JSON)
	@mkdir -p $(@D)
	@echo "equiv-release: reference of the present RTL"
	@$(EQUIV_RELEASE_REF) -o $@ $(RTL_FILES) > $(EQUIV_RELEASE_DIR)/present/ref.log 2>&1 || \
	  { cat $(EQUIV_RELEASE_DIR)/present/ref.log; exit 1; }

# Pass on exit 0 and an EQUIVALENT verdict of both jobs
equiv-release: equiv-release-netlist $(EQUIV_RELEASE_DIR)/present/inputs/reference.v
	@echo "equiv-release: release $(EQUIV_RELEASE)'s RTL against its netlist (the release's equiv-synth)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(EQUIV_RELEASE_TREE) equiv-synth THREADS=$(THREADS) > $(EQUIV_RELEASE_TREE)/equiv_synth.log 2>&1; \
	status=$$?; report=$(EQUIV_RELEASE_TREE)/build/synth/equivalence/report.json; \
	echo "release RTL: $$(grep -o 'Verdict: .*' $(EQUIV_RELEASE_TREE)/equiv_synth.log | tail -n 1 | cut -c1-160)"; \
	echo "release RTL: exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQUIV_RELEASE_TREE)/equiv_synth.log"; \
	[ $$status -eq 0 ] && grep -q '"verdict":"EQUIVALENT"' $$report || \
	  { echo "equiv-release: FAIL, release $(EQUIV_RELEASE)'s RTL is not proved equal to its netlist"; exit 1; }
	@echo "equiv-release: present RTL against release $(EQUIV_RELEASE)'s netlist"
	@$(call EQUIV_RELEASE_JOB,$(EQUIV_RELEASE_DIR)/present)
	@( $(call EQUIV_RELEASE_RUN,$(EQUIV_RELEASE_DIR)/present,present RTL) ) && \
	grep -q '"verdict":"EQUIVALENT"' $(EQUIV_RELEASE_DIR)/present/report.json && \
	  echo "equiv-release: PASS, the RTL of $(LEVEL) is equivalent to release $(EQUIV_RELEASE)'s" || \
	  { echo "equiv-release: FAIL, the present RTL is not proved equal to release $(EQUIV_RELEASE)'s"; exit 1; }

# Plant fault $(1) in a copy of the present RTL and prove the copy against the release's netlist.
# Only a difference (exit 1) fails it as it must. Another exit, no answer above all, fails the target.
define EQUIV_RELEASE_PLANTED
folder=$(EQUIV_RELEASE_DIR)/planted_$(1); \
rm -rf $$folder && mkdir -p $$folder/inputs && cp --parents $(RTL_FILES) $$folder/ && \
python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); assert text.count(old) == 1; open(path, "w").write(text.replace(old, new))' \
  $$folder/$(EQUIV_FAULT_FILE.$(1)) "$(EQUIV_FAULT_TEXT.$(1))" "$(EQUIV_FAULT_NEW.$(1))" || \
  { echo "equiv-release-bad: $(EQUIV_FAULT_FILE.$(1)) does not hold '$(EQUIV_FAULT_TEXT.$(1))' once"; exit 1; }; \
echo "equiv-release-bad: fault $(1) in $(EQUIV_FAULT_FILE.$(1)), '$(EQUIV_FAULT_TEXT.$(1))' made '$(EQUIV_FAULT_NEW.$(1))'"; \
( cd $$folder && $(EQUIV_RELEASE_REF) -o inputs/reference.v $(RTL_FILES) > ref.log 2>&1 ) || { cat $$folder/ref.log; exit 1; }; \
$(call EQUIV_RELEASE_JOB,$$folder) || exit 1; \
( $(call EQUIV_RELEASE_RUN,$$folder,fault $(1)) ); status=$$?; \
if [ $$status -eq 1 ] && grep -q '"verdict":"NOT-EQUIVALENT"' $$folder/report.json; then \
  echo "equiv-release-bad: fault $(1) gave a difference (exit 1), as it must"; \
else \
  echo "equiv-release-bad: FAIL, fault $(1) gave exit $$status, not a difference"; exit 1; \
fi
endef

equiv-release-bad: equiv-release-netlist
	@$(foreach fault,$(EQUIV_RELEASE_FAULTS),$(if $(EQUIV_FAULT_FILE.$(fault)),,echo "equiv-release-bad: unknown fault $(fault)"; exit 1;))
	@$(foreach fault,$(EQUIV_RELEASE_FAULTS),$(call EQUIV_RELEASE_PLANTED,$(fault)) && ) \
	echo "equiv-release-bad: PASS, every planted difference failed the proof"

.PHONY: equiv-release-netlist equiv-release equiv-release-bad
