# Scan reorder fault cases, included only by run_fault.sh

REORDER_OUT := build/scan_reorder_fault
REORDER_EQUIV := $(REORDER_OUT)/equivalence

reorder-fault: $(FLOW_DIR)/4_cts.odb
	@mkdir -p $(REORDER_OUT)
	REORDER_FAULT=$(REORDER_FAULT) $(if $(REORDER_NETLIST),REORDER_NETLIST=$(REORDER_NETLIST)) \
	  $(PNR_RUN) tests/cases/scan_reorder_fault/reorder_fault.tcl

# The routed equivalence jobs, on the faulty netlist in place of the routed one. The target itself
# passes, and its last line gives the exit status of the first job that did not pass.
reorder-fault-equiv: $(FLOW_DIR)/equivalence/paired.yaml $(FLOW_DIR)/equivalence/job.yaml
	@mkdir -p $(REORDER_EQUIV)/inputs
	python3 scripts/drop_port.py $(REORDER_OUT)/d_pin.v $(REORDER_EQUIV)/inputs/netlist.v --port scan_out \
	  --drop-cells '$(PHYSICAL_CELLS)'
	cp $(addprefix $(FLOW_DIR)/equivalence/inputs/,reference.v reference.v.boxes synthesized.v) \
	  $(REORDER_EQUIV)/inputs/
	cp $^ $(REORDER_EQUIV)/
	( $(call EQUIV_FINAL_RUN,"$$(realpath $(REORDER_EQUIV))") ); echo "equivalence exit $$?"

.PHONY: reorder-fault reorder-fault-equiv
