# lbank partition, ORFS settings by stage
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KIT := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = lbank
export DESIGN_NICKNAME = lbank
export PLATFORM = asap7

export SETUP_DIR ?= $(PROJECT_ROOT)/build/setup
include $(SETUP_DIR)/setup.mk
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export FLOW_LBANK = $(PROJECT_ROOT)/flow/lbank
export PIN_TABLE = $(PROJECT_ROOT)/pins/lbank.pins
export PINS_TCL = $(PROJECT_ROOT)/scripts/flow/pins.tcl
export PROJECT_ROOT

# Sources
include $(PROJECT_ROOT)/flow/lbank/sources.mk
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,$(LBANK_SOURCES))
export SYNTH_HDL_FRONTEND = slang

# SDC_FILE is gone from the environment after synthesis, so the hooks read the mode's SDC by this name.
export SDC_FILE = $(PROJECT_ROOT)/constraints/lbank_func.sdc
export LBANK_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(KIT)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeram7_64x256.lib

# Corners
# The flow repairs at the slow and the fast corner. Sign-off's SS and FF are these libraries.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves the partition's views alone.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SETUP_DIR)/layer_rc_lbank.tcl

# Synthesis
# The stock adder map and ABC's own pass in synth give slow logic at this size on ASAP7.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
LBANK_PERIOD_PS := $(shell sed -nE 's/^create_clock .*-period ([0-9.]+).*/\1/p' $(SDC_FILE) | head -1)
# ABC maps for the placement stage's margin. The synthesis margin also covers the repeaters that only
# placement adds on long wires, which ABC cannot insert, and mapping for it would only upsize cells.
export ABC_CLOCK_PERIOD_IN_PS := $(shell echo "$(LBANK_PERIOD_PS) - $(SETUP_UNCERTAINTY_PS) - $(SETUP_MARGIN_LBANK_PLACE_PS)" | bc)

# Floorplan
# The core is sized from the synthesized netlist in floorplan.tcl, for the specification's utilization,
# but never narrower than two SRAMs and a 46 um column between their pin edges. The word select, the
# read data going up to the band and the lower SRAMs' write data coming down all cross mid-height on M3
# in the column and M5 over the SRAMs: at 53% (29 um column) global routing kept about 5,500 gcells of
# vertical overflow, with padded cells a 40 um column kept 464, and 46 um routed (partition route 2).
# Growth is the clock-tree run's cell area over the scan netlist's (1.117) and 1% for routing repair.
export LBANK_UTILIZATION = 0.53
export LBANK_COLUMN_UM = 46.0
export LBANK_AREA_GROWTH = 1.13
# The band along the spine edge holds every flop, the fill, payload and output logic and the 1,249 pin
# escapes. At 14 um it was placed at 80 to 88% and detailed routing kept 32,000 violations in its second
# iteration, so it is 20 um.
export LBANK_BAND_UM = 20.0
export LBANK_TOP_SHAPE ?= 1
export LBANK_CORE_MARGIN_UM = 1.08
export LBANK_MACRO_HALO_UM = 1.0
# Rows stop 4 um short of the SRAM pin edges. Every M4 track in the read and write windows is a pin, and
# with rows up to 1 um from the edge the strap-to-rail via stacks of an M5 strap 2.7 um away fenced the
# pins in: detailed routing stopped with DRT-0255 on the read data of the east stack.
export LBANK_MACRO_HALO_X_UM = 4.0
export PRE_FLOORPLAN_TCL = $(FLOW_LBANK)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_LBANK)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LBANK)/scan.tcl
# The reset entry register stays out of the chains, as at the top, so that a reset asserted during shift
# holds from the first capture edge.
export SCAN_EXCLUDE = reset
export MACRO_PLACEMENT_TCL = $(FLOW_LBANK)/macros.tcl
export MACRO_PLACE_HALO = $(LBANK_MACRO_HALO_X_UM) $(LBANK_MACRO_HALO_UM)
export MACRO_ROWS_HALO_X = $(LBANK_MACRO_HALO_X_UM)
export MACRO_ROWS_HALO_Y = $(LBANK_MACRO_HALO_UM)
export TAPCELL_TCL = $(FLOW_LBANK)/tapcell.tcl
export PDN_TCL = $(FLOW_LBANK)/pdn.tcl

# Placement
# Padding spreads the band, where the pins pull every flop, and the word select beside the read
# windows, where detailed routing otherwise kept about 16,000 M2 and M3 violations among the cells.
# Two sites in global placement left 464 of global-routing overflow in the 40 um column.
export PLACE_DENSITY = 0.55
# Slew and capacitance repair keeps 20% in hand: partition route 3 left 29 pins over the slew limit at
# SS, on the scan enable of the payload entries, that the pre-route model had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_LBANK)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LBANK)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_LBANK)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_LBANK)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LBANK)/place_repair.tcl

# Clock tree
export CTS_BUF_LIST = $(SETUP_CLOCK_BUFFERS)
export LBANK_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
# The pick registers' gates, delayed after the tree by a buffer of about 28 ps at SS (grant_clock.tcl).
# The picks are port registers: with two buffers they arrived 57 ps after the mean at SS, over the
# 55.6 ps port skew limit (partition route 6).
export LBANK_PICK_GATES = u_grant.u_west_gate.u_icg u_grant.u_east_gate.u_icg
export LBANK_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export LBANK_PICK_DELAY_BUFFERS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(FLOW_LBANK)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_LBANK)/cts_post.tcl

# Routing
# The partition routes on M1 to M6; M7 and above stay free for the top.
export FASTROUTE_TCL = $(FLOW_LBANK)/fastroute.tcl
# With a 14 um band the overflow stalled at about 125 single tracks between the SRAM read windows, which
# are left to detailed routing; the 20 um band ends global routing with none. Read the final congestion
# report of the log, since this option lets an overflow through.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LBANK)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LBANK)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_LBANK)/route_pre.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_LBANK)/route_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_LBANK)/final_post.tcl

export SKIP_REPORT_METRICS = 0
