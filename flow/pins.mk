# PIN ORDER
# The placed pins of a level against its pin-order file: the edge, layer and order of every signal
# pin, and no pin in one without the other. Each target takes the level's floorplan unless a
# database or DEF is given (RF_CLUSTER_PIN_DESIGN, POMPEII_RF_PIN_DESIGN).
PIN_CHECK_SCRIPT       = $(RF_ROOT)/scripts/check_pin_order.tcl
RF_CLUSTER_PIN_ORDER   = $(RF_ROOT)/flow/rf_cluster/pin_order.txt
POMPEII_RF_PIN_ORDER   = $(RF_ROOT)/flow/pompeii_rf/pin_order.txt
RF_CLUSTER_PIN_DESIGN ?= $(RF_CLUSTER_RESULTS)/2_floorplan.odb
POMPEII_RF_PIN_DESIGN ?= $(POMPEII_RF_RESULTS)/2_floorplan.odb

RF_CLUSTER_PIN_CHECK = $(RF_CLUSTER_ORFS_AT)1 run RUN_SCRIPT=$(PIN_CHECK_SCRIPT)
POMPEII_RF_PIN_CHECK = $(POMPEII_RF_ORFS_AT)1 run RUN_SCRIPT=$(PIN_CHECK_SCRIPT) \
                       RF_PIN_CHECK_PARTITION=$(RF_CLUSTER_PIN_ORDER)

.PHONY: rf_cluster-pin-check pompeii_rf-pin-check rf_cluster-pin-check-bad pompeii_rf-pin-check-bad

rf_cluster-pin-check:
	$(RF_CLUSTER_PIN_CHECK) RF_PIN_CHECK_DESIGN=$(abspath $(RF_CLUSTER_PIN_DESIGN)) \
	  RF_PIN_CHECK_ORDER=$(RF_CLUSTER_PIN_ORDER) RUN_LOG_NAME_STEM=2_pin_check

pompeii_rf-pin-check:
	$(POMPEII_RF_PIN_CHECK) RF_PIN_CHECK_DESIGN=$(abspath $(POMPEII_RF_PIN_DESIGN)) \
	  RF_PIN_CHECK_ORDER=$(POMPEII_RF_PIN_ORDER) RUN_LOG_NAME_STEM=2_pin_check

# BAD INPUTS
# A small block passes, and its bad copy must fail with every planted fault named: a pin on the
# wrong layer and on the wrong edge, a pin of the design missing from the file and the reverse,
# two pins swapped, a pin in another band's slots, and a through pair off its common slot. The
# banded case runs under the partition's configuration, the edge case under the top's, whose
# notch it uses.
PIN_CASES = $(RF_ROOT)/tests/cases
PIN_BAD   = $(RF_ROOT)/build/pin_check_bad

RF_CLUSTER_PIN_FAULTS = 's[1] is on M4' 'done lies on edge north' 'spare is a port of pin_block but not in' \
  's[6] is in the pin order but not a port' 'clk follows stall' 'n[1] follows n[2]' \
  'a_in[4] of lane 0 lies east of n[2] of lane 2' 'a_in[5] and a_out[5] run through but are not on one slot'
POMPEII_RF_PIN_FAULTS = 'stall lies on edge notch_west' 'r[1] is on M7' 'scan_en is a port of edge_block but not in' \
  'scan_in[1] is in the pin order but not a port' 'q[1] follows q[2]' 'cfg_out lies outside the span'

rf_cluster-pin-check-bad:
	@mkdir -p $(PIN_BAD)
	$(RF_CLUSTER_PIN_CHECK) RF_PIN_CHECK_DESIGN=$(PIN_CASES)/pin_order_banded_good.def \
	  RF_PIN_CHECK_ORDER=$(PIN_CASES)/pin_order_banded.txt RUN_LOG_NAME_STEM=2_pin_check_good
	@if $(RF_CLUSTER_PIN_CHECK) RF_PIN_CHECK_DESIGN=$(PIN_CASES)/pin_order_banded_bad.def \
	  RF_PIN_CHECK_ORDER=$(PIN_CASES)/pin_order_banded.txt RUN_LOG_NAME_STEM=2_pin_check_bad \
	  > $(PIN_BAD)/rf_cluster.log 2>&1; then \
	  cat $(PIN_BAD)/rf_cluster.log; echo "pin-order check accepted tests/cases/pin_order_banded_bad.def"; exit 1; \
	fi
	@grep "^check_pin_order\|^PIN ORDER" $(PIN_BAD)/rf_cluster.log
	@for fault in $(RF_CLUSTER_PIN_FAULTS); do \
	  grep -qF "check_pin_order: $$fault" $(PIN_BAD)/rf_cluster.log || \
	    { echo "pin-order check did not report: $$fault"; exit 1; }; \
	done
	@grep -q "^PIN ORDER FAIL" $(PIN_BAD)/rf_cluster.log
	@echo "rf_cluster-pin-check-bad: tests/cases/pin_order_banded_bad.def was rejected with every fault named"

pompeii_rf-pin-check-bad:
	@mkdir -p $(PIN_BAD)
	$(POMPEII_RF_PIN_CHECK) RF_PIN_CHECK_DESIGN=$(PIN_CASES)/pin_order_edges_good.def \
	  RF_PIN_CHECK_ORDER=$(PIN_CASES)/pin_order_edges.txt RUN_LOG_NAME_STEM=2_pin_check_good
	@if $(POMPEII_RF_PIN_CHECK) RF_PIN_CHECK_DESIGN=$(PIN_CASES)/pin_order_edges_bad.def \
	  RF_PIN_CHECK_ORDER=$(PIN_CASES)/pin_order_edges.txt RUN_LOG_NAME_STEM=2_pin_check_bad \
	  > $(PIN_BAD)/pompeii_rf.log 2>&1; then \
	  cat $(PIN_BAD)/pompeii_rf.log; echo "pin-order check accepted tests/cases/pin_order_edges_bad.def"; exit 1; \
	fi
	@grep "^check_pin_order\|^PIN ORDER" $(PIN_BAD)/pompeii_rf.log
	@for fault in $(POMPEII_RF_PIN_FAULTS); do \
	  grep -qF "check_pin_order: $$fault" $(PIN_BAD)/pompeii_rf.log || \
	    { echo "pin-order check did not report: $$fault"; exit 1; }; \
	done
	@grep -q "^PIN ORDER FAIL" $(PIN_BAD)/pompeii_rf.log
	@echo "pompeii_rf-pin-check-bad: tests/cases/pin_order_edges_bad.def was rejected with every fault named"
