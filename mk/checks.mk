# PROJECT CHECKS
# The targets that the sign-off command does not measure. Each check runs on the
# routed views once they exist and on the placed ones until then.
CHECKS_DIR := $(BUILD)/checks
CHECKS_STAGE ?= $(if $(wildcard $(BUILD)/fvc_slice/out/final.odb),final,placed)
CHECKS_SLICE_ODB = $(BUILD)/fvc_slice/out/$(CHECKS_STAGE).odb
CHECKS_TOP_ODB = $(BUILD)/fvc_top/out/$(CHECKS_STAGE).odb
ifeq ($(CHECKS_STAGE),final)
CHECKS_NETLISTS = $(BUILD)/signoff/fvc_slice/layout/final.v $(BUILD)/signoff/fvc_top/layout/final.v
else
CHECKS_NETLISTS = $(BUILD)/fvc_slice/out/synth.v $(BUILD)/fvc_top/out/synth.v
endif

# Runs every check, keeps going after a failure and fails at the end if any failed.
define checks_run
	@mkdir -p $(CHECKS_DIR)/logs
	@status=0; \
	while read -r name command; do \
	  echo "=== $$name"; \
	  if $$command > $(CHECKS_DIR)/logs/$$name.log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  grep -E '^[a-z_]+: ' $(CHECKS_DIR)/logs/$$name.log; \
	  echo "$$verdict $$name"; \
	done < <(printf '%s\n' $(1)); \
	exit $$status
endef

CHECKS_LIST = \
  "four_state_rtl scripts/four_state_reset rtl" \
  "four_state_netlist scripts/four_state_reset netlist $(CHECKS_NETLISTS)" \
  "slvt_slice scripts/slvt_share $(CHECKS_SLICE_ODB)" \
  "slvt_top scripts/slvt_share $(CHECKS_TOP_ODB)" \
  "slice_utilization scripts/slice_utilization $(CHECKS_SLICE_ODB)" \
  "bump_map scripts/bump_map signoff/fvc_top.bumps.toml $(CHECKS_TOP_ODB)" \
  "ir_sum scripts/ir_sum $(BUILD)/signoff/fvc_slice/report.json $(BUILD)/signoff/fvc_top/report.json" \
  "ir_map_slice_vdd scripts/ir_map $(BUILD)/signoff/fvc_slice VDD $(CHECKS_DIR)/fvc_slice_ir_VDD.png" \
  "ir_map_slice_vss scripts/ir_map $(BUILD)/signoff/fvc_slice VSS $(CHECKS_DIR)/fvc_slice_ir_VSS.png" \
  "ir_map_top_vdd scripts/ir_map $(BUILD)/signoff/fvc_top VDD $(CHECKS_DIR)/fvc_top_ir_VDD.png" \
  "ir_map_top_vss scripts/ir_map $(BUILD)/signoff/fvc_top VSS $(CHECKS_DIR)/fvc_top_ir_VSS.png" \
  "flat_timing scripts/flat_timing $(CHECKS_STAGE)" \
  "scan_flush make --no-print-directory scan-flush" \
  "floorplan_top openroad -python -exit -threads 1 scripts/check_floorplan.py top $(CHECKS_TOP_ODB) flow/fvc_top/config.mk"

.PHONY: checks checks-bad

checks:
	$(call checks_run,$(CHECKS_LIST))

# BAD INPUTS
# Each check gets an input that must fail it, and passes here only if it fails
# for the reason shown next to it.
CHECKS_BAD := $(CHECKS_DIR)/bad
CHECKS_BAD_LIST = \
  "four_state|UNKNOWN lkp_ready|scripts/four_state_reset netlist $(BUILD)/fvc_slice/out/synth.v $(CHECKS_BAD)/top_lkp_ready_cut.v" \
  "slvt_share|is over 25%|scripts/slvt_share $(CHECKS_BAD)/slice_all_slvt.v" \
  "slice_utilization|is over 53%|scripts/slice_utilization $(CHECKS_BAD)/slice_half_core.odb" \
  "bump_map|on no VDD M9 strap|scripts/bump_map $(CHECKS_BAD)/bumps_nets_swapped.toml $(BUILD)/fvc_top/out/placed.odb" \
  "ir_sum|is over 3%|scripts/ir_sum tests/cases/checks_ir_slice_report.json tests/cases/checks_ir_top_over_report.json" \
  "ir_map|may be cut|scripts/ir_map tests/cases/ir_map_truncated VSS $(CHECKS_BAD)/ir_map_truncated.png" \
  "floorplan_top|pin lkp_valid is on the east edge|openroad -python -exit -threads 1 scripts/check_floorplan.py top $(CHECKS_BAD)/top_pin_moved.odb flow/fvc_top/config.mk" \
  "flat_timing|ends in u_slice0: setup -|env FLAT_CONSTRAINTS=$(CHECKS_BAD)/constraints scripts/flat_timing placed" \
  $(if $(filter final,$(CHECKS_STAGE)),"flat_timing_clock|registers have no clock arrival|env FLAT_MODES=func FLAT_TOP_NETLIST=$(CHECKS_BAD)/top_clock_cut.v scripts/flat_timing final") \
  $(if $(filter final,$(CHECKS_STAGE)),"flat_timing_aim|under the 6 ps aim|env FLAT_MODES=func FLAT_CONSTRAINTS=$(CHECKS_BAD)/hold_aim scripts/flat_timing final") \
  $(if $(filter final,$(CHECKS_STAGE)),"flat_timing_slew|over the slew limit|env FLAT_MODES=func FLAT_CONSTRAINTS=$(CHECKS_BAD)/slew_limit scripts/flat_timing final")

# The first hclk register's clock is cut in a copy of the top's final netlist.
CHECKS_CLOCK_CUT = sed -E '0,/\.CLK\(clknet_[0-9_]+leaf_hclk\)/s//.CLK(clock_cut)/' \
  $(BUILD)/signoff/fvc_top/layout/final.v > $(CHECKS_BAD)/top_clock_cut.v && grep -q clock_cut $(CHECKS_BAD)/top_clock_cut.v

checks-bad: scan-flush-bad
	@rm -rf $(CHECKS_BAD) && mkdir -p $(CHECKS_BAD)/constraints $(CHECKS_BAD)/logs
	sed -E 's/\.(Y|Q|QN)\(lkp_ready\)/.\1(lkp_ready_cut)/' $(BUILD)/fvc_top/out/synth.v > $(CHECKS_BAD)/top_lkp_ready_cut.v
	grep -q lkp_ready_cut $(CHECKS_BAD)/top_lkp_ready_cut.v
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(BUILD)/fvc_slice/out/synth.v > $(CHECKS_BAD)/slice_all_slvt.v
	openroad -no_init -python -exit -threads 1 tests/cases/checks_shrink_core.py \
	  $(BUILD)/fvc_slice/out/placed.odb $(CHECKS_BAD)/slice_half_core.odb > $(CHECKS_BAD)/logs/shrink.log 2>&1
	openroad -no_init -python -exit -threads 1 tests/cases/checks_move_pin.py \
	  $(CHECKS_TOP_ODB) $(CHECKS_BAD)/top_pin_moved.odb > $(CHECKS_BAD)/logs/move_pin.log 2>&1
	sed 's/^sources\.VDD/sources.SWAP/; s/^sources\.VSS/sources.VDD/; s/^sources\.SWAP/sources.VSS/' \
	  signoff/fvc_top.bumps.toml > $(CHECKS_BAD)/bumps_nets_swapped.toml
	sed 's/-period 833.3/-period 400/' flow/constraints/fvc_top_func.sdc > $(CHECKS_BAD)/constraints/fvc_top_func.sdc
	cp flow/constraints/fvc_top_shift.sdc $(CHECKS_BAD)/constraints/
	$(if $(filter final,$(CHECKS_STAGE)),$(CHECKS_CLOCK_CUT))
	@# 4 ps more hold uncertainty leaves flat hold at FF positive but under the aim.
	mkdir -p $(CHECKS_BAD)/hold_aim
	sed 's/-hold 8 /-hold 12 /' flow/constraints/fvc_top_func.sdc > $(CHECKS_BAD)/hold_aim/fvc_top_func.sdc
	grep -q -- '-hold 12 ' $(CHECKS_BAD)/hold_aim/fvc_top_func.sdc
	@# A 150 ps slew limit on every pin, under the slews that the design has.
	mkdir -p $(CHECKS_BAD)/slew_limit
	{ cat flow/constraints/fvc_top_func.sdc; echo 'set_max_transition 150 [current_design]'; } \
	  > $(CHECKS_BAD)/slew_limit/fvc_top_func.sdc
	@status=0; \
	while IFS='|' read -r name reason command; do \
	  if CHECKS_WORK=$(CHECKS_BAD) $$command > $(CHECKS_BAD)/logs/$$name.log 2>&1; then \
	    echo "FAIL $$name passed a bad input"; status=1; \
	  elif grep -q "$$reason" $(CHECKS_BAD)/logs/$$name.log; then \
	    echo "PASS $$name refused it: $$(grep -m1 "$$reason" $(CHECKS_BAD)/logs/$$name.log)"; \
	  else \
	    echo "FAIL $$name failed, but not with '$$reason'; see $(CHECKS_BAD)/logs/$$name.log"; status=1; \
	  fi; \
	done < <(printf '%s\n' $(CHECKS_BAD_LIST)); \
	exit $$status
