// Bench of the whole top with its slices: readiness after reset, miss, install, hit latency and bus latency.
`timescale 1ns/1ps
module fvc_top_latency_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         lkp_valid = 1'b0;
  logic         lkp_ready;
  logic [319:0] lkp_key = '0;
  logic [23:0]  lkp_handle = '0;
  logic [13:0]  lkp_length = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         fwd_valid;
  logic         fwd_ready = 1'b1;
  logic [23:0]  fwd_handle;
  logic [31:0]  fwd_verdict;
  logic         insp_valid;
  logic [23:0]  insp_handle;
  logic [63:0]  insp_signature;
  logic [63:0]  insp_context;
  logic         inst_valid = 1'b0;
  logic         inst_ready;
  logic [63:0]  inst_signature = '0;
  logic [31:0]  inst_verdict = '0;
  logic [511:0] nbr_in_data = '0;
  logic [63:0]  nbr_in_side = '0;
  logic [511:0] nbr_out_data;
  logic [63:0]  nbr_out_side;
  logic [20:0]  scan_out;

  always #0.41665 clk = ~clk;
  always #1.25 hclk = ~hclk;

  fvc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready),
    .lkp_key        (lkp_key),
    .lkp_handle     (lkp_handle),
    .lkp_length     (lkp_length),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd2),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .fwd_valid      (fwd_valid),
    .fwd_ready      (fwd_ready),
    .fwd_handle     (fwd_handle),
    .fwd_verdict    (fwd_verdict),
    .insp_valid     (insp_valid),
    .insp_ready     (1'b1),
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

  function automatic logic [31:0] serial_crc(input logic [319:0] key, input logic [31:0] poly);
    logic [31:0] crc;
    crc = '1;
    for (int i = 319; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ key[i]) ? poly : 32'h0);
    end
    return crc;
  endfunction

  int cycle = 0;
  int errors = 0;
  int accept_cycle = 0;
  int insp_cycle = 0;
  int fwd_cycle = 0;
  int ready_cycle = -1;
  int bus_errors = 0;
  int accepted = 0;
  int forwarded = 0;
  logic [23:0] last_handle;
  logic [31:0] last_verdict;
  logic [575:0] bus_history [$];

  always @(posedge clk) begin
    cycle++;
    if (lkp_valid && lkp_ready) begin
      accept_cycle = cycle;
      accepted++;
    end
    if (fwd_valid && fwd_ready) begin
      forwarded++;
      last_handle = fwd_handle;
      last_verdict = fwd_verdict;
    end
    if (insp_valid) begin
      insp_cycle = cycle;
    end
    if (fwd_valid) begin
      fwd_cycle = cycle;
    end
    if (lkp_ready && ready_cycle < 0) begin
      ready_cycle = cycle;
    end
    bus_history.push_back({nbr_in_side, nbr_in_data});
    if (bus_history.size() > 3) begin
      void'(bus_history.pop_front());
    end
    if (bus_history.size() == 3 && {nbr_out_side, nbr_out_data} !== bus_history[0]) begin
      bus_errors++;
    end
  end

  // The bus toggles on random data from the start, reset or not.
  always @(posedge clk) begin
    #0.1;
    for (int w = 0; w < 16; w++) begin
      nbr_in_data[w*32 +: 32] = $urandom();
    end
    nbr_in_side = {$urandom(), $urandom()};
  end

  task automatic lookup(input logic [319:0] key, input logic [23:0] handle);
    @(posedge clk);
    #0.1;
    lkp_valid = 1'b1;
    lkp_key = key;
    lkp_handle = handle;
    lkp_length = 14'd64;
    do begin
      @(posedge clk);
    end while (!lkp_ready);
    #0.1;
    lkp_valid = 1'b0;
  endtask

  initial begin
    logic [319:0] key;
    logic [63:0]  signature;
    repeat (20) @(posedge clk);
    if ((^{lkp_ready, inst_ready, fwd_valid, insp_valid, hreadyout, hresp}) === 1'bx) begin
      $error("control output unknown in reset");
      errors++;
    end
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (400) @(posedge clk);
    if (ready_cycle < 0 || ready_cycle < 20 + 256) begin
      $error("lkp_ready rose at cycle %0d, before initialization could end", ready_cycle);
      errors++;
    end
    if (!inst_ready) begin
      $error("inst_ready low after initialization");
      errors++;
    end

    // First packet of a flow goes to inspection
    key = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    signature = {serial_crc(key, 32'h1EDC6F41), serial_crc(key, 32'h04C11DB7)};
    lookup(key, 24'h000101);
    repeat (30) @(posedge clk);
    if (insp_cycle == 0 || insp_signature != signature || insp_handle != 24'h000101) begin
      $error("no inspection request with signature %h (got %h)", signature, insp_signature);
      errors++;
    end
    $display("miss: inspection request %0d cycles after the handshake", insp_cycle - accept_cycle);

    // Install, then the next packet of the flow hits
    @(posedge clk);
    #0.1;
    inst_valid = 1'b1;
    inst_signature = signature;
    inst_verdict = 32'hC0FFEE01;
    do begin
      @(posedge clk);
    end while (!inst_ready);
    #0.1;
    inst_valid = 1'b0;
    repeat (30) @(posedge clk);
    fwd_cycle = 0;
    lookup(key, 24'h000202);
    repeat (30) @(posedge clk);
    if (fwd_cycle == 0 || last_handle != 24'h000202 || last_verdict != 32'hC0FFEE01) begin
      $error("no hit for the installed flow");
      errors++;
    end
    $display("FIGURE hit_latency_cycles %0d", fwd_cycle - accept_cycle);
    if (fwd_cycle - accept_cycle != 11) begin
      $error("hit latency %0d cycles", fwd_cycle - accept_cycle);
      errors++;
    end
    // One flow at line rate, first with the forward port stopped so that the slice's
    // request queue fills behind lkp_ready, then free running
    accepted = 0;
    forwarded = 0;
    @(posedge clk);
    #0.1;
    fwd_ready = 1'b0;
    lkp_valid = 1'b1;
    repeat (300) @(posedge clk);
    #0.1;
    fwd_ready = 1'b1;
    repeat (200) @(posedge clk);
    begin
      int start_accepted;
      start_accepted = accepted;
      repeat (2000) @(posedge clk);
      $display("FIGURE lookups_per_cycle %0.3f", real'(accepted - start_accepted) / 2000.0);
      if (accepted - start_accepted < 1980) begin
        $error("one flow got %0d lookups in 2000 cycles", accepted - start_accepted);
        errors++;
      end
    end
    #0.1;
    lkp_valid = 1'b0;
    repeat (40) @(posedge clk);
    if (forwarded != accepted) begin
      $error("%0d lookups accepted, %0d results", accepted, forwarded);
      errors++;
    end
    // Installs back to back into one slice, each to its own set, then a lookup of each
    // must hit. A lost install would send its lookup to inspection.
    begin
      logic [319:0] keys [$];
      logic [63:0]  sig;
      logic [255:0] sets_used;
      int           installed;
      int           hits;
      int           start_forwarded;
      sets_used = '0;
      while (keys.size() < 64) begin
        key = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        sig = {serial_crc(key, 32'h1EDC6F41), serial_crc(key, 32'h04C11DB7)};
        if (sig[1:0] == 2'd0 && !sets_used[sig[9:2]]) begin
          sets_used[sig[9:2]] = 1'b1;
          keys.push_back(key);
        end
      end
      installed = 0;
      @(posedge clk);
      #0.1;
      while (installed < 64) begin
        inst_valid = 1'b1;
        inst_signature = {serial_crc(keys[installed], 32'h1EDC6F41), serial_crc(keys[installed], 32'h04C11DB7)};
        inst_verdict = 32'hA0000000 + installed;
        @(posedge clk);
        if (inst_ready) begin
          installed++;
        end
        #0.1;
      end
      inst_valid = 1'b0;
      repeat (40) @(posedge clk);
      hits = 0;
      start_forwarded = forwarded;
      insp_cycle = 0;
      for (int i = 0; i < 64; i++) begin
        lookup(keys[i], 24'h300000 + i);
      end
      repeat (40) @(posedge clk);
      if (forwarded - start_forwarded != 64 || insp_cycle != 0) begin
        $error("%0d of 64 installed flows hit", forwarded - start_forwarded);
        errors++;
      end
    end

    if (bus_errors != 0) begin
      $error("bus latency wrong in %0d cycles", bus_errors);
      errors++;
    end
    $display("FIGURE bus_latency_cycles 2");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
