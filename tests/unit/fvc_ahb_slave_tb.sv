// Unit testbench of the AHB-Lite slave with a random master, a model core side and resets in every cycle of a transfer.
`timescale 1ps / 1ps

module fvc_ahb_slave_tb;

  localparam int HCLK_PS = 2500;
  localparam int MAX_IDS = 1 << 20;

  logic        hclk;
  logic        hresetn;
  logic        master_resetn;  // the master's own reset, released a cycle early in some runs
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        clk;
  logic        core_rst_n;
  logic        creg_valid;
  logic        creg_write;
  logic [11:2] creg_addr;
  logic [31:0] creg_wdata;
  logic        creg_done;
  logic        creg_error;
  logic [31:0] creg_rdata;

  int   errors;
  int   seed;
  int   ahb_reset_cycles;   // minimum hresetn length, in hclk cycles
  int   core_reset_cycles;  // minimum rst_n length, in clk cycles
  logic checking;  // off until the first resets have acted

  fvc_ahb_slave dut (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .creg_valid (creg_valid),
    .creg_write (creg_write),
    .creg_addr  (creg_addr),
    .creg_wdata (creg_wdata),
    .creg_done  (creg_done),
    .creg_error (creg_error),
    .creg_rdata (creg_rdata)
  );

  // CLOCKS

  // At 833 ps, three clk periods fall 1 ps short of one hclk period, so the phase between the clocks
  // sweeps a full clk period every 833 hclk cycles. Other periods (+clk_ps) stress the handshake margins.
  initial begin
    int phase;
    int period;
    if (!$value$plusargs("seed=%d", phase)) begin
      phase = 1;
    end
    if (!$value$plusargs("clk_ps=%d", period)) begin
      period = 833;
    end
    clk = 1'b0;
    #((phase * 7919) % period);
    forever begin
      #(period / 2) clk = 1'b1;
      #(period - period / 2) clk = 1'b0;
    end
  end

  initial begin
    int phase;
    if (!$value$plusargs("seed=%d", phase)) begin
      phase = 1;
    end
    hclk = 1'b0;
    #((phase * 104729) % HCLK_PS);
    forever begin
      #(HCLK_PS / 2) hclk = 1'b1;
      #(HCLK_PS / 2) hclk = 1'b0;
    end
  end

  // TRANSFER RECORDS

  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          id;
  } xfer_t;

  localparam xfer_t IDLE_XFER = '{sel: 1'b0, trans: 2'b00, write: 1'b0, size: 3'd2, addr: '0, wdata: '0, id: -1};

  logic        issued [MAX_IDS];
  logic        answered [MAX_IDS];
  logic        core_done [MAX_IDS];
  logic        core_error [MAX_IDS];
  time         issue_time [MAX_IDS];
  logic [31:0] core_rdata [MAX_IDS];
  int          next_id;

  // access last taken by the slave, which is the only one it may issue
  int          last_id;
  xfer_t       last_xfer;
  time         last_accept_time;

  // MASTER

  xfer_t queue [$];
  xfer_t ap;
  xfer_t dp;
  logic  dp_valid;
  int    dp_cycles;
  time   dp_accept_time;
  logic  other_ready;
  int    cancel_percent;
  int    completed;
  int    okay_count;
  int    error_count;
  int    wait_sum [2];
  int    wait_min [2];
  int    wait_max [2];
  int    wait_count [2];
  event  accepted;
  logic  prev_first_error;
  logic  prev_in_reset;

  assign hready = dp_valid && !dp.sel ? other_ready : hreadyout;

  always @(posedge hclk) begin
    other_ready <= $urandom_range(2) != 0;
  end

  function automatic xfer_t pop_or_idle();
    xfer_t x;
    if (queue.size() > 0) begin
      x = queue.pop_front();
    end else begin
      x = IDLE_XFER;
    end
    return x;
  endfunction

  always @(posedge hclk) begin
    if (checking && hresetn && dp_valid && !(dp.sel && dp.trans[1]) && !(hreadyout && (!hresp || prev_first_error))) begin
      $error("wait or ERROR on an IDLE, BUSY or unselected transfer");
      errors++;
    end
    if (!master_resetn) begin
      ap = IDLE_XFER;
      dp = IDLE_XFER;
      dp_valid = 1'b0;
      dp_cycles = 0;
    end else if (hready) begin
      if (dp_valid) begin
        complete_transfer(dp, hresp, hrdata, dp_cycles, dp_accept_time);
      end
      dp = ap;
      dp_valid = 1'b1;
      dp_cycles = 0;
      dp_accept_time = $time;
      if (ap.sel && ap.trans[1]) begin
        last_id = ap.id;
        last_xfer = ap;
        last_accept_time = $time;
        ->accepted;
      end
      ap = pop_or_idle();
    end else begin
      dp_cycles++;
      if (dp_cycles > 4000) begin
        $error("data phase of transfer %0d never ends", dp.id);
        errors++;
        dp_cycles = 0;
      end
      if (dp.sel && hresp && $urandom_range(99) < cancel_percent) begin
        ap = IDLE_XFER;
      end
    end
    hsel <= ap.sel;
    htrans <= ap.trans;
    hwrite <= ap.write;
    hsize <= ap.size;
    haddr <= ap.addr;
    hwdata <= dp.wdata;
  end

  // CORE RESET HISTORY

  time core_fall_time;    // start of the current or last core reset
  time core_rise_time;    // end of the last core reset

  always @(negedge core_rst_n) begin
    core_fall_time = $time;
  end

  always @(posedge core_rst_n) begin
    core_rise_time = $time;
  end

  // RESPONSE CHECK

  task automatic complete_transfer(xfer_t x, logic resp, logic [31:0] rdata, int cycles, time accept_time);
    logic bad;
    logic reset_near;
    logic reset_through;
    int   kind;
    if (!(x.sel && x.trans[1])) begin
      return;
    end
    bad = x.size != 3'd2 || x.addr[1:0] != 2'b00;
    reset_near = !core_rst_n || core_rise_time >= accept_time - 4 * HCLK_PS;
    reset_through = !core_rst_n && core_fall_time <= accept_time - 4 * HCLK_PS;
    completed++;
    answered[x.id] = 1'b1;

    if (bad) begin
      if (!resp || issued[x.id]) begin
        $error("transfer %0d of size %0d at %h: response %0b, issued %0b", x.id, x.size, x.addr, resp,
               issued[x.id]);
        errors++;
      end
    end else if (!resp) begin
      okay_count++;
      if (!core_done[x.id] || core_error[x.id]) begin
        $error("transfer %0d at %h got OKAY without a good core result", x.id, x.addr);
        errors++;
      end else if (!x.write && rdata != core_rdata[x.id]) begin
        $error("transfer %0d at %h read %h, core returned %h", x.id, x.addr, rdata, core_rdata[x.id]);
        errors++;
      end
    end else begin
      error_count++;
      if (!(core_done[x.id] && core_error[x.id]) && !reset_near) begin
        $error("transfer %0d at %h got ERROR with the core running (done %0b error %0b)", x.id, x.addr,
               core_done[x.id], core_error[x.id]);
        errors++;
      end
      if (reset_through && issued[x.id]) begin
        $error("transfer %0d at %h issued at %0t while the core was in reset since %0t, accepted at %0t", x.id,
               x.addr, issue_time[x.id], core_fall_time, accept_time);
        errors++;
      end
    end

    if (!bad && !reset_near && !resp) begin
      kind = x.write ? 1 : 0;
      wait_sum[kind] += cycles;
      wait_count[kind]++;
      wait_min[kind] = cycles < wait_min[kind] ? cycles : wait_min[kind];
      wait_max[kind] = cycles > wait_max[kind] ? cycles : wait_max[kind];
    end
  endtask

  // PROTOCOL MONITOR

  always @(posedge hclk) begin
    prev_first_error <= hresetn && hresp && !hreadyout;
    prev_in_reset <= !hresetn;
    if (checking && prev_in_reset && (!hreadyout || hresp)) begin
      $error("hreadyout %0b hresp %0b in reset", hreadyout, hresp);
      errors++;
    end
    if (checking && hresetn && !prev_in_reset) begin
      if (prev_first_error && !(hresp && hreadyout)) begin
        $error("second ERROR cycle missing");
        errors++;
      end
      if (hresp && hreadyout && !prev_first_error) begin
        $error("ERROR response without its first cycle");
        errors++;
      end
    end
  end

  // CORE SIDE MODEL

  int   latency_mode;        // clk cycles from creg_valid to creg_done, random below 0
  logic core_pending;
  int   core_id;
  xfer_t core_xfer;
  logic [31:0] core_value;
  int   core_delay;
  int   issued_count;

  always @(posedge clk) begin
    creg_done <= 1'b0;
    if (!core_rst_n || !checking) begin
      core_pending = 1'b0;
    end else begin
      if (creg_valid) begin
        if (core_pending) begin
          $error("creg_valid while access %0d is still open", core_id);
          errors++;
        end
        if (last_id < 0 || issued[last_id] || answered[last_id]) begin
          $error("creg_valid for transfer %0d that is issued %0b or answered %0b", last_id,
                 last_id < 0 ? 1'b0 : issued[last_id], last_id < 0 ? 1'b0 : answered[last_id]);
          errors++;
        end else if (creg_write != last_xfer.write || {creg_addr, 2'b00} != last_xfer.addr
                     || (creg_write && creg_wdata != last_xfer.wdata)) begin
          $error("creg access %0b %h %h, transfer %0d was %0b %h %h", creg_write, {creg_addr, 2'b00},
                 creg_wdata, last_id, last_xfer.write, last_xfer.addr, last_xfer.wdata);
          errors++;
        end
        if (last_id >= 0) begin
          issued[last_id] = 1'b1;
          issue_time[last_id] = $time;
        end
        issued_count++;
        core_pending = 1'b1;
        core_id = last_id;
        core_xfer = last_xfer;
        if (latency_mode >= 2) begin
          core_delay = latency_mode - 2;
        end else if ($urandom_range(9) == 0) begin
          core_delay = $urandom_range(400);
        end else begin
          core_delay = $urandom_range(8);
        end
      end else if (core_pending) begin
        if (core_delay > 0) begin
          core_delay--;
        end else begin
          core_pending = 1'b0;
          core_value = $urandom();
          creg_done <= 1'b1;
          creg_error <= core_xfer.addr[11:8] == 4'hF;
          creg_rdata <= core_value;
          if (core_id >= 0) begin
            core_done[core_id] = 1'b1;
            core_error[core_id] = core_xfer.addr[11:8] == 4'hF;
            core_rdata[core_id] = core_value;
          end
        end
      end
    end
  end

  // STIMULUS

  function automatic xfer_t make_transfer(bit random_kind, logic write);
    xfer_t x;
    x.sel = 1'b1;
    x.trans = 2'b10;
    x.write = write;
    x.size = 3'd2;
    x.addr = {10'($urandom()), 2'b00};
    x.wdata = $urandom();
    if (random_kind) begin
      x.write = 1'($urandom());
      case ($urandom_range(19))
        0: x.size = 3'($urandom_range(7));
        1: x.addr[1:0] = 2'($urandom_range(3, 1));
        2: x.trans = 2'b00;
        3: x.trans = 2'b01;
        4: x.sel = 1'b0;
        5: x.trans = 2'b11;
        default: ;
      endcase
    end
    x.id = next_id;
    next_id++;
    return x;
  endfunction

  task automatic push(xfer_t x);
    queue.push_back(x);
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((queue.size() > 0 || dp_valid && dp.sel && dp.trans[1] || ap.sel && ap.trans[1]) && waited < limit) begin
      @(posedge hclk);
      waited++;
    end
    repeat (2) @(posedge hclk);
    if (waited >= limit) begin
      $error("transfers did not drain");
      errors++;
    end
  endtask

  // With early set, the master leaves reset a cycle before the slave, so that the slave samples an address
  // phase at the first edge at which hresetn is high.
  task automatic ahb_reset(int cycles, bit early = 1'b0);
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    master_resetn = 1'b0;
    queue.delete();
    repeat (cycles - 1) @(posedge hclk);
    #100;
    master_resetn = early;
    @(posedge hclk);
    #100;
    hresetn = 1'b1;
    master_resetn = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #50;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #50;
    core_rst_n = 1'b1;
  endtask

  task automatic both_resets(int skew_ps);
    fork
      begin
        if (skew_ps > 0) begin
          #(skew_ps);
        end
        ahb_reset(ahb_reset_cycles);
      end
      begin
        if (skew_ps < 0) begin
          #(-skew_ps);
        end
        core_reset(core_reset_cycles);
      end
    join
  endtask

  task automatic report_waits(string label);
    $display("%s: read %0d..%0d wait states (mean %0.1f over %0d), write %0d..%0d (mean %0.1f over %0d)", label,
             wait_min[0], wait_max[0], real'(wait_sum[0]) / (wait_count[0] > 0 ? wait_count[0] : 1), wait_count[0],
             wait_min[1], wait_max[1], real'(wait_sum[1]) / (wait_count[1] > 0 ? wait_count[1] : 1), wait_count[1]);
  endtask

  task automatic clear_waits();
    for (int k = 0; k < 2; k++) begin
      wait_sum[k] = 0;
      wait_count[k] = 0;
      wait_min[k] = 1 << 30;
      wait_max[k] = 0;
    end
  endtask

  // Single accesses with a fixed core latency, spaced so that each starts from an idle handshake.
  task automatic measure(int latency, string label);
    latency_mode = latency;
    clear_waits();
    for (int n = 0; n < 40; n++) begin
      push(make_transfer(1'b0, 1'(n % 2)));
      drain(2000);
      repeat ($urandom_range(8, 4)) @(posedge hclk);
    end
    report_waits(label);
  endtask

  task automatic random_traffic(int count, int reset_percent);
    for (int n = 0; n < count; n++) begin
      push(make_transfer(1'b1, 1'b0));
      if ($urandom_range(3) == 0) begin
        push(make_transfer(1'b1, 1'b0));
      end
      while (queue.size() > 1) begin
        @(posedge hclk);
      end
      repeat ($urandom_range(2) == 0 ? $urandom_range(6) : 0) @(posedge hclk);
      if ($urandom_range(99) < reset_percent) begin
        repeat ($urandom_range(12)) @(posedge clk);
        case ($urandom_range(2))
          0: ahb_reset(ahb_reset_cycles + ($urandom_range(3) == 0 ? $urandom_range(6) : 0));
          1: core_reset(core_reset_cycles + ($urandom_range(3) == 0 ? $urandom_range(20) : 0));
          default: both_resets($urandom_range(8000) - 4000);
        endcase
      end
    end
    drain(5000);
  endtask

  // One access, a reset of the given kind a set number of clk cycles after it is queued, an access in the
  // first cycle after the reset, and three more that must all get OKAY.
  task automatic reset_in_transfer(int kind, int offset, logic write);
    int good_before;
    push(make_transfer(1'b0, write));
    repeat (offset) @(posedge clk);
    case (kind)
      0, 3: begin
        fork
          ahb_reset(ahb_reset_cycles, kind == 3);
          begin
            repeat (ahb_reset_cycles - 1) @(posedge hclk);
            push(make_transfer(1'b0, !write));
          end
        join
      end
      1: begin
        fork
          core_reset(core_reset_cycles);
          begin
            repeat (core_reset_cycles - 1) @(posedge clk);
            @(posedge hclk);
            push(make_transfer(1'b0, !write));
          end
        join
      end
      default: begin
        fork
          both_resets(0);
          begin
            repeat (ahb_reset_cycles - 1) @(posedge hclk);
            push(make_transfer(1'b0, !write));
          end
        join
      end
    endcase
    drain(3000);
    repeat (6) @(posedge hclk);
    good_before = okay_count;
    for (int n = 0; n < 6; n++) begin
      xfer_t x;
      x = make_transfer(1'b0, 1'(n % 2));
      x.addr[11] = 1'b0;
      push(x);
    end
    drain(5000);
    if (okay_count - good_before != 6) begin
      $error("reset kind %0d at offset %0d: %0d of 6 accesses after it got OKAY", kind, offset,
             okay_count - good_before);
      errors++;
    end
  endtask

  initial begin
    int traffic;
    int period;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("clk_ps=%d", period)) begin
      period = 833;
    end
    if (!$value$plusargs("traffic=%d", traffic)) begin
      traffic = 3000;
    end
    void'($urandom(seed));

    // Minimum reset lengths
    // Each reset must also clear the handshake, whose steps take both hclk and clk cycles. At 1.2 GHz
    // the rules give the stated 4 hclk and 16 clk cycles. The rst_n rule keeps 10 ps of slack because
    // 833 ps stands for 833.3 ps.
    ahb_reset_cycles = 2 + (4 * period + HCLK_PS - 1) / HCLK_PS;
    if (ahb_reset_cycles < 4) begin
      ahb_reset_cycles = 4;
    end
    core_reset_cycles = 4 + (4 * HCLK_PS - 10 + period - 1) / period;
    if (core_reset_cycles < 16) begin
      core_reset_cycles = 16;
    end
    void'($value$plusargs("hresetn_cycles=%d", ahb_reset_cycles));
    void'($value$plusargs("rst_n_cycles=%d", core_reset_cycles));
    $display("resets: hresetn %0d hclk cycles, rst_n %0d clk cycles", ahb_reset_cycles, core_reset_cycles);

    errors = 0;
    next_id = 0;
    last_id = -1;
    core_id = -1;
    completed = 0;
    okay_count = 0;
    error_count = 0;
    issued_count = 0;
    cancel_percent = 50;
    latency_mode = -1;
    checking = 1'b0;
    ap = IDLE_XFER;
    dp = IDLE_XFER;
    dp_valid = 1'b0;
    core_pending = 1'b0;
    prev_in_reset = 1'b0;
    prev_first_error = 1'b0;
    creg_done = 1'b0;
    creg_error = 1'b0;
    creg_rdata = '0;
    clear_waits();
    for (int i = 0; i < MAX_IDS; i++) begin
      issued[i] = 1'b0;
      answered[i] = 1'b0;
      core_done[i] = 1'b0;
      core_error[i] = 1'b0;
    end

    // both resets at their minimum length from whatever state the flops powered up in
    hresetn = 1'b1;
    master_resetn = 1'b1;
    core_rst_n = 1'b1;
    #($urandom_range(3000));
    fork
      both_resets($urandom_range(6000) - 3000);
      begin
        fork
          @(negedge hresetn);
          @(negedge core_rst_n);
        join
        @(posedge hclk);
        checking = 1'b1;
      end
    join
    repeat (4) @(posedge hclk);

    measure(2, "creg_done 2 clk cycles after creg_valid");
    measure(9, "creg_done 9 clk cycles after creg_valid");
    measure(40, "creg_done 40 clk cycles after creg_valid");

    latency_mode = -1;
    random_traffic(traffic, 0);
    $display("random traffic: %0d transfers, %0d OKAY, %0d ERROR, %0d issued", completed, okay_count, error_count,
             issued_count);

    for (int latency = 2; latency <= 30; latency += 28) begin
      latency_mode = latency;
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = 0; offset < 90; offset++) begin
          reset_in_transfer(kind, offset, 1'b0);
          reset_in_transfer(kind, offset, 1'b1);
        end
      end
    end
    $display("reset sweep done: %0d transfers, %0d OKAY, %0d ERROR, %0d issued", completed, okay_count,
             error_count, issued_count);

    latency_mode = -1;
    random_traffic(traffic, 5);
    $display("traffic with resets: %0d transfers, %0d OKAY, %0d ERROR, %0d issued", completed, okay_count,
             error_count, issued_count);

    repeat (10) @(posedge hclk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
