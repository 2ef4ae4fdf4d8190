# gcu top level, ORFS settings by stage
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = gcu
export DESIGN_NICKNAME = gcu
export PLATFORM = asap7

export SETUP_DIR ?= $(PROJECT_ROOT)/build/setup
include $(SETUP_DIR)/setup.mk
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export FLOW_GCU = $(PROJECT_ROOT)/flow/gcu
export PIN_TABLE = $(PROJECT_ROOT)/pins/gcu.pins
export PINS_TCL = $(PROJECT_ROOT)/scripts/flow/pins.tcl
export PROJECT_ROOT

# Sources
# lbank stays a black box: the flow blackboxes every cell of ADDITIONAL_LIBS, which holds the partition's
# Liberty, so its RTL is not read here.
GCU_RTL := $(filter-out $(PROJECT_ROOT)/rtl/gcu_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/gcu*.sv))
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/gcu_pkg.sv $(GCU_RTL)
export SYNTH_HDL_FRONTEND = slang

# SDC_FILE is gone from the environment after synthesis, so the hooks read the mode's SDC by this name.
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/gcu_func.sdc
export GCU_SDC = $(SDC_FILE)

# Partition views
# One LEF, and one Liberty per corner, each written in a session with that corner alone.
export LBANK_VIEWS ?= $(PROJECT_ROOT)/build/flow/lbank/views
export LBANK_LEF = $(LBANK_VIEWS)/lbank.lef
export LBANK_SLOW_LIB = $(LBANK_VIEWS)/lbank_slow.lib
export LBANK_FAST_LIB = $(LBANK_VIEWS)/lbank_fast.lib
export ADDITIONAL_LEFS = $(LBANK_LEF)
export ADDITIONAL_LIBS = $(LBANK_SLOW_LIB)
# The final GDS takes the partition's layout from the partition run.
export LBANK_GDS ?= $(PROJECT_ROOT)/build/flow/lbank/results/asap7/lbank/base/6_final.gds
export ADDITIONAL_GDS = $(LBANK_GDS)

# Corners
# The flow repairs at the slow and the fast corner. Sign-off's SS and FF are these libraries.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LBANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LBANK_FAST_LIB)
export LAYER_PARASITICS_FILE = $(SETUP_DIR)/layer_rc_gcu.tcl

# Synthesis
# Units keep their hierarchy so that placement can find them by instance name (u_core/u_coalesce/...).
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_GCU)/synth_merge.tcl
GCU_PERIOD_PS := $(shell sed -nE 's/^create_clock .*-period ([0-9.]+).*/\1/p' $(SDC_FILE) | head -1)
# ABC maps for the placement stage's margin. The synthesis margin also covers the repeaters that only
# placement adds on long wires, which ABC cannot insert, and mapping for it would only upsize cells.
export ABC_CLOCK_PERIOD_IN_PS := $(shell echo "$(GCU_PERIOD_PS) - $(SETUP_UNCERTAINTY_PS) - $(SETUP_MARGIN_GCU_PLACE_PS)" | bc)

# Floorplan
# The die is derived from the partition outline in floorplan.tcl.
export GCU_SPINE_UM = 100.0
export GCU_CHANNEL_MAX_UM = 12.0
export GCU_EDGE_UM = 2.16
export GCU_ASPECT = 1.5
export GCU_CORE_MARGIN_UM = 1.08
export GCU_MACRO_HALO_UM = 1.0
# The core grid keeps 0.8 um off the partitions, less than the rows' 1.0 um: the first rail beyond a
# partition's north or south edge sits 1.08 um from it and its M2-to-M5 via stack reaches 0.171 um each
# way, so with the grid 1.0 um off that stack was dropped. Those rails, 115 um long on M1 and M2, were fed
# only from the channels, and top route 9's cells on them read 12.2% of VDD drop and 9.9% of VSS.
export GCU_PDN_HALO_UM = 0.8
export PRE_FLOORPLAN_TCL = $(FLOW_GCU)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_GCU)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_GCU)/scan.tcl
# The reset entry registers stay out of the chains. As scan flops they would take the chain in shift
# and still hold a shifted bit at the first capture edge, so a reset asserted during shift was missed
# for a cycle (the final netlist's reset test).
export SCAN_EXCLUDE = rst axi_rst
export MACRO_PLACEMENT_TCL = $(FLOW_GCU)/macros.tcl
export MACRO_PLACE_HALO = $(GCU_MACRO_HALO_UM) $(GCU_MACRO_HALO_UM)
export MACRO_ROWS_HALO_X = $(GCU_MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y = $(GCU_MACRO_HALO_UM)
export TAPCELL_TCL = $(FLOW_GCU)/tapcell.tcl
export PDN_TCL = $(FLOW_GCU)/pdn.tcl
# Every rail reaches a via up to the grid within 10.8 um, two M5 strap pitches (rail_check.tcl)
export POST_PDN_TCL = $(FLOW_GCU)/rail_check.tcl
export GCU_RAIL_GAP_MAX_UM = 10.8

# Placement
export PLACE_DENSITY = 0.60
# Slew repair keeps 35% in hand: on top route 3's nets over the limit at SS, extraction read the slew
# 1.12 to 1.55 times the global-route estimate (20% covers 1.25).
export SLEW_MARGIN = 35
export CAP_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(FLOW_GCU)/place_guides.tcl
# The guides are released and the top's twelve scan chains stitched (scan_stitch.tcl) after global placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_GCU)/place_release.tcl
export PRE_RESIZE_TCL = $(FLOW_GCU)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_GCU)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_GCU)/place_repair.tcl

# Clock tree
export CTS_BUF_LIST = $(SETUP_CLOCK_BUFFERS)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(FLOW_GCU)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_GCU)/cts_post.tcl
# Clock gates (clock_gates.tcl). The fill data gate's enable implies the fill gate's, so it hangs on clk
# beside that gate. The named gates, whose enables missed on top route 3, are split into one copy per
# group of at most 64 registers within 60 um before the tree; leaves over 60 um are split after it.
export GCU_CLOCK_GATE_HOIST = u_core/u_fill/u_data_gate/u_icg
export GCU_CLOCK_GATE_SPLIT = u_core/u_fill/u_data_gate/u_icg u_return/entry*
export GCU_CLOCK_GATE_LOADS = 64
export GCU_CLOCK_GATE_SPAN_UM = 60
export GCU_CLOCK_LEAF_SPAN_UM = 60
# Delay chains of the tree cut back until the earliest tenth of each chain's registers meets the
# registers behind no chain (clock_trim.tcl)
export GCU_CLOCK_TRIM_FRACTION = 0.1
# The reset register takes the clock 40 ps before the registers' mean (clock_trim::early_register)
export GCU_RESET_REGISTER = rst$$_DFF_P_
export GCU_RESET_CLOCK_LEAD_PS = 40
# A buffer beside the driver of a gate enable whose edge at the gate is over 80 ps at SS
export GCU_CLOCK_GATE_ENABLE_SLEW_PS = 80
export GCU_CLOCK_GATE_ENABLE_BUFFER = BUFx4f_ASAP7_75t_SL
# Hold into the partitions keeps 20 ps more: extraction read it 22 to 26 ps worse than the estimate.
export GCU_PARTITION_HOLD_MARGIN_PS = 20
# Hold at the L2 fill inputs keeps 40 ps more at global route (port_hold::input_margin): on top route 6
# the fill data inputs lost 38 ps of hold between global route and sign-off at SS, and no other input
# missed hold there. Their registers sit behind the fill data gate's branch.
export GCU_INPUT_HOLD_MARGIN_PS = 40
export GCU_INPUT_HOLD_PORTS = l2fill_valid l2fill_id* l2fill_beat l2fill_err l2fill_data*
# clk_ctl reaches only the register block, so its tree is short: this buffer delays it to clk's mean.
export GCU_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# Delay cells for the data inputs' hold (port_hold.tcl), smallest first. They stay on the don't-use list,
# so that repair never picks them elsewhere.
export GCU_PORT_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Routing
# The top routes on M1 to M7; M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# Read the final congestion report of the log, since this option lets an overflow through.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_GCU)/grt_pre.tcl
# A violation report after every detailed-routing iteration, so that a run that stalls shows where.
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_GCU)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_GCU)/route_pre.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_GCU)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_GCU)/final_post.tcl

export SKIP_REPORT_METRICS = 1
