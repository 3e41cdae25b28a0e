POMPEII_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export POMPEII_FLOW := $(POMPEII_ROOT)/flow/pompeii_rf
export RF_FLOW_COMMON = $(POMPEII_ROOT)/flow/common

export PLATFORM         = asap7
export DESIGN_NAME      = pompeii_rf
export DESIGN_NICKNAME  = pompeii_rf

# SOURCES
POMPEII_RF_RTL ?= $(POMPEII_ROOT)/rtl/pompeii_rf.sv \
                  $(sort $(wildcard $(POMPEII_ROOT)/rtl/top_*.sv)) \
                  $(POMPEII_ROOT)/rtl/rf_clock_gate.sv \
                  $(POMPEII_ROOT)/rtl/rf_sync.sv \
                  $(POMPEII_ROOT)/rtl/rf_ring_capture.sv \
                  $(POMPEII_ROOT)/rtl/rf_ring_copy.sv \
                  $(POMPEII_ROOT)/rtl/rf_reset_sync.sv
export VERILOG_FILES      = $(POMPEII_RF_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(POMPEII_ROOT)/constraints/pompeii_rf_func.sdc

# PARTITION VIEWS
# Until the partition has views, synthesis reads its RTL only for the ports and keeps it a black box
RF_CLUSTER_VIEWS ?= $(POMPEII_ROOT)/build/rf_cluster/views
ifneq ($(wildcard $(RF_CLUSTER_VIEWS)/rf_cluster.lef),)
export RF_CLUSTER_LEF   = $(RF_CLUSTER_VIEWS)/rf_cluster.lef
export RF_CLUSTER_LATENCY = $(RF_CLUSTER_VIEWS)/rf_cluster_latency_slow.txt
export ADDITIONAL_LEFS += $(RF_CLUSTER_VIEWS)/rf_cluster_flow.lef
export ADDITIONAL_LIBS += $(RF_CLUSTER_VIEWS)/rf_cluster_slow.lib
export ADDITIONAL_GDS  += $(RF_CLUSTER_VIEWS)/rf_cluster.gds
RF_CLUSTER_SLOW_LIB = $(RF_CLUSTER_VIEWS)/rf_cluster_slow.lib
RF_CLUSTER_FAST_LIB = $(RF_CLUSTER_VIEWS)/rf_cluster_fast.lib
else
export VERILOG_FILES   += $(POMPEII_ROOT)/rtl/rf_cluster.sv \
                          $(sort $(wildcard $(POMPEII_ROOT)/rtl/cluster_*.sv)) \
                          $(POMPEII_ROOT)/rtl/rf_main_slice.sv \
                          $(POMPEII_ROOT)/rtl/models/fakeregfile_64x64.v
export SYNTH_BLACKBOXES = rf_cluster
endif

# CORNERS AND LIBRARIES
# The first threshold flavour gives the flip-flops and the clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RF_CLUSTER_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RF_CLUSTER_FAST_LIB)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# FLOORPLAN
# Derived in the floorplan notes from the partition's 120.15 um abstract: three columns 129.6 um
# apart (a whole number of the 1.728 um track lattice, 9.45 um channels), 5.184 um strips at the
# sides, an 8.1 um south strip, rows 129.6 um apart (a whole number of the partitions' 5.4 um
# supply period, 9.45 um channel), a 50.22 um band and a 95.04 x 29.97 um notch.
export DIE_AREA           = 0 0 389.718 338.04
export CORE_AREA          = 0.432 0.54 389.286 337.5
export NOTCH_AREA         = 294.678 308.07 389.718 338.04
export PARTITION_ORIGIN   = 5.184 8.1
export PARTITION_CHANNEL  = 9.45 9.45
export POST_FLOORPLAN_TCL = $(POMPEII_FLOW)/floorplan.tcl
export IO_CONSTRAINTS     = $(POMPEII_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08

# POWER GRID
export PDN_TCL      = $(POMPEII_FLOW)/pdn.tcl
export POST_PDN_TCL = $(POMPEII_FLOW)/pdn_finish.tcl

# PLACEMENT
# The placer's own congestion estimate counts the partitions' blocked layers as overflow
# over most of the die and then diverges, so placement is timing driven only and the
# congestion is judged by a global route after placement. The top's cells fill about 9% of
# the area outside the partitions, and a low target density spreads the crossbar and arbiter,
# which at 0.55 crowded the band above the middle column.
export PLACE_DENSITY          = 0.35
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(POMPEII_FLOW)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL  = $(POMPEII_FLOW)/repair_setup.tcl
export LAYER_PARASITICS_FILE  = $(RF_FLOW_COMMON)/parasitics.tcl
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 10
export SKIP_REPORT_METRICS    = 1

# CLOCK TREE
# Timing is repaired in the hook after the SDC has been read again on the built tree
export RF_FUNC_SDC            = $(POMPEII_ROOT)/constraints/pompeii_rf_func.sdc
export POST_CTS_TCL           = $(POMPEII_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The tree builder runs without sink clustering. With it (the stock options), it clustered the stage
# clock gates with registers into leaf nets and left their branches late, which made T10's port skew
# and its hold misses into the broadcast registers. The gated-branch probe on T11's placement read
# 61 gated branches more than 30 ps from the registers' mean (worst 74 ps) with the stock options
# and 20 (worst 51 ps) without clustering, at the same mean latency (720 and 717 ps).
export CTS_ARGS = -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}

# ROUTING AND FINISH
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(POMPEII_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(POMPEII_FLOW)/partition_obstructions.tcl
export POST_GLOBAL_ROUTE_TCL = $(POMPEII_FLOW)/grt_repair.tcl
# The global router does not weigh layer resistance (ENABLE_RESISTANCE_AWARE, which the hook's and
# the ECO's incremental routes follow). T23's global route took the clock nets in the crowded middle
# of the band on detours: the hub's net carried 69.9 fF against 33.7 fF estimated at placement,
# u_cluster2's clock pin arrived 106 ps later at FF than at placement, and before any repair setup
# read -424.6 ps at SS (TNS -254.8 ns) and hold -46.9 ps at FF on u_cluster2's result-data pins.
# Routed with ENABLE_RESISTANCE_AWARE = 1, a probe of the same tree read the six partitions' clock
# pins within 12 ps of each other at FF, setup -101.5 ps and hold +0.4 ps before any repair; but
# the stage itself then stopped in the hook's slew repair with GRT-0183 (heap underflow in 3D maze
# routing) on a net that the repair had just made, so the option stays off.
# The stock repair after global routing stays off (in T3 it stopped for over 20 minutes on one net
# with 10,019 nets to go); the hook repairs slew, capacitance, setup and hold on the global route.
export SKIP_INCREMENTAL_REPAIR = 1
# The detailed router runs to convergence. T4's and T11's tops were bounded to the first pass
# (2 h 13 min on eight threads in T4, 34,585 violations in T11) while the results crossed the
# partitions on M7. With the results in the partitions' feedthrough, T12's global route used M7
# at 1.8% and no layer above 39%. Antennas are repaired after global routing; the repair after
# detailed routing, which routes the design again for every diode it adds, is left out.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FINAL_REPORT_TCL  = $(POMPEII_FLOW)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(RF_FLOW_COMMON)/report_final.tcl
export GDS_ALLOW_EMPTY       = fake.*
