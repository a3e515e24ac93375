# MURPHI MODELS
# Each run must end with "No error found" inside MODEL_LIMIT seconds. MODEL_SET overrides model constants,
# for example MODEL_SET="ONE_INSTALL=false WINDOW_HOLD=0".
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 2
MODEL_LIMIT := 300
MODEL_SET ?=

model_edits = -e '' $(foreach s,$(MODEL_SET),-e 's/^\(  $(firstword $(subst =, ,$(s))): \)[^;]*;/\1$(lastword $(subst =, ,$(s)));/')

.PHONY: model model-d2

model: model-d2
	mkdir -p $(MODEL_BUILD)
	for s in $(MODEL_SET); do grep -q "^  $${s%%=*}:" model/*.m || { echo "model: no constant $${s%%=*}"; exit 1; }; done
	sed $(model_edits) model/protocol.m > $(MODEL_BUILD)/protocol.m
	sed $(model_edits) model/pipeline.m > $(MODEL_BUILD)/pipeline.m
	sed $(model_edits) -e 's/^\(  ENTRY_COUNT: \)[^;]*;/\11;/' -e '/^ *cover "/d' model/pipeline.m > $(MODEL_BUILD)/pipeline_full.m
	sed $(model_edits) -e 's/^\(  LATE_FREE: \)[^;]*;/\1true;/' model/pipeline.m > $(MODEL_BUILD)/pipeline_late.m
	sed $(model_edits) -e 's/^\(  ENTRY_COUNT: \)[^;]*;/\15;/' -e 's/^\(  DESC_COUNT: \)[^;]*;/\16;/' \
	  -e 's/^\(  RELEASE_WAIT: \)[^;]*;/\13;/' model/pipeline.m > $(MODEL_BUILD)/pipeline_wide.m
	set -e; for name in protocol pipeline pipeline_full pipeline_late pipeline_wide; do \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	    || { echo "model: $$name failed or ran out of time, see $(MODEL_BUILD)/$$name.log"; exit 1; }; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model: $$name did not finish cleanly"; exit 1; }; \
	  echo "model: $$name passed in $$(( $$(date +%s) - start )) s,$$(grep 'states,' $(MODEL_BUILD)/$$name.log)"; \
	done

# With one install at a time switched off, two overlapping installs to the set must be caught. The second run
# drops the two checks that fire first, so that the stale verdict row is shown as well.
model-d2:
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  ONE_INSTALL: \)[^;]*;/\1false;/' model/pipeline.m > $(MODEL_BUILD)/pipeline_d2.m
	sed -e '/"lookup behind an install sent to inspection"/d' -e '/^invariant "one way per flow"/,/endforall endforall;/d' \
	  $(MODEL_BUILD)/pipeline_d2.m > $(MODEL_BUILD)/pipeline_d2_row.m
	set -e; for name in pipeline_d2 pipeline_d2_row; do \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  ! timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	done
	grep -q 'lookup behind an install sent to inspection' $(MODEL_BUILD)/pipeline_d2.log
	grep -q 'install write restored an older verdict' $(MODEL_BUILD)/pipeline_d2_row.log
	@echo "model: overlapping installs caught with one install at a time switched off"
