# Faulty database copies, included only by the check fault driver

FAULT_SCRIPT := tests/cases/check_faults/database_fault.tcl

fault-database:
	@test -n "$(FAULT_CASE)" -a -f "$(FAULT_IN)" -a -n "$(FAULT_OUT)" || \
	  { echo "fault-database: FAULT_CASE, FAULT_IN (an existing database) and FAULT_OUT are needed"; exit 1; }
	@mkdir -p $(dir $(FAULT_OUT))
	FAULT_CASE=$(FAULT_CASE) FAULT_IN=$(FAULT_IN) FAULT_OUT=$(FAULT_OUT) $(PNR_RUN) $(FAULT_SCRIPT)

.PHONY: fault-database
