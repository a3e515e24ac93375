# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each in its
# default folder (build/signoff/NAME, which the project checks read), then the
# project checks. Every step that its inputs allow runs, and the target fails
# at the end if any did.
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-slice signoff-top

signoff-slice:
	$(MAKE) --no-print-directory flow-slice slice-views
	signoff run signoff/fvc_slice.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(MAKE) --no-print-directory flow-top
	signoff run signoff/fvc_top.toml -j $(SIGNOFF_JOBS)

# The slice's sign-off run and the top's flow need only the routed slice and
# its views, so they run side by side (6 threads beside the flow's 8); the
# slice's report is printed once both have ended.
SIGNOFF_SIDE_JOBS ?= 6

signoff:
	@status=0; \
	$(MAKE) --no-print-directory flow-slice slice-views || exit 1; \
	mkdir -p build; \
	echo "signoff: fvc_slice sign-off beside the top's flow, log build/signoff_slice.log"; \
	signoff run signoff/fvc_slice.toml -j $(SIGNOFF_SIDE_JOBS) > build/signoff_slice.log 2>&1 & slice_pid=$$!; \
	$(MAKE) --no-print-directory flow-top || status=1; \
	wait $$slice_pid || status=1; \
	cat build/signoff_slice.log; \
	if [ $$status -eq 0 ]; then signoff run signoff/fvc_top.toml -j $(SIGNOFF_JOBS) || status=1; fi; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
