SLICE_WORK := $(abspath $(BUILD))/fvc_slice
SLICE_OUT := $(SLICE_WORK)/out
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/fvc_slice/base
SLICE_CONFIG := $(CURDIR)/flow/fvc_slice/config.mk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Yosys maps every flop to DFFHQx4, which has no scan twin, so it is barred.
# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_THREADS := 8
ORFS_SLICE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)'

# INPUTS BY STAGE
# Each stage hashes its own section of config.mk, so a placement setting
# does not send synthesis round again.
slice_section = awk '/^\# [A-Z ]+$$/ {keep = index(" $(1) ", " " $$2 " ")} keep' $(SLICE_CONFIG)
SLICE_RTL = $(sort $(wildcard rtl/fvc_slice*.sv)) \
  $(addprefix rtl/,fvc_sram_tag.sv fvc_sram_verdict.sv fvc_sram_desc.sv fvc_clock_gate.sv)
SLICE_SYNTH_INPUTS = $(SLICE_RTL) flow/fvc_slice/flow.sdc flow/constraints/fvc_slice_func.sdc
SLICE_FLOORPLAN_INPUTS = $(SLICE_OUT)/synth.v flow/common/scan_swap.tcl flow/common/wire_rc.tcl \
  $(addprefix flow/fvc_slice/,macros.tcl pdn.tcl pins.tcl)
SLICE_PLACE_INPUTS = $(SLICE_OUT)/floorplan.odb flow/common/constraints.tcl flow/common/flow_rules.sdc flow/common/supplies.tcl \
  flow/common/scan_stitch.tcl
SLICE_CTS_INPUTS = $(SLICE_OUT)/placed.odb flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/flow_rules.sdc
SLICE_ROUTE_INPUTS = $(SLICE_OUT)/cts.odb flow/common/supplies.tcl flow/fvc_slice/tree.sdc flow/common/flow_rules.sdc
SLICE_ECO_INPUTS = $(SLICE_OUT)/routed.odb flow/fvc_slice/eco.tcl flow/fvc_slice/tree.sdc flow/common/flow_rules.sdc \
  flow/common/vt_eco.tcl flow/common/vt_apply.tcl flow/fvc_slice/flow.sdc
SLICE_FINAL_INPUTS = $(SLICE_OUT)/eco.odb flow/fvc_slice/fill.tcl
SLICE_VIEWS_INPUTS = $(SLICE_OUT)/final.odb flow/fvc_slice/views.tcl flow/fvc_slice/views.sdc flow/common/liberty_slew.py

# A stage runs again only when the hash of its inputs changes. The stamp
# holds that hash, and is removed first so that a failed run repeats. A
# setting given on make's command line is hashed as the fifth argument.
define slice_stage
	@mkdir -p $(SLICE_STAMPS) $(SLICE_OUT)
	@hash=$$( ( cat $(2); printf '%s' '$(5)'; $(call slice_section,$(3)) ) | sha256sum | cut -d' ' -f1 ); \
	if [ "$$hash" = "$$(cat $(SLICE_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "slice-$(1): inputs unchanged"; \
	else \
	  rm -f $(SLICE_STAMPS)/$(1) && start=$$(date +%s) && $(4) && \
	  echo $$hash > $(SLICE_STAMPS)/$(1) && \
	  echo "slice-$(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-views \
  slice-gp slice-check slice-check-bad slice-ci flow-slice

slice-synth:
	$(call slice_stage,synth,$(SLICE_SYNTH_INPUTS),DESIGN SOURCES MACROS CORNERS SYNTHESIS,\
	  $(ORFS_SLICE) clean_synth && $(ORFS_SLICE) synth && \
	  cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_OUT)/synth.v,$(SLICE_DONT_USE))

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,$(SLICE_FLOORPLAN_INPUTS),FLOORPLAN,\
	  $(ORFS_SLICE) do-floorplan && \
	  cp $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_OUT)/floorplan.odb)

# Global placement alone, for the checks in CI.
slice-gp: slice-floorplan
	$(call slice_stage,gp,$(SLICE_PLACE_INPUTS),PLACEMENT,\
	  $(ORFS_SLICE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

slice-place: slice-floorplan
	$(call slice_stage,place,$(SLICE_PLACE_INPUTS),PLACEMENT,\
	  $(ORFS_SLICE) do-place do-3_6_place_repair_timing && \
	  cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_OUT)/placed.odb)

# CHECKS
# The constraints of both modes are read on the globally placed slice. Any
# warning while reading them fails, and so does an unconstrained endpoint, an
# illegal macro or a supply pin off the grid. The floorplan and scan targets
# follow, for the top too once it is placed.
TOP_PLACED = $(abspath $(BUILD))/fvc_top/out/placed.odb
SLICE_CHECK = $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/checks.tcl
slice-check:
	$(SLICE_CHECK) CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(CURDIR)/flow/constraints/fvc_slice_func.sdc RUN_LOG_NAME_STEM=check_func
	$(SLICE_CHECK) CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb \
	  CHECK_SDC=$(CURDIR)/flow/constraints/fvc_slice_shift.sdc RUN_LOG_NAME_STEM=check_shift
	openroad -python -exit scripts/check_floorplan.py slice $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_CONFIG)
	@if [ -f $(TOP_PLACED) ]; then \
	  openroad -python -exit scripts/check_floorplan.py top $(TOP_PLACED) \
	    $(CURDIR)/flow/fvc_top/config.mk; \
	else \
	  echo "slice-check: top floorplan NOT CHECKED, because $(TOP_PLACED) does not exist"; \
	fi

slice-ci:
	@start=$$(date +%s); $(MAKE) --no-print-directory slice-gp && $(MAKE) --no-print-directory slice-check && \
	  echo "slice-ci: $$(( $$(date +%s) - start )) s"

# Each later stage starts from the copy of the stage before it in out/, so
# that a changed stage sends only the stages after it round again. From
# global routing on, the stages read tree.sdc in place of the constraints
# that the tree step wrote.
slice-cts: slice-place
	$(call slice_stage,cts,$(SLICE_CTS_INPUTS),CLOCK,\
	  cp $(SLICE_OUT)/placed.odb $(SLICE_RESULTS)/3_place.odb && \
	  $(ORFS_SLICE) do-cts && \
	  cp $(SLICE_RESULTS)/4_cts.odb $(SLICE_OUT)/cts.odb && cp $(SLICE_RESULTS)/4_cts.sdc $(SLICE_OUT)/cts.sdc)

slice-route: slice-cts
	$(call slice_stage,route,$(SLICE_ROUTE_INPUTS),ROUTING,\
	  cp $(SLICE_OUT)/cts.odb $(SLICE_RESULTS)/4_cts.odb && cp flow/fvc_slice/tree.sdc $(SLICE_RESULTS)/4_cts.sdc && \
	  $(ORFS_SLICE) do-5_1_grt do-5_2_route && \
	  cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_OUT)/routed.odb && cp $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_OUT)/routed.sdc)

# The last timing misses are mended on the routed database: a real miss is
# repaired and the slice routed again (eco.tcl), then threshold-voltage
# swaps alone (flow/common/vt_eco.tcl, made by vt_apply.tcl) bring setup to
# 5 ps and hold to 6 ps above zero without touching a wire.
SLICE_ECO = $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/fvc_slice/eco.tcl
SLICE_ECO_MARGINS := ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=6
slice-eco: slice-route
	$(call slice_stage,eco,$(SLICE_ECO_INPUTS),ECO,\
	  rm -f $(SLICE_OUT)/repaired.odb $(SLICE_OUT)/eco.odb $(SLICE_OUT)/eco_swaps.txt && \
	  $(SLICE_ECO) ECO_INPUT=$(SLICE_OUT)/routed.odb ECO_SDC=$(CURDIR)/flow/fvc_slice/tree.sdc \
	    ECO_OUTPUT=$(SLICE_OUT)/repaired.odb RUN_LOG_NAME_STEM=5_4_eco && \
	  $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_5_vt_eco $(SLICE_ECO_MARGINS) \
	    ECO_INPUT=$(SLICE_OUT)/repaired.odb ECO_SDC=$(CURDIR)/flow/fvc_slice/flow.sdc ECO_SWAPS=$(SLICE_OUT)/eco_swaps.txt && \
	  $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_apply.tcl RUN_LOG_NAME_STEM=5_6_vt_apply \
	    ECO_INPUT=$(SLICE_OUT)/repaired.odb ECO_SWAPS=$(SLICE_OUT)/eco_swaps.txt ECO_OUTPUT=$(SLICE_OUT)/eco.odb && \
	  test -f $(SLICE_OUT)/eco.odb,$(SLICE_ECO_MARGINS))

slice-final: slice-eco
	$(call slice_stage,final,$(SLICE_FINAL_INPUTS),FINISHING,\
	  cp $(SLICE_OUT)/eco.odb $(SLICE_RESULTS)/5_2_route.odb && cp $(SLICE_OUT)/routed.sdc $(SLICE_RESULTS)/5_1_grt.sdc && \
	  $(ORFS_SLICE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
	  for kind in odb gds v def sdc; do cp $(SLICE_RESULTS)/6_final.$$kind $(SLICE_OUT)/final.$$kind || exit 1; done)

# Views for the top, one corner to a session, each written at every input
# transition of SLICE_INPUT_TRANSITIONS (ps) and joined into one view whose
# constraints are tables over those transitions; the last is the inputs'
# transition budget, each data input's max_transition (run slice-13).
SLICE_INPUT_TRANSITIONS := 0 50 100 200
SLICE_VIEWS = $(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/fvc_slice/views.tcl \
  VIEW_INPUT=$(SLICE_OUT)/final.odb VIEW_SDC=$(CURDIR)/flow/fvc_slice/views.sdc VIEW_OUTPUT=$(SLICE_OUT) \
  VIEW_TRANSITIONS='$(SLICE_INPUT_TRANSITIONS)'
slice-views: slice-final
	$(call slice_stage,views,$(SLICE_VIEWS_INPUTS),VIEWS,\
	  rm -f $(SLICE_OUT)/fvc_slice_*.lib && \
	  $(SLICE_VIEWS) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow && \
	  $(SLICE_VIEWS) VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical && \
	  $(SLICE_VIEWS) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast && \
	  for corner in slow typical fast; do \
	    $(PYTHON_EXE) flow/common/liberty_slew.py $(SLICE_OUT)/fvc_slice_$$corner.lib $(lastword $(SLICE_INPUT_TRANSITIONS)) \
	      $(foreach slew,$(SLICE_INPUT_TRANSITIONS),$(slew)=$(SLICE_OUT)/fvc_slice_$${corner}_at$(slew).lib) || exit 1; \
	  done && \
	  for view in fvc_slice.lef fvc_slice_slow.lib fvc_slice_typical.lib fvc_slice_fast.lib; do \
	    test -s $(SLICE_OUT)/$$view || { echo "slice-views: $$view is missing"; exit 1; }; done,$(SLICE_INPUT_TRANSITIONS))

flow-slice: slice-views

# Each check is seen to fail on a bad input: a copy of the placed slice with
# one SRAM turned round, one with a scan input left open, one with a flop's
# VDD pin left open, and the functional constraints with a port added that
# the slice does not have.
SLICE_BAD := $(SLICE_WORK)/bad
slice-check-bad:
	@mkdir -p $(SLICE_BAD)
	openroad -python -exit flow/common/spoil_database.py rotate $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_BAD)/rotated.odb
	@if openroad -python -exit scripts/check_floorplan.py slice $(SLICE_BAD)/rotated.odb $(SLICE_CONFIG); then \
	  echo "slice-check-bad: check_floorplan.py passed a rotated SRAM"; exit 1; fi
	openroad -python -exit flow/common/spoil_database.py unstitch $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_BAD)/unstitched.odb
	@if openroad -python -exit scripts/check_floorplan.py slice $(SLICE_BAD)/unstitched.odb $(SLICE_CONFIG); then \
	  echo "slice-check-bad: check_floorplan.py passed a cut scan chain"; exit 1; fi
	openroad -python -exit flow/common/spoil_database.py unpower $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_BAD)/unpowered.odb
	@if $(SLICE_CHECK) CHECK_ODB=$(SLICE_BAD)/unpowered.odb \
	    CHECK_SDC=$(CURDIR)/flow/constraints/fvc_slice_func.sdc RUN_LOG_NAME_STEM=check_unpowered; then \
	  echo "slice-check-bad: checks.tcl passed an open supply pin"; exit 1; fi
	@( echo "source $(CURDIR)/flow/constraints/fvc_slice_func.sdc"; \
	   echo "set_input_delay -clock clk -max 400 [get_ports req_key]" ) > $(SLICE_BAD)/unmatched.sdc
	@if $(SLICE_CHECK) CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb \
	    CHECK_SDC=$(SLICE_BAD)/unmatched.sdc RUN_LOG_NAME_STEM=check_unmatched; then \
	  echo "slice-check-bad: checks.tcl passed a missing port"; exit 1; fi
	@if [ -f $(TOP_PLACED) ]; then \
	  openroad -python -exit flow/common/spoil_database.py rotate $(TOP_PLACED) $(SLICE_BAD)/top_rotated.odb && \
	  if openroad -python -exit scripts/check_floorplan.py top $(SLICE_BAD)/top_rotated.odb \
	      $(CURDIR)/flow/fvc_top/config.mk; then \
	    echo "slice-check-bad: check_floorplan.py passed a rotated SRAM in the top"; exit 1; fi; \
	  openroad -python -exit flow/common/spoil_database.py shift $(TOP_PLACED) $(SLICE_BAD)/top_shifted.odb && \
	  if openroad -python -exit scripts/check_floorplan.py top $(SLICE_BAD)/top_shifted.odb \
	      $(CURDIR)/flow/fvc_top/config.mk; then \
	    echo "slice-check-bad: check_floorplan.py passed a counter table off the arm"; exit 1; fi; \
	  echo "slice-check-bad: every check refuses its bad input"; \
	else \
	  echo "slice-check-bad: the slice's checks refuse their bad inputs"; \
	  echo "slice-check-bad: the top's bad inputs NOT RUN, because $(TOP_PLACED) does not exist"; \
	fi
