# RING FIELD CROSSING
# The unit testbench sweeps the end of a core reset across a ring update. The bad case runs it on a
# copy of the RTL whose reload copy is taken too early, which it must reject.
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
	grep '^RING CROSSING FAIL' $(CROSSING_WORK)/planted.log | sed -n '1,2p;$$p'; \
	if [ $$status -eq 1 ]; then \
	  echo "ring crossing rejected the reload taken too early, as expected"; \
	else \
	  echo "ring crossing did not reject the reload taken too early (exit $$status)"; exit 1; \
	fi
