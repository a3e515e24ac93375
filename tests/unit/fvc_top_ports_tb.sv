// Unit bench of the forward and inspection ports: FIFOs, credits, round robin, context read.
`timescale 1ns/1ps
module fvc_top_ports_tb;

  localparam int CREDITS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // SLICE MODELS
  // Each slice sends from a flop while it holds a credit. A returned credit passes the slice's
  // input flop and its counter before it can be spent, as in the slice.
  logic [3:0]       fwd_slice_valid = '0;
  logic [3:0][23:0] fwd_slice_handle;
  logic [3:0][31:0] fwd_slice_verdict;
  logic [3:0]       fwd_credit;
  logic [3:0]       miss_slice_valid = '0;
  logic [3:0][63:2] miss_slice_signature;
  logic [3:0][23:0] miss_slice_handle;
  logic [3:0][6:0]  miss_slice_class;
  logic [3:0]       miss_credit;
  int               fwd_rate [4];
  int               miss_rate [4];
  int               fwd_credits [4];
  int               miss_credits [4];
  logic [3:0]       fwd_credit_q = '0;
  logic [3:0]       miss_credit_q = '0;
  logic [3:0]       fwd_credit_qq = '0;
  logic [3:0]       miss_credit_qq = '0;
  logic [19:0]      fwd_sequence [4];
  logic [19:0]      miss_sequence [4];

  always @(posedge clk) begin
    fwd_credit_q <= fwd_credit;
    miss_credit_q <= miss_credit;
    fwd_credit_qq <= fwd_credit_q;
    miss_credit_qq <= miss_credit_q;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        fwd_credits[s] = CREDITS;
        miss_credits[s] = CREDITS;
        fwd_sequence[s] = '0;
        miss_sequence[s] = '0;
      end
      fwd_slice_valid <= '0;
      miss_slice_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        fwd_credits[s] += int'(fwd_credit_qq[s]);
        miss_credits[s] += int'(miss_credit_qq[s]);
        if (fwd_credits[s] > CREDITS || miss_credits[s] > CREDITS) begin
          $error("slice %0d got more credits than it gave", s);
          errors++;
        end
        fwd_slice_valid[s] <= 1'b0;
        if (fwd_credits[s] > 0 && $urandom_range(99) < fwd_rate[s]) begin
          fwd_credits[s]--;
          fwd_slice_valid[s] <= 1'b1;
          fwd_slice_handle[s] <= {2'(s), 2'b00, fwd_sequence[s]};
          fwd_slice_verdict[s] <= $urandom();
          fwd_sequence[s]++;
        end
        miss_slice_valid[s] <= 1'b0;
        if (miss_credits[s] > 0 && $urandom_range(99) < miss_rate[s]) begin
          miss_credits[s]--;
          miss_slice_valid[s] <= 1'b1;
          miss_slice_handle[s] <= {2'(s), 2'b00, miss_sequence[s]};
          miss_slice_signature[s] <= {$urandom(), 30'($urandom())};
          miss_slice_class[s] <= 7'($urandom_range(7));
          miss_sequence[s]++;
        end
      end
    end
  end

  // DUT
  logic        fwd_valid;
  logic        fwd_ready = 1'b0;
  logic [23:0] fwd_handle;
  logic [31:0] fwd_verdict;
  logic        insp_valid;
  logic        insp_ready = 1'b0;
  logic [23:0] insp_handle;
  logic [63:0] insp_signature;
  logic [63:0] insp_context;
  logic        context_read;
  logic [6:0]  context_class;
  logic        context_busy;
  logic        context_written;
  logic [63:0] context_data;
  logic        clear_valid = 1'b0;
  logic [6:0]  clear_index = '0;
  logic        ctx_access = 1'b0;
  logic        ctx_write = 1'b0;
  logic [6:0]  ctx_index = '0;
  logic [63:0] ctx_wdata = '0;
  logic        ctx_done;
  logic [63:0] ctx_rdata;
  logic        bist_fail;

  fvc_fwd_arbiter #(
    .CREDITS (CREDITS)
  ) u_fwd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .slice_valid   (fwd_slice_valid),
    .slice_handle  (fwd_slice_handle),
    .slice_verdict (fwd_slice_verdict),
    .slice_credit  (fwd_credit),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (fwd_ready),
    .fwd_handle    (fwd_handle),
    .fwd_verdict   (fwd_verdict)
  );

  fvc_insp_arbiter #(
    .CREDITS (CREDITS)
  ) u_insp (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .slice_valid     (miss_slice_valid),
    .slice_signature (miss_slice_signature),
    .slice_handle    (miss_slice_handle),
    .slice_class     (miss_slice_class),
    .slice_credit    (miss_credit),
    .context_read    (context_read),
    .context_class   (context_class),
    .context_busy    (context_busy),
    .context_written (context_written),
    .context_data    (context_data),
    .insp_valid      (insp_valid),
    .insp_ready      (insp_ready),
    .insp_handle     (insp_handle),
    .insp_signature  (insp_signature),
    .insp_context    (insp_context)
  );

  fvc_context u_context (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (rst_n),
    .scan_en      (1'b0),
    .clear_valid  (clear_valid),
    .clear_index  (clear_index),
    .ctx_access   (ctx_access),
    .ctx_write    (ctx_write),
    .ctx_index    (ctx_index),
    .ctx_wdata    (ctx_wdata),
    .ctx_done     (ctx_done),
    .ctx_rdata    (ctx_rdata),
    .read_request (context_read),
    .read_class   (context_class),
    .port_busy    (context_busy),
    .port_written (context_written),
    .read_data    (context_data),
    .bist_mode    (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (8'd0),
    .bist_data    (1'b0),
    .bist_fail    (bist_fail)
  );

  // CHECKS
  int          errors = 0;
  int          cycle = 0;
  logic [23:0] fwd_handle_sent [4][$];
  logic [31:0] fwd_verdict_sent [4][$];
  int          fwd_sent_cycle [4][$];
  logic [23:0] miss_handle_sent [4][$];
  logic [63:0] miss_signature_sent [4][$];
  logic [6:0]  miss_class_sent [4][$];
  logic [63:0] context_model [128];
  logic [63:0] context_before [128];
  int          context_written_cycle [128];
  int          insp_start = 0;
  logic        insp_shown = 1'b0;
  int          fwd_count [4];
  int          miss_count = 0;
  int          fwd_total = 0;
  int          fwd_credit_total [4];
  int          fwd_sent_total [4];
  int          latency_one = 0;
  logic        fwd_hold_valid = 1'b0;
  logic [55:0] fwd_hold_data;
  logic        insp_hold_valid = 1'b0;
  logic [151:0] insp_hold_data;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (fwd_slice_valid[s]) begin
          fwd_handle_sent[s].push_back(fwd_slice_handle[s]);
          fwd_verdict_sent[s].push_back(fwd_slice_verdict[s]);
          fwd_sent_cycle[s].push_back(cycle);
          fwd_sent_total[s]++;
        end
        if (miss_slice_valid[s]) begin
          miss_handle_sent[s].push_back(miss_slice_handle[s]);
          miss_signature_sent[s].push_back({miss_slice_signature[s], 2'(s)});
          miss_class_sent[s].push_back(miss_slice_class[s]);
        end
        fwd_credit_total[s] += int'(fwd_credit[s]);
      end

      // Valid and data hold until taken
      if (fwd_hold_valid && !(fwd_valid && {fwd_handle, fwd_verdict} == fwd_hold_data)) begin
        $error("forward output changed before it was taken");
        errors++;
      end
      if (insp_hold_valid && !(insp_valid && {insp_handle, insp_signature, insp_context} == insp_hold_data)) begin
        $error("inspection output changed before it was taken");
        errors++;
      end
      fwd_hold_valid = fwd_valid && !fwd_ready;
      fwd_hold_data = {fwd_handle, fwd_verdict};
      insp_hold_valid = insp_valid && !insp_ready;
      insp_hold_data = {insp_handle, insp_signature, insp_context};

      if (fwd_valid && fwd_ready) begin
        int s;
        s = int'(fwd_handle[23:22]);
        if (fwd_handle_sent[s].size() == 0 || fwd_handle != fwd_handle_sent[s][0] || fwd_verdict != fwd_verdict_sent[s][0]) begin
          $error("forward result %h out of order or unknown", fwd_handle);
          errors++;
        end else begin
          if (cycle - fwd_sent_cycle[s][0] == 1) begin
            latency_one++;
          end
          void'(fwd_handle_sent[s].pop_front());
          void'(fwd_verdict_sent[s].pop_front());
          void'(fwd_sent_cycle[s].pop_front());
        end
        fwd_count[s]++;
        fwd_total++;
      end
      if (insp_valid && !insp_shown) begin
        insp_start = cycle;
      end
      insp_shown = insp_valid && !insp_ready;
      if (insp_valid && insp_ready) begin
        int s;
        s = int'(insp_handle[23:22]);
        if (miss_handle_sent[s].size() == 0 || insp_handle != miss_handle_sent[s][0] || insp_signature != miss_signature_sent[s][0]) begin
          $error("inspection request %h out of order or unknown", insp_handle);
          errors++;
        end else begin
          // A request that became valid after the write ended must carry the new word.
          if (insp_context != context_model[miss_class_sent[s][0]] &&
              !(insp_start <= context_written_cycle[miss_class_sent[s][0]] && insp_context == context_before[miss_class_sent[s][0]])) begin
            $error("context %h for class %0d, expected %h", insp_context, miss_class_sent[s][0], context_model[miss_class_sent[s][0]]);
            errors++;
          end
          void'(miss_handle_sent[s].pop_front());
          void'(miss_signature_sent[s].pop_front());
          void'(miss_class_sent[s].pop_front());
        end
        miss_count++;
      end
    end
  end

  // CONTROL
  task automatic context_access(input logic write, input logic [6:0] index, input logic [63:0] value);
    ctx_access = 1'b1;
    ctx_write = write;
    ctx_index = index;
    ctx_wdata = value;
    do begin
      @(posedge clk);
    end while (!ctx_done);
    if (write) begin
      context_before[index] = context_model[index];
      context_model[index] = value;
      context_written_cycle[index] = cycle;
    end
    if (!write && ctx_rdata != context_model[index]) begin
      $error("context read of %0d gave %h", index, ctx_rdata);
      errors++;
    end
    #0.1;
    ctx_access = 1'b0;
  endtask

  task automatic run(input int cycles, input int fwd_percent, input int insp_percent);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #0.1;
      fwd_ready = $urandom_range(99) < fwd_percent;
      insp_ready = $urandom_range(99) < insp_percent;
    end
  endtask

  task automatic set_rates(input int fwd0, input int fwd1, input int fwd2, input int fwd3, input int miss_all);
    fwd_rate = '{fwd0, fwd1, fwd2, fwd3};
    miss_rate = '{miss_all, miss_all, miss_all, miss_all};
  endtask

  initial begin
    int start_count;
    int mark [4];
    set_rates(0, 0, 0, 0, 0);
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    clear_valid = 1'b1;
    for (int i = 0; i < 128; i++) begin
      clear_index = 7'(i);
      context_model[i] = 64'd0;
      context_before[i] = 64'd0;
      context_written_cycle[i] = 0;
      @(posedge clk);
      #0.1;
    end
    clear_valid = 1'b0;
    for (int i = 0; i < 128; i++) begin
      context_access(1'b1, 7'(i), {$urandom(), $urandom()});
    end

    // Random traffic with random back-pressure and context reads and writes
    set_rates(30, 20, 40, 10, 25);
    fork
      run(6000, 70, 60);
      begin
        for (int n = 0; n < 300; n++) begin
          logic [6:0] index;
          index = 7'($urandom_range(7));
          context_access($urandom_range(1) == 0, index, {$urandom(), $urandom()});
          repeat ($urandom_range(12)) @(posedge clk);
          #0.1;
        end
      end
    join

    // Long stalls at the inspection port keep the spare register full while contexts change
    fork
      run(4000, 70, 15);
      begin
        for (int n = 0; n < 200; n++) begin
          logic [6:0] index;
          index = 7'($urandom_range(7));
          context_access($urandom_range(3) != 0, index, {$urandom(), $urandom()});
          repeat ($urandom_range(20)) @(posedge clk);
          #0.1;
        end
      end
    join

    // One slice at line rate must keep one result a cycle
    set_rates(0, 0, 0, 0, 0);
    run(40, 100, 100);
    set_rates(0, 100, 0, 0, 0);
    run(20, 100, 100);
    start_count = fwd_total;
    run(1000, 100, 100);
    if (fwd_total - start_count < 990) begin
      $error("single slice gave %0d results in 1000 cycles", fwd_total - start_count);
      errors++;
    end

    // One slice's misses are queued before they compete, so its 4 credits give 4 in 5 cycles
    set_rates(0, 0, 0, 0, 0);
    miss_rate = '{0, 0, 100, 0};
    run(20, 100, 100);
    start_count = miss_count;
    run(1000, 100, 100);
    if (miss_count - start_count < 795) begin
      $error("single slice gave %0d inspection requests in 1000 cycles", miss_count - start_count);
      errors++;
    end

    // All slices at line rate share the port evenly
    set_rates(100, 100, 100, 100, 100);
    run(50, 100, 100);
    for (int s = 0; s < 4; s++) begin
      mark[s] = fwd_count[s];
    end
    start_count = miss_count;
    run(1000, 100, 100);
    for (int s = 0; s < 4; s++) begin
      if (fwd_count[s] - mark[s] < 245 || fwd_count[s] - mark[s] > 255) begin
        $error("slice %0d got %0d of 1000 forward cycles", s, fwd_count[s] - mark[s]);
        errors++;
      end
    end
    if (miss_count - start_count < 990) begin
      $error("inspection port gave %0d requests in 1000 cycles", miss_count - start_count);
      errors++;
    end

    // Drain
    set_rates(0, 0, 0, 0, 0);
    run(60, 100, 100);
    for (int s = 0; s < 4; s++) begin
      if (fwd_handle_sent[s].size() != 0 || miss_handle_sent[s].size() != 0) begin
        $error("slice %0d results lost", s);
        errors++;
      end
      if (fwd_credit_total[s] != fwd_sent_total[s]) begin
        $error("slice %0d sent %0d and got %0d credits back", s, fwd_sent_total[s], fwd_credit_total[s]);
        errors++;
      end
    end
    if (latency_one == 0) begin
      $error("no result went straight through");
      errors++;
    end

    $display("ports: %0d forward results, %0d inspection requests, %0d straight through, %0d errors",
             fwd_total, miss_count, latency_one, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
