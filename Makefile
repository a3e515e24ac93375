SHELL := /bin/bash
BUILD ?= build

.PHONY: all help flow
all: flow

help:
	@echo "function:  sim bench model doc"
	@echo "flow:      flow (slice then top, through placement), slice-* and top-* stages"
	@echo "checks:    checks checks-bad slice-check slice-check-bad ci"

# The top's view of the slice is taken from the slice's placed database.
flow: flow-slice
	$(MAKE) --no-print-directory top-abstract
	$(MAKE) --no-print-directory flow-top

include $(sort $(wildcard mk/*.mk))
