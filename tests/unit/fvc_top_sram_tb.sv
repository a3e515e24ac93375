// Unit bench of the top's SRAM wrappers: BIST compare, sticky flag, dropped upper half and scan blocking.
`timescale 1ns/1ps
module fvc_top_sram_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       bist_mode = 1'b0;
  logic       bist_ce = 1'b0;
  logic       bist_we = 1'b0;
  logic [7:0] bist_addr = '0;
  logic       bist_data = 1'b0;
  logic       counter_fail;
  logic       context_fail;
  logic [63:0] counter_rdata;
  logic [63:0] context_rdata;
  int         errors = 0;

  always #0.5 clk = ~clk;

  fvc_sram_counter u_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (1'b0),
    .write_addr   (7'd0),
    .write_data   (64'd0),
    .read_enable  (1'b0),
    .read_addr    (7'd0),
    .read_data    (counter_rdata),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (counter_fail)
  );

  fvc_sram_context u_context (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (1'b0),
    .write      (1'b0),
    .addr       (7'd0),
    .write_data (64'd0),
    .read_data  (context_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (context_fail)
  );

  task automatic access(input logic write, input int addr, input logic data);
    bist_ce = 1'b1;
    bist_we = write;
    bist_addr = 8'(addr);
    bist_data = data;
    @(posedge clk);
    #0.1;
    bist_ce = 1'b0;
    bist_we = 1'b0;
  endtask

  task automatic expect_fail(input logic counter, input logic context_flag, input string step);
    repeat (2) @(posedge clk);
    #0.1;
    if (counter_fail !== counter || context_fail !== context_flag) begin
      $error("%s: fail flags %b %b, expected %b %b", step, counter_fail, context_fail, counter, context_flag);
      errors++;
    end
  endtask

  task automatic start_bist();
    bist_mode = 1'b0;
    @(posedge clk);
    #0.1;
    bist_mode = 1'b1;
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // Clean pass: write zero everywhere, the upper half must not alias
    start_bist();
    for (int a = 0; a < 256; a++) begin
      access(1'b1, a, 1'b0);
    end
    access(1'b1, 128 + 9, 1'b1);
    for (int a = 0; a < 256; a++) begin
      access(1'b0, a, 1'b0);
    end
    expect_fail(1'b0, 1'b0, "clean pass");

    // A write blocked by scan_en leaves the word, so its read fails
    scan_en = 1'b1;
    access(1'b1, 7, 1'b1);
    scan_en = 1'b0;
    access(1'b0, 7, 1'b1);
    expect_fail(1'b1, 1'b1, "scan-blocked write");

    // The flags stay set, and clear when bist_mode rises again
    access(1'b0, 7, 1'b0);
    expect_fail(1'b1, 1'b1, "sticky");
    start_bist();
    expect_fail(1'b0, 1'b0, "cleared by bist_mode");

    // A single stuck bit in one macro
    u_counter.u_macro.mem[20][33] = 1'b1;
    access(1'b0, 20, 1'b0);
    expect_fail(1'b1, 1'b0, "stuck bit");

    // Both flags set, then a core reset alone must clear them
    u_context.u_macro.mem[40][2] = 1'b1;
    access(1'b0, 40, 1'b0);
    expect_fail(1'b1, 1'b1, "stuck bits in both");
    bist_mode = 1'b0;
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    expect_fail(1'b0, 1'b0, "cleared by a core reset");

    $display("sram wrappers: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
