# Cluster top flow settings

export DESIGN_NAME = mxs_top
export DESIGN_NICKNAME = mxs_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# Slice views written by top-abstract, one corner a session
export TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/top/slice

# Sources and constraints. The slices come in as their Liberty view, which
# also checks its ports against the top's instances.
export VERILOG_FILES = $(TOP_ROOT)/rtl/common/mxs_clock_gate.sv \
                       $(TOP_ROOT)/rtl/common/mxs_sync.sv \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/spine/*.sv)) \
                       $(TOP_ROOT)/rtl/mxs_top.sv
export SDC_FILE ?= $(TOP_ROOT)/constraints/mxs_top.func.sdc

# Leave scan_en free, so that shift paths get hold repair too
export MXS_SCAN_EN_FREE = 1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Slice abstract and timing views
export ADDITIONAL_LEFS = $(TOP_SLICE_VIEWS)/mxs_slice.lef
export ADDITIONAL_GDS = $(TOP_SLICE_VIEWS)/mxs_slice.gds
export ADDITIONAL_LIBS = $(TOP_SLICE_VIEWS)/mxs_slice_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/mxs_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/mxs_slice_fast.lib

# Floorplan
export TOP_STRIP_WIDTH = 8
export TOP_SPINE_WIDTH = 40
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/footprint.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export TOP_SOUTH_HEIGHT = 40
# The arbiters and the crossbar are steered to 300 um astride the seam
# between rows 1 and 2. Packed into 160 um, the crossbar's vertical wiring
# overflowed the global route by 11,358; in 300 um the placed top routed
# globally with none, and met setup at placement (runs/first_full_pass.rst).
export TOP_CENTRE_HEIGHT = 300

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
export TOP_BUMP_PITCH = 20
export TOP_BUMP_PAD = 12

# Placement
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export TOP_PLACE_SETUP_MARGIN = 10
# The timing-driven rounds of global placement leave their buffers out.
# Kept, the 3,815 buffers that the rounds put on the spine's long nets sat in
# the top-level region around the spine's regions, which then spread from
# 5.4e5 to 4.2e6 um of wire without settling and diverged at iteration 3,210
# (GPL-0305, run 4). Run 3 survived the same only by reverting to a snapshot
# at overflow 0.24. The placement's repair puts the buffers in after.
export GPL_KEEP_OVERFLOW = 0
export TNS_END_PERCENT = 100

# Clock tree. The builder makes the trees under the spine's gates and the
# APB clock; the hooks build the slices' H-tree and pad the spine's branches
# to the slices' registers.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_branches.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export MXS_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 20

# Routing layers: signals to M7, M8 and M9 carry the mesh alone. Clock wires
# start on M5, above the crowded spine rows.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# Global route. The first global route of the placed top still had
# overflow after 8 of its 30 rounds, so the stage takes 10 rounds and
# leaves what remains to the detailed router (runs/top_cts_1.rst). The
# clock tree stage balances on estimated clock wires, and the global
# routes move the spine's registers and the slice pins by 20 to 30 ps
# against each other, so setup and hold are repaired again here.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed route and fill. With the crossbar in its 300 um region the
# global route has no overflow, so the router gets the rounds it needs.
export DETAILED_ROUTE_END_ITERATION = 20
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis, so they take the extraction rules' figures
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
