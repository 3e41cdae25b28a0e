# TOP LEVEL POMPEII_RF
# The platform sets DONT_USE_CELLS after the design configuration, so the list is given on
# the command line. DFFHQx4 has no scan twin and stays out of synthesis.
POMPEII_RF_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
POMPEII_RF_WORK    ?= $(CURDIR)/build/pompeii_rf
# Thread counts are pinned so that a run repeats exactly: four up to global routing, and twelve
# for detailed routing, which in `make signoff` runs after the partition's (T16's counts). Another
# count may be given (POMPEII_RF_ROUTE_THREADS); the run record names the count.
POMPEII_RF_ORFS_AT  = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(CURDIR)/flow/pompeii_rf/config.mk \
                      WORK_HOME=$(POMPEII_RF_WORK) \
                      DONT_USE_CELLS='$(POMPEII_RF_DONT_USE)' \
                      NUM_CORES=
POMPEII_RF_ORFS     = $(POMPEII_RF_ORFS_AT)4
POMPEII_RF_RESULTS  = $(POMPEII_RF_WORK)/results/asap7/pompeii_rf/base
POMPEII_RF_ROUTE_THREADS ?= 12

.PHONY: pompeii_rf-synth pompeii_rf-floorplan pompeii_rf-place pompeii_rf-place-report pompeii_rf-bumps
.PHONY: pompeii_rf-cts pompeii_rf-grt pompeii_rf-route pompeii_rf-finish pompeii_rf-picture

# PARTITION VIEWS
# The top is synthesized, placed, clocked and routed against POMPEII_RF_EARLY_VIEWS. `make signoff`
# sets them to the finished partition's views (T16's recipe). Left at their default, they are the
# views of the globally routed partition (rf_cluster-grt-views), so that a trial of the top need not
# wait for the partition's detailed routing (T15's recipe). Global routing obstructs the partition's routing envelope (scripts/envelope_lef.py): the whole
# partition outline on every layer that the partition routes, which holds whatever the partition's
# router does inside its die. Finish reads the views of the finished partition (rf_cluster-views),
# and pompeii_rf-envelope-check confirms that their obstructions lie within the envelope.
# The flow reads the partition's LEF without its M6 obstruction, which the floorplan puts back as
# an obstruction of the top.
RF_CLUSTER_VIEWS     ?= $(CURDIR)/build/rf_cluster/views
POMPEII_RF_EARLY_VIEWS ?= $(CURDIR)/build/rf_cluster/grt_views
POMPEII_RF_EARLY     = RF_CLUSTER_VIEWS=$(POMPEII_RF_EARLY_VIEWS) \
                       RF_CLUSTER_OBS_LEF=$(POMPEII_RF_EARLY_VIEWS)/rf_cluster_envelope.lef

.PHONY: pompeii_rf-flow-lef pompeii_rf-envelope-check
pompeii_rf-flow-lef:
	for views in $(POMPEII_RF_EARLY_VIEWS) $(RF_CLUSTER_VIEWS); do \
	  if [ -f $$views/rf_cluster.lef ]; then \
	    python3 scripts/flow_lef.py $$views/rf_cluster.lef $$views/rf_cluster_flow.lef || exit 1; \
	  fi; \
	done
	if [ -f $(POMPEII_RF_EARLY_VIEWS)/rf_cluster.lef ]; then \
	  python3 scripts/envelope_lef.py $(POMPEII_RF_EARLY_VIEWS)/rf_cluster.lef $(POMPEII_RF_EARLY_VIEWS)/rf_cluster_envelope.lef; \
	fi

pompeii_rf-envelope-check:
	python3 scripts/envelope_lef.py --check $(RF_CLUSTER_VIEWS)/rf_cluster.lef $(POMPEII_RF_EARLY_VIEWS)/rf_cluster_envelope.lef

# The check must reject a block routed past its outline and on a layer that the envelope leaves free
.PHONY: pompeii_rf-envelope-check-bad
pompeii_rf-envelope-check-bad:
	mkdir -p build/envelope_bad
	python3 scripts/envelope_lef.py tests/cases/envelope_block.lef build/envelope_bad/envelope.lef
	@if python3 scripts/envelope_lef.py --check tests/cases/envelope_routed_bad.lef build/envelope_bad/envelope.lef; then \
	  echo "envelope check accepted tests/cases/envelope_routed_bad.lef"; exit 1; \
	else \
	  echo "envelope check rejected tests/cases/envelope_routed_bad.lef as expected"; \
	fi

# Synthesis maps to LVT and RVT only, so that SLVT cells come from timing repair on critical paths
pompeii_rf-synth: pompeii_rf-flow-lef
	$(POMPEII_RF_ORFS) $(POMPEII_RF_EARLY) DONT_USE_CELLS='$(POMPEII_RF_DONT_USE) *_ASAP7_75t_SL' synth

pompeii_rf-floorplan: pompeii_rf-synth
	$(POMPEII_RF_ORFS) $(POMPEII_RF_EARLY) floorplan

pompeii_rf-place: pompeii_rf-floorplan
	$(POMPEII_RF_ORFS) $(POMPEII_RF_EARLY) place

pompeii_rf-cts: pompeii_rf-place
	$(POMPEII_RF_ORFS) $(POMPEII_RF_EARLY) cts

pompeii_rf-grt: pompeii_rf-cts
	$(POMPEII_RF_ORFS) $(POMPEII_RF_EARLY) grt

pompeii_rf-route: pompeii_rf-grt
	$(POMPEII_RF_ORFS_AT)$(POMPEII_RF_ROUTE_THREADS) $(POMPEII_RF_EARLY) route

# The routed database was made against the early views, which are older than the final ones that
# the synthesis step lists among its inputs: the routed stage is held as made (-o), so that finish
# neither synthesizes nor routes again. Held so, it would also count the finish files of an earlier
# route in the same folder as up to date, so they are removed first. The flow's LEF of the final views is written here, since
# they do not exist when the top is synthesized.
# The views must be those of the finished partition: their GDS is a copy of its GDS (T6 was
# finished with views written from an earlier ECO attempt).
RF_CLUSTER_FINAL_GDS ?= $(CURDIR)/build/rf_cluster/results/asap7/rf_cluster/eco/6_final.gds
.PHONY: pompeii_rf-views-check
pompeii_rf-views-check:
	cmp $(RF_CLUSTER_VIEWS)/rf_cluster.gds $(RF_CLUSTER_FINAL_GDS) || \
	  (echo "$(RF_CLUSTER_VIEWS) does not hold the finished partition's GDS: make rf_cluster-views"; exit 1)

# The check must reject views whose GDS is not the finished partition's
.PHONY: pompeii_rf-views-check-bad
pompeii_rf-views-check-bad:
	@if $(MAKE) --no-print-directory pompeii_rf-views-check RF_CLUSTER_FINAL_GDS=$(CURDIR)/tests/cases/envelope_block.lef; then \
	  echo "views check accepted a GDS other than the finished partition's"; exit 1; \
	else \
	  echo "views check rejected a GDS other than the finished partition's, as expected"; \
	fi

pompeii_rf-finish: pompeii_rf-route pompeii_rf-envelope-check pompeii_rf-views-check
	python3 scripts/flow_lef.py $(RF_CLUSTER_VIEWS)/rf_cluster.lef $(RF_CLUSTER_VIEWS)/rf_cluster_flow.lef
	rm -f $(POMPEII_RF_RESULTS)/6_1_fill.* $(POMPEII_RF_RESULTS)/6_1_merged.gds $(POMPEII_RF_RESULTS)/6_final.*
	$(POMPEII_RF_ORFS) -o $(POMPEII_RF_RESULTS)/5_route.odb -o $(POMPEII_RF_RESULTS)/5_route.sdc finish

# ECO ON THE ROUTED TOP
# The same script as the partition's ECO (flow/common/eco.tcl), in a variant of its own that starts
# from the finished database; sign-off reads this variant when the layout in signoff/pompeii_rf.toml
# is eco. The probe reports the edits without routing or writing. The modes hold and reroute route
# again, with the route's thread count.
POMPEII_RF_ECO      = $(POMPEII_RF_WORK)/results/asap7/pompeii_rf/eco
# The variant whose finished database sign-off, the own checks and the hand-off read: eco_repeat,
# the repeater ECO below on top of this one
POMPEII_RF_FINAL_VARIANT = eco_repeat
# The top's ECO makes threshold swaps only (swap), which keep every wire: the reroute mode, with
# slew, setup and hold repair, stopped twice in T21's detailed route on pins without an access
# point (DRT-1231), at a scan flop's SE and, after those nets were routed again, at another's SI.
# Before the resizer's swaps, the drivers of nets over the slew limit go to SLVT, and the three
# flip-flops of the arbiter's lane 10 queue entry 4 that launch T20's hold misses at FF into
# entry 3 (-4.2 ps) go to RVT, whose slower clock-to-output gave +6.4 ps in a probe with sign-off's
# parasitics (their paths keep about 1 ns of setup).
POMPEII_RF_ECO_MODE ?= swap
POMPEII_RF_ECO_SWAPS = $(foreach b,8 10 11,u_arbiter.gen_lane?10?.u_queue.gen_entry?4?.request_q?$(b)??_DFF_P_:SDFHx1_ASAP7_75t_R)
# In shift, scan_en's paths into the partitions' scan_en pins and into the top's ring chain and ring
# clock gates, which cfg_clk clocks, miss the bound between the clocks by the shift budget (listed in
# signoff/pending). The flow's constraints give scan_en's paths the shift period, so the resizer
# leaves them alone; the buffers that drive those pins go to SLVT (RF_ECO_FAST_PINS in
# flow/common/eco.tcl), the hold buffers excepted.
POMPEII_RF_ECO_FAST_PINS = u_cluster*/scan_en u_ring.*/SE
POMPEII_RF_ECO_ARGS = FLOW_VARIANT=eco RF_ECO_MODE=$(POMPEII_RF_ECO_MODE) RF_ECO_SLEW_SWAPS=1 \
                      RF_ECO_SWAPS='$(POMPEII_RF_ECO_SWAPS)' RF_ECO_FAST_PINS='$(POMPEII_RF_ECO_FAST_PINS)' 
POMPEII_RF_ECO_ORFS = $(POMPEII_RF_ORFS) $(POMPEII_RF_ECO_ARGS)

.PHONY: pompeii_rf-eco pompeii_rf-eco-input pompeii_rf-eco-probe
# POMPEII_RF_ECO_DB names another database to start from, such as the finished database after a
# grid ECO (T21: flow/retired/grid_via8_eco.tcl on T20's), and POMPEII_RF_ECO_PARASITICS a sign-off
# run's parasitics folder whose SS.spef and FF.spef the edits then read for the slow and fast corners.
POMPEII_RF_ECO_DB ?= $(POMPEII_RF_RESULTS)/6_final.odb
POMPEII_RF_ECO_PARASITICS ?=
pompeii_rf-eco-input: pompeii_rf-finish
	mkdir -p $(POMPEII_RF_ECO)
	rm -f $(POMPEII_RF_ECO)/6_eco_in_*.spef
	cp $(POMPEII_RF_ECO_DB) $(POMPEII_RF_ECO)/6_eco_in.odb
	for ext in sdc spef; do cp $(POMPEII_RF_RESULTS)/6_final.$$ext $(POMPEII_RF_ECO)/6_eco_in.$$ext; done
	if [ -n "$(POMPEII_RF_ECO_PARASITICS)" ]; then \
	  cp $(POMPEII_RF_ECO_PARASITICS)/SS.spef $(POMPEII_RF_ECO)/6_eco_in_slow.spef && \
	  cp $(POMPEII_RF_ECO_PARASITICS)/FF.spef $(POMPEII_RF_ECO)/6_eco_in_fast.spef; fi
	cp $(POMPEII_RF_RESULTS)/6_final.sdc $(POMPEII_RF_ECO)/6_final.sdc
	cp $(POMPEII_RF_RESULTS)/1_2_yosys.v $(POMPEII_RF_ECO)/1_2_yosys.v

pompeii_rf-eco: pompeii_rf-eco-input pompeii_rf-views-check
	$(POMPEII_RF_ORFS_AT)$(POMPEII_RF_ROUTE_THREADS) $(POMPEII_RF_ECO_ARGS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(POMPEII_RF_ECO_ORFS) do-6_report do-gds

pompeii_rf-eco-probe: pompeii_rf-eco-input
	$(POMPEII_RF_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RF_ECO_PROBE=1 \
	  RUN_LOG_NAME_STEM=6_0_eco_probe

# REPEATERS ON THE ECO'S LAYOUT
# A second ECO on the swap ECO's finished database, in a variant of its own (eco_repeat), which
# sign-off, the own checks and the hand-off read. Each net with a pin over 300 ps at the slow corner,
# with the flow's extraction of that database, gets one buffer halfway from its driver to the centre
# of those pins (RF_ECO_MODE=repeat in flow/common/eco.tcl). RF_ECO_ROUTE_ALL=1 then removes the
# wires of every signal net, and the detailed router routes all of them again from the global
# routes, with the route's thread count. It starts from
# the swap ECO's files as they are, so it runs after pompeii_rf-eco (which `make signoff` runs
# first) without running it again.
POMPEII_RF_REPEAT      = $(POMPEII_RF_WORK)/results/asap7/pompeii_rf/eco_repeat
POMPEII_RF_REPEAT_ARGS = FLOW_VARIANT=eco_repeat RF_ECO_MODE=repeat RF_ECO_ROUTE_ALL=1
.PHONY: pompeii_rf-eco-repeat pompeii_rf-eco-repeat-input pompeii_rf-eco-repeat-probe
pompeii_rf-eco-repeat-input:
	test -f $(POMPEII_RF_ECO)/6_final.odb || (echo "$(POMPEII_RF_ECO) holds no finished ECO: make pompeii_rf-eco"; exit 1)
	mkdir -p $(POMPEII_RF_REPEAT)
	rm -f $(POMPEII_RF_REPEAT)/6_eco_in_*.spef
	for ext in odb sdc spef; do cp $(POMPEII_RF_ECO)/6_final.$$ext $(POMPEII_RF_REPEAT)/6_eco_in.$$ext; done
	cp $(POMPEII_RF_ECO)/6_final.sdc $(POMPEII_RF_ECO)/1_2_yosys.v $(POMPEII_RF_REPEAT)/

pompeii_rf-eco-repeat: pompeii_rf-eco-repeat-input pompeii_rf-views-check
	$(POMPEII_RF_ORFS_AT)$(POMPEII_RF_ROUTE_THREADS) $(POMPEII_RF_REPEAT_ARGS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(POMPEII_RF_ORFS) $(POMPEII_RF_REPEAT_ARGS) do-6_report do-gds

pompeii_rf-eco-repeat-probe: pompeii_rf-eco-repeat-input
	$(POMPEII_RF_ORFS) $(POMPEII_RF_REPEAT_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
	  RF_ECO_PROBE=1 RUN_LOG_NAME_STEM=6_0_eco_probe

# Probe of moving the stage clock gates on a fresh tree of the placed top (flow/pompeii_rf/gated_branches.tcl)
GATED_TOLERANCE ?= 20
GATED_RADIUS    ?= 40
GATED_PASSES    ?= 4
.PHONY: pompeii_rf-gated-probe
GATED_TAG ?= $(GATED_RADIUS)
pompeii_rf-gated-probe:
	$(POMPEII_RF_ORFS) $(POMPEII_RF_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/pompeii_rf/gated_probe.tcl \
	  GATED_TOLERANCE=$(GATED_TOLERANCE) GATED_RADIUS=$(GATED_RADIUS) GATED_PASSES=$(GATED_PASSES) \
	  GATED_CTS_ARGS='$(GATED_CTS_ARGS)' RUN_LOG_NAME_STEM=4_gated_probe_$(GATED_TAG)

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

# Clock leaf probe on the tree database: a global route with and without a wire-length repair of the
# clock nets (RF_PROBE_CLOCK_WIRE, um), reported by flow/pompeii_rf/grt_clock_report.tcl
RF_PROBE_CLOCK_WIRE ?=
.PHONY: pompeii_rf-clock-probe
pompeii_rf-clock-probe:
	$(POMPEII_RF_ORFS_AT)2 $(POMPEII_RF_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/pompeii_rf/clock_probe.tcl \
	  RF_PROBE_CLOCK_WIRE=$(RF_PROBE_CLOCK_WIRE) RUN_LOG_NAME_STEM=4_clock_probe_$(or $(RF_PROBE_CLOCK_WIRE),none)

# Scan-enable probe on the tree database: each partition's scan_en pin traced back to the port, at
# placement parasitics, on a global route and after the slew and wire repair of the repair hook on
# the global route (flow/common/scan_en_probe.tcl; report only)
.PHONY: pompeii_rf-scan-en-probe
pompeii_rf-scan-en-probe:
	$(POMPEII_RF_ORFS) $(POMPEII_RF_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/common/scan_en_probe.tcl \
	  RUN_LOG_NAME_STEM=4_scan_en_probe

# The stall cone's buffer removal takes the cone's buffers only (flow/pompeii_rf/stall_cone_check.tcl);
# the bad case gives remove_buffers instance objects, with which it removes every buffer, and must stop
.PHONY: pompeii_rf-stall-cone-check pompeii_rf-stall-cone-check-bad
pompeii_rf-stall-cone-check:
	$(POMPEII_RF_ORFS) $(POMPEII_RF_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/pompeii_rf/stall_cone_check.tcl \
	  RUN_LOG_NAME_STEM=3_stall_cone_check

pompeii_rf-stall-cone-check-bad:
	mkdir -p $(POMPEII_RF_WORK)/stall_cone_bad
	sed 's/remove_buffers {\*}$$names/remove_buffers [get_cells $$names]/' flow/pompeii_rf/stall_cone.tcl \
	  > $(POMPEII_RF_WORK)/stall_cone_bad/stall_cone.tcl
	! cmp -s flow/pompeii_rf/stall_cone.tcl $(POMPEII_RF_WORK)/stall_cone_bad/stall_cone.tcl
	@if $(POMPEII_RF_ORFS) $(POMPEII_RF_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/pompeii_rf/stall_cone_check.tcl \
	  RF_STALL_CONE_SCRIPT=$(POMPEII_RF_WORK)/stall_cone_bad/stall_cone.tcl RUN_LOG_NAME_STEM=3_stall_cone_check_bad; then \
	  echo "stall cone check accepted a removal of every buffer"; exit 1; \
	else \
	  echo "stall cone check rejected a removal of every buffer, as expected"; \
	fi
