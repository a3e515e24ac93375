# SCAN FLUSH
# Every chain of the netlists is flushed with scan_en high. The final netlists are
# used once the slice has one, and netlists written from the placed databases before.
SCAN_DIR := $(BUILD)/scan
SCAN_STAGE ?= $(if $(wildcard $(BUILD)/fvc_slice/out/final.v),final,placed)
ifeq ($(SCAN_STAGE),final)
SCAN_SLICE_NETLIST ?= $(BUILD)/fvc_slice/out/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/fvc_top/out/final.v
else
SCAN_SLICE_NETLIST ?= $(SCAN_DIR)/netlists/fvc_slice_placed.v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/netlists/fvc_top_placed.v
endif

.PHONY: scan-flush scan-flush-slice scan-flush-bad

$(SCAN_DIR)/netlists/%_placed.v: $(BUILD)/%/out/placed.odb scripts/scan_flush_netlist.tcl
	@mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -exit -threads 2 scripts/scan_flush_netlist.tcl > $@.log 2>&1 \
	  || (tail -5 $@.log; rm -f $@; exit 1)

scan-flush: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST)
	@mkdir -p $(SCAN_DIR)
	scripts/scan_flush chip $^ --work $(SCAN_DIR)/chip | tee $(SCAN_DIR)/chip.log; exit $${PIPESTATUS[0]}

scan-flush-slice: $(SCAN_SLICE_NETLIST)
	@mkdir -p $(SCAN_DIR)
	scripts/scan_flush slice $^ --work $(SCAN_DIR)/slice | tee $(SCAN_DIR)/slice.log; exit $${PIPESTATUS[0]}

# BAD INPUTS
# The small netlists must pass as written. Each damaged copy, of the small slice and of
# the slice netlist, must fail for the reason shown next to it.
SCAN_BAD := $(SCAN_DIR)/bad
SCAN_SMALL_SLICE := tests/cases/scan_slice_small.v
SCAN_SMALL_TOP := tests/cases/scan_top_small.v
SCAN_BAD_LIST = \
  "small_slice|^SCAN PASS|pass|scripts/scan_flush slice $(SCAN_SMALL_SLICE)" \
  "small_chip|^SCAN PASS|pass|scripts/scan_flush chip $(SCAN_SMALL_SLICE) $(SCAN_SMALL_TOP)" \
  "small_skip|scan flops on no chain: 1 |fail|scripts/scan_flush slice $(SCAN_BAD)/small_skip.v" \
  "small_invert|odd count of inverters.*bits wrong|fail|scripts/scan_flush slice $(SCAN_BAD)/small_invert.v" \
  "small_swap|starts at scan_in\[1\].*bits wrong|fail|scripts/scan_flush slice $(SCAN_BAD)/small_swap.v" \
  "small_chip_swap|chain  0 .*starts at scan_in\[1\].*bits wrong|fail|scripts/scan_flush chip $(SCAN_BAD)/small_swap.v $(SCAN_SMALL_TOP)" \
  "slice_skip|scan flops on no chain: 1 |fail|scripts/scan_flush slice $(SCAN_BAD)/slice_skip.v" \
  "slice_invert|odd count of inverters.*bits wrong|fail|scripts/scan_flush slice $(SCAN_BAD)/slice_invert.v" \
  "slice_swap|starts at scan_in\[1\].*bits wrong|fail|scripts/scan_flush slice $(SCAN_BAD)/slice_swap.v"

scan-flush-bad: $(SCAN_SLICE_NETLIST)
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)/logs
	for kind in skip invert swap; do \
	  scripts/scan_flush_damage $$kind $(SCAN_SMALL_SLICE) $(SCAN_BAD)/small_$$kind.v && \
	  scripts/scan_flush_damage $$kind $(SCAN_SLICE_NETLIST) $(SCAN_BAD)/slice_$$kind.v || exit 1; \
	done
	@status=0; \
	while IFS='|' read -r name reason expected command; do \
	  if $$command --work $(SCAN_BAD)/$$name > $(SCAN_BAD)/logs/$$name.log 2>&1; then result=pass; else result=fail; fi; \
	  if [ $$result = $$expected ] && grep -Eq "$$reason" $(SCAN_BAD)/logs/$$name.log; then \
	    echo "PASS $$name: $$(grep -Em1 "$$reason" $(SCAN_BAD)/logs/$$name.log)"; \
	  else \
	    echo "FAIL $$name should $$expected with '$$reason' and did $$result; see $(SCAN_BAD)/logs/$$name.log"; status=1; \
	  fi; \
	done < <(printf '%s\n' $(SCAN_BAD_LIST)); \
	exit $$status
