# Port slice flow settings

# Design
export DESIGN_NAME = mxs_slice
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/mxs_slice.func.sdc
export FLOW_DIR = flow/mxs_slice

# Keep the SDC's name for the steps that read it again, after SDC_FILE is gone
export MXS_SDC = $(SDC_FILE)

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# Synthesis against the slow corner. RVT alone leaves the request half short
# of 900 MHz, so LVT and SLVT join it, LVT first for the flip-flops and clock
# buffers. The kit's adder cells are slow there, so ABC maps the adders.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan. Synthesis gives 2,079 um2 of cells, 2,248 with scan flip-flops,
# and about 70 um2 of taps join them. With 6,112 um2 of memories that is
# 8,430 um2, which fills a core of 15,930 um2 (116.37 x 136.89 um) to 53%.
# The height holds a 10 um read strip, the 84 um bank row and 42 um for the
# 261 ingress and egress pins on the east edge above the banks.
export DIE_AREA = 0 0 118.53 139.05
export CORE_AREA = 1.08 1.08 117.45 137.97
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# A 1 um row halo lets hold buffers sit at the memory pins, and leaves the
# 2 um gaps between stacked memories without rows
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/mouths.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair.tcl

# Clock tree. The tree builder makes the trees under the gates only; the top,
# free groups and memory clocks are built by the hooks so that gated and
# ungated branches arrive together.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_branches.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Repair after the tree and at global route. The margins cover the gap
# between the flow's estimated parasitics and extracted ones.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 20

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_stage.tcl

# Detailed route. The mouths of the bank channels need every M3 to M5
# track, and the router's last iterations there run on one thread at about
# 10 minutes each, so the run stops after 16 and reports what is left.
export DETAILED_ROUTE_END_ITERATION = 16

# Fill, with the fillers of each threshold voltage's implant. The platform
# appends the other threshold voltages' fillers and decap cells to this
# list, so the rows take decap cells too (about 10,700 in run v3).
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# Final report
export PRE_FINAL_REPORT_TCL = flow/common/rename_clock_nets.tcl
