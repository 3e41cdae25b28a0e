# POWER RATIOS
# Standard-cell power of the idle and two-cluster cases against full load, at SS, from the
# testbench's own activity on the final netlists of both levels with their parasitics

POWER_THREADS ?= 4
POWER_WORK    ?= build/power

POWER_CLUSTER_RESULTS ?= build/rf_cluster/results/asap7/rf_cluster/eco
POWER_TOP_RESULTS     ?= build/pompeii_rf/results/asap7/pompeii_rf/$(POMPEII_RF_FINAL_VARIANT)
POWER_CLUSTER_NETLIST ?= $(POWER_CLUSTER_RESULTS)/6_final.v
POWER_CLUSTER_SPEF    ?= $(POWER_CLUSTER_RESULTS)/6_final.spef
POWER_TOP_NETLIST     ?= $(POWER_TOP_RESULTS)/6_final.v
POWER_TOP_SPEF        ?= $(POWER_TOP_RESULTS)/6_final.spef

# Synthesized netlists for a trial before the final ones exist
POWER_TRIAL_CLUSTER_NETLIST ?= $(POWER_CLUSTER_RESULTS)/1_2_yosys.v
POWER_TRIAL_TOP_NETLIST     ?= $(POWER_TOP_RESULTS)/1_2_yosys.v

POWER_BAD_ACTIVITY = tests/cases/power_ports_only.vcd

POWER_CHECK = python3 scripts/power_ratios.py --threads $(POWER_THREADS)

power-ratios:
	$(POWER_CHECK) --work $(POWER_WORK)/final \
	  --top-netlist $(POWER_TOP_NETLIST) --top-spef $(POWER_TOP_SPEF) \
	  --cluster-netlist $(POWER_CLUSTER_NETLIST) --cluster-spef $(POWER_CLUSTER_SPEF)

power-ratios-trial:
	$(POWER_CHECK) --work $(POWER_WORK)/trial --no-parasitics \
	  --top-netlist $(POWER_TRIAL_TOP_NETLIST) --cluster-netlist $(POWER_TRIAL_CLUSTER_NETLIST)

# Every case gets a dump of the top-level ports only, which annotates far less than 95% of the
# pins. The target fails with the check's own exit status, which must be 1 (a miss).
power-ratios-bad:
	@$(POWER_CHECK) --work $(POWER_WORK)/bad --no-parasitics \
	  --top-netlist $(POWER_TRIAL_TOP_NETLIST) --cluster-netlist $(POWER_TRIAL_CLUSTER_NETLIST) \
	  --activity full_load=$(POWER_BAD_ACTIVITY) --activity idle=$(POWER_BAD_ACTIVITY) \
	  --activity two_clusters=$(POWER_BAD_ACTIVITY); \
	status=$$?; \
	case $$status in \
	  1) echo "power check rejected $(POWER_BAD_ACTIVITY) as expected" ;; \
	  0) echo "power check accepted $(POWER_BAD_ACTIVITY)"; status=3 ;; \
	  *) echo "power check could not run on $(POWER_BAD_ACTIVITY) (exit $$status)" ;; \
	esac; \
	exit $$status

.PHONY: power-ratios power-ratios-trial power-ratios-bad
