# MEMORY BIST ON THE FINAL NETLISTS
# The bench runs on the routed top with the routed slice netlist in place of each slice
# instance, the platform's cell models and the SRAM models.
MBIST_DIR := $(BUILD)/mbist
MBIST_TOP_NETLIST ?= $(BUILD)/fvc_top/out/final.v
MBIST_SLICE_NETLIST ?= $(BUILD)/fvc_slice/out/final.v
MBIST_PERIOD_NS := 0.8333
MBIST_SEED ?= 1
MBIST_MACROS := macros/fakeram_256x64.v macros/fakeram_256x128.v macros/fakeram7_256x32.v \
                macros/fakeregfile_128x64.v macros/fakeram7_128x64.v
MBIST_BENCH := tb/fvc_model.sv tb/fvc_tb.sv
MBIST_BINARY := $(MBIST_DIR)/obj_dir/Vfvc_tb

# CELL MODELS
# The platform has models of the RVT cells only. The LVT and SLVT cells have the same
# logic, so their models are the RVT files with the cell names changed.
MBIST_CELL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MBIST_COMBINATIONAL := SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020
MBIST_SEQUENTIAL := SEQ_RVT_TT_220101
MBIST_CELLS := $(foreach group,$(MBIST_COMBINATIONAL),\
                 $(MBIST_CELL_SOURCE)/asap7sc7p5t_$(group).v \
                 $(MBIST_DIR)/cells/L_asap7sc7p5t_$(group).v \
                 $(MBIST_DIR)/cells/SL_asap7sc7p5t_$(group).v) \
               $(foreach threshold,R L SL,$(MBIST_DIR)/cells/sequential_$(threshold).v)

$(MBIST_DIR)/cells/L_%.v: $(MBIST_CELL_SOURCE)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(MBIST_DIR)/cells/SL_%.v: $(MBIST_CELL_SOURCE)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Verilator runs the flip-flop and latch UDP tables of the sequential cells so slowly that
# the clean run had not finished after 31 minutes, against 81 s without them. Each UDP
# instance is therefore replaced by an edge-triggered register or a level-sensitive latch, which
# drops only their X and notifier handling. The gates around the UDPs stay as they are.
MBIST_UDP_FLOP := s/^\s*altos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);/\treg \1_state;\n\talways @(posedge \2) \1_state <= \3;\n\tassign \1 = \1_state;/
MBIST_UDP_LATCH := s/^\s*altos_latch \((\w+), notifier, (\w+), (\w+)\);/\treg \1_state;\n\talways @* if (\2) \1_state = \3;\n\tassign \1 = \1_state;/

$(MBIST_DIR)/cells/sequential_%.v: $(MBIST_CELL_SOURCE)/asap7sc7p5t_$(MBIST_SEQUENTIAL).v
	@mkdir -p $(@D)
	sed -E -e '/^\s*altos_dff_err \(/d' -e '$(MBIST_UDP_FLOP)' -e '$(MBIST_UDP_LATCH)' \
	  -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@
	@grep -q 'always @(posedge delayed_CLK) int_fwire_IQN_state <= int_fwire_d;' $@ || { echo "no flop replaced in $@"; exit 1; }
	@! grep -Eq '^\s*altos_(dff|latch) \(' $@ || { echo "UDP instances left in $@"; exit 1; }

# The source list is kept in a file that changes only with the list, so that another
# netlist named on the command line rebuilds the bench even when it is older.
MBIST_SOURCES = $(MBIST_CELLS) $(MBIST_MACROS) $(MBIST_SLICE_NETLIST) $(MBIST_TOP_NETLIST) $(MBIST_BENCH)

.PHONY: mbist-sources
$(MBIST_DIR)/sources.txt: mbist-sources
	@mkdir -p $(@D)
	@echo '$(MBIST_SOURCES)' | cmp -s - $@ || echo '$(MBIST_SOURCES)' > $@

# The slice netlist defines the fvc_slice module that the top netlist instantiates four times.
$(MBIST_BINARY): $(MBIST_SOURCES) $(MBIST_DIR)/sources.txt
	@start=$$(date +%s); \
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique \
	  --top-module fvc_tb --Mdir $(MBIST_DIR)/obj_dir -o Vfvc_tb $(MBIST_SOURCES) \
	  > $(MBIST_DIR)/build.log 2>&1 || { tail -30 $(MBIST_DIR)/build.log; exit 1; }; \
	echo "netlist bench built in $$(( $$(date +%s) - start )) s"

# RUNS
# The clean run has no fault planted and every MBIST pass must report all 27 macros clean.
# The fault run plants a stuck-at bit and a coupling fault in one macro of each of the five
# kinds. The models match the names against their own instance paths with escapes and
# spaces dropped, so the names of the RTL run also select the macros of the netlists.
MBIST_STUCK := u_slice0.u_tag0,u_slice0.u_verdict,u_slice0.u_descriptor,gen_table[0],u_context
MBIST_COUPLING := u_slice3.u_tag2,u_slice1.u_verdict,u_slice2.u_descriptor,gen_table[1],u_context

# MBIST_FAIL bits 0, 4, 5, 24 and 26, then bits 10, 17, 20, 25 and 26
MBIST_STUCK_MAP := 05000031
MBIST_COUPLING_MAP := 06120400
MBIST_TIMEOUT := 4h

MBIST_RUN = timeout $(MBIST_TIMEOUT) $(MBIST_BINARY) +test=mbist $(1) +period_ns=$(MBIST_PERIOD_NS) \
  +verilator+seed+$(MBIST_SEED) +verilator+rand+reset+2

# Judges the log in $$log against the fail maps in $$stuck and $$coupling (clean for none)
# and prints the verdict lines. It stops at the first reason to refuse the log.
define MBIST_VERDICT
	verdict() { \
	  [ -s "$$log" ] || { echo "no log $$log"; return 1; }; \
	  grep -E '^(planted faults|MBIST finished|CHECK FAILED|BENCH )' "$$log" | sed 's/^/    /'; \
	  last=$$(grep -v '^- \|^FIGURE ' "$$log" | tail -1); \
	  [ "$$last" = "BENCH PASS" ] || { echo "the bench ends with '$$last', not BENCH PASS"; return 1; }; \
	  runs=$$(grep -c '^MBIST finished' "$$log"); \
	  [ "$$runs" -ge 3 ] || { echo "only $$runs MBIST passes in the log"; return 1; }; \
	  planted=$$(grep '^planted faults' "$$log"); \
	  if [ "$$stuck" = clean ]; then \
	    [ -z "$$planted" ] || { echo "faults were planted in the clean run: $$planted"; return 1; }; \
	    first=00000000; second=00000000; \
	  else \
	    [ "$$planted" = "planted faults: stuck-at bits in fail map $$stuck, coupling faults in $$coupling" ] \
	      || { echo "planted '$$planted', expected fail maps $$stuck and $$coupling"; return 1; }; \
	    first=$$stuck; second=$$coupling; \
	  fi; \
	  index=0; \
	  while read -r status map; do \
	    index=$$((index + 1)); \
	    expected=00000000; \
	    [ $$index = 1 ] && expected=$$first; \
	    [ $$index = 2 ] && expected=$$second; \
	    [ "$$map" = "$$expected" ] || { echo "MBIST pass $$index reports fail map $$map, expected $$expected"; return 1; }; \
	    pass=$$(( (16#$$status >> 3) & 1 )); \
	    [ $$pass = $$([ $$expected = 00000000 ] && echo 1 || echo 0) ] \
	      || { echo "MBIST pass $$index has STATUS $$status against fail map $$map"; return 1; }; \
	  done < <(sed -nE 's/^MBIST finished in about [0-9]+ cycles, STATUS ([0-9a-f]{8}), fail map ([0-9a-f]{8})$$/\1 \2/p' "$$log"); \
	  [ $$index = $$runs ] || { echo "$$((runs - index)) MBIST lines not understood"; return 1; }; \
	}
endef

.PHONY: mbist-netlist mbist-netlist-bad

mbist-netlist: $(MBIST_BINARY)
	@start=$$(date +%s); \
	$(call MBIST_RUN) > $(MBIST_DIR)/clean.log 2>&1; \
	echo "clean run: exit $$?, $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(call MBIST_RUN,'+stuck=$(MBIST_STUCK)' '+coupling=$(MBIST_COUPLING)') > $(MBIST_DIR)/faults.log 2>&1; \
	echo "fault run: exit $$?, $$(( $$(date +%s) - start )) s"
	@$(MBIST_VERDICT); status=0; \
	echo "clean run, every macro clean:"; \
	log=$(MBIST_DIR)/clean.log stuck=clean coupling=clean; \
	if verdict; then echo "MBIST NETLIST CLEAN PASS"; else echo "MBIST NETLIST CLEAN FAIL"; status=1; fi; \
	echo "fault run, stuck-at $(MBIST_STUCK_MAP) then coupling $(MBIST_COUPLING_MAP):"; \
	log=$(MBIST_DIR)/faults.log stuck=$(MBIST_STUCK_MAP) coupling=$(MBIST_COUPLING_MAP); \
	if verdict; then echo "MBIST NETLIST FAULTS PASS"; else echo "MBIST NETLIST FAULTS FAIL"; status=1; fi; \
	exit $$status

# BAD INPUTS
# Each case must be refused for the reason shown next to it. The first two judge the logs
# that mbist-netlist left against the other run's fail maps. The third plants a stuck-at bit in
# one more macro (u_slice1.u_tag3, bit 9) than the expected fail map holds. The bench
# itself passes that run, as it computes its fail map from the names it was given.
MBIST_BAD_LIST = \
  "clean_log_as_faults|$(MBIST_DIR)/clean.log|$(MBIST_STUCK_MAP)|$(MBIST_COUPLING_MAP)|^planted '', expected" \
  "fault_log_as_clean|$(MBIST_DIR)/faults.log|clean|clean|^faults were planted in the clean run" \
  "extra_macro|$(MBIST_DIR)/bad/extra_macro.log|$(MBIST_STUCK_MAP)|$(MBIST_COUPLING_MAP)|^planted .*fail map 05000231.*expected fail maps 05000031"

MBIST_EXTRA_STUCK := $(MBIST_STUCK),u_slice1.u_tag3

mbist-netlist-bad: $(MBIST_BINARY)
	@mkdir -p $(MBIST_DIR)/bad
	@start=$$(date +%s); \
	$(call MBIST_RUN,'+stuck=$(MBIST_EXTRA_STUCK)' '+coupling=$(MBIST_COUPLING)') \
	  > $(MBIST_DIR)/bad/extra_macro.log 2>&1; \
	echo "extra_macro run: exit $$?, $$(( $$(date +%s) - start )) s"
	@$(MBIST_VERDICT); status=0; \
	while IFS='|' read -r name log stuck coupling reason; do \
	  if verdict > $(MBIST_DIR)/bad/$$name.verdict 2>&1; then result=pass; else result=fail; fi; \
	  if [ $$result = fail ] && grep -Eq "$$reason" $(MBIST_DIR)/bad/$$name.verdict; then \
	    echo "PASS $$name refused: $$(grep -E "$$reason" $(MBIST_DIR)/bad/$$name.verdict)"; \
	  else \
	    echo "FAIL $$name should be refused with '$$reason' and did $$result:"; sed 's/^/    /' $(MBIST_DIR)/bad/$$name.verdict; \
	    status=1; \
	  fi; \
	done < <(printf '%s\n' $(MBIST_BAD_LIST)); \
	exit $$status
