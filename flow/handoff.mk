# HAND-OFF VIEWS
FLOW_HOME ?= /opt/orfs/flow

HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_CLUSTER  = $(HANDOFF_DIR)/rf_cluster
HANDOFF_TOP      = $(HANDOFF_DIR)/pompeii_rf
HANDOFF_THREADS ?= 4

HANDOFF_CLUSTER_RESULTS ?= build/rf_cluster/results/asap7/rf_cluster/eco
HANDOFF_TOP_RESULTS     ?= build/pompeii_rf/results/asap7/pompeii_rf/$(POMPEII_RF_FINAL_VARIANT)

# Constraints of each mode, as sign-off reads them; the Liberty is written from the functional SDC
HANDOFF_CLUSTER_FUNC_SDC  ?= constraints/rf_cluster_func.sdc constraints/rf_cluster_scan_off.sdc
HANDOFF_CLUSTER_SHIFT_SDC ?= constraints/rf_cluster_shift.sdc
HANDOFF_CLUSTER_MODEL_SDC ?= constraints/rf_cluster_func.sdc
HANDOFF_TOP_FUNC_SDC      ?= constraints/pompeii_rf_func.sdc
HANDOFF_TOP_SHIFT_SDC     ?= constraints/pompeii_rf_shift.sdc
HANDOFF_TOP_MODEL_SDC     ?= constraints/pompeii_rf_func.sdc

HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift

# LIBRARIES
# The kit's cells at SS, TT and FF in the three threshold flavours, as the platform lists them
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_FAKEREGFILE_LIB = $(HANDOFF_LIB_DIR)/fakeregfile_64x64.lib
handoff_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
handoff_cells = $(foreach vt,L R SL,$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
handoff_cluster_libs = $(call handoff_cells,$(call handoff_kit_corner,$(1))) $(HANDOFF_FAKEREGFILE_LIB)
handoff_top_libs = $(call handoff_cells,$(call handoff_kit_corner,$(1))) $(HANDOFF_CLUSTER)/rf_cluster_$(1).lib

HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# An OpenROAD session with its log in the work folder, whose end is shown if it fails
handoff_run = @mkdir -p $(HANDOFF_WORK)/logs; echo "$(1): $(2)"; \
  $(3) $(HANDOFF_OPENROAD) $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || \
  { tail -n 20 $(HANDOFF_WORK)/logs/$(1).log; echo "$(1) failed, log $(HANDOFF_WORK)/logs/$(1).log"; exit 1; }

.PHONY: handoff handoff-views handoff-checks handoff-checks-bad
.PHONY: handoff-check-pins handoff-check-timing handoff-check-read
.PHONY: handoff-check-pins-rf_cluster handoff-check-pins-pompeii_rf
.PHONY: handoff-check-pins-bad handoff-check-timing-bad handoff-check-read-bad

# Views first, then every check, which runs on after another has failed
handoff: handoff-views
	$(MAKE) --no-print-directory -k handoff-checks

handoff-checks: handoff-check-pins handoff-check-timing handoff-check-read

HANDOFF_CLUSTER_VIEWS = $(addprefix $(HANDOFF_CLUSTER)/rf_cluster, .gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_TOP)/pompeii_rf, .gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(addprefix $(HANDOFF_TOP)/rf_cluster, .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef))

handoff-views: $(HANDOFF_CLUSTER_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_DIR)/README

# FINAL DATABASES
# Built as `make signoff` builds them, when they are missing
$(HANDOFF_CLUSTER_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory rf_cluster-eco

$(HANDOFF_TOP_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory rf_cluster-views
	$(MAKE) --no-print-directory $(SIGNOFF_TOP) pompeii_rf-route
	$(MAKE) --no-print-directory $(SIGNOFF_TOP) pompeii_rf-finish
	$(MAKE) --no-print-directory $(SIGNOFF_TOP) pompeii_rf-eco
	$(MAKE) --no-print-directory $(SIGNOFF_TOP) pompeii_rf-eco-repeat

$(HANDOFF_CLUSTER_RESULTS)/6_final.gds $(HANDOFF_CLUSTER_RESULTS)/6_final.v $(HANDOFF_CLUSTER_RESULTS)/6_final.spef: \
  $(HANDOFF_CLUSTER_RESULTS)/6_final.odb
$(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP_RESULTS)/6_final.spef: \
  $(HANDOFF_TOP_RESULTS)/6_final.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# Every set_driving_cell must stand on a line of its own, or part of it would be left behind
define handoff_drop_drivers
@mkdir -p $(@D)
@if ! grep -q '^\s*set_driving_cell\s' $<; then echo "$< has no set_driving_cell to drop"; exit 1; fi
@if grep -q '^\s*set_driving_cell\s.*\\$$' $<; then echo "$< continues a set_driving_cell on the next line"; exit 1; fi
grep -v '^\s*set_driving_cell\s' $< > $@
endef

$(HANDOFF_WORK)/rf_cluster_model.sdc: $(HANDOFF_CLUSTER_MODEL_SDC)
	$(handoff_drop_drivers)

$(HANDOFF_WORK)/pompeii_rf_model.sdc: $(HANDOFF_TOP_MODEL_SDC)
	$(handoff_drop_drivers)

# PARTITION
$(HANDOFF_CLUSTER)/rf_cluster.gds: $(HANDOFF_CLUSTER_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CLUSTER)/rf_cluster.v: $(HANDOFF_CLUSTER_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# ASAP7 has one set of extraction rules, so each corner's SPEF holds the same extraction
$(HANDOFF_CLUSTER)/rf_cluster_%.spef: $(HANDOFF_CLUSTER_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Each corner's Liberty in a session of its own, from the SDC without its port drivers
$(HANDOFF_CLUSTER)/rf_cluster_%.lib: $(HANDOFF_CLUSTER_RESULTS)/6_final.odb $(HANDOFF_CLUSTER)/rf_cluster_%.spef \
  $(HANDOFF_WORK)/rf_cluster_model.sdc scripts/handoff/write_liberty.tcl
	$(call handoff_run,rf_cluster_$*_lib,scripts/handoff/write_liberty.tcl,HANDOFF_LEVEL=rf_cluster HANDOFF_CORNER=$* \
	  HANDOFF_OUT=$(@D) HANDOFF_ODB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) HANDOFF_LATENCY_CLOCK=clk \
	  HANDOFF_LIBERTY='$(call handoff_cluster_libs,$*)')

$(HANDOFF_CLUSTER)/rf_cluster.lef: $(HANDOFF_CLUSTER_RESULTS)/6_final.odb scripts/handoff/write_lef.tcl
	@mkdir -p $(@D)
	$(call handoff_run,rf_cluster_lef,scripts/handoff/write_lef.tcl,HANDOFF_LEVEL=rf_cluster HANDOFF_OUT=$(@D) HANDOFF_ODB=$<)

$(HANDOFF_CLUSTER)/rf_cluster_func.sdc: $(HANDOFF_CLUSTER_FUNC_SDC)
$(HANDOFF_CLUSTER)/rf_cluster_shift.sdc: $(HANDOFF_CLUSTER_SHIFT_SDC)
$(HANDOFF_CLUSTER)/rf_cluster_%.sdc: $(HANDOFF_CLUSTER_RESULTS)/6_final.odb scripts/handoff/write_sdc.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CLUSTER)/rf_cluster_$(corner).spef)
	$(call handoff_run,rf_cluster_$*_sdc,scripts/handoff/write_sdc.tcl,HANDOFF_LEVEL=rf_cluster HANDOFF_MODE=$* \
	  HANDOFF_OUT=$(@D) HANDOFF_ODB=$< HANDOFF_MODE_SDC='$(HANDOFF_CLUSTER_$(call handoff_upper,$*)_SDC)' \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBERTY_$(call handoff_upper,$(corner))='$(call handoff_cluster_libs,$(corner))' \
	    HANDOFF_SPEF_$(call handoff_upper,$(corner))=$(HANDOFF_CLUSTER)/rf_cluster_$(corner).spef))

handoff_upper = $(shell echo $(1) | tr a-z A-Z)

# TOP
# The top's GDS already holds the partition, merged in by the flow from the partition's views;
# it is handed off only once that cell equals the partition's hand-off GDS, with its supply
# straps labelled as the LEF's pins.
$(HANDOFF_TOP)/pompeii_rf.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_CLUSTER)/rf_cluster.gds \
  $(HANDOFF_TOP)/pompeii_rf.lef scripts/handoff/top_gds.py
	python3 scripts/handoff/top_gds.py --top $< --partition $(word 2,$^) --cell rf_cluster \
	  --lef $(word 3,$^) --layer-map $(HANDOFF_LAYER_MAP) --out $@

$(HANDOFF_TOP)/pompeii_rf.v: $(HANDOFF_TOP_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/rf_cluster.v: $(HANDOFF_CLUSTER)/rf_cluster.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/pompeii_rf_%.spef: $(HANDOFF_TOP_RESULTS)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/rf_cluster_%.spef: $(HANDOFF_CLUSTER)/rf_cluster_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/pompeii_rf_%.lib: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/pompeii_rf_%.spef \
  $(HANDOFF_WORK)/pompeii_rf_model.sdc $(HANDOFF_CLUSTER)/rf_cluster_%.lib scripts/handoff/write_liberty.tcl
	$(call handoff_run,pompeii_rf_$*_lib,scripts/handoff/write_liberty.tcl,HANDOFF_LEVEL=pompeii_rf HANDOFF_CORNER=$* \
	  HANDOFF_OUT=$(@D) HANDOFF_ODB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(word 3,$^) \
	  HANDOFF_LIBERTY='$(call handoff_top_libs,$*)')

$(HANDOFF_TOP)/pompeii_rf.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb scripts/handoff/write_lef.tcl
	@mkdir -p $(@D)
	$(call handoff_run,pompeii_rf_lef,scripts/handoff/write_lef.tcl,HANDOFF_LEVEL=pompeii_rf HANDOFF_OUT=$(@D) HANDOFF_ODB=$<)

$(HANDOFF_TOP)/pompeii_rf_func.sdc: $(HANDOFF_TOP_FUNC_SDC)
$(HANDOFF_TOP)/pompeii_rf_shift.sdc: $(HANDOFF_TOP_SHIFT_SDC)
$(HANDOFF_TOP)/pompeii_rf_%.sdc: $(HANDOFF_TOP_RESULTS)/6_final.odb scripts/handoff/write_sdc.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/pompeii_rf_$(corner).spef $(HANDOFF_CLUSTER)/rf_cluster_$(corner).lib)
	$(call handoff_run,pompeii_rf_$*_sdc,scripts/handoff/write_sdc.tcl,HANDOFF_LEVEL=pompeii_rf HANDOFF_MODE=$* \
	  HANDOFF_OUT=$(@D) HANDOFF_ODB=$< HANDOFF_MODE_SDC='$(HANDOFF_TOP_$(call handoff_upper,$*)_SDC)' \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBERTY_$(call handoff_upper,$(corner))='$(call handoff_top_libs,$(corner))' \
	    HANDOFF_SPEF_$(call handoff_upper,$(corner))=$(HANDOFF_TOP)/pompeii_rf_$(corner).spef))

# README
define HANDOFF_README
Pompeii-RF hand-off views

rf_cluster/ holds the partition's views and pompeii_rf/ the top's, each with the partition as built
(the top's GDS places the partition's cell, and the partition's netlist and SPEF lie beside the top's).
Integration notes, section Hand-off views, says what each file holds.

Views that rest on a typical-only model
The partition contains fakeregfile_64x64, whose Liberty is typical only and whose layout is empty.
Its typical delays stand in at every corner, derated by 10% early and late. Every Liberty file of
both levels, at slow, typical and fast, includes them in the partition's arcs. The GDS of both levels
holds fakeregfile_64x64 as an empty cell, to be replaced by the memory's layout.
endef

$(HANDOFF_DIR)/README: flow/handoff.mk
	@mkdir -p $(@D)
	$(file >$@,$(HANDOFF_README))

# CHECKS
HANDOFF_PLATFORM  = $(FLOW_HOME)/platforms/asap7
HANDOFF_LAYER_MAP = $(HANDOFF_PLATFORM)/KLayout/asap7.lyt
HANDOFF_TECH_LEF  = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS = $(foreach vt,L R SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# 1. PINS
# Each level's LEF against the pin labels of its GDS and against its pin order, which for now is
# the pins as placed in the final database
handoff_check_pins = python3 scripts/handoff/check_pins.py --layer-map $(HANDOFF_LAYER_MAP) \
  --lef $(1).lef --gds $(1).gds --placed $(2)
handoff_pins_case = python3 scripts/handoff/check_pins.py --layer-map $(HANDOFF_LAYER_MAP) \
  --lef tests/cases/handoff_pins.lef --gds tests/cases/$(1) --placed tests/cases/$(2)

handoff-check-pins: handoff-check-pins-rf_cluster handoff-check-pins-pompeii_rf

# Each level alone
handoff-check-pins-rf_cluster: $(HANDOFF_CLUSTER)/rf_cluster.lef $(HANDOFF_CLUSTER)/rf_cluster.gds
	$(call handoff_run,rf_cluster_placed_pins,scripts/handoff/pin_order.tcl, \
	  HANDOFF_ODB=$(HANDOFF_CLUSTER_RESULTS)/6_final.odb HANDOFF_PIN_ORDER=$(HANDOFF_WORK)/rf_cluster_placed_pins.txt)
	@$(call handoff_check_pins,$(HANDOFF_CLUSTER)/rf_cluster,$(HANDOFF_WORK)/rf_cluster_placed_pins.txt)

handoff-check-pins-pompeii_rf: $(HANDOFF_TOP)/pompeii_rf.lef $(HANDOFF_TOP)/pompeii_rf.gds
	$(call handoff_run,pompeii_rf_placed_pins,scripts/handoff/pin_order.tcl, \
	  HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_PIN_ORDER=$(HANDOFF_WORK)/pompeii_rf_placed_pins.txt)
	@$(call handoff_check_pins,$(HANDOFF_TOP)/pompeii_rf,$(HANDOFF_WORK)/pompeii_rf_placed_pins.txt)

# A small block passes, and fails with two pins' labels swapped and with two pins swapped in the order
handoff-check-pins-bad:
	@$(call handoff_pins_case,handoff_pins.gds.txt,handoff_pins_placed.txt) || \
	  { echo "pin check rejected the good small block"; exit 1; }
	@$(call handoff_pins_case,handoff_pins.gds.txt,handoff_pins_reordered.txt); \
	  test $$? -eq 1 || { echo "pin check accepted tests/cases/handoff_pins_reordered.txt"; exit 1; }
	@$(call handoff_pins_case,handoff_pins_swapped.gds.txt,handoff_pins_placed.txt); \
	  test $$? -eq 1 || { echo "pin check accepted tests/cases/handoff_pins_swapped.gds.txt"; exit 1; }
	@echo "handoff-check-pins-bad: both bad inputs were rejected"

# 2. TIMING
# The top timed with the partition's Liberty against flat timing of both netlists, for each mode at
# SS and FF, path by path through the partition pins and at the top's endpoints. The margin is
# derived in the integration notes, section Hand-off views.
HANDOFF_TIMING_MARGIN ?= 10
HANDOFF_COMPARE = python3 scripts/handoff/compare_timing.py --views $(HANDOFF_DIR) --margin $(HANDOFF_TIMING_MARGIN) \
  --unannotated-limit $(or $(FLAT_UNANNOTATED_LIMIT),10) --jobs 2 --threads 2

handoff-check-timing: $(HANDOFF_CLUSTER_VIEWS) $(HANDOFF_TOP_VIEWS)
	$(HANDOFF_COMPARE) --out $(HANDOFF_WORK)/timing

# The model's arcs 10% slow and fast must be caught
handoff-check-timing-bad: $(HANDOFF_CLUSTER_VIEWS) $(HANDOFF_TOP_VIEWS)
	@$(HANDOFF_COMPARE) --modes func --corners SS FF --model-extra tests/cases/handoff_model_skewed.sdc \
	  --out $(HANDOFF_WORK)/timing_bad; \
	  test $$? -eq 1 || { echo "timing check accepted tests/cases/handoff_model_skewed.sdc"; exit 1; }
	@echo "handoff-check-timing-bad: the skewed model was rejected"

# 3. READ
# The partition's LEF (and the top flow's copy of it) and its Liberty at every corner, with the
# top's netlist linked against them
handoff_check_read = python3 scripts/handoff/read_views.py --views $(abspath $(HANDOFF_DIR)) --netlist $(1) \
  --flow-lef $(HANDOFF_WORK)/rf_cluster_flow.lef --tech-lef $(HANDOFF_TECH_LEF) --cell-lefs $(HANDOFF_CELL_LEFS) \
  $(foreach corner,$(HANDOFF_CORNERS),--liberty-$(corner) '$(call handoff_cells,$(call handoff_kit_corner,$(corner)))') \
  --threads $(HANDOFF_THREADS) --log $(HANDOFF_WORK)/logs/$(2).log

$(HANDOFF_WORK)/rf_cluster_flow.lef: $(HANDOFF_CLUSTER)/rf_cluster.lef
	@mkdir -p $(@D)
	python3 scripts/flow_lef.py $< $@

handoff-check-read: $(HANDOFF_WORK)/rf_cluster_flow.lef $(HANDOFF_CLUSTER_VIEWS) $(HANDOFF_TOP)/pompeii_rf.v
	@$(call handoff_check_read,$(HANDOFF_TOP)/pompeii_rf.v,read_views)

# A netlist that connects a pin the partition lacks, and one with a cell that no view holds
handoff-check-read-bad: $(HANDOFF_WORK)/rf_cluster_flow.lef $(HANDOFF_CLUSTER_VIEWS)
	@$(call handoff_check_read,tests/cases/handoff_extra_pin.v,read_views_extra_pin); \
	  test $$? -eq 1 || { echo "read check accepted tests/cases/handoff_extra_pin.v"; exit 1; }
	@$(call handoff_check_read,tests/cases/handoff_missing_cell.v,read_views_missing_cell); \
	  test $$? -eq 1 || { echo "read check accepted tests/cases/handoff_missing_cell.v"; exit 1; }
	@echo "handoff-check-read-bad: both bad netlists were rejected"

handoff-checks-bad:
	$(MAKE) --no-print-directory -k handoff-check-pins-bad handoff-check-timing-bad handoff-check-read-bad
