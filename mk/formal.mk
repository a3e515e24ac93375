# FORMAL
# The clear_q mutant of the slice is proved to change no output, and a mutant that the
# bench catches must give a port counterexample in the same harness.
BUILD ?= build
FORMAL_DIR := $(BUILD)/formal

.PHONY: formal formal-bad

formal:
	tests/formal/clear_q_mutant.sh proof $(FORMAL_DIR)

formal-bad:
	@mkdir -p $(FORMAL_DIR)
	@if tests/formal/clear_q_mutant.sh bad $(FORMAL_DIR) > $(FORMAL_DIR)/bad.out 2>&1; then \
	  cat $(FORMAL_DIR)/bad.out; echo "FORMAL BAD FAIL: the bad mutant passed"; exit 1; \
	fi; \
	cat $(FORMAL_DIR)/bad.out; \
	if ! grep -q '^FORMAL CLEAR_Q FAIL: counterexample, port_' $(FORMAL_DIR)/bad.out; then \
	  echo "FORMAL BAD FAIL: the proof did not end in a port counterexample"; exit 1; \
	fi; \
	echo "FORMAL BAD PASS: the bad mutant gives a port counterexample"
