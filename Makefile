# Pompeii-RF build: simulation, models, flow stages of both levels, sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

export TMPDIR := /tmp

help:
	@echo "targets: bench model ci signoff, the flow stages in flow/flow.mk and flow/top.mk, the own checks in flow/*.mk"

# FUNCTION

bench:
	signoff run signoff/pompeii_rf.toml --only lock,design,bench --out build/signoff/bench-pompeii_rf
	signoff run signoff/rf_cluster.toml --only lock,design,bench --out build/signoff/bench-rf_cluster

model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# Three streams side by side: 5 + 5 simulation threads and the 4-thread partition flow

SIGNOFF_CI = signoff run -j 5 --only lock,design,bench,coverage,mutants
CLUSTER_PLACED = build/rf_cluster/results/asap7/rf_cluster/base/3_place.odb
TOP_SYNTH = build/pompeii_rf/results/asap7/pompeii_rf/base/1_2_yosys.v

# The flow's own Makefile runs its stage steps as goals of one make, which is only safe
# without parallel jobs, so every call into it carries -j1.
ci:
	$(MAKE) --no-print-directory -j 3 ci-top ci-cluster ci-flow

ci-top:
	$(SIGNOFF_CI) signoff/pompeii_rf.toml --out build/signoff/ci-pompeii_rf
	$(MAKE) --no-print-directory ring-crossing ring-crossing-bad

ci-cluster:
	$(SIGNOFF_CI) signoff/rf_cluster.toml --out build/signoff/ci-rf_cluster

ci-flow:
	$(MAKE) --no-print-directory rf_cluster-ci
	signoff run signoff/rf_cluster.toml --early $(CLUSTER_PLACED) --out build/signoff/ci-early-rf_cluster
	$(MAKE) --no-print-directory rf_cluster-check-bad-floorplan
	$(MAKE) --no-print-directory rf_cluster-placed-views
	$(MAKE) --no-print-directory pompeii_rf-synth POMPEII_RF_EARLY_VIEWS=$(CURDIR)/build/rf_cluster/placed_views
	signoff run signoff/pompeii_rf.toml --early $(TOP_SYNTH) -D views=build/rf_cluster/placed_views --out build/signoff/ci-early-pompeii_rf

# Early partition views from the placed database, for the top's synthesis in CI
rf_cluster-placed-views:
	mkdir -p build/rf_cluster/placed_views
	for corner in slow fast typical; do \
	  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rf_cluster/config.mk \
	    WORK_HOME=$(CURDIR)/build/rf_cluster FLOW_VARIANT=base NUM_CORES=4 \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/write_placed_views.tcl RF_VIEW_CORNER=$$corner \
	    RF_VIEWS_DIR=$(CURDIR)/build/rf_cluster/placed_views RUN_LOG_NAME_STEM=3_placed_views_$$corner || exit 1; \
	done

# Views of the globally routed partition, with its built tree, for the top's flow ahead of the routed views
rf_cluster-grt-views: rf_cluster-grt
	mkdir -p build/rf_cluster/grt_views
	for corner in slow fast typical; do \
	  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/rf_cluster/config.mk \
	    WORK_HOME=$(CURDIR)/build/rf_cluster FLOW_VARIANT=base NUM_CORES=4 \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/write_placed_views.tcl RF_VIEW_CORNER=$$corner RF_VIEW_STAGE=5_1_grt \
	    RF_VIEWS_DIR=$(CURDIR)/build/rf_cluster/grt_views RUN_LOG_NAME_STEM=5_grt_views_$$corner || exit 1; \
	done

# SIGN-OFF
# Both levels from the RTL to GDS, the partition's views for the top, the sign-off command on both
# levels, and the project's own checks on the final netlists. The checks run on after a failure
# (-k), and the target fails if any of them did.
SIGNOFF_FINAL = CHECK_STAGE=6_final \
                RF_CLUSTER_PIN_DESIGN=$(CURDIR)/build/rf_cluster/results/asap7/rf_cluster/eco/6_final.odb \
                POMPEII_RF_PIN_DESIGN=$(CURDIR)/build/pompeii_rf/results/asap7/pompeii_rf/$(POMPEII_RF_FINAL_VARIANT)/6_final.odb

# The partition is built to its final views first; the top is then built from synthesis against
# those views (T16's recipe), so that its tree, hold repair and repair on the global route see the
# partition as finished. T15, routed against the partition's global-route views while the partition
# was routed, missed hold by 33.0 ps at FF and slew at 301 pins once finished with the final views;
# T16 missed at 39 endpoints and 39 pins.
SIGNOFF_TOP = POMPEII_RF_EARLY_VIEWS=$(CURDIR)/build/rf_cluster/views

signoff:
	$(MAKE) --no-print-directory rf_cluster-views
	$(MAKE) --no-print-directory $(SIGNOFF_TOP) pompeii_rf-route
	$(MAKE) --no-print-directory $(SIGNOFF_TOP) pompeii_rf-finish pompeii_rf-bumps
	$(MAKE) --no-print-directory $(SIGNOFF_TOP) pompeii_rf-eco
	$(MAKE) --no-print-directory $(SIGNOFF_TOP) pompeii_rf-eco-repeat
	$(MAKE) --no-print-directory -k signoff-runs own-checks own-checks-bad

signoff-runs: signoff-rf_cluster signoff-pompeii_rf

signoff-rf_cluster:
	signoff run -j 8 signoff/rf_cluster.toml --out build/signoff/rf_cluster

signoff-pompeii_rf:
	signoff run -j 8 signoff/pompeii_rf.toml --out build/signoff/pompeii_rf

# The stall cone's check reads the top's database before global placement, built against the final views
own-checks: own-checks-final own-checks-stall-cone
own-checks-bad: own-checks-final-bad own-checks-stall-cone-bad

own-checks-stall-cone:
	$(MAKE) --no-print-directory $(SIGNOFF_TOP) pompeii_rf-stall-cone-check

own-checks-stall-cone-bad:
	$(MAKE) --no-print-directory $(SIGNOFF_TOP) pompeii_rf-stall-cone-check-bad

own-checks-final:
	$(MAKE) --no-print-directory -k $(SIGNOFF_FINAL) rf_cluster-checks rf_cluster-scan-sim pompeii_rf-scan-sim pompeii_rf-envelope-check pompeii_rf-views-check \
	  four-state clock-gate-coverage slvt-share flat-timing power-ratios ir-total \
	  rf_cluster-pin-check pompeii_rf-pin-check mutant-equivalence ring-crossing

own-checks-final-bad:
	$(MAKE) --no-print-directory -k rf_cluster-check-bad-floorplan rf_cluster-scan-sim-broken \
	  pompeii_rf-scan-sim-broken pompeii_rf-envelope-check-bad pompeii_rf-views-check-bad four-state-bad clock-gate-coverage-bad slvt-share-bad flat-timing-bad \
	  power-ratios-bad ir-total-bad rf_cluster-pin-check-bad pompeii_rf-pin-check-bad mutant-equivalence-bad \
	  ring-crossing-bad

-include flow/flow.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/scan.mk
-include flow/power.mk
-include flow/levels.mk
-include flow/handoff.mk
-include flow/pins.mk
-include flow/formal.mk
-include flow/crossing.mk

.PHONY: help bench model ci ci-top ci-cluster ci-flow rf_cluster-placed-views rf_cluster-grt-views signoff signoff-runs signoff-rf_cluster signoff-pompeii_rf own-checks own-checks-bad
.PHONY: own-checks-final own-checks-final-bad own-checks-stall-cone own-checks-stall-cone-bad
