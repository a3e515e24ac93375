export FVC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FVC_FLOW := $(FVC_ROOT)/flow
export TOP_FLOW := $(FVC_FLOW)/fvc_top

export DESIGN_NAME = fvc_top
export DESIGN_NICKNAME = fvc_top
export PLATFORM = asap7
export NUM_CORES = 4

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(FVC_ROOT)/rtl/*.sv))
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export FVC_SDC = $(SDC_FILE)
export TOP_FUNC_SDC = $(FVC_FLOW)/constraints/fvc_top_func.sdc

# MACROS
# The slice views are written from the slice's placed database by abstract.tcl.
SLICE_VIEWS ?= $(FVC_ROOT)/build/top_abstract
TOP_MACROS = fakeregfile_128x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(SLICE_VIEWS)/fvc_slice.lef
export ADDITIONAL_LIBS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(SLICE_VIEWS)/fvc_slice_slow.lib

# The slice is a black box in synthesis, and its view gives the ports.
SLICE_RTL = $(wildcard $(FVC_ROOT)/rtl/fvc_slice*.sv) \
            $(addprefix $(FVC_ROOT)/rtl/,fvc_sram_tag.sv fvc_sram_verdict.sv fvc_sram_desc.sv)
export VERILOG_FILES := $(filter-out $(SLICE_RTL),$(VERILOG_FILES))

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                        $(SLICE_VIEWS)/fvc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                        $(SLICE_VIEWS)/fvc_slice_fast.lib

# SYNTHESIS
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833
# The stock adder map (FAx1, HAxp5) is slow at this clock.
export ADDER_MAP_FILE =

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The routing layers are set with the floorplan and kept in the database.
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/bumps.tcl
export BUMP_MAP = $(FVC_ROOT)/build/fvc_top/out/bump_map.csv
export BUMP_SOURCES = $(FVC_ROOT)/build/fvc_top/out/fvc_top.bumps.toml

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FVC_FLOW)/common/constraints.tcl
export PRE_RESIZE_TCL = $(FVC_FLOW)/common/constraints.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FVC_FLOW)/common/constraints.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FVC_FLOW)/common/supplies.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export PLACE_DENSITY = 0.45
export LAYER_PARASITICS_FILE = $(FVC_FLOW)/common/wire_rc.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
# Setup repair may not take buffers out. On the slice it emptied the scan
# enable tree into one BUFx5 (411 ps of slew at SS, limit 320), and here it
# left the scan inputs to the east slices 300 um of bare wire (548 ps).
export SKIP_BUFFER_REMOVAL = 1

# SCAN
# Chains 0 to 15 belong to the slices and are wired in the RTL. The top's
# chains are stitched by location after global placement.
export FVC_SCAN_CHAINS = clk:16-19 hclk:20
export FVC_SCAN_NOT_LAST = u_ahb_slave.u_req_sync.stage_q*0* u_ahb_slave.u_ack_sync.stage_q*0* \
  u_ahb_slave.u_hreset_sync.stage_q*0* u_ahb_slave.u_core_ready_sync.stage_q*0*

# CLOCK TREE, ROUTING AND FINISH
include $(TOP_FLOW)/route.mk
