TOP_WORK := $(abspath $(BUILD))/fvc_top
TOP_OUT := $(TOP_WORK)/out
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/asap7/fvc_top/base
# The top reads the routed slice's views once they exist, and before that the
# abstract that top-abstract writes from the placed slice.
TOP_ABSTRACT := $(abspath $(BUILD))/top_abstract
SLICE_ROUTED_VIEWS := $(abspath $(BUILD))/fvc_slice/out
TOP_VIEWS := $(if $(wildcard $(SLICE_ROUTED_VIEWS)/fvc_slice_slow.lib),$(SLICE_ROUTED_VIEWS),$(TOP_ABSTRACT))
TOP_CONFIG := $(CURDIR)/flow/fvc_top/config.mk
TOP_FLOW_DIR := flow/fvc_top
FLOW_HOME ?= /opt/orfs/flow

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the list goes on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The thread count is pinned, because the routers' results change with it.
TOP_THREADS := 8
ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(TOP_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)' NUM_CORES=$(TOP_THREADS)

# A stage runs again only when the content of its inputs changes. Its stamp
# holds the hash of those inputs, the previous stage's output among them.
define top_stage
	@mkdir -p $(TOP_STAMPS) $(TOP_OUT)
	@hash=$$( (cat $(2); printf '%s' '$(4)') | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "top-$(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1) && $(3) && echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

SLICE_PLACED := $(abspath $(BUILD))/fvc_slice/out/placed.odb
SLICE_GDS := $(abspath $(BUILD))/fvc_slice/out/final.gds
TOP_SCRIPTS := $(TOP_CONFIG) $(TOP_FLOW_DIR)/flow.sdc flow/constraints/fvc_top_func.sdc

.PHONY: top-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-drc top-final top-ir top-bumps top-timing flow-top

top-abstract:
	$(call top_stage,abstract,$(SLICE_PLACED) $(TOP_FLOW_DIR)/abstract.tcl flow/common/wire_rc.tcl,\
	  for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner SLICE_PLACED=$(SLICE_PLACED) SLICE_VIEWS=$(TOP_ABSTRACT) FVC_FLOW=$(CURDIR)/flow \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit -threads 4 \
	      $(TOP_FLOW_DIR)/abstract.tcl > $(TOP_WORK)/abstract_$$corner.log 2>&1 || exit 1; \
	  done)

top-synth:
	$(call top_stage,synth,$(sort $(wildcard rtl/*.sv)) $(TOP_SCRIPTS) $(TOP_VIEWS)/fvc_slice_slow.lib,\
	  $(ORFS_TOP) clean_synth && $(ORFS_TOP) synth && \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUT)/synth.v)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_OUT)/synth.v $(TOP_SCRIPTS) $(TOP_VIEWS)/fvc_slice.lef \
	  $(addprefix $(TOP_FLOW_DIR)/,die.tcl floorplan.tcl pdn.tcl bumps.tcl fastroute.tcl) flow/common/scan_swap.tcl,\
	  $(ORFS_TOP) clean_floorplan && $(ORFS_TOP) floorplan && \
	  cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_OUT)/floorplan.odb)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_OUT)/floorplan.odb $(TOP_SCRIPTS) \
	  $(addprefix $(TOP_FLOW_DIR)/,pins.tcl bus_flops.tcl global_place.tcl resize.tcl detail_place.tcl) \
	  $(TOP_FLOW_DIR)/scan_stitch.tcl $(addprefix flow/common/,supplies.tcl constraints.tcl flow_rules.sdc) \
	  $(TOP_VIEWS)/fvc_slice_slow.lib $(TOP_VIEWS)/fvc_slice_fast.lib,\
	  $(ORFS_TOP) clean_place && $(ORFS_TOP) place do-3_6_place_repair_timing && \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_OUT)/placed.odb)

# The flow's own drop analysis, fed at the bumps. Until the slice's routed run
# gives its power, each slice counts 1.2 W/mm2 over its outline.
TOP_IR_STAGE ?= floorplan
SLICE_POWER_MW ?= 17.8
top-ir:
	@mkdir -p $(TOP_WORK)/ir
	TOP_FUNC_SDC=$(CURDIR)/flow/constraints/fvc_top_func.sdc TOP_IR_STAGE=$(TOP_IR_STAGE) TOP_ODB=$(TOP_OUT)/$(TOP_IR_STAGE).odb IR_DIR=$(TOP_WORK)/ir SLICE_VIEWS=$(TOP_VIEWS) \
	  SLICE_POWER_MW=$(SLICE_POWER_MW) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit -threads 4 \
	  $(TOP_FLOW_DIR)/ir.tcl 2>&1 | tee $(TOP_WORK)/ir/ir.log

top-bumps:
	cp $(TOP_OUT)/fvc_top.bumps.toml signoff/fvc_top.bumps.toml

# Each later stage starts from the previous stage's copy in out/, so that a
# change restarts the flow there. CTS starts from the repaired placement,
# which ORFS's own 3_place.odb does not hold.
TOP_LATE := $(TOP_SCRIPTS) $(TOP_FLOW_DIR)/route.mk flow/common/flow_rules.sdc

top-cts: top-place
	$(call top_stage,cts,$(TOP_OUT)/placed.odb $(TOP_LATE) \
	  $(addprefix $(TOP_FLOW_DIR)/,cts.tcl post_cts.tcl) flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/wire_rc.tcl,\
	  $(ORFS_TOP) clean_cts && cp $(TOP_OUT)/placed.odb $(TOP_RESULTS)/3_place.odb && \
	  $(ORFS_TOP) do-cts && cp $(TOP_RESULTS)/4_cts.odb $(TOP_OUT)/cts.odb)

top-grt: top-cts
	$(call top_stage,grt,$(TOP_OUT)/cts.odb $(TOP_LATE) $(addprefix $(TOP_FLOW_DIR)/,pre_global_route.tcl grt_layers.tcl global_route.tcl bus_guides.tcl),\
	  $(ORFS_TOP) clean_route && cp $(TOP_OUT)/cts.odb $(TOP_RESULTS)/4_cts.odb && \
	  $(ORFS_TOP) do-5_1_grt && cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_OUT)/grt.odb)

top-route: top-grt
	$(call top_stage,route,$(TOP_OUT)/grt.odb $(TOP_LATE),\
	  cp $(TOP_OUT)/grt.odb $(TOP_RESULTS)/5_1_grt.odb && \
	  $(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_OUT)/routed.odb)

# The last timing misses are mended on the routed database by
# threshold-voltage swaps only (flow/common/vt_eco.tcl), applied by
# vt_apply.tcl, so that no wire changes. Its hold margin is 10 ps (6 until
# top-13): sign-off at FF alone read hold up to 1.65 ps below the ECO's
# two-corner session (runs/top-14-eco-reference.rst).
TOP_ECO_MARGINS := ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10
top-eco: top-route
	$(call top_stage,eco,$(TOP_OUT)/routed.odb $(TOP_LATE) flow/common/vt_eco.tcl flow/common/vt_apply.tcl,\
	  rm -f $(TOP_OUT)/eco.odb $(TOP_OUT)/eco_swaps.txt && \
	  $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_5_eco $(TOP_ECO_MARGINS) \
	    ECO_INPUT=$(TOP_OUT)/routed.odb ECO_SDC=$(CURDIR)/$(TOP_FLOW_DIR)/flow.sdc ECO_SWAPS=$(TOP_OUT)/eco_swaps.txt && \
	  $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_6_eco_apply \
	    ECO_INPUT=$(TOP_OUT)/routed.odb ECO_SWAPS=$(TOP_OUT)/eco_swaps.txt ECO_OUTPUT=$(TOP_OUT)/eco.odb && \
	  test -f $(TOP_OUT)/eco.odb,$(TOP_ECO_MARGINS))

# TOP_FINAL_FROM=routed finishes the routed database as it stands, without the ECO.
TOP_FINAL_FROM ?= eco

# The router's own check, run whole on the database that goes to GDS, with the
# nets that its markers name routed again (drc_repair.tcl). The router's
# running count missed one M3 corner spacing in top-09. TOP_DRC_REROUTE=0
# stops at the first marker in place of routing again.
TOP_DRC_REROUTE ?= 1
top-drc: $(if $(filter routed,$(TOP_FINAL_FROM)),top-route,top-eco)
	$(call top_stage,drc,$(TOP_OUT)/$(TOP_FINAL_FROM).odb $(TOP_LATE) $(TOP_FLOW_DIR)/drc_repair.tcl,\
	  rm -f $(TOP_OUT)/checked.odb && \
	  $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW_DIR)/drc_repair.tcl RUN_LOG_NAME_STEM=5_7_drc_repair \
	    DRC_INPUT=$(TOP_OUT)/$(TOP_FINAL_FROM).odb DRC_OUTPUT=$(TOP_OUT)/checked.odb \
	    DRC_REPORTS=$(TOP_WORK)/drc DRC_REROUTE=$(TOP_DRC_REROUTE) && \
	  test -f $(TOP_OUT)/checked.odb)

top-final: top-drc
	$(call top_stage,final,$(TOP_OUT)/checked.odb $(TOP_LATE) $(TOP_FLOW_DIR)/final_report.tcl $(wildcard $(SLICE_GDS)),\
	  $(ORFS_TOP) clean_finish && cp $(TOP_OUT)/checked.odb $(TOP_RESULTS)/5_route.odb && \
	  $(ORFS_TOP) do-finish do-gds && \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/final.odb && cp $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/final.gds && \
	  cp $(TOP_RESULTS)/6_final.v $(TOP_OUT)/final.v)

flow-top: top-final

# Timing in both modes on placement's wire estimate, setup at the slow corner
# and hold at the fast one. From the tree on, clocks are propagated and the
# clock arrivals at the registers are reported too.
TOP_TIMING_STAGE ?= placed
top-timing:
	@mkdir -p $(TOP_WORK)/timing
	for mode in func shift; do \
	  TOP_ODB=$(TOP_OUT)/$(TOP_TIMING_STAGE).odb TOP_STAGE=$(TOP_TIMING_STAGE) \
	  TOP_SDC=$(CURDIR)/flow/constraints/fvc_top_$$mode.sdc SLICE_VIEWS=$(TOP_VIEWS) \
	  FVC_FLOW=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit -threads 4 \
	    $(TOP_FLOW_DIR)/timing.tcl > $(TOP_WORK)/timing/$(TOP_TIMING_STAGE)_$$mode.rpt 2>&1 || exit 1; \
	  grep '^TIMING\|^CLOCK' $(TOP_WORK)/timing/$(TOP_TIMING_STAGE)_$$mode.rpt; \
	done
