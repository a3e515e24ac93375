TOP_WORK := $(abspath $(BUILD))/fvc_top
TOP_OUT := $(TOP_WORK)/out
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/asap7/fvc_top/base
TOP_VIEWS := $(abspath $(BUILD))/top_abstract
TOP_CONFIG := $(CURDIR)/flow/fvc_top/config.mk
TOP_FLOW_DIR := flow/fvc_top
FLOW_HOME ?= /opt/orfs/flow

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the list goes on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(TOP_VIEWS) DONT_USE_CELLS='$(TOP_DONT_USE)'

# A stage runs again only when the content of its inputs changes. Its stamp
# holds the hash of those inputs, the previous stage's output among them.
define top_stage
	@mkdir -p $(TOP_STAMPS) $(TOP_OUT)
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "top-$(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1) && $(3) && echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

SLICE_PLACED := $(abspath $(BUILD))/fvc_slice/out/placed.odb
TOP_SCRIPTS := $(TOP_CONFIG) $(TOP_FLOW_DIR)/flow.sdc flow/constraints/fvc_top_func.sdc

.PHONY: top-abstract top-synth top-floorplan top-place top-ir top-bumps top-timing flow-top

top-abstract:
	$(call top_stage,abstract,$(SLICE_PLACED) $(TOP_FLOW_DIR)/abstract.tcl flow/common/wire_rc.tcl,\
	  for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner SLICE_PLACED=$(SLICE_PLACED) SLICE_VIEWS=$(TOP_VIEWS) FVC_FLOW=$(CURDIR)/flow \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit -threads 4 \
	      $(TOP_FLOW_DIR)/abstract.tcl > $(TOP_WORK)/abstract_$$corner.log 2>&1 || exit 1; \
	  done)

top-synth:
	$(call top_stage,synth,$(sort $(wildcard rtl/*.sv)) $(TOP_SCRIPTS) $(TOP_VIEWS)/fvc_slice_slow.lib,\
	  $(ORFS_TOP) clean_synth && $(ORFS_TOP) synth && \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUT)/synth.v)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_OUT)/synth.v $(TOP_SCRIPTS) $(TOP_VIEWS)/fvc_slice.lef \
	  $(addprefix $(TOP_FLOW_DIR)/,die.tcl floorplan.tcl pdn.tcl bumps.tcl) flow/common/scan_swap.tcl,\
	  $(ORFS_TOP) clean_floorplan && $(ORFS_TOP) floorplan && \
	  cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_OUT)/floorplan.odb)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_OUT)/floorplan.odb $(TOP_SCRIPTS) $(TOP_FLOW_DIR)/pins.tcl $(TOP_FLOW_DIR)/bus_flops.tcl flow/common/supplies.tcl \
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

flow-top: top-place

# Placed timing in both modes, setup at the slow corner and hold at the fast one
top-timing:
	@mkdir -p $(TOP_WORK)/timing
	for mode in func shift; do \
	  TOP_ODB=$(TOP_OUT)/placed.odb TOP_SDC=$(CURDIR)/flow/constraints/fvc_top_$$mode.sdc SLICE_VIEWS=$(TOP_VIEWS) \
	  FVC_FLOW=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -exit -threads 4 \
	    $(TOP_FLOW_DIR)/timing.tcl > $(TOP_WORK)/timing/$$mode.rpt 2>&1 || exit 1; \
	  grep '^TIMING' $(TOP_WORK)/timing/$$mode.rpt; \
	done
