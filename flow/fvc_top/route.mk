# CLOCK TREE
# The tree is balanced against the insertion delay that the slice view gives
# its clock pin, so the top's registers are delayed to meet the slices' own.
# With BUFx12 at every level the gated branches reached 54 ps from the mean,
# over the limit for port registers, so BUFx24 drives the upper levels.
export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
export FVC_CTS_LEAF_MACROS = fakeregfile_128x64 fakeram7_128x64
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The builder scales each axis of a net's sinks to its own span before it
# clusters them, so along the arm (about 300 by 44 um) its diameter binds
# about seven times more loosely in x than in y. Left to choose (10 sinks,
# 50 um), it hung a bus register at the west die edge on a leaf 78 um away
# (55 ps of clock slew at TT on placement's estimate, 76.7 ps routed), and
# with a diameter of 20 its leaves reached 47 um. A diameter of 5 keeps every
# register of a clustered net within 20 um of its leaf buffer.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 5 \
  -root_buf BUFx24_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L

# ROUTING
# Wires grow the slew after global routing, so its repair keeps a fifth of
# each limit in hand.
export SLEW_MARGIN = 20
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
SLICE_GDS ?= $(FVC_ROOT)/build/fvc_slice/out/final.gds
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))
export GDS_ALLOW_EMPTY = fake.*
