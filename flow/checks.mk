# OWN CHECKS
# Each check runs on both levels and fails at the end if any run failed. CHECK_STAGE=6_final
# takes the final netlists, and a single netlist can be given with CHECK_CLUSTER_NETLIST or
# CHECK_TOP_NETLIST.
FLOW_HOME ?= /opt/orfs/flow

CHECK_STAGE           ?= 1_2_yosys
CHECK_CLUSTER_NETLIST ?= build/rf_cluster/results/asap7/rf_cluster/$(if $(filter 6_final,$(CHECK_STAGE)),eco,base)/$(CHECK_STAGE).v
CHECK_TOP_NETLIST     ?= build/pompeii_rf/results/asap7/pompeii_rf/$(if $(filter 6_final,$(CHECK_STAGE)),$(POMPEII_RF_FINAL_VARIANT),base)/$(CHECK_STAGE).v
CHECK_WORK            ?= build/own_checks
CHECK_LIBERTY          = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: four-state four-state-bad clock-gate-coverage clock-gate-coverage-bad slvt-share slvt-share-bad

# FOUR-STATE RESET SIMULATION
four-state:
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) python3 scripts/four_state_sim.py --design rf_cluster \
	  --work $(CHECK_WORK)/four_state/rf_cluster_rtl || status=$$?; \
	FLOW_HOME=$(FLOW_HOME) python3 scripts/four_state_sim.py --design pompeii_rf \
	  --work $(CHECK_WORK)/four_state/pompeii_rf_rtl || status=$$?; \
	FLOW_HOME=$(FLOW_HOME) python3 scripts/four_state_sim.py --design rf_cluster \
	  --netlist $(CHECK_CLUSTER_NETLIST) --work $(CHECK_WORK)/four_state/rf_cluster_netlist || status=$$?; \
	exit $$status

# The operand stages' valid bits lose their reset in a copy of the module, which the check must catch
four-state-bad:
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/four_state_sim.py --design rf_cluster --drop-reset \
	  --work $(CHECK_WORK)/four_state/rf_cluster_drop_reset; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "four-state check rejected the operand stages without reset, as expected"; \
	else \
	  echo "four-state check did not reject the operand stages without reset (exit $$status)"; exit 1; \
	fi

# CLOCK-GATE COVERAGE
clock-gate-coverage:
	@status=0; \
	python3 scripts/clock_gate_coverage.py --liberty-dir $(CHECK_LIBERTY) $(CHECK_CLUSTER_NETLIST) || status=$$?; \
	python3 scripts/clock_gate_coverage.py --liberty-dir $(CHECK_LIBERTY) --black-box rf_cluster \
	  $(CHECK_TOP_NETLIST) || status=$$?; \
	exit $$status

clock-gate-coverage-bad:
	@python3 scripts/clock_gate_coverage.py --liberty-dir $(CHECK_LIBERTY) tests/cases/clock_gate_ungated.v; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "clock-gate coverage check rejected tests/cases/clock_gate_ungated.v, as expected"; \
	else \
	  echo "clock-gate coverage check did not reject tests/cases/clock_gate_ungated.v (exit $$status)"; exit 1; \
	fi

# SLVT SHARE
slvt-share:
	@status=0; \
	python3 scripts/slvt_share.py $(CHECK_CLUSTER_NETLIST) || status=$$?; \
	python3 scripts/slvt_share.py --black-box rf_cluster $(CHECK_TOP_NETLIST) || status=$$?; \
	exit $$status

slvt-share-bad:
	@python3 scripts/slvt_share.py tests/cases/slvt_heavy.v; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "SLVT share check rejected tests/cases/slvt_heavy.v, as expected"; \
	else \
	  echo "SLVT share check did not reject tests/cases/slvt_heavy.v (exit $$status)"; exit 1; \
	fi
