# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command on each in its
# default folder (build/signoff/NAME, which the project checks read), then the
# project checks. Every step runs, and the target fails at the end if any did.
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-slice signoff-top

signoff-slice:
	$(MAKE) --no-print-directory flow-slice slice-views
	signoff run signoff/fvc_slice.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(MAKE) --no-print-directory flow-top
	signoff run signoff/fvc_top.toml -j $(SIGNOFF_JOBS)

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
