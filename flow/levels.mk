# BOTH LEVELS TOGETHER
LEVELS_BUILD         ?= build/levels
FLAT_TOP_RESULTS     ?= build/pompeii_rf/results/asap7/pompeii_rf/$(POMPEII_RF_FINAL_VARIANT)
FLAT_CLUSTER_RESULTS ?= build/rf_cluster/results/asap7/rf_cluster/eco

# FLAT TIMING
# Each mode and corner is an sta session of its own, two sessions of two threads at a time
FLAT_TOP_NETLIST       ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF          ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_CLUSTER_NETLIST   ?= $(FLAT_CLUSTER_RESULTS)/6_final.v
FLAT_CLUSTER_SPEF      ?= $(FLAT_CLUSTER_RESULTS)/6_final.spef
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_TIMING = python3 scripts/flat_timing.py --jobs 2 --threads 2 --unannotated-limit $(FLAT_UNANNOTATED_LIMIT)
FLAT_TRIAL_NETLISTS = --top-netlist $(FLAT_TOP_RESULTS)/1_2_yosys.v \
                      --cluster-netlist $(FLAT_CLUSTER_RESULTS)/1_2_yosys.v

flat-timing:
	$(FLAT_TIMING) --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --cluster-netlist $(FLAT_CLUSTER_NETLIST) --cluster-spef $(FLAT_CLUSTER_SPEF) --out $(LEVELS_BUILD)/flat

# Synthesized netlists without parasitics, for trying the script before the final netlists exist
flat-timing-trial:
	$(FLAT_TIMING) --trial $(FLAT_TRIAL_NETLISTS) --out $(LEVELS_BUILD)/flat_trial

# Bad inputs on the synthesized netlists: a setup miss must exit 1, and a SPEF that is
# missing or annotates nothing must exit 2
FLAT_BAD = $(LEVELS_BUILD)/flat_bad
flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	$(FLAT_TIMING) --trial $(FLAT_TRIAL_NETLISTS) --modes func --corners SS \
	  --func-sdc tests/cases/flat_setup_cut.sdc --out $(FLAT_BAD)/setup > $(FLAT_BAD)/setup.log 2>&1; \
	  status=$$?; cat $(FLAT_BAD)/setup.log; test $$status -eq 1 && grep -q "setup.*missed in func SS" $(FLAT_BAD)/setup.log
	$(FLAT_TIMING) $(FLAT_TRIAL_NETLISTS) --modes func --corners SS --top-spef $(FLAT_BAD)/absent.spef \
	  --cluster-spef tests/cases/flat_unannotated.spef --out $(FLAT_BAD)/missing > $(FLAT_BAD)/missing.log 2>&1; \
	  status=$$?; cat $(FLAT_BAD)/missing.log; test $$status -eq 2 && grep -q "absent.spef cannot be read" $(FLAT_BAD)/missing.log
	$(FLAT_TIMING) $(FLAT_TRIAL_NETLISTS) --modes func --corners SS --top-spef tests/cases/flat_unannotated.spef \
	  --cluster-spef tests/cases/flat_unannotated.spef --out $(FLAT_BAD)/empty > $(FLAT_BAD)/empty.log 2>&1; \
	  status=$$?; cat $(FLAT_BAD)/empty.log; test $$status -eq 2 && grep -q "leave nets unannotated" $(FLAT_BAD)/empty.log
	@echo "flat-timing-bad: every bad input was rejected"

# SUMMED IR DROP
IR_CLUSTER_REPORT ?= build/signoff/rf_cluster/report.json
IR_TOP_REPORT     ?= build/signoff/pompeii_rf/report.json

ir-total:
	python3 scripts/ir_total.py --partition $(IR_CLUSTER_REPORT) --top $(IR_TOP_REPORT)

# Each level near its share but 3.125% together must exit 1, a report without the figure 2
ir-total-bad:
	python3 scripts/ir_total.py --partition tests/cases/ir_over_rf_cluster.json \
	  --top tests/cases/ir_over_pompeii_rf.json; test $$? -eq 1
	python3 scripts/ir_total.py --partition tests/cases/ir_over_rf_cluster.json \
	  --top tests/cases/ir_missing_pompeii_rf.json; test $$? -eq 2
	@echo "ir-total-bad: both bad inputs were rejected"

.PHONY: flat-timing flat-timing-trial flat-timing-bad ir-total ir-total-bad
