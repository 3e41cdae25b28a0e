# SCAN SHIFT AT THE TOP LEVEL
# The fourteen chains of the top netlist, with the partition netlist under its six copies, shift a
# pattern with scan_en high. The broken case plants top chain 0 one flop short, which the simulation
# must catch.
FLOW_HOME ?= /opt/orfs/flow

SCAN_SIM_WORK        ?= build/scan_sim
SCAN_TOP_NETLIST     ?= build/pompeii_rf/results/asap7/pompeii_rf/$(POMPEII_RF_FINAL_VARIANT)/6_final.v
SCAN_CLUSTER_NETLIST ?= build/rf_cluster/results/asap7/rf_cluster/eco/6_final.v
SCAN_SIM_TOP          = FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift_sim.py --top pompeii_rf \
                        --netlist $(SCAN_TOP_NETLIST) --partition rf_cluster \
                        --partition-netlist $(SCAN_CLUSTER_NETLIST) --jobs 4

.PHONY: pompeii_rf-scan-sim pompeii_rf-scan-sim-broken

pompeii_rf-scan-sim:
	$(SCAN_SIM_TOP) --work $(SCAN_SIM_WORK)/pompeii_rf

pompeii_rf-scan-sim-broken:
	$(SCAN_SIM_TOP) --work $(SCAN_SIM_WORK)/pompeii_rf_broken --break-chain
