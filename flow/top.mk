# TOP LEVEL POMPEII_RF
# The platform sets DONT_USE_CELLS after the design configuration, so the list is given on
# the command line. DFFHQx4 has no scan twin and stays out of synthesis.
POMPEII_RF_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
POMPEII_RF_WORK    ?= $(CURDIR)/build/pompeii_rf
POMPEII_RF_ORFS     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(CURDIR)/flow/pompeii_rf/config.mk \
                      WORK_HOME=$(POMPEII_RF_WORK) \
                      NUM_CORES=4 \
                      DONT_USE_CELLS='$(POMPEII_RF_DONT_USE)'
POMPEII_RF_RESULTS  = $(POMPEII_RF_WORK)/results/asap7/pompeii_rf/base

.PHONY: pompeii_rf-synth pompeii_rf-floorplan pompeii_rf-place pompeii_rf-place-report pompeii_rf-bumps
.PHONY: pompeii_rf-cts pompeii_rf-grt pompeii_rf-route pompeii_rf-finish pompeii_rf-picture

# The flow reads the partition's LEF without its M6 obstruction, which the floorplan puts back
# as an obstruction of the top
RF_CLUSTER_VIEWS ?= $(CURDIR)/build/rf_cluster/views

.PHONY: pompeii_rf-flow-lef
pompeii_rf-flow-lef:
	if [ -f $(RF_CLUSTER_VIEWS)/rf_cluster.lef ]; then \
	  python3 scripts/flow_lef.py $(RF_CLUSTER_VIEWS)/rf_cluster.lef $(RF_CLUSTER_VIEWS)/rf_cluster_flow.lef; \
	fi

# Synthesis maps to LVT and RVT only, so that SLVT cells come from timing repair on critical paths
pompeii_rf-synth: pompeii_rf-flow-lef
	$(POMPEII_RF_ORFS) DONT_USE_CELLS='$(POMPEII_RF_DONT_USE) *_ASAP7_75t_SL' synth

pompeii_rf-floorplan: pompeii_rf-synth
	$(POMPEII_RF_ORFS) floorplan

pompeii_rf-place: pompeii_rf-floorplan
	$(POMPEII_RF_ORFS) place

pompeii_rf-cts: pompeii_rf-place
	$(POMPEII_RF_ORFS) cts

pompeii_rf-grt: pompeii_rf-cts
	$(POMPEII_RF_ORFS) grt

pompeii_rf-route: pompeii_rf-grt
	$(POMPEII_RF_ORFS) route

pompeii_rf-finish: pompeii_rf-route
	$(POMPEII_RF_ORFS) finish

# ECO ON THE ROUTED TOP
# The same script as the partition's ECO (flow/common/eco.tcl), in a variant of its own that starts
# from the finished database; not yet part of the sign-off chain. The probe reports the edits
# without routing.
POMPEII_RF_ECO      = $(POMPEII_RF_WORK)/results/asap7/pompeii_rf/eco
POMPEII_RF_ECO_ORFS = $(POMPEII_RF_ORFS) FLOW_VARIANT=eco

.PHONY: pompeii_rf-eco pompeii_rf-eco-input pompeii_rf-eco-probe
pompeii_rf-eco-input: pompeii_rf-finish
	mkdir -p $(POMPEII_RF_ECO)
	for ext in odb sdc spef; do cp $(POMPEII_RF_RESULTS)/6_final.$$ext $(POMPEII_RF_ECO)/6_eco_in.$$ext; done
	cp $(POMPEII_RF_RESULTS)/6_final.sdc $(POMPEII_RF_ECO)/6_final.sdc
	cp $(POMPEII_RF_RESULTS)/1_2_yosys.v $(POMPEII_RF_ECO)/1_2_yosys.v

pompeii_rf-eco: pompeii_rf-eco-input
	$(POMPEII_RF_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(POMPEII_RF_ECO_ORFS) do-6_report do-gds

pompeii_rf-eco-probe: pompeii_rf-eco-input
	$(POMPEII_RF_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RF_ECO_PROBE=1 \
	  RUN_LOG_NAME_STEM=6_0_eco_probe

# Slack, worst paths, a global route kept only for its congestion report, and a picture
pompeii_rf-place-report:
	$(POMPEII_RF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pompeii_rf/report_place.tcl RUN_LOG_NAME_STEM=3_6_report_place

# Feed points of the VDD and VSS bumps for the sign-off drop analysis
pompeii_rf-bumps: pompeii_rf-floorplan
	BUMP_ODB=$(POMPEII_RF_RESULTS)/2_floorplan.odb BUMP_OUT=$(CURDIR)/signoff/pompeii_rf_power.toml \
	  openroad -exit -no_init $(CURDIR)/scripts/bump_sources.tcl

# Picture of a stage's database, 4_cts by default
POMPEII_RF_PICTURE_STAGE ?= 4_cts
pompeii_rf-picture:
	$(POMPEII_RF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pompeii_rf/stage_picture.tcl \
	  RF_PICTURE_STAGE=$(POMPEII_RF_PICTURE_STAGE) RF_PICTURE_FILE=$(POMPEII_RF_WORK)/pompeii_rf_$(POMPEII_RF_PICTURE_STAGE).png \
	  RUN_LOG_NAME_STEM=7_picture
