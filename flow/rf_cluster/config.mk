RF_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RF_FLOW    := $(RF_PROJECT)/flow

export RF_FLOW_COMMON = $(RF_FLOW)/common

export PLATFORM        = asap7
export DESIGN_NAME     = rf_cluster
export DESIGN_NICKNAME = rf_cluster

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(wildcard $(RF_PROJECT)/rtl/*_pkg.sv) \
                        $(RF_PROJECT)/rtl/rf_cluster.sv \
                        $(wildcard $(RF_PROJECT)/rtl/cluster_*.sv) \
                        $(RF_PROJECT)/rtl/rf_main_slice.sv \
                        $(RF_PROJECT)/rtl/rf_clock_gate.sv \
                        $(RF_PROJECT)/rtl/rf_sync.sv \
                        $(RF_PROJECT)/rtl/rf_ring_capture.sv \
                        $(RF_PROJECT)/rtl/rf_ring_copy.sv
export SDC_FILE              = $(RF_PROJECT)/constraints/rf_cluster_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Synthesis maps against the slow corner. The first Vt listed gives the flops and clock buffers.
export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at this clock. ORFS runs its own ABC pass after synth.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# The own-result compare must drive only the last mux level into the operand stages, because the
# results arrive 630 ps into the cycle. Flat, ABC put it at the head of a chain of eight AO gates
# through the broadcast select (R12 at global route, -46 ps), so both copies of the bypass module
# stay modules. The slang front end names each copy after its instance.
export SYNTH_KEEP_MODULES = cluster_bypass$$rf_cluster.u_select.u_bypass \
                            cluster_bypass$$rf_cluster.u_late_capture.u_bypass

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# About 6,490 um2 of cells with the scan flops and 468 um2 of macros at 50% (plan, Main sizes)
export DIE_AREA           = 0 0 120.15 120.15
export CORE_AREA          = 1.08 1.08 119.07 119.07
export POST_FLOORPLAN_TCL = $(RF_FLOW)/rf_cluster/floorplan.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(RF_FLOW)/rf_cluster/pdn.tcl
export POST_PDN_TCL       = $(RF_FLOW)/rf_cluster/pins.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export LAYER_PARASITICS_FILE = $(RF_FLOW_COMMON)/parasitics.tcl

# PLACEMENT
export PLACE_DENSITY      = 0.60
export POST_GLOBAL_PLACE_TCL = $(RF_FLOW)/rf_cluster/scan_chains.tcl
export POST_RESIZE_TCL    = $(RF_FLOW_COMMON)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(RF_FLOW_COMMON)/report_placed.tcl
export TNS_END_PERCENT    = 100
export SETUP_SLACK_MARGIN = 0
# Hold is repaired 10 ps past zero. Flat timing at the top reads hold inside a block 4 to 6 ps worse,
# and the rest covers the step from estimated to extracted parasitics.
export HOLD_SLACK_MARGIN  = 10
# Slew is repaired 20% inside the limit, at placement and after global routing. R10 repaired to the
# 0.32 ns limit itself on estimated wires and left 152 pins over it at SS after routing (worst 0.374 ns,
# 17% over), most of them scan-enable pins
export SLEW_MARGIN        = 20
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Timing is repaired in the hook after the SDC has been read again on the built tree
export RF_FUNC_SDC            = $(RF_PROJECT)/constraints/rf_cluster_func.sdc
export PRE_CTS_TCL            = $(RF_FLOW)/rf_cluster/cts_pre.tcl
export POST_CTS_TCL           = $(RF_FLOW)/rf_cluster/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL   = $(RF_FLOW)/rf_cluster/grt_pre.tcl
# The flow clears PDN_TCL ahead of global routing, where the hook builds the grid again
export RF_PDN_TCL             = $(RF_FLOW)/rf_cluster/pdn.tcl
# The critical nets take the least resistive layers. In a probe on R14's tree database the lanes'
# 120 um wire went from 114 to 77 ps and the worst lane from -87.3 to -50.7 ps.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
                           -critical_nets_percentage 10
export POST_GLOBAL_ROUTE_TCL  = $(RF_FLOW_COMMON)/report_routed.tcl
export POST_FINAL_REPORT_TCL  = $(RF_FLOW_COMMON)/report_final.tcl
