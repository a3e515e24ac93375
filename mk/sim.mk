# RTL SIMULATION
# The bench runs once for each entry of the bench's plusargs in design.json, with the core
# clock period appended, as the sign-off does. The ICG cell model comes from the platform by path.
SIM_DIR := $(BUILD)/sim
SIM_PERIOD_NS := 0.8333
SIM_RTL = $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACROS := macros/fakeram_256x64.v macros/fakeram_256x128.v macros/fakeram7_256x32.v \
              macros/fakeregfile_128x64.v macros/fakeram7_128x64.v
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_BENCH := tb/fvc_model.sv tb/fvc_tb.sv
SIM_BINARY := $(SIM_DIR)/obj_dir/Vfvc_tb

.PHONY: sim bench

sim: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_RTL) $(SIM_MACROS) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module fvc_tb --Mdir $(SIM_DIR)/obj_dir -o Vfvc_tb \
	  $(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/build.log; exit 1)

# Runs every entry, prints its verdict line and time, and fails when a run does not end in BENCH PASS.
# Globbing is off, because run arguments name instances with brackets.
bench: $(SIM_BINARY)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/plusargs.txt
	@set -f; status=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/run.$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE ' $(SIM_DIR)/run.$$name.log | tail -1); \
	  printf '%-24s %6.2f s  %s\n' "$$name" "$$seconds" "$$verdict"; \
	  grep '^FIGURE ' $(SIM_DIR)/run.$$name.log | sed 's/^/    /'; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(SIM_DIR)/plusargs.txt; \
	exit $$status

# SRAM MODELS UNDER SYNTHESIS
# Each model must elaborate with SYNTHESIS defined in Icarus and in both Yosys front ends.
# The bad input is the 256x64 model before its fault statements were guarded.
MODEL_SYNTHESIS_DIR := $(BUILD)/model_synthesis

.PHONY: model-synthesis model-synthesis-bad

model-synthesis:
	BUILD=$(BUILD) scripts/model_synthesis

model-synthesis-bad:
	@mkdir -p $(MODEL_SYNTHESIS_DIR)
	@if BUILD=$(BUILD) scripts/model_synthesis tests/cases/macro_model_unguarded.v > $(MODEL_SYNTHESIS_DIR)/bad.out 2>&1; then \
	  cat $(MODEL_SYNTHESIS_DIR)/bad.out; echo "model-synthesis-bad: FAIL, the unguarded model passed"; exit 1; \
	fi; \
	cat $(MODEL_SYNTHESIS_DIR)/bad.out; \
	for tool in iverilog read_verilog read_slang; do \
	  if ! grep -q "^FAIL $$tool .*AGGRESSOR_ADDRESS" $(MODEL_SYNTHESIS_DIR)/bad.out; then \
	    echo "model-synthesis-bad: FAIL, $$tool did not refuse AGGRESSOR_ADDRESS"; exit 1; \
	  fi; \
	done; \
	echo "model-synthesis-bad: PASS, every tool refused the unguarded model"
