# DESIGN
export FVC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FVC_FLOW := $(FVC_ROOT)/flow
export DESIGN_NAME = fvc_slice
export DESIGN_NICKNAME = fvc_slice
export PLATFORM = asap7
export NUM_CORES ?= 8

# SOURCES
FVC_SLICE_RTL ?= $(FVC_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(FVC_SLICE_RTL)/fvc_slice*.sv)) \
                       $(addprefix $(FVC_SLICE_RTL)/, \
                         fvc_sram_tag.sv fvc_sram_verdict.sv fvc_sram_desc.sv fvc_clock_gate.sv)
export SDC_FILE = $(FVC_FLOW)/fvc_slice/flow.sdc
export FVC_SDC = $(SDC_FILE)

# MACROS
FVC_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(FVC_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(FVC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# CORNERS
# Synthesis maps at the slow corner. Placement repairs at both corners, and
# the SRAMs' single view serves each of them.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. ABC may use SLVT on
# critical gates, and the share is counted after placement.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833
# The stock adder map (FAx1, HAxp5) is slow at this clock.
export ADDER_MAP_FILE =

# FLOORPLAN
# The outline is fixed at RTL freeze (README). The core keeps one row and five
# sites clear of each die edge, and holds 475 rows of 2,638 sites.
export DIE_AREA = 0 0 143.01 128.97
export CORE_AREA = 0.27 0.27 142.722 128.52
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(FVC_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FVC_FLOW)/fvc_slice/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FVC_FLOW)/fvc_slice/pdn.tcl
export POST_PDN_TCL = $(FVC_FLOW)/fvc_slice/pins.tcl
export LAYER_PARASITICS_FILE = $(FVC_FLOW)/common/wire_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_PLACE_TCL = $(FVC_FLOW)/common/constraints.tcl
export PRE_RESIZE_TCL = $(FVC_FLOW)/common/constraints.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FVC_FLOW)/common/constraints.tcl
# Chains are stitched after global placement, so that repair sees them.
export POST_GLOBAL_PLACE_TCL = $(FVC_FLOW)/common/scan_stitch.tcl
export FVC_SCAN_CHAINS = clk:0-3
export FVC_SCAN_NOT_LAST =
export POST_RESIZE_TCL = $(FVC_FLOW)/common/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FVC_FLOW)/common/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FVC_FLOW)/common/supplies.tcl

# CLOCK TREE
# The tree's plan is derived in the run record slice-07. Sinks are clustered
# twenty to a leaf within 40 um, the gates sit on a tree of their own that
# the builder balances against the registers, and the SRAM clock pins join
# register leaves after the tree is built.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40
export SKIP_CTS_REPAIR_TIMING = 1
export FVC_CTS_LEAF_MACROS = fakeram*
export PRE_CTS_TCL = $(FVC_FLOW)/common/pre_cts.tcl
export POST_CTS_TCL = $(FVC_FLOW)/common/post_cts.tcl

# ROUTING
# The scan enable tree reached 370 ps at scan flops' SE pins once routed
# (limit 320) after meeting the limit on global route estimates, so repair
# at global route keeps a quarter of the limit in hand.
export SLEW_MARGIN = 25
export POST_GLOBAL_ROUTE_TCL = $(FVC_FLOW)/common/supplies.tcl
export PRE_FILLCELL_TCL = $(FVC_FLOW)/fvc_slice/fill.tcl

# FINISHING
# The slice holds only fakeram macros, whose GDS is empty.
export GDS_ALLOW_EMPTY = fake.*
