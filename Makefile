SHELL := /bin/bash
BUILD ?= build

.PHONY: all help flow
all: flow

help:
	@echo "function:  sim bench model doc"
	@echo "flow:      flow (slice then top, to GDS), slice-* and top-* stages"
	@echo "checks:    checks checks-bad scan-flush scan-flush-bad slice-check slice-check-bad mbist-netlist mbist-netlist-bad formal formal-bad model-synthesis model-synthesis-bad ci"
	@echo "sign-off:  signoff (both levels to GDS, the sign-off command on each, then the checks)"
	@echo "hand-off:  handoff handoff-check handoff-bad"

# The top is built on the routed slice's views, so it starts in a make of its own
# once the slice has written them.
flow: flow-slice
	$(MAKE) --no-print-directory flow-top

include $(sort $(wildcard mk/*.mk))
