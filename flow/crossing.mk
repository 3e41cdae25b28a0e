# RING FIELD CROSSING
# The unit testbench sweeps the end of a core reset across a ring update and restarts a stopped
# partition after updates written while it was stopped. The bad case runs it on one copy of the RTL
# for each planted fault, and every copy must be rejected.
FLOW_HOME ?= /opt/orfs/flow
CROSSING_WORK = build/ring_crossing

.PHONY: ring-crossing ring-crossing-bad

ring-crossing:
	FLOW_HOME=$(FLOW_HOME) python3 tests/ring_crossing/run_ring_crossing.py --work $(CROSSING_WORK)/rtl

ring-crossing-bad:
	@mkdir -p $(CROSSING_WORK); \
	FLOW_HOME=$(FLOW_HOME) python3 tests/ring_crossing/run_ring_crossing.py --plant --work $(CROSSING_WORK)/planted \
	  > $(CROSSING_WORK)/planted.log 2>&1; \
	status=$$?; \
	cat $(CROSSING_WORK)/planted.log; \
	if [ $$status -eq 0 ]; then \
	  echo "ring crossing rejected every planted fault, as expected"; \
	else \
	  echo "ring crossing did not reject every planted fault (exit $$status)"; exit 1; \
	fi
