`timescale 1ns / 1ps

module fvc_tb;

  import fvc_model_pkg::*;

  // CLOCKS
  real period_ns = 0.8333;
  localparam real HCLK_PERIOD = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  // PORTS
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  logic lkp_valid = 1'b0;
  wire lkp_ready;
  logic [319:0] lkp_key = '0;
  logic [23:0] lkp_handle = '0;
  logic [13:0] lkp_length = '0;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  wire fwd_valid;
  logic fwd_ready = 1'b0;
  wire [23:0] fwd_handle;
  wire [31:0] fwd_verdict;

  wire insp_valid;
  logic insp_ready = 1'b0;
  wire [23:0] insp_handle;
  wire [63:0] insp_signature;
  wire [63:0] insp_context;

  logic inst_valid = 1'b0;
  wire inst_ready;
  logic [63:0] inst_signature = '0;
  logic [31:0] inst_verdict = '0;

  logic [511:0] nbr_in_data = '0;
  logic [63:0] nbr_in_side = '0;
  wire [511:0] nbr_out_data;
  wire [63:0] nbr_out_side;

  fvc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready),
    .lkp_key        (lkp_key),
    .lkp_handle     (lkp_handle),
    .lkp_length     (lkp_length),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .fwd_valid      (fwd_valid),
    .fwd_ready      (fwd_ready),
    .fwd_handle     (fwd_handle),
    .fwd_verdict    (fwd_verdict),
    .insp_valid     (insp_valid),
    .insp_ready     (insp_ready),
    .insp_handle    (insp_handle),
    .insp_signature (insp_signature),
    .insp_context   (insp_context),
    .inst_valid     (inst_valid),
    .inst_ready     (inst_ready),
    .inst_signature (inst_signature),
    .inst_verdict   (inst_verdict),
    .nbr_in_data    (nbr_in_data),
    .nbr_in_side    (nbr_in_side),
    .nbr_out_data   (nbr_out_data),
    .nbr_out_side   (nbr_out_side)
  );

  fvc_model model = new();
  string test_name = "workload";
  int seed = 1;

  // RUN CONTROL
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("CHECK FAILED at cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The AHB clock starts with a random phase against the core clock.
  initial begin
    #(($urandom() % 2500) * 0.001);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // LOOKUP SOURCE
  typedef struct {
    logic [319:0] key;
    logic [13:0] length;
    longint not_before;
    int expect_hit;              // -1 none, 0 must miss, 1 must hit
  } lookup_t;

  lookup_t lookup_queue[$];
  int unsigned next_handle;
  bit lookup_presented = 0;
  int lookup_rate = 100;       // percent of cycles with a lookup offered
  int idle_every = 0;          // one idle cycle in this many
  longint lookups_accepted = 0;
  longint lookup_accept_cycle[int unsigned];
  logic [319:0] accepted_key[int unsigned];
  int unsigned last_accepted_handle;
  int expected_outcome[int unsigned];
  int lookup_stall_run = 0;
  longint stall_cycles = 0;
  int longest_lookup_stall = 0;
  localparam int LONG_STALL = 16;
  longint long_stall_ends[$];  // cycles in which a run of LONG_STALL or more refused cycles ended

  // INSPECTION ENGINE
  typedef struct {
    longint due;
    logic [63:0] signature;
    logic [31:0] verdict;
  } install_t;

  install_t install_queue[$];
  bit install_presented = 0;
  int engine_latency_min = 20;
  int engine_latency_max = 60;
  int insp_ready_rate = 100;
  longint insp_block_until = 0;
  logic [31:0] verdict_override[logic [63:0]];
  bit hold_flows[logic [63:0]];
  bit held_installs[logic [63:0]];
  bit engine_ignore[logic [63:0]];
  longint installs_done = 0;
  longint last_install_accept = 0;
  longint install_accept_cycle[logic [63:0]];

  function automatic logic [31:0] verdict_of(input logic [63:0] signature);
    if (verdict_override.exists(signature))
      return verdict_override[signature];
    return signature[31:0] ^ signature[63:32] ^ 32'h5EED_0001;
  endfunction

  function automatic void schedule_install(input logic [63:0] signature, input logic [31:0] verdict,
                                           input longint due);
    install_t item;
    int position = install_queue.size();
    item.due = due;
    item.signature = signature;
    item.verdict = verdict;
    while (position > 0 && install_queue[position - 1].due > due)
      position--;
    if (install_presented && position == 0)
      position = 1;
    install_queue.insert(position, item);
  endfunction

  // FORWARD SINK
  int fwd_ready_rate = 100;
  longint fwd_block_until = 0;
  longint forwarded = 0;
  longint inspected_out = 0;
  longint fwd_seen_cycle[int unsigned];
  logic [31:0] fwd_seen_verdict[int unsigned];
  longint insp_seen_cycle[int unsigned];

  // NEIGHBOUR BUS
  logic [575:0] bus_history[4];
  int bus_latency_seen = -1;
  longint bus_checked = 0;

  // AHB MASTER STATE
  bit ahb_busy = 0;
  bit ahb_is_mbist_start = 0;

  // RESET TRACKING
  longint core_reset_at = 0;
  longint core_release_at = 0;
  bit ready_confirmed = 0;
  longint mbist_started_first = -1;
  longint mbist_started_last = -1;
  bit mbist_running = 0;
  bit mbist_requested = 0;      // a start was written since the last core reset
  localparam int RESET_LAG = 1;
  bit judging = 0;              // outputs are judged once the first reset has acted
  longint insp_rise = 0;

  // SAMPLED PORT STATE
  typedef struct packed {
    logic lkp_ready;
    logic inst_ready;
    logic fwd_valid;
    logic [23:0] fwd_handle;
    logic [31:0] fwd_verdict;
    logic insp_valid;
    logic [23:0] insp_handle;
    logic [63:0] insp_signature;
    logic [63:0] insp_context;
    logic [511:0] nbr_out_data;
    logic [63:0] nbr_out_side;
  } core_outputs_t;

  core_outputs_t early;
  core_outputs_t late;
  core_outputs_t previous;
  bit previous_valid = 0;
  logic fwd_ready_prev = 0;
  logic insp_ready_prev = 0;
  bit clear_pending = 0;
  bit previous_insp_valid = 0;
  logic [23:0] previous_insp_handle = '0;
  bit insp_fired_prev = 0;

  function automatic core_outputs_t sample_outputs();
    core_outputs_t value;
    value.lkp_ready = lkp_ready;
    value.inst_ready = inst_ready;
    value.fwd_valid = fwd_valid;
    value.fwd_handle = fwd_handle;
    value.fwd_verdict = fwd_verdict;
    value.insp_valid = insp_valid;
    value.insp_handle = insp_handle;
    value.insp_signature = insp_signature;
    value.insp_context = insp_context;
    value.nbr_out_data = nbr_out_data;
    value.nbr_out_side = nbr_out_side;
    return value;
  endfunction

  // NEXT INPUTS
  logic next_lkp_valid = 0;
  logic [319:0] next_lkp_key = '0;
  logic [23:0] next_lkp_handle = '0;
  logic [13:0] next_lkp_length = '0;
  logic next_inst_valid = 0;
  logic [63:0] next_inst_signature = '0;
  logic [31:0] next_inst_verdict = '0;
  logic next_fwd_ready = 0;
  logic next_insp_ready = 0;
  logic [511:0] next_nbr_data = '0;
  logic [63:0] next_nbr_side = '0;

  // CORE CYCLE
  // Inputs change at 30% of the cycle and outputs are sampled at 10% and 70%. An output that
  // moves between the two samples depends on an input without a flop in between.
  initial begin
    @(posedge clk);
    forever begin
      cycle++;
      #(period_ns * 0.1);
      early = sample_outputs();
      #(period_ns * 0.2);
      lkp_valid = next_lkp_valid;
      lkp_key = next_lkp_key;
      lkp_handle = next_lkp_handle;
      lkp_length = next_lkp_length;
      inst_valid = next_inst_valid;
      inst_signature = next_inst_signature;
      inst_verdict = next_inst_verdict;
      fwd_ready = next_fwd_ready;
      insp_ready = next_insp_ready;
      nbr_in_data = next_nbr_data;
      nbr_in_side = next_nbr_side;
      #(period_ns * 0.4);
      late = sample_outputs();
      core_step();
      @(posedge clk);
    end
  end

  // MBIST may withdraw a result between the start write's address phase and its end.
  function automatic bit mbist_withdraw();
    return ahb_busy && ahb_is_mbist_start;
  endfunction

  function automatic bit core_in_reset_for(input int cycles);
    return !rst_n && (cycle - core_reset_at >= cycles);
  endfunction

  task automatic core_step();
    bit dropping;

    if (late !== early)
      fail($sformatf("a core-side output changed between 10%% and 70%% of the cycle (ready %b/%b fwd %b/%b insp %b/%b)",
                     early.lkp_ready, late.lkp_ready, early.fwd_valid, late.fwd_valid, early.insp_valid,
                     late.insp_valid));
    if (^late === 1'bx && judging)
      fail("a core-side output is unknown");

    // neighbour bus
    bus_history[3] = bus_history[2];
    bus_history[2] = bus_history[1];
    bus_history[1] = bus_history[0];
    bus_history[0] = {nbr_in_side, nbr_in_data};
    if (cycle > 4) begin
      int found = -1;
      for (int d = 1; d <= 3; d++)
        if ({late.nbr_out_side, late.nbr_out_data} === bus_history[d]) begin
          found = d;
          break;
        end
      if (found != 2)
        fail($sformatf("nbr_out is not nbr_in delayed by 2 cycles (matches delay %0d)", found));
      if (bus_latency_seen < 0 || found != 2)
        bus_latency_seen = found;
      bus_checked++;
    end

    // reset rules for the ports
    if (core_in_reset_for(RESET_LAG) || (rst_n && cycle - core_release_at < INIT_MIN)) begin
      if (late.lkp_ready !== 1'b0)
        fail("lkp_ready is high during core reset or initialization");
      if (late.inst_ready !== 1'b0)
        fail("inst_ready is high during core reset or initialization");
    end
    if (core_in_reset_for(2) && (late.fwd_valid !== 1'b0 || late.insp_valid !== 1'b0))
      fail("fwd_valid or insp_valid is high during core reset");
    if (rst_n && cycle == core_release_at + INIT_MAX + 8 && !mbist_running && lookup_queue.size() > 0 &&
        (late.lkp_ready !== 1'b1 || late.inst_ready !== 1'b1))
      fail($sformatf("ready still low %0d cycles after core reset", INIT_MAX + 8));
    if (mbist_running && mbist_started_last >= 0 && cycle > mbist_started_last && cycle < mbist_started_first + 2560) begin
      if (late.lkp_ready !== 1'b0)
        fail("lkp_ready is high during MBIST");
      if (late.inst_ready !== 1'b0)
        fail("inst_ready is high during MBIST");
      if (late.fwd_valid !== 1'b0 || late.insp_valid !== 1'b0)
        fail("fwd_valid or insp_valid is high during MBIST");
    end
    if (!judging && core_in_reset_for(2))
      judging = 1;

    // held outputs
    if (previous_valid && previous.fwd_valid && !fwd_ready_prev) begin
      if (!late.fwd_valid || late.fwd_handle !== previous.fwd_handle || late.fwd_verdict !== previous.fwd_verdict)
        if (judging && !core_in_reset_for(0) && !mbist_withdraw())
          fail($sformatf("fwd output changed while stalled: handle %06h -> %b %06h", previous.fwd_handle,
                         late.fwd_valid, late.fwd_handle));
    end
    if (previous_valid && previous.insp_valid && !insp_ready_prev) begin
      if (!late.insp_valid || late.insp_handle !== previous.insp_handle ||
          late.insp_signature !== previous.insp_signature || late.insp_context !== previous.insp_context)
        if (judging && !core_in_reset_for(0) && !mbist_withdraw())
          fail($sformatf("insp output changed while stalled: handle %06h -> %b %06h", previous.insp_handle,
                         late.insp_valid, late.insp_handle));
    end
    previous = late;
    previous_valid = 1;
    fwd_ready_prev = fwd_ready;
    insp_ready_prev = insp_ready;

    dropping = !rst_n;
    model.retire_dropped(cycle);
    if (!rst_n && cycle == core_reset_at)
      clear_pending = 1;

    // lookups
    if (lkp_valid && late.lkp_ready) begin
      model.lookup(cycle, lkp_key, lkp_handle, lkp_length, dropping);
      accepted_key[lkp_handle] = lkp_key;
      lookup_accept_cycle[lkp_handle] = cycle;
      last_accepted_handle = lkp_handle;
      if (lookup_queue[0].expect_hit >= 0)
        expected_outcome[lkp_handle] = lookup_queue[0].expect_hit;
      lookups_accepted++;
      void'(lookup_queue.pop_front());
      lookup_presented = 0;
    end
    if (lkp_valid && !late.lkp_ready) begin
      stall_cycles++;
      lookup_stall_run++;
      if (lookup_stall_run > longest_lookup_stall)
        longest_lookup_stall = lookup_stall_run;
    end else begin
      if (lookup_stall_run >= LONG_STALL)
        long_stall_ends.push_back(cycle);
      lookup_stall_run = 0;
    end

    // installs
    if (inst_valid && late.inst_ready) begin
      if (!dropping)
        model.install(cycle, inst_signature, inst_verdict);
      installs_done++;
      last_install_accept = cycle;
      install_accept_cycle[inst_signature] = cycle;
      void'(install_queue.pop_front());
      install_presented = 0;
    end

    // results
    if (late.insp_valid && (!previous_insp_valid || insp_fired_prev || late.insp_handle !== previous_insp_handle))
      insp_rise = cycle;
    previous_insp_valid = late.insp_valid;
    previous_insp_handle = late.insp_handle;
    insp_fired_prev = late.insp_valid && insp_ready;
    if (!judging) begin
      clear_pending = 0;
      plan_next_inputs();
      return;
    end
    if (late.fwd_valid && fwd_ready) begin
      model.forward(cycle, late.fwd_handle, late.fwd_verdict);
      fwd_seen_cycle[late.fwd_handle] = cycle;
      fwd_seen_verdict[late.fwd_handle] = late.fwd_verdict;
      forwarded++;
    end
    if (late.insp_valid && insp_ready) begin
      model.inspect(cycle, late.insp_handle, late.insp_signature, late.insp_context, insp_rise);
      inspected_out++;
      insp_seen_cycle[late.insp_handle] = cycle;
      if (hold_flows.exists(late.insp_signature))
        held_installs[late.insp_signature] = 1;
      else if (!engine_ignore.exists(late.insp_signature))
        schedule_install(late.insp_signature, verdict_of(late.insp_signature),
                         cycle + engine_latency_min + $urandom_range(engine_latency_max - engine_latency_min));
    end

    // a core reset drops everything inside once this cycle's results are counted
    if (clear_pending) begin
      model.clear_all(cycle);
      clear_pending = 0;
    end

    plan_next_inputs();
  endtask

  function automatic void plan_next_inputs();
    // lookup source
    if (!lookup_presented) begin
      next_lkp_valid = 0;
      if (lookup_queue.size() > 0 && !(idle_every > 0 && (cycle % idle_every) == 0) &&
          lookup_queue[0].not_before <= cycle + 1 && ($urandom_range(99) < lookup_rate)) begin
        next_lkp_valid = 1;
        next_lkp_key = lookup_queue[0].key;
        next_lkp_length = lookup_queue[0].length;
        next_lkp_handle = next_handle[23:0];
        next_handle++;
        lookup_presented = 1;
      end
    end

    // install source
    if (!install_presented) begin
      next_inst_valid = 0;
      if (install_queue.size() > 0 && install_queue[0].due <= cycle) begin
        next_inst_valid = 1;
        next_inst_signature = install_queue[0].signature;
        next_inst_verdict = install_queue[0].verdict;
        install_presented = 1;
      end
    end

    next_fwd_ready = (cycle >= fwd_block_until) && ($urandom_range(99) < fwd_ready_rate);
    next_insp_ready = (cycle >= insp_block_until) && ($urandom_range(99) < insp_ready_rate);

    for (int i = 0; i < 16; i++)
      next_nbr_data[32 * i +: 32] = $urandom();
    next_nbr_side = {$urandom(), $urandom()};
  endfunction

  // AHB CYCLE
  typedef struct packed {
    logic hreadyout;
    logic [31:0] hrdata;
    logic hresp;
  } ahb_outputs_t;

  ahb_outputs_t ahb_early;
  ahb_outputs_t ahb_late;
  int ahb_in_reset_cycles = 0;
  bit last_access_error;

  initial begin
    @(posedge hclk);
    forever begin
      #(HCLK_PERIOD * 0.1);
      ahb_early = {hreadyout, hrdata, hresp};
      #(HCLK_PERIOD * 0.6);
      ahb_late = {hreadyout, hrdata, hresp};
      if (ahb_late !== ahb_early)
        fail("an AHB output changed between 10% and 70% of the hclk cycle");
      if (ahb_in_reset_cycles >= 1 && (ahb_late.hreadyout !== 1'b1 || ahb_late.hresp !== 1'b0 ||
                                       ahb_late.hrdata !== 32'd0))
        fail($sformatf("AHB outputs %b/%b/%08h during hresetn, expected ready, OKAY and zero data",
                       ahb_late.hreadyout, ahb_late.hresp, ahb_late.hrdata));
      if (!hresetn)
        ahb_in_reset_cycles++;
      else
        ahb_in_reset_cycles = 0;
      @(posedge hclk);
    end
  end

  // AHB MASTER
  // One transfer at a time: address phase, then a data phase with the bus idle. The core-side
  // window passed to the model runs from the address phase to the end of the data phase.
  bit ahb_aborted;
  longint ahb_first;
  longint ahb_last;

  task automatic ahb_transfer_locked(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output bit error_seen, output logic [31:0] rdata);
    bit ready_now;
    bit first_error = 0;
    int waits = 0;
    error_seen = 0;
    rdata = '0;
    ahb_aborted = 0;
    @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    do begin
      #(HCLK_PERIOD * 0.4);
      ready_now = hreadyout;
      if (!hresetn) begin
        ahb_aborted = 1;
        hsel = 0;
        htrans = 2'b00;
        return;
      end
      @(posedge hclk);
      #(HCLK_PERIOD * 0.3);
      if (++waits > 400) begin
        fail("AHB address phase never ends");
        ahb_aborted = 1;
        return;
      end
    end while (!ready_now);
    ahb_first = cycle;
    hsel = 0;
    htrans = 2'b00;
    // A read drives ones on hwdata, which the slave must ignore.
    hwdata = write ? wdata : '1;
    waits = 0;
    forever begin
      #(HCLK_PERIOD * 0.4);
      if (!hresetn) begin
        ahb_aborted = 1;
        return;
      end
      if (hreadyout) begin
        rdata = hrdata;
        error_seen = hresp;
        if (hresp && !first_error)
          fail($sformatf("AHB ERROR response to %03h without its first cycle", address));
        if (!hresp && first_error)
          fail($sformatf("AHB ERROR response to %03h ended with OKAY", address));
        break;
      end
      if (first_error && !hreadyout)
        fail($sformatf("AHB ERROR response to %03h longer than two cycles", address));
      first_error = hresp;
      @(posedge hclk);
      #(HCLK_PERIOD * 0.3);
      if (waits == 128)
        fail($sformatf("AHB transfer to %03h takes more than 128 hclk cycles", address));
      if (++waits > 2000) begin
        fail($sformatf("AHB transfer to %03h hangs", address));
        ahb_aborted = 1;
        return;
      end
    end
    ahb_last = cycle;
  endtask

  // One transfer at a time between the processes of a test.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output bit error_seen, output logic [31:0] rdata);
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
    ahb_transfer_locked(write, address, size, wdata, error_seen, rdata);
    ahb_busy = 0;
  endtask

  // One access judged by the model.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    bit error_seen;
    bit in_reset;
    bit blocked;
    bit uncertain;
    ahb_transfer(write, address, size, wdata, error_seen, rdata);
    if (ahb_aborted) begin
      model.access_lost(write, address);
      return;
    end
    judge_window(ahb_first, ahb_last, in_reset, blocked, uncertain);
    model.register_access(ahb_first, ahb_last, write, address, size, wdata, error_seen, rdata, in_reset, blocked,
                          uncertain);
    last_access_error = error_seen;
    if (!write && address == ADDR_STATUS && !error_seen && !uncertain)
      judge_status(rdata, blocked);
    if (!write && address == ADDR_MBIST_FAIL && !error_seen && !uncertain)
      judge_fail_map(rdata);
  endtask

  // Whether the core side is surely in reset, surely blocked (reset, initialization or MBIST),
  // or in a state that allows either answer.
  function automatic void judge_window(input longint first, input longint last, output bit in_reset,
                                       output bit blocked, output bit uncertain);
    longint margin = 24;
    in_reset = 0;
    blocked = 0;
    uncertain = 0;
    if (!rst_n) begin
      if (core_reset_at + margin <= first) begin
        in_reset = 1;
        blocked = 1;
      end else
        uncertain = 1;
      return;
    end
    if (last + margin >= core_reset_at && first <= core_release_at + margin) begin
      uncertain = 1;
      return;
    end
    if (last < core_release_at + INIT_MIN) begin
      blocked = 1;
      return;
    end
    if (mbist_running) begin
      if (first_sure_mbist(first, last))
        blocked = 1;
      else
        uncertain = 1;
      return;
    end
    if (!ready_confirmed)
      uncertain = 1;
  endfunction

  function automatic void judge_status(input logic [31:0] value, input bit blocked);
    if (value[31:4] != 0)
      fail($sformatf("STATUS reads %08h, reserved bits set", value));
    if (blocked && value[0])
      fail($sformatf("STATUS reads %08h: READY during initialization or MBIST", value));
    if (mbist_running && first_sure_mbist(ahb_first, ahb_last) && !value[1])
      fail($sformatf("STATUS reads %08h: MBIST_BUSY low while MBIST runs", value));
    if (!mbist_requested && value[3:1] != 3'b000)
      fail($sformatf("STATUS reads %08h: MBIST bits set although no start was written since the core reset", value));
  endfunction

  function automatic void judge_fail_map(input logic [31:0] value);
    if (!mbist_requested && value != 32'd0)
      fail($sformatf("MBIST_FAIL reads %08h although no start was written since the core reset", value));
  endfunction

  function automatic bit first_sure_mbist(input longint first, input longint last);
    return first > mbist_started_last && last < mbist_started_first + 2560;
  endfunction

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    ahb_access(0, address, 32'd0, rdata);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    ahb_access(1, address, wdata, unused);
  endtask

  // Waits for READY after a reset or MBIST, then lets the model judge counters strictly.
  task automatic wait_ready(input int limit_cycles = 6000);
    logic [31:0] status;
    longint start = cycle;
    forever begin
      ahb_read(ADDR_STATUS, status);
      if (!last_access_error && status[0] && !status[1]) begin
        ready_confirmed = 1;
        mbist_running = 0;
        return;
      end
      if (cycle - start > limit_cycles) begin
        fail($sformatf("READY never set after reset or MBIST (STATUS %08h)", status));
        return;
      end
    end
  endtask

  // RESETS
  task automatic core_reset(input int length = 16);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    core_reset_at = cycle;
    ready_confirmed = 0;
    mbist_running = 0;
    mbist_requested = 0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    core_release_at = cycle;
  endtask

  task automatic ahb_reset(input int length = 4);
    @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    hresetn = 0;
    hsel = 0;
    htrans = 2'b00;
    repeat (length) @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    hresetn = 1;
  endtask

  // Both resets together at their minimum lengths.
  // The AHB half runs in a process of its own. A fork here breaks the sign-off's Verilator build,
  // which splits the long run sequence and loses the fork's join state (undeclared __Vfork_1__sync).
  event ahb_reset_start;
  bit ahb_reset_busy;

  initial forever begin
    @(ahb_reset_start);
    ahb_reset(4);
    ahb_reset_busy = 0;
  end

  task automatic reset_both();
    ahb_reset_busy = 1;
    ->ahb_reset_start;
    core_reset(16);
    wait (!ahb_reset_busy);
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every accepted packet has left and no install is queued.
  task automatic drain(input int limit_cycles = 20000);
    longint start = cycle;
    while (lookup_queue.size() > 0 || lookup_presented || install_queue.size() > 0 || install_presented ||
           model.live_packets > 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d packets never left (%0d lookups and %0d installs still queued in the bench)",
                       model.live_packets, lookup_queue.size(), install_queue.size()));
        model.report_live(8);
        return;
      end
    end
    wait_cycles(20);
  endtask

  // FLOWS
  localparam int TRAFFIC_CLASSES = 16;

  // The signature is affine in the key, so ten key bits whose columns span the low ten
  // signature bits can steer a random key into any slice and set with one more CRC.
  int steer_start = -1;
  int unsigned steer_inverse[1024];

  function automatic void prepare_steering();
    logic [63:0] zero_signature = signature_of('0);
    for (int start = 16; start < 48 && steer_start < 0; start++) begin
      logic [9:0] column[10];
      bit seen[1024];
      bit spans = 1;
      for (int i = 0; i < 10; i++) begin
        logic [319:0] unit_key = '0;
        logic [63:0] unit_signature;
        unit_key[start + i] = 1'b1;
        unit_signature = signature_of(unit_key) ^ zero_signature;
        column[i] = unit_signature[9:0];
      end
      for (int value = 0; value < 1024; value++) begin
        logic [9:0] image = '0;
        for (int i = 0; i < 10; i++)
          if (value[i])
            image = image ^ column[i];
        if (seen[image])
          spans = 0;
        seen[image] = 1;
        steer_inverse[image] = value;
      end
      if (spans)
        steer_start = start;
    end
    if (steer_start < 0)
      fail("no ten key bits steer the slice and set");
  endfunction

  function automatic logic [319:0] random_key(input int slice = -1, input int set = -1, input int class_index = -1);
    logic [319:0] key;
    logic [63:0] signature;
    logic [9:0] target;
    forever begin
      for (int i = 0; i < 10; i++)
        key[32 * i +: 32] = $urandom();
      key[7:0] = 8'd0;
      // traffic stays in the first classes, so that the final read of their counters covers it
      key[310:304] = class_index >= 0 ? 7'(class_index) : 7'($urandom_range(TRAFFIC_CLASSES - 1));
      if (set >= 0 && slice >= 0 && steer_start >= 0) begin
        key[steer_start +: 10] = '0;
        signature = signature_of(key);
        target = {8'(set), 2'(slice)};
        key[steer_start +: 10] = 10'(steer_inverse[signature[9:0] ^ target]);
      end
      signature = signature_of(key);
      if ((slice < 0 || slice_of(signature) == slice) && (set < 0 || set_of(signature) == set))
        return key;
    end
  endfunction

  // A lookup offered no earlier than cycle not_before, so that it is accepted there when ready.
  function automatic void send(input logic [319:0] key, input int length = 64, input longint not_before = 0);
    lookup_t item;
    item.key = key;
    item.length = 14'(length);
    item.not_before = not_before;
    item.expect_hit = -1;
    lookup_queue.push_back(item);
  endfunction

  function automatic int random_length();
    return 64 + $urandom_range(1454);
  endfunction

  task automatic wait_lookups_sent(input int limit_cycles = 20000);
    longint start = cycle;
    while (lookup_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("lookups stopped being accepted (%0d queued)", lookup_queue.size()));
        return;
      end
    end
  endtask

  // Handle of the lookup most recently accepted, and the cycle it was accepted in.
  task automatic send_and_wait(input logic [319:0] key, output int unsigned handle, input int length = 64);
    send(key, length);
    wait_lookups_sent();
    wait_cycles(1);
    handle = last_accepted_handle;
  endtask

  // Creates a flow and waits for its install.
  task automatic install_flow(input logic [319:0] key);
    send(key, random_length());
    drain();
  endtask

  // COUNTER CHECKS
  task automatic check_counters_exact(input int first_class, input int count);
    logic [31:0] low;
    logic [31:0] high;
    for (int c = first_class; c < first_class + count; c++) begin
      for (int byte_table = 0; byte_table < 2; byte_table++) begin
        logic [11:0] address = 12'(byte_table ? 12'h800 + 8 * c : 12'h400 + 8 * c);
        logic [63:0] expected = model.counter_value(byte_table, c);
        ahb_read(address, low);
        ahb_read(address + 12'h4, high);
        if ({high, low} !== expected)
          fail($sformatf("%s counter of class %0d reads %016h, expected %016h", byte_table ? "byte" : "packet", c,
                         {high, low}, expected));
      end
    end
  endtask

  // Polls every counter word while traffic runs; the model judges each value by its window.
  bit polling = 0;
  bit poller_active = 0;
  int counter_words_polled = 0;

  task automatic poll_counters();
    logic [31:0] value;
    poller_active = 1;
    while (polling) begin
      for (int c = 0; c < CLASSES && polling; c++) begin
        ahb_read(12'h400 + 12'(8 * c), value);
        ahb_read(12'h404 + 12'(8 * c), value);
        ahb_read(12'h800 + 12'(8 * c), value);
        ahb_read(12'h804 + 12'(8 * c), value);
        counter_words_polled += 4;
      end
    end
    poller_active = 0;
  endtask

  // HELPERS FOR DIRECTED TESTS
  function automatic bit went_to_inspection(input int unsigned handle);
    return insp_seen_cycle.exists(handle);
  endfunction

  function automatic bit went_forward(input int unsigned handle);
    return fwd_seen_cycle.exists(handle);
  endfunction

  // Sends the first packet of a new flow whose install the engine keeps back.
  task automatic open_held_flow(input logic [319:0] key, input int extra_packets = 0);
    logic [63:0] signature = signature_of(key);
    hold_flows[signature] = 1;
    send(key, random_length());
    for (int i = 0; i < extra_packets; i++)
      send(key, random_length());
  endtask

  task automatic wait_held(input logic [63:0] signature, input int limit_cycles = 2000);
    longint start = cycle;
    while (!held_installs.exists(signature)) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("no inspection request for flow %016h", signature));
        return;
      end
    end
  endtask

  function automatic void release_flow(input logic [63:0] signature, input longint due);
    hold_flows.delete(signature);
    held_installs.delete(signature);
    schedule_install(signature, verdict_of(signature), due);
  endfunction

  // Random traffic with one new flow in eight over a pool of recent flows.
  logic [319:0] flow_pool[$];
  int pool_limit = 96;

  function automatic logic [319:0] traffic_key(input int new_one_in = 8);
    logic [319:0] key;
    if (flow_pool.size() == 0 || $urandom_range(new_one_in - 1) == 0) begin
      key = random_key();
      flow_pool.push_back(key);
      if (flow_pool.size() > pool_limit)
        void'(flow_pool.pop_front());
      return key;
    end
    return flow_pool[$urandom_range(flow_pool.size() - 1)];
  endfunction

  task automatic random_traffic(input int count, input int new_one_in = 8, input int length = 0,
                                input int queue_depth = 4);
    for (int i = 0; i < count; i++) begin
      while (lookup_queue.size() >= queue_depth)
        @(posedge clk);
      send(traffic_key(new_one_in), length > 0 ? length : random_length());
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int total = 34000;
    int warmup = 2000;
    longint window_start;
    longint window_end;
    longint lookups_start;
    longint results_start;
    real lookups_per_cycle;
    real results_per_cycle;
    void'($value$plusargs("lookups=%d", total));
    idle_every = 126;
    engine_latency_min = 16;
    engine_latency_max = 48;
    fwd_ready_rate = 100;
    insp_ready_rate = 100;
    polling = 1;
    fork
      poll_counters();
    join_none
    for (int i = 0; i < total; i++) begin
      while (lookup_queue.size() >= 4)
        @(posedge clk);
      if (i == warmup) begin
        window_start = cycle;
        lookups_start = lookups_accepted;
        results_start = forwarded + inspected_out;
      end
      send(traffic_key(8), 64);
    end
    window_end = cycle;
    lookups_per_cycle = real'(lookups_accepted - lookups_start) / real'(window_end - window_start);
    results_per_cycle = real'(forwarded + inspected_out - results_start) / real'(window_end - window_start);
    polling = 0;
    wait_lookups_sent();
    drain();
    idle_every = 0;
    wait (!poller_active);
    $display("workload: %0d cycles measured, offered one idle cycle in 126, %0d counter words read", window_end - window_start,
             counter_words_polled);
    $display("FIGURE lookups_per_cycle %0.4f", lookups_per_cycle);
    $display("FIGURE results_per_cycle %0.4f", results_per_cycle);
    if (bus_latency_seen > 0 && bus_checked > 1000)
      $display("FIGURE bus_latency_cycles %0d", bus_latency_seen);
    else
      fail("the neighbour bus was not checked");
  endtask

  // LATENCY
  task automatic test_latency();
    int worst = 0;
    int best = 1000;
    int miss_worst = 0;
    int miss_best = 1000;
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        logic [319:0] key = random_key(s);
        int unsigned handle;
        int latency;

        // new flow
        wait_cycles(20);
        send_and_wait(key, handle, random_length());
        drain();
        if (!went_to_inspection(handle)) begin
          fail($sformatf("new flow lookup %06h in slice %0d did not reach insp", handle, s));
          continue;
        end
        latency = int'(insp_seen_cycle[handle] - lookup_accept_cycle[handle]);
        if (latency > miss_worst)
          miss_worst = latency;
        if (latency < miss_best)
          miss_best = latency;

        // hit
        wait_cycles(60);
        send_and_wait(key, handle);
        drain();
        if (!went_forward(handle)) begin
          fail($sformatf("hit lookup %06h in slice %0d did not reach fwd", handle, s));
          continue;
        end
        latency = int'(fwd_seen_cycle[handle] - lookup_accept_cycle[handle]);
        $display("slice %0d hit latency %0d cycles", s, latency);
        if (latency > worst)
          worst = latency;
        if (latency < best)
          best = latency;
      end
    end
    if (worst != 11 || best != 11)
      fail($sformatf("hit latency without contention is %0d to %0d cycles, the specification gives exactly 11", best,
                     worst));
    if (miss_worst != 13 || miss_best != 13)
      fail($sformatf("new flow latency without contention is %0d to %0d cycles, the specification gives exactly 13",
                     miss_best, miss_worst));
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  // INSTALL RACES
  // R2: one more packet of a draining flow at every offset around the release of its last
  // held packet.
  task automatic race_last_release();
    for (int offset = -8; offset <= 40; offset++) begin
      int s = (offset + 8) % SLICES;
      logic [319:0] key = random_key(s);
      logic [63:0] signature = signature_of(key);
      longint target;
      open_held_flow(key, 6);
      wait_lookups_sent();
      wait_held(signature);
      wait_cycles(20);
      target = cycle + 10;
      release_flow(signature, target);
      send(key, 64, target + offset);
      send(key, 64, target + offset + 3);
      drain();
    end
  endtask

  // R3: an install with no live entry slid around the first lookup of its flow. The engine
  // answers no request for the flow, so a lookup that misses the install and allocates an
  // entry would leave its flow stuck.
  task automatic race_install_first_lookup(input bit table_full, input bit after_reset);
    for (int offset = -6; offset <= 6; offset++) begin
      int s = (offset + 6) % SLICES;
      logic [319:0] key = random_key(s);
      logic [63:0] signature = signature_of(key);
      logic [319:0] fillers[$];
      longint target;
      if (after_reset) begin
        open_held_flow(key);
        wait_lookups_sent();
        wait_held(signature);
        core_reset(16);
        hold_flows.delete(signature);
        held_installs.delete(signature);
        wait_ready();
      end
      if (table_full) begin
        for (int i = 0; i < PENDING_ENTRIES - 1; i++) begin
          fillers.push_back(random_key(s));
          open_held_flow(fillers[$]);
        end
        wait_lookups_sent();
        foreach (fillers[i])
          wait_held(signature_of(fillers[i]));
      end
      engine_ignore[signature] = 1;
      wait_cycles(10);
      target = cycle + 12;
      schedule_install(signature, verdict_of(signature), target);
      send(key, 64, target + offset);
      for (int i = 1; i <= 4; i++)
        send(key, 64, target + offset + i);
      wait_lookups_sent();
      wait_cycles(40);
      foreach (fillers[i])
        release_flow(signature_of(fillers[i]), cycle + 1 + i);
      drain();
      engine_ignore.delete(signature);
    end
  endtask

  // ISOLATED INSTALL AGAINST LOOKUPS
  // An install with no other install in its slice issues its read at S1 three cycles after
  // its handshake, ahead of any lookup, and writes its tag two cycles later. A lookup reaches
  // S1 six cycles after its own handshake, so one accepted three or fewer cycles before the
  // install is still between S1 and S3 when the tag is written and must take the installed
  // verdict, like every later one. Only a lookup four cycles ahead may decide before it.
  localparam int INSTALL_AHEAD = 3;

  function automatic void judge_isolated(input int unsigned handle, input longint install_at,
                                         input logic [31:0] verdict, input string what);
    longint offset = lookup_accept_cycle[handle] - install_at;
    if (offset < -INSTALL_AHEAD)
      return;
    if (went_to_inspection(handle))
      fail($sformatf("%s: lookup %06h accepted %0d cycles from the install went to inspection", what, handle,
                     offset));
    else if (!went_forward(handle))
      fail($sformatf("%s: lookup %06h accepted %0d cycles from the install never left", what, handle, offset));
    else if (fwd_seen_verdict[handle] !== verdict)
      fail($sformatf("%s: lookup %06h accepted %0d cycles from the install left with %08h, not the installed %08h",
                     what, handle, offset, fwd_seen_verdict[handle], verdict));
  endfunction

  // One install of each flow, against one lookup at each offset from -4 to +10 and then
  // against a lookup in every cycle of that span. After a core reset the flows are those whose
  // installs the engine still owes. Otherwise each flow is cached and installed again with a
  // new verdict.
  task automatic race_isolated_install(input bit after_reset);
    string what = after_reset ? "install owed across a core reset" : "re-install of a cached flow";
    logic [319:0] keys[$];
    for (int i = 0; i < 15 + SLICES; i++)
      keys.push_back(random_key(i % SLICES));

    if (after_reset) begin
      foreach (keys[i])
        open_held_flow(keys[i]);
      wait_lookups_sent();
      foreach (keys[i])
        wait_held(signature_of(keys[i]));
      core_reset(16);
      wait_ready();
      foreach (keys[i]) begin
        hold_flows.delete(signature_of(keys[i]));
        held_installs.delete(signature_of(keys[i]));
      end
    end else begin
      foreach (keys[i])
        send(keys[i], 64);
      drain();
      wait_cycles(INSTALL_SETTLE);
    end

    foreach (keys[i]) begin
      logic [63:0] signature = signature_of(keys[i]);
      logic [31:0] verdict = verdict_of(signature) ^ 32'h00A5_0000;
      int unsigned handles[$];
      longint first_accept;
      longint due;
      int inspections = 0;
      verdict_override[signature] = verdict;
      engine_ignore[signature] = 1;
      wait_cycles(10);
      first_accept = cycle;
      due = cycle + 12;
      schedule_install(signature, verdict, due);
      if (i < 15)
        send(keys[i], 64, due + 1 + i - 4);
      else
        for (int offset = -4; offset <= 10; offset++)
          send(keys[i], 64, due + 1 + offset);
      wait_lookups_sent();
      drain();
      foreach (lookup_accept_cycle[handle])
        if (lookup_accept_cycle[handle] >= first_accept && accepted_key[handle] == keys[i])
          handles.push_back(handle);
      foreach (handles[k]) begin
        judge_isolated(handles[k], last_install_accept, verdict, what);
        if (went_to_inspection(handles[k]))
          inspections++;
      end
      if (inspections > 1)
        fail($sformatf("%s: %0d inspection requests for flow %016h", what, inspections, signature));
      engine_ignore.delete(signature);
    end
  endtask

  // S1: two installs to one set in consecutive cycles, a re-install from allow to deny, then
  // another flow in the same set.
  task automatic race_same_set();
    for (int s = 0; s < SLICES; s++) begin
      int set = $urandom_range(SETS - 1);
      logic [319:0] first = random_key(s, set);
      logic [319:0] second = random_key(s, set);
      logic [319:0] third = random_key(s, set);
      logic [63:0] first_signature = signature_of(first);
      logic [63:0] second_signature = signature_of(second);
      longint target;
      open_held_flow(first, 2);
      open_held_flow(second, 2);
      wait_lookups_sent();
      wait_held(first_signature);
      wait_held(second_signature);
      target = cycle + 5;
      release_flow(first_signature, target);
      release_flow(second_signature, target);
      for (int i = 0; i < 6; i++) begin
        send(first, 64, target + i);
        send(second, 64, target + i);
      end
      drain();

      verdict_override[first_signature] = 32'hDE_000000 | s;
      target = cycle + 5;
      schedule_install(first_signature, verdict_of(first_signature), target);
      for (int i = 0; i < 40; i++)
        send(first, 64, target - 4 + i);
      drain();

      send(third, 64);
      for (int i = 0; i < 8; i++) begin
        send(third, 64);
        send(first, 64);
      end
      drain();
    end
  endtask

  task automatic test_install_race();
    longint baseline[SLICES];
    longint after;
    engine_latency_min = 30;
    engine_latency_max = 30;
    for (int s = 0; s < SLICES; s++)
      fill_descriptors(s, baseline[s]);
    race_last_release();
    race_install_first_lookup(0, 0);
    race_install_first_lookup(1, 0);
    race_same_set();
    race_isolated_install(0);
    murphi_cases();

    // a descriptor lost in a race shows as a smaller fill; reset races are done last
    for (int s = 0; s < SLICES; s++) begin
      fill_descriptors(s, after);
      if (after != baseline[s])
        fail($sformatf("slice %0d holds %0d packets after the races, %0d before: descriptors leak", s, after,
                       baseline[s]));
    end
    race_install_first_lookup(0, 1);
    race_isolated_install(1);
  endtask

  // Sequences from the Murphi counterexamples.
  // Each case is a list of S1 slots with a lookup (L) or an install (I) of flow A or B and the
  // install's verdict number. The install moves against the lookups by every offset from -5 to
  // +9 around its place. A flow that the case never installs gets one at the end, and both flows
  // are looked up again once every install has settled. The offsets run past +4 because the
  // two paths' depths to S1 are estimates.
  typedef struct {
    int slot;
    bit install;
    bit second_flow;
    int verdict_number;
  } slot_event_t;

  // Lookup S1 comes 6 cycles after its handshake and install S1 about 4 after its own.
  localparam int INSTALL_LEAD = 2;

  function automatic slot_event_t slot_event(input string text);
    slot_event_t item;
    int position = 0;
    item.slot = 0;
    while (text[position] >= "0" && text[position] <= "9") begin
      item.slot = item.slot * 10 + (text[position] - "0");
      position++;
    end
    item.install = (text[position] == "I");
    item.second_flow = (text[position + 1] == "B");
    item.verdict_number = item.install ? text[position + 2] - "0" : 0;
    return item;
  endfunction

  task automatic run_slot_case(input string name, input string events[$], input bit a_cached_first);
    for (int offset = -5; offset <= 9; offset++) begin
      int s = (offset + 5) % SLICES;
      int set = $urandom_range(SETS - 1);
      logic [319:0] keys[2];
      logic [63:0] signatures[2];
      bit installed[2];
      longint base;
      longint last_install = 0;
      keys[0] = random_key(s, set);
      keys[1] = random_key(s, set);
      for (int f = 0; f < 2; f++) begin
        signatures[f] = signature_of(keys[f]);
        engine_ignore[signatures[f]] = 1;
        installed[f] = 0;
      end
      if (a_cached_first) begin
        schedule_install(signatures[0], case_verdict(signatures[0], 1), cycle + 1);
        wait_cycles(INSTALL_SETTLE + 8);
      end

      base = cycle + 10;
      foreach (events[i]) begin
        slot_event_t item = slot_event(events[i]);
        int f = item.second_flow;
        if (item.install) begin
          longint due = base + item.slot + INSTALL_LEAD + offset - 1;
          schedule_install(signatures[f], case_verdict(signatures[f], item.verdict_number), due);
          installed[f] = 1;
          if (due > last_install)
            last_install = due;
        end else
          send(keys[f], 64, base + item.slot);
      end
      wait_lookups_sent();
      wait_cycles(30);
      for (int f = 0; f < 2; f++)
        if (!installed[f]) begin
          schedule_install(signatures[f], case_verdict(signatures[f], 1), cycle + 1);
          last_install = cycle + 1;
        end
      while (cycle < last_install + INSTALL_SETTLE + 4)
        @(posedge clk);
      for (int i = 0; i < 2; i++) begin
        send(keys[0], 64);
        send(keys[1], 64);
      end
      drain();
      for (int f = 0; f < 2; f++)
        engine_ignore.delete(signatures[f]);
    end
  endtask

  function automatic logic [31:0] case_verdict(input logic [63:0] signature, input int number);
    return signature[31:0] ^ (32'h0100_0000 * number);
  endfunction

  // Sequences from the Murphi counterexamples.
  task automatic murphi_cases();
    run_slot_case("re-install while draining", '{"1LA", "2LA", "4IA1", "6LA", "8IA2", "9LA"}, 0);
    run_slot_case("overlapping installs, one victim", '{"1IA1", "2IB1", "6LA", "8LB"}, 0);
    run_slot_case("free with an install in S3", '{"1LA", "2LB", "3LA", "5IA1", "7LA", "9IA2"}, 0);
    run_slot_case("overlapping installs, old row", '{"1IA2", "2IB1", "6LA", "7LB"}, 1);
    run_slot_case("allocate bypass", '{"1LA", "2LA"}, 0);
    run_slot_case("free mask", '{"1LA", "2LA", "3LB", "4IB1", "5LB", "8LB"}, 0);
    run_slot_case("install window", '{"1IA1", "3LA"}, 0);
    run_slot_case("append in the freeing cycle", '{"1LA", "2IA1", "3LA"}, 0);
    run_slot_case("match in the freeing cycle", '{"1LA", "2LB", "3LA", "4IA1", "6LA"}, 0);
    entry_reservation();
    descriptor_reservation();
  endtask

  // One pending entry left, then two new flows back to back.
  task automatic entry_reservation();
    int s = $urandom_range(SLICES - 1);
    logic [319:0] fillers[$];
    logic [319:0] first = random_key(s);
    logic [319:0] second = random_key(s);
    longint inspections_before = inspected_out;
    for (int i = 0; i < PENDING_ENTRIES - 1; i++) begin
      fillers.push_back(random_key(s));
      open_held_flow(fillers[$]);
    end
    wait_lookups_sent();
    foreach (fillers[i])
      wait_held(signature_of(fillers[i]));
    hold_flows[signature_of(first)] = 1;
    hold_flows[signature_of(second)] = 1;
    send(first, 64);
    send(second, 64);
    send(first, 64);
    send(second, 64);
    wait_cycles(200);
    if (inspected_out - inspections_before != PENDING_ENTRIES)
      fail($sformatf("slice %0d: %0d inspection requests with one entry left for two new flows, expected %0d", s,
                     inspected_out - inspections_before, PENDING_ENTRIES));
    foreach (fillers[i])
      release_flow(signature_of(fillers[i]), cycle + 1 + i);
    hold_flows.delete(signature_of(second));
    wait_held(signature_of(first));
    release_flow(signature_of(first), cycle + 1);
    drain();
  endtask

  // Two waiting flows of one slice take the whole descriptor store.
  task automatic descriptor_reservation();
    int s = $urandom_range(SLICES - 1);
    logic [319:0] first = random_key(s);
    logic [319:0] second = random_key(s);
    longint accepted;
    open_held_flow(first);
    open_held_flow(second);
    for (int i = 0; i < 150; i++) begin
      send(first, 64);
      send(second, 64);
    end
    wait_for_stall(300, accepted);
    if (lookup_queue.size() == 0)
      fail($sformatf("slice %0d took 300 held packets into 256 descriptors", s));
    release_flow(signature_of(first), cycle + 1);
    release_flow(signature_of(second), cycle + 3);
    drain();
  endtask

  // SINGLE FLOW AT LINE RATE
  // The flow's entry sits above the given number of flows that wait for their installs in the same
  // slice. Its inspection may stop the port once, for the drain, and the flow must then run at line
  // rate on cache hits.
  task automatic line_rate_flow(input int s, input int waiting);
    logic [319:0] key = random_key(s);
    logic [319:0] fillers[$];
    longint install_at = -1;
    longint installs_before;
    longint window_start = -1;
    longint accepted_start;
    real rate;
    int sent = 0;
    int stalls = 0;

    for (int i = 0; i < waiting; i++) begin
      fillers.push_back(random_key(s));
      open_held_flow(fillers[$]);
    end
    wait_lookups_sent();
    foreach (fillers[i])
      wait_held(signature_of(fillers[i]));

    installs_before = installs_done;
    while (1) begin
      while (lookup_queue.size() >= 4)
        @(posedge clk);
      send(key, 64);
      sent++;
      if (install_at < 0 && installs_done > installs_before)
        install_at = last_install_accept;
      if (install_at >= 0 && window_start < 0 && cycle >= install_at + 900) begin
        window_start = cycle;
        accepted_start = lookups_accepted;
      end
      if (window_start >= 0 && cycle >= window_start + 500)
        break;
      if (sent > 5000) begin
        fail($sformatf("slice %0d: the single flow never got its install", s));
        break;
      end
    end

    if (window_start >= 0) begin
      rate = real'(lookups_accepted - accepted_start) / real'(cycle - window_start);
      foreach (long_stall_ends[i])
        if (long_stall_ends[i] > install_at)
          stalls++;
      $display("slice %0d single flow above %0d waiting flows: %0.4f lookups per cycle from %0d cycles after the install, %0d stalls",
               s, waiting, rate, 900, stalls);
      if (rate < 0.99)
        fail($sformatf("slice %0d: single flow above %0d waiting flows runs at %0.4f lookups per cycle after the drain",
                       s, waiting, rate));
      if (stalls > 1)
        fail($sformatf("slice %0d: single flow above %0d waiting flows stopped the port %0d times for one inspection",
                       s, waiting, stalls));
    end
    drain();

    foreach (fillers[i])
      release_flow(signature_of(fillers[i]), cycle + 1 + i);
    drain();
  endtask

  // A line-rate flow whose queue runs through the descriptors of another flow. The two flows wait
  // side by side and take the free descriptors in turns of group, the lowest first, so that the
  // second flow holds those with the group bit low. Once the second flow has drained, the first is
  // installed and sent at line rate, and its new appends land in those descriptors, each one group
  // below a descriptor still queued ahead of it. The drain stop must then hold until the queue is
  // empty, which costs the port one stall.
  task automatic recycled_queue(input int s, input int waiting, input int group);
    logic [319:0] fillers[$];
    logic [319:0] first = random_key(s);
    logic [319:0] second = random_key(s);
    longint start;
    longint install_at;
    longint installs_before;
    logic [319:0] opener = random_key(s);
    int stalls = 0;

    // A flow of one packet comes and goes first. The free map then has the lowest descriptor staged,
    // and the takes below run up from descriptor 0.
    open_held_flow(opener);
    wait_lookups_sent();
    wait_held(signature_of(opener));
    release_flow(signature_of(opener), cycle + 1);
    drain();

    for (int i = 0; i < waiting; i++) begin
      fillers.push_back(random_key(s));
      open_held_flow(fillers[$]);
    end
    wait_lookups_sent();
    foreach (fillers[i])
      wait_held(signature_of(fillers[i]));

    // both queues, interleaved by descriptor
    open_held_flow(first);
    open_held_flow(second);
    for (int descriptor = waiting + 2; descriptor < DESCRIPTORS - 8; descriptor++)
      send((descriptor & group) ? first : second, 64);
    wait_lookups_sent();
    wait_held(signature_of(first));
    wait_held(signature_of(second));

    // the second flow leaves
    release_flow(signature_of(second), cycle + 1);
    start = cycle;
    while (model.flows[signature_of(second)].live_handles.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("slice %0d: the second flow of the recycled queue never drained", s));
        break;
      end
    end
    wait_cycles(20);

    // the first flow at line rate from its install on
    installs_before = installs_done;
    release_flow(signature_of(first), cycle + 1);
    for (int i = 0; i < 600; i++) begin
      while (lookup_queue.size() >= 4)
        @(posedge clk);
      send(first, 64);
    end
    wait_lookups_sent();
    drain();
    install_at = last_install_accept;
    if (installs_done != installs_before + 1)
      fail($sformatf("slice %0d: %0d installs during the recycled queue, expected 1", s, installs_done - installs_before));
    foreach (long_stall_ends[i])
      if (long_stall_ends[i] > install_at)
        stalls++;
    $display("slice %0d recycled queue above %0d waiting flows in groups of %0d: %0d stalls", s, waiting, group,
             stalls);
    if (stalls > 1)
      fail($sformatf("slice %0d: a recycled queue above %0d waiting flows in groups of %0d stopped the port %0d times",
                     s, waiting, group, stalls));

    foreach (fillers[i])
      release_flow(signature_of(fillers[i]), cycle + 1 + i);
    drain();
  endtask

  task automatic test_single_flow();
    engine_latency_min = 200;
    engine_latency_max = 200;
    for (int s = 0; s < SLICES; s++)
      line_rate_flow(s, 0);
    for (int waiting = 1; waiting <= PENDING_ENTRIES - 4; waiting++)
      line_rate_flow(waiting % SLICES, waiting);
    for (int waiting = 0; waiting <= PENDING_ENTRIES - 6; waiting++)
      recycled_queue(waiting % SLICES, waiting, 4);
    for (int group = 1; group < DESCRIPTORS; group *= 2)
      if (group != 4)
        recycled_queue(group % SLICES, 0, group);
  endtask

  // PENDING TABLE AND DESCRIPTOR STORE
  task automatic wait_for_stall(input int quiet_cycles, output longint accepted);
    longint last = lookups_accepted;
    longint quiet = 0;
    while (quiet < quiet_cycles && lookup_queue.size() > 0) begin
      @(posedge clk);
      if (lookups_accepted != last) begin
        last = lookups_accepted;
        quiet = 0;
      end else
        quiet++;
    end
    accepted = lookups_accepted;
  endtask

  task automatic fill_pending_table(input int s);
    logic [319:0] keys[$];
    longint before_inspections = inspected_out;
    longint start_accepted = lookups_accepted;
    longint accepted;
    for (int i = 0; i < PENDING_ENTRIES + 6; i++) begin
      keys.push_back(random_key(s));
      open_held_flow(keys[$]);
    end
    // a second packet of each flow behind the ones that cannot allocate
    foreach (keys[i])
      send(keys[i], 64);
    wait_for_stall(300, accepted);
    if (inspected_out - before_inspections != PENDING_ENTRIES)
      fail($sformatf("slice %0d sent %0d flows to inspection with the table full, expected %0d", s,
                     inspected_out - before_inspections, PENDING_ENTRIES));
    if (lookup_queue.size() == 0)
      fail($sformatf("slice %0d accepted every lookup with its pending table full", s));
    foreach (keys[i])
      if (held_installs.exists(signature_of(keys[i])))
        release_flow(signature_of(keys[i]), cycle + 4 * i);
    // flows that could not allocate get their requests once entries free
    foreach (keys[i])
      hold_flows.delete(signature_of(keys[i]));
    drain();
  endtask

  task automatic fill_descriptors(input int s, output longint accepted_before_stall);
    logic [319:0] key = random_key(s);
    logic [63:0] signature = signature_of(key);
    longint start = lookups_accepted;
    longint accepted;
    open_held_flow(key, DESCRIPTORS + 40);
    wait_for_stall(400, accepted);
    accepted_before_stall = accepted - start;
    release_flow(signature, cycle + 1);
    drain();
  endtask

  // Nearly every descriptor once as the empty tail of an entry that is freed. A waiting flow keeps
  // the descriptors below, a batch of new flows takes the next ones as tails, their installs free
  // them, and the waiting flow then takes them with its own appends. A tail returned to the wrong
  // place in the free map shows as a smaller fill afterwards or as two queues sharing a descriptor.
  task automatic tail_sweep(input int s);
    logic [319:0] keeper = random_key(s);
    int taken = 1;
    open_held_flow(keeper);
    wait_lookups_sent();
    wait_held(signature_of(keeper));
    while (taken < DESCRIPTORS - 6) begin
      int count = (DESCRIPTORS - 6 - taken < 12) ? DESCRIPTORS - 6 - taken : 12;
      logic [319:0] batch[$];
      for (int i = 0; i < count; i++) begin
        batch.push_back(random_key(s));
        open_held_flow(batch[$]);
      end
      wait_lookups_sent();
      foreach (batch[i])
        wait_held(signature_of(batch[i]));
      foreach (batch[i])
        release_flow(signature_of(batch[i]), cycle + 1);
      while (install_queue.size() > 0 || install_presented)
        @(posedge clk);
      wait_cycles(30);
      for (int i = 0; i < count; i++)
        send(keeper, 64);
      wait_lookups_sent();
      taken += count;
    end
    release_flow(signature_of(keeper), cycle + 1);
    drain();
  endtask

  // The same with one tail returned at a time, because in a batch a tail returned to the wrong place
  // can be hidden by the return of the descriptor that it hit. The free map stages the next
  // descriptor a cycle ahead, so the waiting flow takes the staged one and then the returned tail,
  // and every second descriptor is returned as a tail. The offset picks which half.
  task automatic single_tail_sweep(input int s, input int offset);
    logic [319:0] keeper = random_key(s);
    open_held_flow(keeper, offset);
    wait_lookups_sent();
    wait_held(signature_of(keeper));
    for (int taken = 1 + offset; taken < DESCRIPTORS - 8; taken += 2) begin
      logic [319:0] key = random_key(s);
      open_held_flow(key);
      wait_lookups_sent();
      wait_held(signature_of(key));
      release_flow(signature_of(key), cycle + 1);
      while (install_queue.size() > 0 || install_presented)
        @(posedge clk);
      wait_cycles(30);
      send(keeper, 64);
      send(keeper, 64);
      wait_lookups_sent();
    end
    release_flow(signature_of(keeper), cycle + 1);
    drain();
  endtask

  // Allocate bypass at every entry index: two back-to-back lookups of a new flow while the
  // waiting flows take the lower entries one more each time.
  task automatic bypass_every_entry(input int s);
    logic [319:0] fillers[$];
    longint inspections_before;
    for (int k = 0; k < PENDING_ENTRIES; k++) begin
      logic [319:0] key = random_key(s);
      inspections_before = inspected_out;
      send(key, 64);
      send(key, 64);
      drain();
      if (inspected_out - inspections_before != 1)
        fail($sformatf("slice %0d: %0d inspection requests for two back-to-back lookups of a new flow with %0d entries taken",
                       s, inspected_out - inspections_before, k));
      if (k < PENDING_ENTRIES - 1) begin
        fillers.push_back(random_key(s));
        open_held_flow(fillers[$]);
        wait_lookups_sent();
        wait_held(signature_of(fillers[$]));
      end
    end
    foreach (fillers[i])
      release_flow(signature_of(fillers[i]), cycle + 1 + i);
    drain();
  endtask

  task automatic test_overflow();
    longint first_fill[SLICES];
    longint second_fill;
    int s;
    bypass_every_entry($urandom_range(SLICES - 1));
    for (s = 0; s < SLICES; s++) begin
      fill_pending_table(s);
      fill_descriptors(s, first_fill[s]);
      tail_sweep(s);
      fill_descriptors(s, second_fill);
      $display("slice %0d: %0d and %0d packets of one held flow accepted before the stall", s, first_fill[s],
               second_fill);
      if (first_fill[s] < DESCRIPTORS)
        fail($sformatf("slice %0d holds only %0d packets of one flow, expected at least %0d", s, first_fill[s],
                       DESCRIPTORS));
      if (second_fill != first_fill[s])
        fail($sformatf("slice %0d holds %0d packets after a drain, %0d before: descriptors leak", s, second_fill,
                       first_fill[s]));
    end

    // one tail at a time
    s = $urandom_range(SLICES - 1);
    single_tail_sweep(s, 0);
    single_tail_sweep(s, 1);
    fill_descriptors(s, second_fill);
    $display("slice %0d: %0d packets of one held flow accepted after the single tails", s, second_fill);
    if (second_fill != first_fill[s])
      fail($sformatf("slice %0d holds %0d packets after the single tails, %0d before: descriptors leak", s,
                     second_fill, first_fill[s]));
  endtask

  // RELEASE BOUND
  // A queue of held packets drains while a cached flow of the same slice hits at the port's full
  // rate, one idle cycle in idle_every (0 for none), with fwd_ready high and the other slices quiet.
  // The k-th held packet must leave within RELEASE_BASE + RELEASE_STEP * k cycles of the transfer of
  // its flow's install. The hits must still be offered when the last held packet leaves.
  localparam int RELEASE_BASE = 48;
  localparam int RELEASE_STEP = 5;
  int release_worst_wait[int];
  int release_worst_margin = 1000000;

  task automatic release_bound(input int s, input int held_count, input int idle);
    logic [319:0] hot = random_key(s);
    logic [319:0] held = random_key(s);
    logic [63:0] signature = signature_of(held);
    int unsigned order[$];
    longint installs_before;
    longint install_at;
    longint accepted_at_install;
    longint accepted_at_end = 0;
    longint last_out = -1;
    int left = 0;
    int worst_margin = 1000000;
    int saved_rate = fwd_ready_rate;
    bit hits_offered = 1;

    fwd_ready_rate = 100;
    install_flow(hot);
    open_held_flow(held, held_count);
    wait_lookups_sent();
    wait_held(signature);
    wait_cycles(20);
    foreach (accepted_key[handle])
      if (accepted_key[handle] == held && !went_to_inspection(handle))
        order.push_back(handle);
    order.sort with (lookup_accept_cycle[item]);
    if (order.size() != held_count)
      fail($sformatf("slice %0d: %0d packets held for the draining flow, expected %0d", s, order.size(), held_count));

    idle_every = idle;
    for (int i = 0; i < 8 * held_count; i++)
      send(hot, 64);
    wait_cycles(30);
    installs_before = installs_done;
    release_flow(signature, cycle + 1);
    while (installs_done == installs_before)
      @(posedge clk);
    install_at = last_install_accept;
    accepted_at_install = lookups_accepted;
    while (left < order.size() && cycle - install_at < 4000) begin
      @(posedge clk);
      left = 0;
      foreach (order[k])
        if (fwd_seen_cycle.exists(order[k]) && fwd_seen_cycle[order[k]] >= install_at)
          left++;
      if (left == order.size()) begin
        accepted_at_end = lookups_accepted;
        hits_offered = lookup_queue.size() > 0;
      end
    end

    foreach (order[k]) begin
      int waited;
      int bound = RELEASE_BASE + RELEASE_STEP * (k + 1);
      if (!fwd_seen_cycle.exists(order[k]) || fwd_seen_cycle[order[k]] < install_at) begin
        fail($sformatf("slice %0d: held packet %0d of %0d never left", s, k + 1, order.size()));
        continue;
      end
      waited = int'(fwd_seen_cycle[order[k]] - install_at);
      if (fwd_seen_cycle[order[k]] > last_out)
        last_out = fwd_seen_cycle[order[k]];
      if (waited > bound)
        fail($sformatf("slice %0d: held packet k = %0d of %0d left %0d cycles after its install, bound %0d", s, k + 1,
                       order.size(), waited, bound));
      if (bound - waited < worst_margin)
        worst_margin = bound - waited;
      if (!release_worst_wait.exists(k + 1) || waited > release_worst_wait[k + 1])
        release_worst_wait[k + 1] = waited;
    end
    if (!hits_offered)
      fail($sformatf("slice %0d: the hits ran out before the held packets had left", s));
    if (worst_margin < release_worst_margin)
      release_worst_margin = worst_margin;
    if (last_out > install_at)
      $display("slice %0d: %0d held packets left %0d to %0d cycles after their install under hits at one idle cycle in %0d, worst margin %0d cycles, hits %0.3f lookups per cycle during the drain",
               s, order.size(), fwd_seen_cycle[order[0]] - install_at, last_out - install_at, idle, worst_margin,
               real'(accepted_at_end - accepted_at_install) / real'(last_out - install_at));
    wait_lookups_sent();
    idle_every = 0;
    drain();
    fwd_ready_rate = saved_rate;
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    logic [319:0] cached = random_key(0);
    logic [319:0] draining[3];
    int longest;

    // R5: three slices release long queues while a burst hits the fourth
    install_flow(cached);
    for (int s = 1; s < SLICES; s++) begin
      draining[s - 1] = random_key(s);
      open_held_flow(draining[s - 1], 40);
    end
    wait_lookups_sent();
    for (int s = 1; s < SLICES; s++)
      wait_held(signature_of(draining[s - 1]));
    wait_cycles(20);
    fwd_ready_rate = 50;
    for (int s = 1; s < SLICES; s++)
      release_flow(signature_of(draining[s - 1]), cycle + 2);
    for (int i = 0; i < 32; i++)
      send(cached, 64, cycle + 6);
    drain();

    // outputs must not wait for ready
    install_flow(cached);
    fwd_block_until = cycle + 60;
    for (int i = 0; i < 4; i++)
      send(cached, 64);
    wait_cycles(50);
    if (!fwd_valid)
      fail("fwd_valid stays low with hits waiting and fwd_ready low");
    insp_block_until = cycle + 60;
    send(random_key(), 64);
    wait_cycles(50);
    if (!insp_valid)
      fail("insp_valid stays low with a new flow waiting and insp_ready low");
    drain();

    // releases against hits at the port's full rate into the same slice
    release_bound(2, 40, 126);
    release_bound(1, 32, 0);
    release_bound(3, 64, 0);
    $display("release bound: worst margin %0d cycles against %0d + %0dk", release_worst_margin, RELEASE_BASE,
             RELEASE_STEP);
    for (int k = 1; k <= release_worst_wait.size(); k++)
      $display("release bound: k %0d worst wait %0d cycles, bound %0d", k, release_worst_wait[k],
               RELEASE_BASE + RELEASE_STEP * k);

    // inspection port blocked for 64 cycles at a time
    fwd_ready_rate = 70;
    fork
      random_traffic(3000, 8);
      for (int i = 0; i < 6; i++) begin
        wait_cycles(300);
        insp_block_until = cycle + 64;
      end
    join
    drain();
    fwd_ready_rate = 100;

    inspection_after_stall();

    // S3: a queue drains while lookups arrive at a quarter of line rate, with enough free
    // descriptors that the drain mark is never reached
    for (int s = 0; s < SLICES; s++) begin
      logic [319:0] key = random_key(s);
      open_held_flow(key, 100);
      wait_lookups_sent();
      wait_held(signature_of(key));
      lookup_rate = 25;
      longest_lookup_stall = 0;
      release_flow(signature_of(key), cycle + 2);
      fork
        random_traffic(400, 8, 64);
        for (int i = 0; i < 60; i++)
          send(key, 64);
      join
      wait_lookups_sent();
      lookup_rate = 100;
      drain();
      $display("slice %0d: longest lookup stall %0d cycles while draining at a quarter of line rate", s,
               longest_lookup_stall);
      if (longest_lookup_stall > DRAIN_STALL_LIMIT)
        fail($sformatf("slice %0d: lkp_ready low for %0d cycles while draining at a quarter of line rate", s,
                       longest_lookup_stall));
    end
  endtask

  localparam int DRAIN_STALL_LIMIT = 8;

  // INSPECTION PORT AFTER A STALL
  // Eight new flows a slice wait at a stalled inspection port, which fills the top's four places
  // a slice, T5 and both T6 places, and leaves the rest in the slices' own miss queues. Until the
  // 19 requests held in the top have left, every cycle with insp_ready high must carry one, also
  // right after the short stalls that break up the release. The stall lengths step through
  // several values, so that the release meets the waiting requests in every phase.
  localparam int INSP_HELD_IN_TOP = 4 * SLICES + 3;

  task automatic inspection_after_stall();
    for (int round = 0; round < 8; round++) begin
      longint released_count;
      longint last;
      int gaps = 0;
      int waited = 0;
      int short_stalls = 0;
      insp_block_until = cycle + 1000000;
      for (int i = 0; i < 8 * SLICES; i++)
        send(random_key(i % SLICES), 64);
      wait_lookups_sent();
      wait_cycles(60 + round);
      released_count = inspected_out;
      insp_block_until = 0;
      while (inspected_out - released_count < INSP_HELD_IN_TOP && waited < 200) begin
        last = inspected_out;
        @(posedge clk);
        waited++;
        if (insp_ready && inspected_out == last)
          gaps++;
        if (inspected_out - released_count >= 4 + 5 * short_stalls && short_stalls < 3) begin
          insp_block_until = cycle + 1 + (round + short_stalls) % 3;
          short_stalls++;
        end
      end
      if (gaps > 0 || inspected_out - released_count < INSP_HELD_IN_TOP)
        fail($sformatf("inspection port: %0d cycles with insp_ready high and no request while %0d of the %0d requests held in the top had left, after a stall of %0d cycles",
                       gaps, inspected_out - released_count, INSP_HELD_IN_TOP, 60 + round));
      drain();
    end
  endtask

  // RESETS
  // An access to the counters that starts in the first cycle after a reset must not find
  // the core ready.
  task automatic access_after_core_reset();
    logic [31:0] value;
    ahb_read(12'h400, value);
    if (!last_access_error)
      fail("a counter read in the first cycle after core reset got OKAY");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    engine_latency_min = 10;
    engine_latency_max = 80;

    // core reset alone in mid-traffic
    for (int round = 0; round < 4; round++) begin
      fork
        random_traffic(400 + $urandom_range(400), 8);
        begin
          wait_cycles(200 + $urandom_range(300));
          core_reset(16);
          access_after_core_reset();
        end
      join
      wait_ready();
      random_traffic(200, 8);
      drain();
      check_counters_exact($urandom_range(TRAFFIC_CLASSES - 2), 2);
    end

    // AHB reset alone in mid-traffic, then an access in its first cycle
    for (int round = 0; round < 4; round++) begin
      fork
        random_traffic(600, 8);
        begin
          wait_cycles(100 + $urandom_range(300));
          ahb_reset(4);
          ahb_read(ADDR_ID, value);
        end
      join
      drain();
    end

    // both together
    for (int round = 0; round < 2; round++) begin
      fork
        random_traffic(600, 8);
        begin
          wait_cycles(100 + $urandom_range(300));
          reset_both();
          access_after_core_reset();
        end
      join
      wait_ready();
      drain();
    end

    // core reset in each cycle of a counter access crossing the clocks
    for (int offset = 0; offset < 40; offset++) begin
      longint start;
      fork
        begin
          start = cycle;
          ahb_read(12'h400 + 12'(8 * (offset % CLASSES)), value);
        end
        begin
          wait_cycles(offset);
          core_reset(16);
        end
      join
      access_after_core_reset();
      wait_ready();
      ahb_read(ADDR_ID, value);
    end

    // a transfer offered while hresetn is low is ignored
    begin
      logic [31:0] status;
      while (ahb_busy)
        @(posedge hclk);
      ahb_busy = 1;
      @(posedge hclk);
      #(HCLK_PERIOD * 0.3);
      hresetn = 0;
      hsel = 1;
      htrans = 2'b10;
      haddr = ADDR_CTRL;
      hwrite = 1;
      hsize = 3'd2;
      @(posedge hclk);
      #(HCLK_PERIOD * 0.3);
      hsel = 0;
      htrans = 2'b00;
      hwdata = 32'h1;
      repeat (4) @(posedge hclk);
      #(HCLK_PERIOD * 0.3);
      hresetn = 1;
      ahb_busy = 0;
      ahb_read(ADDR_STATUS, status);
      if (status[1] || status[2])
        fail($sformatf("a CTRL write offered during hresetn started MBIST (STATUS %08h)", status));
    end

    // AHB reset in each hclk cycle of an access
    for (int offset = 0; offset < 16; offset++) begin
      fork
        ahb_read(12'h800 + 12'(8 * offset), value);
        begin
          repeat (offset) @(posedge hclk);
          ahb_reset(4);
        end
      join
      ahb_read(ADDR_ID, value);
      random_traffic(40, 8);
      drain();
      check_counters_exact(0, 1);
    end
  endtask

  // AHB REGISTERS
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int c;
    logic [319:0] key;

    // fixed registers and unused offsets
    ahb_read(ADDR_ID, value);
    ahb_read(ADDR_STATUS, value);
    ahb_read(ADDR_MBIST_FAIL, value);
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_read(ADDR_ID, value);
    ahb_write(ADDR_CTRL, 32'h0000_0000);
    foreach (unused_offsets[i]) begin
      ahb_write(unused_offsets[i], $urandom());
      ahb_read(unused_offsets[i], value);
    end

    // no read starts MBIST, even with ones left in the last write data
    foreach (read_offsets[i]) begin
      ahb_write(ADDR_ID, 32'hFFFF_FFFF);
      ahb_read(read_offsets[i], value);
      ahb_read(ADDR_STATUS, value);
      if (value[2:1] != 2'b00)
        fail($sformatf("STATUS reads %08h after a read of %03h", value, read_offsets[i]));
    end

    // hsize other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(0, ADDR_ID, 32'd0, value, 3'(size));
      ahb_access(1, 12'h400, 32'h1234_5678, value, 3'(size));
      ahb_access(0, 12'hC08, 32'd0, value, 3'(size));
    end

    // word transfers to addresses that are not word aligned
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(0, ADDR_ID + 12'(offset), 32'd0, value);
      ahb_access(1, 12'h400 + 12'(offset), 32'h1234_5678, value);
    end

    // counter and context words written and read back: the traffic classes, the last class
    // and a random sample of the others
    for (int i = 0; i < CLASSES; i++) begin
      if (i >= TRAFFIC_CLASSES && i != CLASSES - 1 && $urandom_range(3) != 0)
        continue;
      ahb_write(12'h400 + 12'(8 * i), $urandom());
      ahb_write(12'h404 + 12'(8 * i), $urandom());
      ahb_write(12'h800 + 12'(8 * i), $urandom());
      ahb_write(12'h804 + 12'(8 * i), $urandom());
      ahb_write(12'hC00 + 12'(8 * i), $urandom());
      ahb_write(12'hC04 + 12'(8 * i), $urandom());
      check_counters_exact(i, 1);
      ahb_read(12'hC00 + 12'(8 * i), low);
      ahb_read(12'hC04 + 12'(8 * i), high);
    end

    // contexts seen on the inspection port
    for (int i = 0; i < 8; i++) begin
      key = random_key(-1, -1, $urandom_range(CLASSES - 1));
      send(key, random_length());
      drain();
    end

    context_write_while_queued();

    carry_under_traffic();

    // R10: a byte counter read across a 32-bit carry
    c = $urandom_range(CLASSES - 1);
    ahb_write(12'h800 + 12'(8 * c), 32'hFFFF_FFC0);
    ahb_write(12'h804 + 12'(8 * c), 32'h0000_0002);
    ahb_read(12'h800 + 12'(8 * c), low);
    key = random_key(-1, -1, c);
    send(key, 64);
    drain();
    ahb_read(12'h804 + 12'(8 * c), high);
    if ({high, low} !== 64'h0000_0002_FFFF_FFC0)
      fail($sformatf("byte counter read across a carry gives %08h_%08h, expected 00000002_ffffffc0", high, low));
    check_counters_exact(c, 1);

    // S5: low word, traffic of the same class, high word
    c = $urandom_range(CLASSES - 1);
    key = random_key(-1, -1, c);
    ahb_write(12'h400 + 12'(8 * c), 32'h8000_0000);
    for (int i = 0; i < 5; i++)
      send(key, 64);
    drain();
    ahb_write(12'h404 + 12'(8 * c), 32'h0000_0007);
    check_counters_exact(c, 1);
    for (int i = 0; i < 3; i++)
      send(key, 64);
    drain();
    check_counters_exact(c, 1);

    // the holding register is shared by every table
    ahb_write(12'h400 + 12'(8 * 3), 32'hAAAA_5555);
    ahb_write(12'hC04 + 12'(8 * 9), 32'h1234_0000);
    ahb_read(12'hC00 + 12'(8 * 9), low);
    ahb_read(12'hC04 + 12'(8 * 9), high);
    if ({high, low} !== 64'h1234_0000_AAAA_5555)
      fail($sformatf("context 9 reads %08h_%08h after a low write to a counter, expected 12340000_aaaa5555", high,
                     low));

    // a high read returns the sample of the last low read, whatever table it came from
    ahb_read(12'hC00 + 12'(8 * 9), low);
    ahb_read(12'h404 + 12'(8 * 5), high);
    if (high !== 32'h1234_0000)
      fail($sformatf("high read after a context low read gives %08h, expected the sample's 12340000", high));

    // S4: accesses during initialization answer ERROR
    fork
      core_reset(16);
    join
    ahb_read(12'h400, value);
    ahb_write(12'h408, 32'h1);
    ahb_read(12'hC00, value);
    ahb_read(ADDR_STATUS, value);
    ahb_read(ADDR_ID, value);
    wait_ready();
    check_counters_exact(0, 2);

    // IDLE and BUSY get a zero-wait OKAY
    idle_transfers();
    pipelined_accesses();

    // forced bubbles: hits only at full rate while the counters are polled
    begin
      logic [319:0] cached[$];
      longint stalls_before;
      int low_reads = 0;
      for (int i = 0; i < 16; i++) begin
        cached.push_back(random_key(i % SLICES));
        send(cached[$], 64);
      end
      drain();
      longest_lookup_stall = 0;
      stall_cycles = 0;
      fork
        for (int i = 0; i < 6000; i++) begin
          while (lookup_queue.size() >= 4)
            @(posedge clk);
          send(cached[$urandom_range(cached.size() - 1)], 64);
        end
        begin
          wait_cycles(200);
          for (int i = 0; i < 24; i++) begin
            ahb_read(12'h400 + 12'(8 * i), value);
            ahb_read(12'h404 + 12'(8 * i), value);
            low_reads++;
          end
        end
      join
      drain();
      $display("%0d lookup stall cycles with %0d counter reads, longest %0d", stall_cycles, low_reads,
               longest_lookup_stall);
      if (longest_lookup_stall > 1 || stall_cycles > low_reads)
        fail($sformatf("counter reads forced %0d stall cycles (longest %0d) for %0d reads", stall_cycles,
                       longest_lookup_stall, low_reads));
    end

    // traffic with reads of live counters
    polling = 1;
    fork
      random_traffic(2000, 8);
      poll_counters();
      begin
        wait_cycles(2500);
        polling = 0;
      end
    join
    drain();
  endtask

  // ONE SAMPLE ACROSS A CARRY
  // A packet counter is set a little below a 32-bit carry with its class quiet, and its low and
  // high words are read while the class is looked up in most cycles. The model takes the low
  // word's candidates from the count's history and the high word must come from the same one.
  // The distance to the carry steps by two packets, so that some low reads sample just before it.
  task automatic carry_under_traffic();
    int c = TRAFFIC_CLASSES + $urandom_range(CLASSES - TRAFFIC_CLASSES - 1);
    logic [11:0] address = 12'h400 + 12'(8 * c);
    logic [319:0] keys[$];
    logic [31:0] low;
    logic [31:0] high;
    bit traffic_on = 0;
    bit done = 0;
    for (int i = 0; i < 8; i++) begin
      keys.push_back(random_key(i % SLICES, -1, c));
      send(keys[$], 64);
    end
    drain();
    lookup_rate = 70;
    fork
      while (!done) begin
        if (traffic_on && lookup_queue.size() < 4)
          send(keys[$urandom_range(keys.size() - 1)], 64);
        else
          @(posedge clk);
      end
      begin
        for (int distance = 4; distance <= 80; distance += 2) begin
          ahb_write(address, 32'hFFFF_FFFF - 32'(distance));
          ahb_write(address + 12'h4, 32'(distance));
          traffic_on = 1;
          ahb_read(address, low);
          ahb_read(address + 12'h4, high);
          traffic_on = 0;
          wait_lookups_sent();
          wait_cycles(4);
        end
        done = 1;
      end
    join
    lookup_rate = 100;
    drain();
    check_counters_exact(c, 1);
  endtask

  // CONTEXT AGAINST QUEUED REQUESTS
  // Requests of one class wait at the inspection port while its context is written. The
  // request already valid keeps its word, and every request that rises after the write has
  // ended must carry the new word. The port opens only after the write, because the model
  // learns a written word when its access ends.
  task automatic context_write_while_queued();
    int c = $urandom_range(CLASSES - 1);
    logic [11:0] address = 12'hC00 + 12'(8 * c);
    for (int round = 0; round < 4; round++) begin
      insp_block_until = cycle + 1000000;
      for (int i = 0; i < 12; i++)
        send(random_key(i % SLICES, -1, c), 64);
      wait_lookups_sent();
      wait_cycles(30);
      ahb_write(address, $urandom());
      ahb_write(address + 12'h4, $urandom());
      insp_ready_rate = (round >= 2) ? 40 : 100;
      insp_block_until = cycle + $urandom_range(3);
      drain();
      insp_ready_rate = 100;
    end
  endtask

  logic [11:0] unused_offsets[] = '{12'h010, 12'h014, 12'h100, 12'h3FC};
  logic [11:0] read_offsets[] = '{ADDR_CTRL, ADDR_STATUS, ADDR_MBIST_FAIL, ADDR_ID, 12'h010, 12'h3FC, 12'h400, 12'h404,
                                  12'h800, 12'h804, 12'hC00, 12'hC04};

  task automatic idle_transfers();
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;
    @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    for (int i = 0; i < 4; i++) begin
      hsel = 1;
      haddr = ADDR_ID;
      htrans = (i % 2) ? 2'b01 : 2'b00;
      hwrite = i[1];
      hsize = 3'd2;
      @(posedge hclk);
      #(HCLK_PERIOD * 0.4);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("%s transfer answered with ready %b and response %b", (i % 2) ? "BUSY" : "IDLE", hreadyout,
                       hresp));
      #(HCLK_PERIOD * 0.3);
    end
    hsel = 0;
    htrans = 2'b00;
    @(posedge hclk);
    #(HCLK_PERIOD * 0.4);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("an IDLE transfer left the slave waiting or in error");
    ahb_busy = 0;
  endtask

  // PIPELINED TRANSFERS
  // The second address phase is put on the bus with the first data phase and held through its
  // wait states, so the slave takes it in the cycle in which the first transfer ends. Each
  // transfer is then judged by the model like a single one.
  task automatic ahb_pair(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_wdata,
                          input bit second_write, input logic [11:0] second_address,
                          input logic [31:0] second_wdata, output logic [31:0] first_rdata,
                          output logic [31:0] second_rdata);
    bit write[2];
    logic [11:0] address[2];
    logic [31:0] wdata[2];
    logic [31:0] rdata[2];
    bit error_seen[2];
    longint phase_start[3];
    bit ready_now;
    int waits = 0;
    write[0] = first_write;
    write[1] = second_write;
    address[0] = first_address;
    address[1] = second_address;
    wdata[0] = first_wdata;
    wdata[1] = second_wdata;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1;

    // first address phase
    @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    hsel = 1;
    htrans = 2'b10;
    haddr = address[0];
    hwrite = write[0];
    hsize = 3'd2;
    do begin
      #(HCLK_PERIOD * 0.4);
      ready_now = hreadyout;
      waits++;
      @(posedge hclk);
      #(HCLK_PERIOD * 0.3);
    end while (!ready_now && waits < 400);
    phase_start[0] = cycle;

    // each data phase, the first with the second address phase beside it
    for (int i = 0; i < 2; i++) begin
      hwdata = write[i] ? wdata[i] : '1;
      if (i == 0) begin
        haddr = address[1];
        hwrite = write[1];
      end else begin
        hsel = 0;
        htrans = 2'b00;
      end
      waits = 0;
      do begin
        #(HCLK_PERIOD * 0.4);
        ready_now = hreadyout;
        rdata[i] = hrdata;
        error_seen[i] = hresp;
        waits++;
        @(posedge hclk);
        #(HCLK_PERIOD * 0.3);
      end while (!ready_now && waits < 400);
      if (!ready_now)
        fail($sformatf("pipelined AHB transfer to %03h hangs", address[i]));
      phase_start[i + 1] = cycle;
    end
    ahb_busy = 0;

    for (int i = 0; i < 2; i++) begin
      bit in_reset;
      bit blocked;
      bit uncertain;
      judge_window(phase_start[i], phase_start[i + 1], in_reset, blocked, uncertain);
      model.register_access(phase_start[i], phase_start[i + 1], write[i], address[i], 3'd2, wdata[i], error_seen[i],
                            rdata[i], in_reset, blocked, uncertain);
      if (!write[i] && address[i] == ADDR_MBIST_FAIL && !error_seen[i] && !uncertain)
        judge_fail_map(rdata[i]);
    end
    first_rdata = rdata[0];
    second_rdata = rdata[1];
  endtask

  // 64-bit words written and read back as pipelined pairs, then pairs of plain registers.
  task automatic pipelined_accesses();
    logic [11:0] tables[3] = '{12'h400, 12'h800, 12'hC00};
    logic [31:0] low;
    logic [31:0] high;
    for (int i = 0; i < 9; i++) begin
      logic [11:0] address = tables[i % 3] + 12'(8 * $urandom_range(CLASSES - 1));
      logic [63:0] word = {$urandom(), $urandom()};
      ahb_pair(1, address, word[31:0], 1, address + 12'h4, word[63:32], low, high);
      ahb_pair(0, address, 32'd0, 0, address + 12'h4, 32'd0, low, high);
      if ({high, low} !== word)
        fail($sformatf("pipelined pair at %03h reads %08h_%08h after a pipelined write of %016h", address, high, low,
                       word));
    end
    ahb_pair(1, ADDR_CTRL, 32'd0, 0, ADDR_STATUS, 32'd0, low, high);
    ahb_pair(0, ADDR_ID, 32'd0, 1, ADDR_ID, 32'hFFFF_FFFF, low, high);
    ahb_pair(1, 12'h010, 32'hFFFF_FFFF, 0, ADDR_ID, 32'd0, low, high);
    ahb_pair(0, ADDR_MBIST_FAIL, 32'd0, 0, 12'h3FC, 32'd0, low, high);
  endtask

  // MBIST
  // Passes when the run reports exactly the macros of the expected fail map.
  task automatic run_mbist(input logic [26:0] expected = '0, input int limit_cycles = 20000);
    logic [31:0] status;
    logic [31:0] fail_map;
    longint start;
    ahb_is_mbist_start = 1;
    mbist_requested = 1;
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_is_mbist_start = 0;
    mbist_started_first = ahb_first;
    mbist_started_last = ahb_last;
    mbist_running = 1;
    ready_confirmed = 0;
    model.clear_all(ahb_last, 0, 0);
    start = cycle;
    forever begin
      ahb_read(ADDR_STATUS, status);
      if (!last_access_error && status[2] && !status[1])
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("MBIST never finished (STATUS %08h)", status));
        break;
      end
    end
    if (expected == '0 && !status[3])
      fail($sformatf("MBIST failed (STATUS %08h)", status));
    if (expected != '0 && status[3])
      fail($sformatf("STATUS %08h shows MBIST_PASS with faults planted in the macros of fail map %08h", status,
                     {5'd0, expected}));
    ahb_read(ADDR_MBIST_FAIL, fail_map);
    if (fail_map !== {5'd0, expected})
      fail($sformatf("MBIST fail map %08h, expected %08h", fail_map, {5'd0, expected}));
    $display("MBIST finished in about %0d cycles, STATUS %08h, fail map %08h", cycle - start, status, fail_map);
    wait_ready();
  endtask

  // ACCESSES AT THE START OF A CLEAR
  // A slice clears a few cycles after the ports see a core reset or an MBIST start. One slice gets a
  // hit in every cycle and an install in every cycle that the ready outputs allow, so its issue
  // stage holds an install read, an install write or a lookup in every cycle. The install stream
  // starts one cycle later at each step, so the first cycle of the clear meets each of them in turn.
  // Nothing from before the clear may survive it: each flow installed before it misses afterwards.
  function automatic int unsigned first_lookup_after(input logic [319:0] key, input longint after);
    longint first = -1;
    int unsigned chosen = 0;
    foreach (accepted_key[handle])
      if (accepted_key[handle] == key && lookup_accept_cycle[handle] > after &&
          (first < 0 || lookup_accept_cycle[handle] < first)) begin
        first = lookup_accept_cycle[handle];
        chosen = handle;
      end
    return chosen;
  endfunction

  task automatic clear_under_access(input bit by_mbist, input int steps);
    for (int step = 0; step < steps; step++) begin
      int s = (step + 1) % SLICES;
      logic [319:0] cached = random_key(s);
      logic [319:0] installed[$];
      logic [319:0] before_clear[$];
      longint cleared_at;
      string clear_name = "a core reset";

      install_flow(cached);
      for (int i = 0; i < 80; i++)
        send(cached, 64);
      for (int i = 0; i < 40; i++) begin
        installed.push_back(random_key(s));
        schedule_install(signature_of(installed[i]), verdict_of(signature_of(installed[i])), cycle + 10 + step + i);
      end
      wait_cycles(30);
      if (by_mbist) begin
        clear_name = "MBIST";
        run_mbist();
        cleared_at = mbist_started_last;
      end else begin
        core_reset(16);
        cleared_at = core_release_at;
        wait_ready();
      end

      before_clear.push_back(cached);
      foreach (installed[i])
        if (install_accept_cycle.exists(signature_of(installed[i])) &&
            install_accept_cycle[signature_of(installed[i])] < cleared_at) begin
          before_clear.push_back(installed[i]);
          send(installed[i], 64);
        end
      wait_lookups_sent();
      drain();
      foreach (before_clear[i]) begin
        int unsigned handle = first_lookup_after(before_clear[i], cleared_at);
        if (!went_to_inspection(handle))
          fail($sformatf("flow %016h installed before %s was not sent to inspection after it (handle %06h)",
                         signature_of(before_clear[i]), clear_name, handle));
      end
      $display("%s at step %0d: %0d flows installed before it, each sent to inspection after it", clear_name, step,
               before_clear.size());
    end
  endtask

  // PLANTED FAULTS
  // The macro models take +stuck=NAMES and +coupling=NAMES, and plant a fault in each macro whose
  // instance path holds one of the comma-separated names as whole components. Stuck-at bits act in
  // the models' first FAULT_CYCLES cycles and coupling faults in the next FAULT_CYCLES.
  localparam int FAULT_CYCLES = 4000;
  localparam int MACROS = 27;

  // Instance path of the macro behind each fail map bit
  function automatic string macro_path(input int index);
    if (index == 24)
      return "u_counters.gen_table[0].u_store.u_macro";
    if (index == 25)
      return "u_counters.gen_table[1].u_store.u_macro";
    if (index == 26)
      return "u_context.u_store.u_macro";
    if (index % 6 == 4)
      return $sformatf("u_slice%0d.u_verdict.u_macro", index / 6);
    if (index % 6 == 5)
      return $sformatf("u_slice%0d.u_descriptor.u_macro", index / 6);
    return $sformatf("u_slice%0d.u_tag%0d.u_macro", index / 6, index % 6);
  endfunction

  function automatic bit holds_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Each name must select exactly one macro, so that a misspelt name cannot pass unnoticed.
  function automatic logic [26:0] planted_map(input string names);
    logic [26:0] map = '0;
    string item = "";
    names = {names, ","};
    for (int i = 0; i < names.len(); i++) begin
      if (names[i] != ",") begin
        item = {item, string'(names[i])};
        continue;
      end
      if (item.len() > 0) begin
        int selected = 0;
        for (int index = 0; index < MACROS; index++)
          if (holds_text({".fvc_tb.dut.", macro_path(index), "."}, {".", item, "."})) begin
            map[index] = 1'b1;
            selected++;
          end
        if (selected != 1)
          fail($sformatf("fault name %s selects %0d macros, expected one", item, selected));
      end
      item = "";
    end
    return map;
  endfunction

  // One MBIST run in each fault window. Each must report exactly the macros whose fault is live,
  // so the second also shows that a new run starts with clear fail flags. The runs after this
  // one must pass.
  task automatic mbist_planted_faults();
    string names;
    logic [26:0] stuck = '0;
    logic [26:0] coupling = '0;
    if ($value$plusargs("stuck=%s", names))
      stuck = planted_map(names);
    if ($value$plusargs("coupling=%s", names))
      coupling = planted_map(names);
    if (stuck == '0 && coupling == '0)
      return;
    $display("planted faults: stuck-at bits in fail map %08h, coupling faults in %08h", {5'd0, stuck},
             {5'd0, coupling});

    run_mbist(stuck);
    if (cycle >= FAULT_CYCLES - 8)
      fail($sformatf("the MBIST run against stuck-at bits ended at cycle %0d, after their window", cycle));
    while (cycle < FAULT_CYCLES + 8)
      @(posedge clk);
    run_mbist(coupling);
    if (cycle >= 2 * FAULT_CYCLES - 8)
      fail($sformatf("the MBIST run against coupling faults ended at cycle %0d, after their window", cycle));
    while (cycle < 2 * FAULT_CYCLES + 8)
      @(posedge clk);
  endtask

  task automatic test_mbist();
    logic [319:0] first = random_key(0);
    logic [319:0] second = random_key(3);
    logic [319:0] later;
    logic [31:0] value;

    mbist_planted_faults();

    // R4: two flows held, MBIST, both installs, then a new flow
    open_held_flow(first, 20);
    open_held_flow(second, 5);
    wait_lookups_sent();
    wait_held(signature_of(first));
    wait_held(signature_of(second));
    wait_cycles(20);
    fork
      run_mbist();
      begin
        // S4: accesses while MBIST runs
        wait_cycles(400);
        ahb_read(12'h400, value);
        ahb_write(12'hC00, 32'h5);
        ahb_read(ADDR_STATUS, value);
        ahb_read(ADDR_ID, value);
      end
    join
    release_flow(signature_of(first), cycle + 2);
    release_flow(signature_of(second), cycle + 2);
    wait_cycles(100);
    for (int i = 0; i < 4; i++) begin
      send(first, 64);
      send(second, 64);
    end
    later = random_key(1);
    open_held_flow(later, 6);
    wait_lookups_sent();
    wait_held(signature_of(later));
    wait_cycles(30);
    release_flow(signature_of(later), cycle + 2);
    drain();
    check_counters_exact(0, 4);

    // traffic after MBIST in every slice
    random_traffic(800, 8);
    drain();

    // accesses in the first cycle of a clear
    clear_under_access(0, 3);
    clear_under_access(1, 2);

    // MBIST started during initialization
    core_reset(16);
    wait_cycles(40);
    run_mbist();
    random_traffic(400, 8);
    drain();
    check_counters_exact(0, 2);
  endtask

  // CACHE REPLACEMENT
  // Six flows share one set. With the bench quiet between lookups the model knows which
  // flows are resident, so every lookup must hit or miss exactly as it predicts.
  // Every set of every slice, since each slice keeps its own replacement bits. One lookup per
  // set and round keeps the events of a set far more than INSTALL_SETTLE apart, so each
  // prediction is exact.
  task automatic replacement_every_set();
    logic [319:0] keys[SLICES][SETS][6];
    // The fixed rounds fill the ways in order, then choose victims right after each order of
    // touches across the two pairs (way 3 then 0, 2 then 1, 1 then 3, 0 then 3), so that a
    // tree bit written on the wrong touch picks another way. The last two fixed rounds look up
    // the flows that differ when a touch writes a bit of the other pair or leaves its own pair's
    // bit unwritten, whatever the bits held at reset. Random rounds follow.
    int order[] = '{0, 1, 2, 3, 3, 0, 4, 2, 0, 4, 2, 5, 2, 5, 1, 1, 5, 0, 1, 3};
    for (int s = 0; s < SLICES; s++)
      for (int set = 0; set < SETS; set++)
        for (int f = 0; f < 6; f++)
          keys[s][set][f] = random_key(s, set);
    for (int round = 0; round < order.size() + 2; round++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int s = 0; s < SLICES; s++) begin
          int pick = (round < order.size()) ? order[round] : $urandom_range(5);
          while (lookup_queue.size() >= 2)
            @(posedge clk);
          send(keys[s][set][pick], 64);
          lookup_queue[$].expect_hit = model.resident(signature_of(keys[s][set][pick]));
        end
      end
    end
    drain();
    foreach (expected_outcome[handle]) begin
      if (expected_outcome[handle] == 1 && !went_forward(handle))
        fail($sformatf("lookup %06h missed a flow that the replacement order keeps", handle));
      if (expected_outcome[handle] == 0 && !went_to_inspection(handle))
        fail($sformatf("lookup %06h hit a flow that the replacement order evicted", handle));
    end
    expected_outcome.delete();
  endtask

  task automatic test_cache();
    engine_latency_min = INSTALL_SETTLE + 8;
    engine_latency_max = INSTALL_SETTLE + 8;
    replacement_every_set();
    for (int s = 0; s < SLICES; s++) begin
      int set = $urandom_range(SETS - 1);
      logic [319:0] keys[6];
      foreach (keys[i])
        keys[i] = random_key(s, set);
      for (int step = 0; step < 20; step++) begin
        int pick = $urandom_range(5);
        bit resident = model.resident(signature_of(keys[pick]));
        int unsigned handle;
        send_and_wait(keys[pick], handle);
        drain();
        if (resident && !went_forward(handle))
          fail($sformatf("slice %0d set %0d: resident flow %0d missed", s, set, pick));
        if (!resident && !went_to_inspection(handle))
          fail($sformatf("slice %0d set %0d: flow %0d hit although the model evicted it", s, set, pick));
        wait_cycles(INSTALL_SETTLE);
      end
    end

    // D8: an install of a cached signature overwrites its way
    for (int s = 0; s < SLICES; s++) begin
      logic [319:0] key = random_key(s);
      logic [63:0] signature = signature_of(key);
      install_flow(key);
      verdict_override[signature] = 32'h0BAD_0000 | s;
      schedule_install(signature, verdict_of(signature), cycle + 1);
      wait_cycles(INSTALL_SETTLE + 4);
      for (int i = 0; i < 4; i++)
        send(key, 64);
      drain();
    end

    // rule 6: an install with no entry only writes the cache
    for (int s = 0; s < SLICES; s++) begin
      logic [319:0] key = random_key(s);
      logic [63:0] signature = signature_of(key);
      engine_ignore[signature] = 1;
      schedule_install(signature, verdict_of(signature), cycle + 1);
      wait_cycles(INSTALL_SETTLE + 4);
      for (int i = 0; i < 4; i++)
        send(key, 64);
      drain();
      if (insp_for_flow(signature))
        fail($sformatf("slice %0d: a flow installed ahead of its first packet went to inspection", s));
      engine_ignore.delete(signature);
    end

    for (int s = 0; s < SLICES; s++)
      install_burst(s);
  endtask

  // More installs back to back into one slice than its install queue holds: flows with held
  // packets, then flows that no lookup has seen. Every install must take effect.
  task automatic install_burst(input int s);
    logic [319:0] held[$];
    logic [319:0] fresh[$];
    longint due;
    for (int i = 0; i < 8; i++) begin
      held.push_back(random_key(s));
      open_held_flow(held[$], 2);
    end
    wait_lookups_sent();
    foreach (held[i])
      wait_held(signature_of(held[i]));
    due = cycle + 2;
    foreach (held[i])
      release_flow(signature_of(held[i]), due);
    for (int i = 0; i < 8; i++) begin
      logic [63:0] signature;
      fresh.push_back(random_key(s));
      signature = signature_of(fresh[$]);
      engine_ignore[signature] = 1;
      schedule_install(signature, verdict_of(signature), due);
    end
    drain();
    wait_cycles(INSTALL_SETTLE);
    foreach (held[i])
      send(held[i], 64);
    foreach (fresh[i])
      send(fresh[i], 64);
    drain();
    foreach (fresh[i]) begin
      if (insp_for_flow(signature_of(fresh[i])))
        fail($sformatf("slice %0d: flow %016h installed in a burst went to inspection", s, signature_of(fresh[i])));
      engine_ignore.delete(signature_of(fresh[i]));
    end
  endtask

  function automatic bit insp_for_flow(input logic [63:0] signature);
    foreach (insp_seen_cycle[handle])
      if (accepted_key.exists(handle) && signature_of(accepted_key[handle]) == signature)
        return 1;
    return 0;
  endfunction

  // RELEASE TURNS
  // Queues of one slice drain together while the other slices are quiet and fwd_ready stays high.
  // The k-th held packet of a flow must leave within RELEASE_BASE + RELEASE_STEP * k +
  // RELEASE_TURN * (D - 1) * ceil(k / RELEASE_TURN_SIZE) cycles of the transfer of its install, where
  // D is the largest number of the slice's entries draining at one time in that span.
  localparam int RELEASE_TURN = 22;
  localparam int RELEASE_TURN_SIZE = 4;
  localparam int TURN_WAIT = 400;

  int turns_worst_margin = 1000000;
  int turns_widest = 0;
  longint turns_checked = 0;

  function automatic int turn_bound(input int k, input int draining);
    return RELEASE_BASE + RELEASE_STEP * k +
           RELEASE_TURN * (draining - 1) * ((k + RELEASE_TURN_SIZE - 1) / RELEASE_TURN_SIZE);
  endfunction

  // Lookups of one flow accepted from first_accept on that did not go to inspection, in acceptance order.
  function automatic void flow_packets(input logic [319:0] key, input longint first_accept,
                                       ref int unsigned handles[$]);
    handles.delete();
    foreach (accepted_key[handle])
      if (accepted_key[handle] == key && lookup_accept_cycle[handle] >= first_accept && !went_to_inspection(handle))
        handles.push_back(handle);
    handles.sort with (lookup_accept_cycle[item]);
  endfunction

  function automatic int inspections_since(input logic [319:0] key, input longint first_accept);
    int count = 0;
    foreach (accepted_key[handle])
      if (accepted_key[handle] == key && lookup_accept_cycle[handle] >= first_accept && went_to_inspection(handle))
        count++;
    return count;
  endfunction

  // Every packet of the case's flows against the bound of its flow's install. The held packets of a
  // flow come first in acceptance order, so k is exact for them. A packet that hits after its
  // entry has freed is not told apart at the ports and is held to the same bound, which it meets
  // with room at these rates. The ports do not show D either, so each entry is taken to drain from
  // its install's transfer to the last departure of its flow, which can only overstate D.
  task automatic judge_turns(input string what, input logic [319:0] keys[$], input longint opened,
                             output int first_waits[$], output int worst_margin, output int widest);
    longint starts[$];
    longint ends[$];
    int unsigned handles[$];
    int owner[$];
    int rank[$];
    first_waits.delete();
    worst_margin = 1000000;
    widest = 0;

    foreach (keys[f]) begin
      logic [63:0] signature = signature_of(keys[f]);
      int unsigned list[$];
      longint last = 0;
      flow_packets(keys[f], opened, list);
      if (!install_accept_cycle.exists(signature)) begin
        fail($sformatf("%s: flow %0d was never installed", what, f + 1));
        return;
      end
      foreach (list[j]) begin
        handles.push_back(list[j]);
        owner.push_back(f);
        rank.push_back(j + 1);
        if (fwd_seen_cycle.exists(list[j]) && fwd_seen_cycle[list[j]] > last)
          last = fwd_seen_cycle[list[j]];
      end
      starts.push_back(install_accept_cycle[signature]);
      ends.push_back(last > install_accept_cycle[signature] ? last : install_accept_cycle[signature]);
      first_waits.push_back(-1);
    end

    foreach (handles[i]) begin
      int f = owner[i];
      int k = rank[i];
      longint out;
      int waited;
      int draining = 0;
      int bound;
      if (!fwd_seen_cycle.exists(handles[i]) || fwd_seen_cycle[handles[i]] < starts[f]) begin
        fail($sformatf("%s: packet k = %0d of flow %0d never left after its install", what, k, f + 1));
        continue;
      end
      out = fwd_seen_cycle[handles[i]];
      waited = int'(out - starts[f]);

      // largest overlap in the span, found at its start or at a later install
      foreach (starts[point]) begin
        longint at = (starts[point] > starts[f]) ? starts[point] : starts[f];
        int overlap = 0;
        if (starts[point] > out)
          continue;
        foreach (starts[g])
          if (starts[g] <= at && ends[g] >= at)
            overlap++;
        if (overlap > draining)
          draining = overlap;
      end

      bound = turn_bound(k, draining);
      if (waited > bound)
        fail($sformatf("%s: packet k = %0d of flow %0d left %0d cycles after its install, bound %0d with D = %0d", what,
                       k, f + 1, waited, bound, draining));
      if (bound - waited < worst_margin)
        worst_margin = bound - waited;
      if (draining > widest)
        widest = draining;
      if (k == 1)
        first_waits[f] = waited;
      turns_checked++;
    end
    if (worst_margin < turns_worst_margin)
      turns_worst_margin = worst_margin;
    if (widest > turns_widest)
      turns_widest = widest;
  endtask

  // Two new flows of one slice, one lookup apart, then first_count more of the first and one of the
  // second, all held. TURN_WAIT cycles later the first is installed and the second offset cycles after.
  task automatic turns_idle(input int s, input int first_count, input int offset, output int second_wait,
                            output int worst_margin);
    logic [319:0] keys[$];
    int unsigned list[$];
    int first_waits[$];
    int widest;
    longint opened = cycle;
    longint due;
    longint spacing;
    keys.push_back(random_key(s));
    keys.push_back(random_key(s));

    open_held_flow(keys[0]);
    open_held_flow(keys[1]);
    for (int i = 0; i < first_count; i++)
      send(keys[0], 64);
    send(keys[1], 64);
    wait_lookups_sent();
    wait_held(signature_of(keys[0]));
    wait_held(signature_of(keys[1]));
    wait_cycles(TURN_WAIT);

    due = cycle + 2;
    release_flow(signature_of(keys[0]), due);
    release_flow(signature_of(keys[1]), due + offset);
    drain();

    spacing = install_accept_cycle[signature_of(keys[1])] - install_accept_cycle[signature_of(keys[0])];
    if (spacing != offset)
      fail($sformatf("slice %0d: the two installs were transferred %0d cycles apart, not %0d", s, spacing, offset));
    foreach (keys[f])
      if (inspections_since(keys[f], opened) != 1)
        fail($sformatf("slice %0d: flow %0d went to inspection %0d times", s, f + 1, inspections_since(keys[f], opened)));
    flow_packets(keys[0], opened, list);
    if (list.size() != first_count)
      fail($sformatf("slice %0d: %0d packets held for the first flow, expected %0d", s, list.size(), first_count));
    judge_turns($sformatf("slice %0d, %0d held then 1 held %0d cycles later", s, first_count, offset), keys, opened,
                first_waits, worst_margin, widest);
    second_wait = first_waits[1];
  endtask

  // 12 packets of the first flow and 3 of the second are held. The first flow is then offered every
  // spacing cycles for 5,000 cycles, installed 11 cycles after that starts, and the second flow 4
  // cycles after the first.
  task automatic turns_stream(input int s, input int spacing);
    logic [319:0] keys[$];
    int first_waits[$];
    int worst_margin;
    int widest;
    int unsigned stream_first;
    int unsigned stream[$];
    longint opened = cycle;
    longint start;
    longint from;
    keys.push_back(random_key(s));
    keys.push_back(random_key(s));

    open_held_flow(keys[0]);
    open_held_flow(keys[1]);
    for (int i = 0; i < 12; i++)
      send(keys[0], 64);
    for (int i = 0; i < 3; i++)
      send(keys[1], 64);
    wait_lookups_sent();
    wait_held(signature_of(keys[0]));
    wait_held(signature_of(keys[1]));
    wait_cycles(TURN_WAIT);

    from = cycle;
    start = cycle + 4;
    for (int i = 0; i < 5000 / spacing; i++)
      send(keys[0], 64, start + spacing * i);
    release_flow(signature_of(keys[0]), start + 10);
    release_flow(signature_of(keys[1]), start + 14);

    // the offer ends after 5,000 cycles, whatever was accepted
    while (cycle < start + 5000)
      @(posedge clk);
    while (lookup_queue.size() > (lookup_presented ? 1 : 0))
      void'(lookup_queue.pop_back());
    wait_lookups_sent();
    drain();

    stream_first = first_lookup_after(keys[0], from);
    if (install_accept_cycle[signature_of(keys[0])] - lookup_accept_cycle[stream_first] != 11 ||
        install_accept_cycle[signature_of(keys[1])] - install_accept_cycle[signature_of(keys[0])] != 4)
      fail($sformatf("slice %0d: installs transferred %0d and %0d cycles after the offer started, not 11 and 15", s,
                     install_accept_cycle[signature_of(keys[0])] - lookup_accept_cycle[stream_first],
                     install_accept_cycle[signature_of(keys[1])] - lookup_accept_cycle[stream_first]));
    foreach (keys[f])
      if (inspections_since(keys[f], opened) != 1)
        fail($sformatf("slice %0d: flow %0d went to inspection %0d times", s, f + 1, inspections_since(keys[f], opened)));
    judge_turns($sformatf("slice %0d, stream every %0d cycles", s, spacing), keys, opened, first_waits, worst_margin,
                widest);
    flow_packets(keys[0], from, stream);
    $display("release turns: first flow offered every %0d cycles, %0d of its lookups accepted in 5,000 cycles: second flow's first packet left %0d cycles after its install (bound %0d), worst margin %0d, D up to %0d",
             spacing, stream.size(), first_waits[1], turn_bound(1, 2), worst_margin, widest);
  endtask

  // The held packets of the case's flows leave in runs of one flow. While two or more of them drain,
  // each run is a whole turn of RELEASE_TURN_SIZE releases. The first run can be longer, because its
  // flow drains alone until the next install lands, and a flow's last run can be shorter, because its
  // queue empties. The final run drains alone after the others are freed.
  task automatic judge_runs(input string what, input logic [319:0] keys[$], input longint opened, output int checked,
                            output string shape);
    int unsigned handles[$];
    int run_flow[$];
    int run_length[$];
    int last_run[$];
    int broken = 0;
    int first_broken = -1;
    checked = 0;
    shape = "";

    foreach (keys[f]) begin
      int unsigned list[$];
      flow_packets(keys[f], opened, list);
      foreach (list[j])
        if (fwd_seen_cycle.exists(list[j]))
          handles.push_back(list[j]);
      last_run.push_back(-1);
    end
    handles.sort with (fwd_seen_cycle[item]);

    // runs in departure order
    foreach (handles[i]) begin
      int owner = -1;
      foreach (keys[f])
        if (accepted_key[handles[i]] == keys[f])
          owner = f;
      if (run_flow.size() > 0 && run_flow[run_flow.size() - 1] == owner) begin
        run_length[run_length.size() - 1]++;
      end else begin
        run_flow.push_back(owner);
        run_length.push_back(1);
      end
      last_run[owner] = run_flow.size() - 1;
    end

    foreach (run_length[r]) begin
      bit whole;
      shape = {shape, $sformatf(" %0d:%0d", run_flow[r] + 1, run_length[r])};
      if (r == run_length.size() - 1)
        whole = 1;
      else if (r == last_run[run_flow[r]])
        whole = run_length[r] <= RELEASE_TURN_SIZE;
      else if (r == 0)
        whole = run_length[r] >= RELEASE_TURN_SIZE;
      else begin
        whole = run_length[r] == RELEASE_TURN_SIZE;
        checked++;
      end
      if (!whole) begin
        broken++;
        if (first_broken < 0)
          first_broken = r;
      end
    end

    if (broken > 0)
      fail($sformatf("%s: %0d of %0d runs on the forward port are not turns of %0d, the first is run %0d of flow %0d with %0d releases (flow:releases%s)",
                     what, broken, run_length.size(), RELEASE_TURN_SIZE, first_broken + 1, run_flow[first_broken] + 1,
                     run_length[first_broken], shape));
    if (checked == 0)
      fail($sformatf("%s: the flows never drained together (flow:releases%s)", what, shape));
  endtask

  // Two flows of one slice hold first_count and second_count packets. The first is installed and the
  // second offset cycles later, so both queues drain together for most of their length.
  task automatic turns_pair(input int s, input int first_count, input int second_count, input int offset,
                            output int checked);
    logic [319:0] keys[$];
    int unsigned list[$];
    int first_waits[$];
    int worst_margin;
    int widest;
    string shape;
    longint opened = cycle;
    longint due;
    string what = $sformatf("slice %0d, %0d and %0d held, second install %0d cycles later", s, first_count,
                            second_count, offset);
    keys.push_back(random_key(s));
    keys.push_back(random_key(s));

    open_held_flow(keys[0]);
    open_held_flow(keys[1]);
    for (int i = 0; i < first_count; i++)
      send(keys[0], 64);
    for (int i = 0; i < second_count; i++)
      send(keys[1], 64);
    wait_lookups_sent();
    wait_held(signature_of(keys[0]));
    wait_held(signature_of(keys[1]));
    wait_cycles(TURN_WAIT);

    due = cycle + 2;
    release_flow(signature_of(keys[0]), due);
    release_flow(signature_of(keys[1]), due + offset);
    drain();

    foreach (keys[f]) begin
      flow_packets(keys[f], opened, list);
      if (inspections_since(keys[f], opened) != 1 || list.size() != (f == 0 ? first_count : second_count))
        fail($sformatf("%s: flow %0d went to inspection %0d times and held %0d packets", what, f + 1,
                       inspections_since(keys[f], opened), list.size()));
    end
    judge_turns(what, keys, opened, first_waits, worst_margin, widest);
    judge_runs(what, keys, opened, checked, shape);
    $display("release turns: %s: %0d runs checked as whole turns, runs (flow:releases)%s", what, checked, shape);
  endtask

  task automatic test_release_turns();
    int second_wait;
    int worst_margin;
    int sweep_worst = 1000000;
    int sweep_count = 0;
    int sweep_second = 0;
    int pair_runs;
    int checked_runs = 0;
    fwd_ready_rate = 100;

    // case A at 74 held packets, second install 1 to 3 cycles after the first
    for (int offset = 1; offset <= 3; offset++) begin
      turns_idle(offset % SLICES, 74, offset, second_wait, worst_margin);
      $display("release turns: 74 held, second install %0d cycles later: its packet left %0d cycles after its install (bound %0d), worst margin %0d",
               offset, second_wait, turn_bound(1, 2), worst_margin);
    end

    // case A over 60 to 159 held packets
    for (int count = 60; count <= 159; count++) begin
      turns_idle(count % SLICES, count, 1 + count % 3, second_wait, worst_margin);
      $display("release turns: %0d held, second install %0d cycles later: its packet left %0d cycles after its install",
               count, 1 + count % 3, second_wait);
      if (worst_margin < sweep_worst) begin
        sweep_worst = worst_margin;
        sweep_count = count;
      end
      if (second_wait > sweep_second)
        sweep_second = second_wait;
    end
    $display("release turns: 60 to 159 held, second flow's packet left at most %0d cycles after its install (bound %0d), worst margin %0d at %0d held",
             sweep_second, turn_bound(1, 2), sweep_worst, sweep_count);

    // case B, the first flow offered every other cycle and every cycle
    turns_stream(1, 2);
    turns_stream(2, 1);

    // case C, two long queues draining together in every slice
    for (int s = 0; s < SLICES; s++) begin
      turns_pair(s, 40, 40, 1 + s % 3, pair_runs);
      checked_runs += pair_runs;
      turns_pair(s, 43 - 2 * s, 37 + 2 * s, 12, pair_runs);
      checked_runs += pair_runs;
    end
    $display("release turns: two queues draining together, %0d runs checked as whole turns of %0d in %0d cases", checked_runs,
             RELEASE_TURN_SIZE, 2 * SLICES);

    $display("release turns: %0d packets checked, worst margin %0d cycles, D up to %0d", turns_checked,
             turns_worst_margin, turns_widest);
  endtask

  // PSEUDO-LRU AGAINST A CLOSE INSTALL
  // Flows A to D fill ways 0 to 3 of one set with every event INSTALL_SETTLE apart or more, which
  // leaves the bits pointing at way 0. A hit of B and an install of a new flow E then come offset
  // cycles apart, E's way choice in S3 one cycle after B's hit at an offset of 4. After a lookup of C
  // and an install of a new flow F, every flow is looked up once. Either order of B's use and E's
  // choice is correct. E first takes way 0 and F evicts E. B first moves the bits to way 2, so E
  // evicts C and F evicts A. F never evicts B.
  localparam int LRU_SPACING = INSTALL_SETTLE + 8;

  task automatic lru_race(input int s, input int set, input int offset, output int order);
    logic [319:0] keys[6];
    logic [63:0] signatures[6];
    bit probe_missed[6];
    int unsigned handle_b;
    int unsigned handle_c;
    longint a;
    longint probe_from;
    string seen = "";
    for (int f = 0; f < 6; f++) begin
      bit fresh;
      do begin
        keys[f] = random_key(s, set);
        signatures[f] = signature_of(keys[f]);
        fresh = 1;
        for (int g = 0; g < f; g++)
          if (signatures[g][63:10] == signatures[f][63:10])
            fresh = 0;
      end while (!fresh);
    end

    // fill
    for (int f = 0; f < 4; f++) begin
      send(keys[f], 64);
      drain();
      wait_cycles(LRU_SPACING);
    end

    // B's hit against E's install
    a = cycle + 10;
    send(keys[1], 64, a);
    schedule_install(signatures[4], verdict_of(signatures[4]), a + offset - 1);
    wait_lookups_sent();
    while (install_queue.size() > 0 || install_presented)
      @(posedge clk);
    handle_b = first_lookup_after(keys[1], a - 2);
    if (install_accept_cycle[signatures[4]] - lookup_accept_cycle[handle_b] != offset)
      fail($sformatf("slice %0d set %0d: E installed %0d cycles after B's lookup, not %0d", s, set,
                     install_accept_cycle[signatures[4]] - lookup_accept_cycle[handle_b], offset));

    // C, then F, then every flow
    wait_cycles(LRU_SPACING);
    hold_flows[signatures[2]] = 1;
    send_and_wait(keys[2], handle_c);
    wait_cycles(LRU_SPACING);
    schedule_install(signatures[5], verdict_of(signatures[5]), cycle + 1);
    while (install_queue.size() > 0 || install_presented)
      @(posedge clk);
    wait_cycles(LRU_SPACING);
    probe_from = cycle;
    for (int f = 0; f < 6; f++)
      send(keys[f], 64);
    wait_lookups_sent();
    wait_cycles(60);
    if (held_installs.exists(signatures[2]))
      release_flow(signatures[2], cycle + 1);
    hold_flows.delete(signatures[2]);
    drain();

    if (!went_forward(handle_b))
      fail($sformatf("slice %0d set %0d: B's lookup against the install did not hit", s, set));
    for (int f = 0; f < 6; f++) begin
      probe_missed[f] = went_to_inspection(first_lookup_after(keys[f], probe_from));
      if (probe_missed[f])
        seen = {seen, $sformatf(" %c", 8'(65 + f))};
    end
    if (went_to_inspection(handle_c))
      seen = {seen, " after C missed"};
    if (!went_to_inspection(handle_c) && probe_missed[0] && !probe_missed[1] && !probe_missed[2] && !probe_missed[3] &&
        probe_missed[4] && !probe_missed[5])
      order = 1;
    else if (went_to_inspection(handle_c) && probe_missed[0] && !probe_missed[1] && !probe_missed[2] &&
             !probe_missed[3] && !probe_missed[4] && !probe_missed[5])
      order = 2;
    else begin
      order = 0;
      if (probe_missed[1])
        seen = {seen, " (F evicted B)"};
      fail($sformatf("slice %0d set %0d, E's install %0d cycles from B's hit: flows missing at the end:%s, which no order of B's hit and E's way choice gives",
                     s, set, offset, seen));
    end
  endtask

  task automatic test_lru_race();
    bit used[SLICES][SETS];
    int order;
    engine_latency_min = LRU_SPACING;
    engine_latency_max = LRU_SPACING;
    for (int round = 0; round < 17; round++) begin
      int s = round % SLICES;
      int offset = (round < SLICES) ? 4 : round - SLICES - 4;
      int set;
      string outcome = "no order fits";
      do
        set = $urandom_range(SETS - 1);
      while (used[s][set]);
      used[s][set] = 1;
      lru_race(s, set, offset, order);
      if (order == 1)
        outcome = "E chose first, F evicted E";
      else if (order == 2)
        outcome = "B's use came first, E evicted C and F evicted A";
      $display("lru race: slice %0d set %0d, E's install %0d cycles from B's hit: %s", s, set, offset, outcome);
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "install_race": test_install_race();
      "single_flow": test_single_flow();
      "overflow": test_overflow();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "ahb": test_ahb();
      "mbist": test_mbist();
      "cache": test_cache();
      "release_turns": test_release_turns();
      "lru_race": test_lru_race();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The specification's check values keep the model's CRC honest.
  function automatic void check_signature_model();
    logic [319:0] key;
    key = '0;
    if (signature_of(key) !== 64'h4412_0565_7243_C868)
      fail($sformatf("model signature of the zero key is %016h", signature_of(key)));
    key = '1;
    if (signature_of(key) !== 64'h2322_07B7_31CD_F4CE)
      fail($sformatf("model signature of the all-ones key is %016h", signature_of(key)));
    key = {16'd5, 128'h2001_0DB8_0000_0000_0000_0000_0000_0001, 128'h2001_0DB8_0000_0000_0000_0000_0000_0002,
           16'd1234, 16'd80, 8'd6, 8'd0};
    if (signature_of(key) !== 64'hF024_39BF_A2E4_6042)
      fail($sformatf("model signature of the example key is %016h", signature_of(key)));
  endfunction

  // SCAN INPUTS IN FUNCTIONAL MODE
  // scan_en stays low in every run, so each scan input reaches only scan
  // multiplexers that select their functional input. The scan inputs take new
  // random values every cycle, which must change nothing that the checks see;
  // the top's functional constraints leave their setup paths out on this
  // ground (flow/constraints/fvc_top_func.sdc).
  always @(negedge clk) begin
    if (scan_en !== 1'b0)
      fail("scan_en left low in a functional run");
    scan_in <= 21'($urandom());
  end

  // MAIN
  longint watchdog_cycles = 400000;
  string  and_name = "";

  function automatic longint watchdog_for(input string name);
    case (name)
      "workload": return 120000;
      "resets": return 200000;
      "release_turns": return 300000;
      default: return 150000;
    endcase
  endfunction

  initial begin
    next_handle = $urandom() & 32'h00FF_FFFF;
    check_signature_model();
    prepare_steering();
    scan_en = 0;
    void'($value$plusargs("and=%s", and_name));
    watchdog_cycles = watchdog_for(test_name) + (and_name != "" ? watchdog_for(and_name) : 0);
    reset_both();
    wait_ready();
    run_test(test_name);
    drain();

    // A second test after both resets again, so that two short tests share one run.
    if (and_name != "") begin
      reset_both();
      wait_ready();
      run_test(and_name);
      drain();
    end
    if (!ready_confirmed)
      wait_ready();
    check_counters_exact(0, TRAFFIC_CLASSES);
    if (model.errors > 0 || errors > 0)
      $display("BENCH FAIL %s%s: %0d bench and %0d model check failures", test_name,
               and_name != "" ? {" and ", and_name} : "", errors, model.errors);
    else begin
      $display("test %s: %0d lookups, %0d forwarded, %0d inspected, %0d installs, %0d cycles, longest lookup stall %0d",
               test_name, lookups_accepted, forwarded, inspected_out, installs_done, cycle, longest_lookup_stall);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    wait (cycle > 0);
    wait (cycle >= watchdog_cycles);
    $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
    model.report_live(8);
    $finish;
  end

endmodule
