FLOW_HOME ?= /opt/orfs/flow
RF_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

RF_CLUSTER_WORK    ?= $(RF_ROOT)/build/rf_cluster
RF_CLUSTER_VARIANT ?= base
RF_CLUSTER_RESULTS  = $(RF_CLUSTER_WORK)/results/asap7/rf_cluster/$(RF_CLUSTER_VARIANT)
RF_CLUSTER_VIEWS    = $(RF_CLUSTER_WORK)/views

# DFFHQx4 has no scan twin. The list goes on the command line because the platform assigns it outright.
RF_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT only, so that SLVT cells come from timing repair on critical paths
RF_SYNTH_DONT_USE = $(RF_DONT_USE) *_ASAP7_75t_SL

# Thread counts are pinned so that a run repeats exactly: six up to global routing, twelve for
# detailed routing (R16; R15 was routed on eight, beside a top route on seven)
RF_CLUSTER_ORFS_AT = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(RF_ROOT)/flow/rf_cluster/config.mk \
	WORK_HOME=$(RF_CLUSTER_WORK) FLOW_VARIANT=$(RF_CLUSTER_VARIANT) \
	DONT_USE_CELLS='$(RF_DONT_USE)' NUM_CORES=
RF_CLUSTER_ORFS = $(RF_CLUSTER_ORFS_AT)6

.PHONY: rf_cluster-synth rf_cluster-floorplan rf_cluster-place rf_cluster-checks rf_cluster-ci rf_cluster-clean rf_cluster-check-bad-floorplan
.PHONY: rf_cluster-cts rf_cluster-grt rf_cluster-route rf_cluster-finish rf_cluster-views rf_cluster-picture
.PHONY: rf_cluster-scan-sim rf_cluster-scan-sim-broken

rf_cluster-synth:
	$(RF_CLUSTER_ORFS) DONT_USE_CELLS='$(RF_SYNTH_DONT_USE)' synth
	$(RF_CLUSTER_ORFS) run RUN_SCRIPT=$(RF_ROOT)/flow/common/cell_report.tcl \
		RF_REPORT_DB=1_synth.odb RUN_LOG_NAME_STEM=1_cells

rf_cluster-floorplan: rf_cluster-synth
	$(RF_CLUSTER_ORFS) floorplan

rf_cluster-place: rf_cluster-floorplan
	$(RF_CLUSTER_ORFS) place

rf_cluster-cts: rf_cluster-place
	$(RF_CLUSTER_ORFS) cts

rf_cluster-grt: rf_cluster-cts
	$(RF_CLUSTER_ORFS) grt

rf_cluster-route: rf_cluster-grt
	$(RF_CLUSTER_ORFS_AT)12 route

rf_cluster-finish: rf_cluster-route
	$(RF_CLUSTER_ORFS) finish

# ECO ON THE ROUTED DATABASE
# A variant of its own starts from the base flow's final database and repairs timing with the
# extracted parasitics (flow/common/eco.tcl); the stock final report and GDS stages then run on it.
# The views, the sign-off files and the own checks read this variant. RF_ECO_MODE=swap, the
# default, makes threshold swaps only, which need no routing (R8: setup at SS -36.2 to -27.8 ps in
# the flow's timer, hold unchanged); RF_ECO_MODE=reroute also buffers and resizes and routes
# again, which is a full route.
RF_ECO_MODE ?= swap
RF_ECO_VARIANT     ?= eco
RF_CLUSTER_ECO      = $(RF_CLUSTER_WORK)/results/asap7/rf_cluster/$(RF_ECO_VARIANT)
# The edits are steered by sign-off's functional mode, which holds scan_en low: the flow's own SDC
# leaves it free with a 500 ps budget on the core clock, so that the core clock's SE pins, which
# sign-off times only in shift at 10 ns, are endpoints the resizer can spend swaps on (they were
# R11's worst at global routing). The lane clock gate, which the resizer may not choose (ICG* is not for use), goes
# to LVT like the flops: with it in RVT, R11 missed setup at SS by 1.9 ps at sign-off from stall into
# its enable, and the swap probe with sign-off's parasitics read -2.2 ps as built and -0.5 ps with
# the swap, hold unchanged.
RF_ECO_SDC   ?= $(RF_ROOT)/constraints/rf_cluster_scan_off.sdc
# Every clock gate goes to LVT in the same way (the pattern takes the lane gate too): R18 missed setup
# at SS by 9.3 ps at 26 endpoints, stall into the operand stages' and the late capture's gate enables,
# and a probe with sign-off's parasitics read the worst register endpoint -6.6 ps as built and +0.1 ps
# with all 130 RVT gates in LVT (+1.0 ps in SLVT), hold at FF unchanged at +6.9 ps (+6.3 in SLVT);
# the remaining worst endpoints are data registers behind the faster gates, which the resizer's swaps
# then take.
# The lanes' input and middle buffers, which the repair may not touch, go to SLVT. With the output
# buffers too, the worst lane read -59.7 ps at SS against R21's -76.7 ps, but the drop on VDD rose
# from 0.47% to 0.56%, at the north edge among the SLVT output buffers; with the output buffers
# in LVT the drop read 0.47% and the worst lane -67.0 ps in probes on that ECO.
# The operand-stage data registers that R21 missed setup on from stall (68 of its 75 failing
# endpoints, in eleven stage and source groups) are clocked later by their gated trees'
# buffers in RVT: in the same probe, with the lanes too, the failing registers fell from 75 to 7
# (-3.2 ps, from res_valid into the write buffer and the stall request), and hold read +8.6 ps at
# FF against +7.7 ps and +13.2 ps at TT against +16.7 ps. Stage 5 source 3, whose registers the port
# budgets take as their clock reference, is not among the groups. After the resizer's own swaps on
# top of those, 24 endpoints missed (-4.4 ps), 21 of them from res_valid[0] into write-buffer data
# registers, whose own paths have 757 ps to spare into the main-file macros and 204 ps of hold:
# their entry trees' buffers in RVT too left 3 (-1.0 ps) in a probe, hold unchanged at every corner.
RF_ECO_LATE_GROUPS = 0.0 0.1 0.2 0.3 1.0 4.0 4.1 5.0 5.1 6.0 6.1
RF_ECO_LATE_SWAPS  = \
	$(foreach g,$(RF_ECO_LATE_GROUPS),$(foreach b,BUFx8 BUFx12,clkbuf_*_u_operand_pipe.g_stage?$(word 1,$(subst ., ,$(g)))?.g_source?$(word 2,$(subst ., ,$(g)))?.data_clk:$(b)_ASAP7_75t_R))
RF_ECO_SWAPS ?= *u_icg:ICGx1_ASAP7_75t_L feed_*_in_buffer_*:BUFx12f_ASAP7_75t_SL \
	feed_*_mid_buffer_*:BUFx12f_ASAP7_75t_SL $(RF_ECO_LATE_SWAPS) \
	clkbuf_*_u_write_buffer.g_entry*.entry_clk:BUFx8_ASAP7_75t_R \
	clkbuf_*_u_write_buffer.g_entry*.entry_clk:BUFx12_ASAP7_75t_R
# The resizer steers by the flow's timer, which the lanes' larger miss keeps from a few register
# paths that sign-off misses: flow/rf_cluster/eco_post_swaps.txt, generated by
# flow/rf_cluster/post_swaps.tcl from sign-off's timing of this ECO without it, speeds the cells of
# those paths after the resizer (R22: 208 swaps; in a probe, setup at SS from 49 register endpoints
# at -6.4 ps to 1 at -2.8 ps, hold unchanged at every corner).
RF_ECO_POST_SWAPS ?= $(RF_ROOT)/flow/rf_cluster/eco_post_swaps.txt
# In shift, scan_en's paths into the ring's scan flops and clock gates, which cfg_clk clocks, miss the
# bound between the clocks by the shift budget (listed in signoff/pending); their data path is the
# input buffer and the scan-enable tree, which the functional mode of the resizer does not time.
# The buffers that drive those pins go to SLVT.
RF_ECO_FAST_PINS ?= u_ring.*/SE
RF_CLUSTER_ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(RF_ROOT)/flow/rf_cluster/config.mk \
	WORK_HOME=$(RF_CLUSTER_WORK) FLOW_VARIANT=$(RF_ECO_VARIANT) \
	NUM_CORES=4 DONT_USE_CELLS='$(RF_DONT_USE)' RF_ECO_MODE=$(RF_ECO_MODE) \
	RF_ECO_SDC='$(RF_ECO_SDC)' RF_ECO_SWAPS='$(RF_ECO_SWAPS)' RF_ECO_POST_SWAPS='$(RF_ECO_POST_SWAPS)' \
	RF_ECO_FAST_PINS='$(RF_ECO_FAST_PINS)'

.PHONY: rf_cluster-eco rf_cluster-eco-probe rf_cluster-eco-input
# RF_ECO_PARASITICS names a sign-off run's parasitics folder, whose SS.spef and FF.spef the edits then
# read for the slow and fast corners in place of the flow's extraction (R22: R21's sign-off run,
# whose layout has the same wires)
RF_ECO_PARASITICS ?=
rf_cluster-eco-input: rf_cluster-finish
	mkdir -p $(RF_CLUSTER_ECO)
	rm -f $(RF_CLUSTER_ECO)/6_eco_in_*.spef
	for ext in odb sdc spef; do cp $(RF_CLUSTER_RESULTS)/6_final.$$ext $(RF_CLUSTER_ECO)/6_eco_in.$$ext; done
	if [ -n "$(RF_ECO_PARASITICS)" ]; then \
	  cp $(RF_ECO_PARASITICS)/SS.spef $(RF_CLUSTER_ECO)/6_eco_in_slow.spef && \
	  cp $(RF_ECO_PARASITICS)/FF.spef $(RF_CLUSTER_ECO)/6_eco_in_fast.spef; fi
	cp $(RF_CLUSTER_RESULTS)/6_final.sdc $(RF_CLUSTER_ECO)/6_final.sdc
	cp $(RF_CLUSTER_RESULTS)/1_2_yosys.v $(RF_CLUSTER_ECO)/1_2_yosys.v

rf_cluster-eco: rf_cluster-eco-input
	$(RF_CLUSTER_ECO_ORFS) run RUN_SCRIPT=$(RF_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(RF_CLUSTER_ECO_ORFS) do-6_report do-gds

# The edits alone, reported without routing
rf_cluster-eco-probe: rf_cluster-eco-input
	$(RF_CLUSTER_ECO_ORFS) run RUN_SCRIPT=$(RF_ROOT)/flow/common/eco.tcl RF_ECO_PROBE=1 \
		RUN_LOG_NAME_STEM=6_0_eco_probe

# Views for the top from the ECO variant, each corner in a session of its own
rf_cluster-views: rf_cluster-eco
	mkdir -p $(RF_CLUSTER_VIEWS)
	for corner in slow fast typical; do \
	  $(RF_CLUSTER_ECO_ORFS) run RUN_SCRIPT=$(RF_ROOT)/flow/common/write_views.tcl \
	    RF_VIEW_CORNER=$$corner RF_VIEWS_DIR=$(RF_CLUSTER_VIEWS) RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(RF_CLUSTER_ECO)/6_final.v $(RF_CLUSTER_VIEWS)/rf_cluster.v
	cp $(RF_CLUSTER_ECO)/6_final.spef $(RF_CLUSTER_VIEWS)/rf_cluster.spef
	cp $(RF_CLUSTER_ECO)/6_final.gds $(RF_CLUSTER_VIEWS)/rf_cluster.gds

rf_cluster-picture:
	$(RF_CLUSTER_ECO_ORFS) run RUN_SCRIPT=$(RF_ROOT)/flow/common/routed_picture.tcl \
		RF_PICTURE_FILE=$(RF_CLUSTER_WORK)/rf_cluster_routed.png RUN_LOG_NAME_STEM=7_picture

# SCAN SHIFT
# The chains of the final netlist shift a pattern with scan_en high. The broken case plants a chain
# one flop short, which the simulation must catch.
rf_cluster-scan-sim:
	python3 $(RF_ROOT)/scripts/scan_shift_sim.py --netlist $(RF_CLUSTER_ECO)/6_final.v \
		--work $(RF_CLUSTER_WORK)/scan_sim

rf_cluster-scan-sim-broken:
	python3 $(RF_ROOT)/scripts/scan_shift_sim.py --netlist $(RF_CLUSTER_ECO)/6_final.v \
		--work $(RF_CLUSTER_WORK)/scan_sim_broken --break-chain

rf_cluster-checks:
	$(RF_CLUSTER_ORFS) run RUN_SCRIPT=$(RF_ROOT)/flow/common/check_placed.tcl \
		RF_CHECK_DB=3_place.odb RF_SDC_FILE=$(RF_ROOT)/constraints/rf_cluster_func.sdc \
		RUN_LOG_NAME_STEM=3_checks
	$(RF_CLUSTER_ORFS) run RUN_SCRIPT=$(RF_ROOT)/scripts/check_floorplan.tcl \
		RF_CHECK_DESIGN=$(RF_CLUSTER_RESULTS)/2_floorplan.odb RF_CHECK_STAGE=floorplan \
		RUN_LOG_NAME_STEM=2_floorplan_check
	$(RF_CLUSTER_ORFS) run RUN_SCRIPT=$(RF_ROOT)/scripts/check_floorplan.tcl \
		RF_CHECK_DESIGN=$(RF_CLUSTER_RESULTS)/3_place.odb RF_CHECK_STAGE=placed \
		RUN_LOG_NAME_STEM=3_floorplan_check

rf_cluster-ci: rf_cluster-place
	$(MAKE) --no-print-directory -f $(RF_ROOT)/flow/flow.mk rf_cluster-checks

# ORFS does not track the hook scripts, so a changed hook needs this before the next run
rf_cluster-clean:
	rm -rf $(RF_CLUSTER_WORK)/*/asap7/rf_cluster/$(RF_CLUSTER_VARIANT)

# The floorplan check must reject a known bad floorplan
rf_cluster-check-bad-floorplan:
	@if $(RF_CLUSTER_ORFS) run RUN_SCRIPT=$(RF_ROOT)/scripts/check_floorplan.tcl \
		RF_CHECK_DESIGN=$(RF_ROOT)/tests/cases/rf_cluster_bad_floorplan.def RF_CHECK_STAGE=floorplan \
		RUN_LOG_NAME_STEM=2_bad_floorplan_check; then \
		echo "floorplan check accepted tests/cases/rf_cluster_bad_floorplan.def"; exit 1; \
	else \
		echo "floorplan check rejected tests/cases/rf_cluster_bad_floorplan.def as expected"; \
	fi

# SWAP PROBE
# Reports the final database's worst setup and hold with sign-off's parasitics and functional-mode
# case analysis, as built and with each swap of RF_PROBE_SWAPS (flow/common/swap_probe.tcl)
RF_SIGNOFF_OUT ?= $(RF_ROOT)/build/signoff/rf_cluster
.PHONY: rf_cluster-swap-probe
rf_cluster-swap-probe:
	$(RF_CLUSTER_ECO_ORFS) run RUN_SCRIPT=$(RF_ROOT)/flow/common/swap_probe.tcl \
	  RF_PROBE_SDC=$(RF_ROOT)/constraints/rf_cluster_scan_off.sdc \
	  RF_PROBE_SPEF_SLOW=$(RF_SIGNOFF_OUT)/parasitics/SS.spef RF_PROBE_SPEF_FAST=$(RF_SIGNOFF_OUT)/parasitics/FF.spef \
	  RF_PROBE_SWAPS='$(RF_PROBE_SWAPS)' RUN_LOG_NAME_STEM=7_swap_probe
