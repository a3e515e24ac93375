# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, written from the
# final databases into build/handoff. The inputs can be pointed elsewhere,
# for example at a copy of a finished top while the flow runs again.
HANDOFF_DIR ?= $(abspath $(BUILD))/handoff
HANDOFF_SLICE_ODB ?= $(abspath $(BUILD))/fvc_slice/out/final.odb
HANDOFF_SLICE_GDS ?= $(abspath $(BUILD))/fvc_slice/out/final.gds
HANDOFF_SLICE_NETLIST ?= $(abspath $(BUILD))/fvc_slice/out/final.v
HANDOFF_TOP_ODB ?= $(abspath $(BUILD))/fvc_top/out/final.odb
HANDOFF_TOP_GDS ?= $(abspath $(BUILD))/fvc_top/out/final.gds
HANDOFF_TOP_NETLIST ?= $(abspath $(BUILD))/fvc_top/out/final.v
HANDOFF_CORNERS := slow typical fast
# Each Liberty view's constraints are tables over these input transitions (ps);
# the last is the inputs' transition budget, as in the slice's own views.
HANDOFF_TRANSITIONS := 0 50 100 200
HANDOFF_MODES := func shift
FLOW_HOME ?= /opt/orfs/flow

HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HANDOFF_FLOW=$(CURDIR)/flow/handoff \
  HANDOFF_DIR=$(HANDOFF_DIR) openroad -no_init -exit -threads 4

# Stops at the first file that is missing or empty.
define handoff_need
	@for file in $(1); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
endef

# One tool session, its log kept and its last lines shown when it fails.
define handoff_session
	@start=$$(date +%s); \
	$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1).log; \
	  echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }; \
	grep '^HANDOFF ' $(HANDOFF_LOGS)/$(1).log | sed "s/$$/ ($$(( $$(date +%s) - start )) s)/"
endef

.PHONY: handoff handoff-inputs handoff-gds handoff-netlists handoff-views handoff-sdc handoff-check handoff-bad

# The steps run one after another, so that only one session is open at a time.
handoff: handoff-sdc
	@echo "handoff: every view written to $(HANDOFF_DIR)"

handoff-inputs:
	$(call handoff_need,$(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_NETLIST) \
	  $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_NETLIST) \
	  $(foreach level,slice top,$(foreach mode,$(HANDOFF_MODES),flow/constraints/fvc_$(level)_$(mode).sdc)))
	@mkdir -p $(HANDOFF_LOGS)

# GDS
handoff-gds: handoff-inputs
	@start=$$(date +%s); \
	rm -f $(HANDOFF_DIR)/fvc_top.gds $(HANDOFF_DIR)/fvc_slice.gds; \
	$(PYTHON_EXE) flow/handoff/gds.py $(HANDOFF_TOP_GDS) $(HANDOFF_SLICE_GDS) \
	  $(HANDOFF_DIR)/fvc_top.gds $(HANDOFF_DIR)/fvc_slice.gds || exit 1; \
	echo "handoff-gds: $$(( $$(date +%s) - start )) s"
	$(call handoff_need,$(HANDOFF_DIR)/fvc_top.gds $(HANDOFF_DIR)/fvc_slice.gds)

# NETLISTS
handoff-netlists: handoff-gds
	@for level in slice top; do \
	  source=$$( [ $$level = slice ] && echo $(HANDOFF_SLICE_NETLIST) || echo $(HANDOFF_TOP_NETLIST) ); \
	  grep -q "^module fvc_$$level" $$source || { echo "handoff: $$source has no module fvc_$$level"; exit 1; }; \
	  cp $$source $(HANDOFF_DIR)/fvc_$$level.v || exit 1; \
	done
	$(call handoff_need,$(HANDOFF_DIR)/fvc_slice.v $(HANDOFF_DIR)/fvc_top.v)

# LIBERTY, SPEF AND LEF
# One session a level and corner, the slice first because the top reads its views.
handoff-views: handoff-netlists
	@start=$$(date +%s); \
	for level in slice top; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(MAKE) --no-print-directory handoff-view HANDOFF_LEVEL=fvc_$$level HANDOFF_CORNER=$$corner || exit 1; \
	  done; \
	done; \
	echo "handoff-views: $$(( $$(date +%s) - start )) s"
	$(call handoff_need,$(foreach level,fvc_slice fvc_top,$(HANDOFF_DIR)/$(level).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).lib $(HANDOFF_DIR)/$(level)_$(corner).spef)))

HANDOFF_LEVEL_ODB = $(if $(filter fvc_slice,$(HANDOFF_LEVEL)),$(HANDOFF_SLICE_ODB),$(HANDOFF_TOP_ODB))

.PHONY: handoff-view
handoff-view:
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_session,$(HANDOFF_LEVEL)_$(HANDOFF_CORNER),HANDOFF_LEVEL=$(HANDOFF_LEVEL) \
	  HANDOFF_CORNER=$(HANDOFF_CORNER) HANDOFF_ODB=$(HANDOFF_LEVEL_ODB) \
	  HANDOFF_SDC=$(CURDIR)/flow/constraints/$(HANDOFF_LEVEL)_func.sdc HANDOFF_TRANSITIONS='$(HANDOFF_TRANSITIONS)' \
	  $(HANDOFF_RUN) flow/handoff/views.tcl)
	$(PYTHON_EXE) flow/common/liberty_slew.py $(HANDOFF_DIR)/$(HANDOFF_LEVEL)_$(HANDOFF_CORNER).lib \
	  $(lastword $(HANDOFF_TRANSITIONS)) \
	  $(foreach slew,$(HANDOFF_TRANSITIONS),$(slew)=$(HANDOFF_LOGS)/$(HANDOFF_LEVEL)_$(HANDOFF_CORNER)_at$(slew).lib)
	$(call handoff_need,$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_$(HANDOFF_CORNER).lib)

# SDC
# Each mode's constraints as read on the routed database, written back with
# the port budgets tied to the register that at_mean_arrival chose, then read
# alone in a second session that must give the same slacks.
handoff-sdc: handoff-views
	@start=$$(date +%s); \
	for level in slice top; do \
	  for mode in $(HANDOFF_MODES); do \
	    $(MAKE) --no-print-directory handoff-mode HANDOFF_LEVEL=fvc_$$level HANDOFF_MODE=$$mode || exit 1; \
	  done; \
	done; \
	echo "handoff-sdc: $$(( $$(date +%s) - start )) s"
	$(call handoff_need,$(foreach level,fvc_slice fvc_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)_$(mode).sdc)))

.PHONY: handoff-mode
handoff-mode:
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_session,$(HANDOFF_LEVEL)_$(HANDOFF_MODE),HANDOFF_LEVEL=$(HANDOFF_LEVEL) \
	  HANDOFF_MODE=$(HANDOFF_MODE) HANDOFF_ODB=$(HANDOFF_LEVEL_ODB) \
	  HANDOFF_SDC=$(CURDIR)/flow/constraints/$(HANDOFF_LEVEL)_$(HANDOFF_MODE).sdc $(HANDOFF_RUN) flow/handoff/sdc.tcl)
	@$(MAKE) --no-print-directory handoff-mode-verify

.PHONY: handoff-mode-verify
handoff-mode-verify:
	$(call handoff_session,$(HANDOFF_LEVEL)_$(HANDOFF_MODE)_verify,HANDOFF_LEVEL=$(HANDOFF_LEVEL) \
	  HANDOFF_MODE=$(HANDOFF_MODE) HANDOFF_ODB=$(HANDOFF_LEVEL_ODB) $(HANDOFF_RUN) flow/handoff/sdc_verify.tcl)

# LIBERTY AGAINST FLAT TIMING
# The top's view of one corner and the flat netlist, each in its own session,
# give the setup, hold and arrival figures of every interface port under
# check.sdc. Both are netlists without a layout, so they are timed in OpenSTA
# itself.
HANDOFF_CHECK_CORNER ?= slow
HANDOFF_CHECK_TRANSITION ?= 0
HANDOFF_CHECK_LABEL = $(HANDOFF_CHECK_CORNER)$(if $(filter-out 0,$(HANDOFF_CHECK_TRANSITION)),_at$(HANDOFF_CHECK_TRANSITION))
HANDOFF_STA = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HANDOFF_FLOW=$(CURDIR)/flow/handoff HANDOFF_ROOT=$(CURDIR) \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(HANDOFF_CHECK_CORNER) HANDOFF_CHECK_TRANSITION=$(HANDOFF_CHECK_TRANSITION) \
  sta -no_init -no_splash -threads 4 -exit
handoff-check:
	$(call handoff_need,$(addprefix $(HANDOFF_DIR)/,fvc_top_$(HANDOFF_CHECK_CORNER).lib fvc_top.v fvc_slice.v \
	  fvc_top_$(HANDOFF_CHECK_CORNER).spef fvc_slice_$(HANDOFF_CHECK_CORNER).spef))
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/check
	@rm -f $(HANDOFF_DIR)/check/liberty_*_$(HANDOFF_CHECK_LABEL).txt
	$(call handoff_session,liberty_figures_$(HANDOFF_CHECK_LABEL),$(HANDOFF_STA) flow/handoff/liberty_figures.tcl)
	$(call handoff_session,liberty_check_$(HANDOFF_CHECK_LABEL),$(HANDOFF_STA) flow/handoff/liberty_check.tcl)
	@grep -E '^(PORT|GROUP|UNTIMED) ' $(HANDOFF_LOGS)/liberty_check_$(HANDOFF_CHECK_LABEL).log
	$(call handoff_need,$(HANDOFF_DIR)/check/liberty_check_$(HANDOFF_CHECK_LABEL).txt)

# Each hand-off guard is seen to refuse a bad input: a missing database, a
# slice GDS with one shape taken out, and a written SDC that lost its derates.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
handoff-bad:
	@mkdir -p $(HANDOFF_BAD)/logs
	@if $(MAKE) --no-print-directory handoff-inputs HANDOFF_TOP_ODB=$(HANDOFF_BAD)/missing.odb; then \
	  echo "handoff-bad: handoff-inputs passed a missing database"; exit 1; fi
	$(PYTHON_EXE) flow/handoff/spoil_gds.py $(HANDOFF_SLICE_GDS) $(HANDOFF_BAD)/fvc_slice.gds
	@if $(PYTHON_EXE) flow/handoff/gds.py $(HANDOFF_TOP_GDS) $(HANDOFF_BAD)/fvc_slice.gds \
	    $(HANDOFF_BAD)/fvc_top.gds $(HANDOFF_BAD)/fvc_slice_copy.gds; then \
	  echo "handoff-bad: gds.py passed a slice GDS that differs from the slice in the top"; exit 1; fi
	@for file in fvc_slice_slow.lib fvc_top_slow.spef logs/fvc_top_func_slacks.txt; do \
	  ln -sf $(HANDOFF_DIR)/$$file $(HANDOFF_BAD)/$$file || exit 1; done
	grep -v '^set_timing_derate' $(HANDOFF_DIR)/fvc_top_func.sdc > $(HANDOFF_BAD)/fvc_top_func.sdc
	@if $(MAKE) --no-print-directory handoff-mode-verify HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_LEVEL=fvc_top HANDOFF_MODE=func; then \
	  echo "handoff-bad: sdc_verify.tcl passed an SDC without derates"; exit 1; fi
	@echo "handoff-bad: every hand-off guard refuses its bad input"
