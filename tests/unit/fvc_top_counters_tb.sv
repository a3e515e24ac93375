// Unit bench of the per-class counters: forwarding, carries, wrap and register access.
`timescale 1ns/1ps
module fvc_top_counters_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        packet_valid = 1'b0;
  logic [6:0]  packet_class = '0;
  logic [13:0] packet_length = '0;
  logic        clear_valid = 1'b0;
  logic [6:0]  clear_index = '0;
  logic        cnt_access = 1'b0;
  logic        cnt_write = 1'b0;
  logic        cnt_bytes = 1'b0;
  logic [6:0]  cnt_index = '0;
  logic [63:0] cnt_wdata = '0;
  logic        cnt_done;
  logic [63:0] cnt_rdata;
  logic        bubble_request;
  logic [1:0]  bist_fail;

  always #0.5 clk = ~clk;

  fvc_counters dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (rst_n),
    .scan_en        (1'b0),
    .packet_valid   (packet_valid),
    .packet_class   (packet_class),
    .packet_length  (packet_length),
    .clear_valid    (clear_valid),
    .clear_index    (clear_index),
    .cnt_access     (cnt_access),
    .cnt_write      (cnt_write),
    .cnt_bytes      (cnt_bytes),
    .cnt_index      (cnt_index),
    .cnt_wdata      (cnt_wdata),
    .cnt_done       (cnt_done),
    .cnt_rdata      (cnt_rdata),
    .bubble_request (bubble_request),
    .bist_mode      (1'b0),
    .bist_ce        (1'b0),
    .bist_we        (1'b0),
    .bist_addr      (8'd0),
    .bist_data      (1'b0),
    .bist_fail      (bist_fail)
  );

  // MODEL
  logic [63:0] packets [128];
  logic [63:0] bytes [128];
  logic [63:0] expected_read;
  logic        issued = 1'b0;
  int          errors = 0;
  int          reads = 0;
  int          writes = 0;
  int          bubbles = 0;
  int          wait_cycles = 0;
  int          longest_wait = 0;
  int          cycle = 0;
  int          bubble_cycle = -10;
  int          rate_percent = 90;
  int          packets_sent = 0;

  function automatic logic [63:0] interesting_value();
    case ($urandom_range(5))
      0: return {$urandom(), $urandom()};
      1: return {32'hFFFF_FFFF, 32'hFFFF_FF00 | 32'($urandom_range(255))};
      2: return {32'($urandom()), 32'hFFFF_C000 | 32'($urandom_range(16383))};
      3: return {32'h0, 32'hFFFF_FFF0 | 32'($urandom_range(15))};
      4: return 64'hFFFF_FFFF_FFFF_FFFF;
      default: return 64'd0;
    endcase
  endfunction

  // Operations reach the read stage in the order the model applies them here.
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (clear_valid) begin
        packets[clear_index] = 64'd0;
        bytes[clear_index] = 64'd0;
      end else if (packet_valid) begin
        packets[packet_class] = packets[packet_class] + 64'd1;
        bytes[packet_class] = bytes[packet_class] + 64'(packet_length);
        packets_sent++;
      end else if (cnt_access && !issued) begin
        issued = 1'b1;
        if (cnt_write) begin
          if (cnt_bytes) begin
            bytes[cnt_index] = cnt_wdata;
          end else begin
            packets[cnt_index] = cnt_wdata;
          end
        end else begin
          expected_read = cnt_bytes ? bytes[cnt_index] : packets[cnt_index];
        end
      end
      if (cnt_access && !issued) begin
        wait_cycles++;
      end
      if (cnt_done) begin
        if (!issued || !cnt_access) begin
          $error("done without an access");
          errors++;
        end
        if (!cnt_write && cnt_rdata !== expected_read) begin
          $error("read of %s[%0d] gave %h, expected %h", cnt_bytes ? "bytes" : "packets", cnt_index, cnt_rdata, expected_read);
          errors++;
        end
        if (wait_cycles > longest_wait) begin
          longest_wait = wait_cycles;
        end
        wait_cycles = 0;
      end
      if (bubble_request) begin
        if (wait_cycles != 257) begin
          $error("bubble requested after %0d waiting cycles", wait_cycles - 1);
          errors++;
        end
        bubbles++;
        bubble_cycle = cycle;
      end
    end
  end

  // AHB ACCESSES
  task automatic access(input logic write, input logic table_bytes, input logic [6:0] index, input logic [63:0] value);
    cnt_access = 1'b1;
    cnt_write = write;
    cnt_bytes = table_bytes;
    cnt_index = index;
    cnt_wdata = value;
    do begin
      @(posedge clk);
    end while (!cnt_done);
    #0.1;
    cnt_access = 1'b0;
    issued = 1'b0;
    if (write) begin
      writes++;
    end else begin
      reads++;
    end
  endtask

  // PACKETS
  // The ingress answers a bubble request with an empty T2 slot three cycles later.
  initial begin
    @(posedge clk);
    #0.1;
    forever begin
      @(posedge clk);
      #0.1;
      packet_valid = rst_n && !clear_valid && (cycle != bubble_cycle + 3) && ($urandom_range(99) < rate_percent);
      packet_class = ($urandom_range(9) < 7) ? 7'(5 + $urandom_range(1)) : 7'($urandom());
      packet_length = 14'($urandom_range(64, 16383));
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    clear_valid = 1'b1;
    for (int i = 0; i < 128; i++) begin
      clear_index = 7'(i);
      @(posedge clk);
      #0.1;
    end
    clear_valid = 1'b0;

    // Random accesses among busy traffic, mostly on the two hot classes
    for (int n = 0; n < 400; n++) begin
      logic [6:0] index;
      index = ($urandom_range(3) != 0) ? 7'(5 + $urandom_range(1)) : 7'($urandom());
      access($urandom_range(2) == 0, 1'($urandom()), index, interesting_value());
      repeat ($urandom_range(3)) @(posedge clk);
      #0.1;
    end
    if (bubbles != 0) begin
      $error("bubble requested with free slots: %0d", bubbles);
      errors++;
    end

    // Line rate: every access needs a bubble
    rate_percent = 100;
    for (int n = 0; n < 20; n++) begin
      access(1'($urandom()), 1'($urandom()), 7'(5 + $urandom_range(1)), interesting_value());
    end
    if (bubbles != 20 || longest_wait > 262) begin
      $error("bubbles %0d, longest wait %0d", bubbles, longest_wait);
      errors++;
    end

    // Final sweep of both tables
    rate_percent = 0;
    repeat (8) @(posedge clk);
    #0.1;
    for (int i = 0; i < 128; i++) begin
      access(1'b0, 1'b0, 7'(i), 64'd0);
      access(1'b0, 1'b1, 7'(i), 64'd0);
    end

    $display("counters: %0d packets, %0d reads, %0d writes, %0d bubbles, longest wait %0d cycles, %0d errors",
             packets_sent, reads, writes, bubbles, longest_wait, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
