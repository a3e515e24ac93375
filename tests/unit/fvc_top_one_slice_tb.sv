// Bench of the whole top with one slice loaded: a single flow's drain at line rate, the port's cost of an install, and the slice pins in reset and MBIST.
`timescale 1ps / 1ps
module fvc_top_one_slice_tb;

  localparam int CLK_PS = 833;
  localparam int HCLK_PS = 2500;
  localparam int DRAIN_MARK = 32;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         lkp_valid = 1'b0;
  logic         lkp_ready;
  logic [319:0] lkp_key = '0;
  logic [23:0]  lkp_handle = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         fwd_valid;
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
  logic [511:0] nbr_out_data;
  logic [63:0]  nbr_out_side;
  logic [20:0]  scan_out;

  always #(CLK_PS / 2) clk = ~clk;
  always #(HCLK_PS / 2) hclk = ~hclk;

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
    .lkp_length     (14'd64),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (3'd2),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .fwd_valid      (fwd_valid),
    .fwd_ready      (1'b1),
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
    .nbr_in_data    (512'd0),
    .nbr_in_side    (64'd0),
    .nbr_out_data   (nbr_out_data),
    .nbr_out_side   (nbr_out_side)
  );

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %s", text);
    end
  endfunction

  // PORT COUNTS
  // Sampled at the rising edge, so a count names the cycle that the edge ends.
  longint cycle = 0;
  longint accepted = 0;
  longint forwarded = 0;
  longint inspected = 0;
  longint installed = 0;
  longint appends = 0;
  longint ready_low_run = 0;
  longint longest_ready_low = 0;

  always @(posedge clk) begin
    cycle++;
    if (lkp_valid && lkp_ready) begin
      accepted++;
    end
    if (fwd_valid) begin
      forwarded++;
    end
    if (insp_valid) begin
      inspected++;
    end
    if (inst_valid && inst_ready) begin
      installed++;
    end
    if (dut.u_slice0.s4_held) begin
      appends++;
    end
    if (lkp_valid && !lkp_ready) begin
      ready_low_run++;
      longest_ready_low = ready_low_run > longest_ready_low ? ready_low_run : longest_ready_low;
    end else begin
      ready_low_run = 0;
    end
  end

  // KEYS
  function automatic logic [31:0] serial_crc(input logic [319:0] key, input logic [31:0] poly);
    logic [31:0] crc;
    crc = '1;
    for (int i = 319; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ key[i]) ? poly : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [63:0] signature_of(input logic [319:0] key);
    return {serial_crc(key, 32'h1EDC6F41), serial_crc(key, 32'h04C11DB7)};
  endfunction

  // A key of the given slice in a set that no earlier key took
  logic [255:0] sets_used = '0;

  function automatic logic [319:0] fresh_key(input int slice);
    logic [319:0] key;
    logic [63:0]  signature;
    do begin
      for (int w = 0; w < 10; w++) begin
        key[32*w +: 32] = $urandom();
      end
      signature = signature_of(key);
    end while (signature[1:0] != 2'(slice) || sets_used[signature[9:2]]);
    sets_used[signature[9:2]] = 1'b1;
    return key;
  endfunction

  task automatic install(input logic [319:0] key, input logic [31:0] verdict);
    @(negedge clk);
    inst_valid = 1'b1;
    inst_signature = signature_of(key);
    inst_verdict = verdict;
    do begin
      @(posedge clk);
    end while (!inst_ready);
    @(negedge clk);
    inst_valid = 1'b0;
  endtask

  task automatic settle();
    @(negedge clk);
    lkp_valid = 1'b0;
    repeat (60) @(posedge clk);
    if (accepted != forwarded + inspected) begin
      fail($sformatf("%0d lookups accepted, %0d forwarded and %0d inspected", accepted, forwarded, inspected));
    end
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (lkp_ready === 1'b1);
    repeat (10) @(posedge clk);
    accepted = 0;
    forwarded = 0;
    inspected = 0;
    sets_used = '0;
  endtask

  // SINGLE FLOW AT LINE RATE
  // One flow offered in every cycle, all in slice 0. Its install is sent once the given number of
  // its packets have been appended. From then on the appends go on between the releases that the
  // release share makes room for, the free count falls to the drain mark, the drain stop empties
  // the queue, and the entry is freed. Times count from the cycle of the install's transfer.
  task automatic single_flow(input int held);
    logic [319:0] key = fresh_key(0);
    longint       start_appends;
    longint       install_cycle = -1;
    longint       stop_cycle = -1;
    longint       free_cycle = -1;
    longint       accepted_at_install;
    longint       accepted_at_stop;
    int           held_at_install;
    int           free_at_install;
    int           reserved_at_install;

    start_appends = appends;
    longest_ready_low = 0;
    @(negedge clk);
    lkp_valid = 1'b1;
    lkp_key = key;
    while (appends - start_appends < held - 1) begin
      @(negedge clk);
    end
    inst_valid = 1'b1;
    inst_signature = signature_of(key);
    inst_verdict = 32'hF000_0000 + held;
    do begin
      @(posedge clk);
    end while (!inst_ready);
    @(negedge clk);
    inst_valid = 1'b0;
    install_cycle = cycle;
    accepted_at_install = accepted;
    held_at_install = int'(appends - start_appends);
    free_at_install = $countones(dut.u_slice0.u_free_map.free);
    reserved_at_install = int'(dut.u_slice0.descriptor_avail_q);

    // Seen after the edge, so a flop shows the value of the cycle that the next edge ends
    while (free_cycle < 0 && cycle - install_cycle < 5000) begin
      if (stop_cycle < 0 && dut.u_slice0.drain_stop_q) begin
        stop_cycle = cycle + 1;
        accepted_at_stop = accepted;
      end
      if (dut.u_slice0.u_pending.free_now) begin
        free_cycle = cycle + 1;
      end
      @(negedge clk);
    end
    repeat (100) @(posedge clk);
    settle();

    if (stop_cycle < 0 || free_cycle < 0) begin
      fail($sformatf("%0d held: drain stop at %0d, entry freed at %0d", held, stop_cycle, free_cycle));
      return;
    end
    // Estimates: 5 (F - 40) cycles to the stop, then Q + F - 32 and the pipeline
    if ((stop_cycle - install_cycle) > 5 * (free_at_install - 40) * 11 / 10 ||
        (stop_cycle - install_cycle) < 5 * (free_at_install - 40) * 9 / 10) begin
      fail($sformatf("%0d held: drain stop %0d cycles after the install, estimate 5 (F - 40) = %0d", held_at_install,
                     stop_cycle - install_cycle, 5 * (free_at_install - 40)));
    end
    if ((free_cycle - stop_cycle) > held_at_install + free_at_install - DRAIN_MARK + 10 ||
        (free_cycle - stop_cycle) < held_at_install + free_at_install - DRAIN_MARK) begin
      fail($sformatf("%0d held: stop of %0d cycles, estimate Q + F - 32 = %0d plus the pipeline", held_at_install,
                     free_cycle - stop_cycle, held_at_install + free_at_install - DRAIN_MARK));
    end
    $display("FIGURE single_flow held %0d free %0d (unreserved %0d): drain stop %0d cycles after the install, entry freed after %0d, stop %0d cycles, port stall %0d cycles, %0.3f lookups per cycle before the stop",
             held_at_install, free_at_install, reserved_at_install, stop_cycle - install_cycle,
             free_cycle - install_cycle, free_cycle - stop_cycle, longest_ready_low,
             real'(accepted_at_stop - accepted_at_install) / real'(stop_cycle - install_cycle));
  endtask

  // INSTALL COST AT THE PORT
  // Hits of eight cached flows of slice 0 offered in every cycle, with a re-install of one of them
  // every interval cycles. The port's lost cycles are counted over the window.
  task automatic install_cost(input int interval, input int window);
    logic [319:0] keys [8];
    longint       accepted_before;
    longint       installs_before;
    longint       lost;
    longint       installs;

    for (int i = 0; i < 8; i++) begin
      keys[i] = fresh_key(0);
      install(keys[i], 32'hC000_0000 + i);
    end
    repeat (40) @(posedge clk);

    @(negedge clk);
    lkp_valid = 1'b1;
    lkp_key = keys[0];
    repeat (200) @(negedge clk) lkp_key = keys[$urandom_range(7)];
    accepted_before = accepted;
    installs_before = installed;
    for (int c = 0; c < window; c++) begin
      int owed = interval > 0 ? c / interval + 1 : 0;
      @(negedge clk);
      lkp_key = keys[$urandom_range(7)];
      inst_valid = installed - installs_before < owed;
      inst_signature = signature_of(keys[owed % 8]);
      inst_verdict = 32'hC000_0000 + owed;
    end
    @(posedge clk);
    lost = window - (accepted - accepted_before);
    installs = installed - installs_before;
    @(negedge clk);
    inst_valid = 1'b0;
    settle();
    if (interval == 0) begin
      $display("FIGURE install_cost no installs: %0d of %0d lookup cycles lost", lost, window);
      if (lost != 0) begin
        fail($sformatf("hits alone lose %0d lookup cycles", lost));
      end
    end else begin
      if (real'(lost) / real'(installs) > 2.3) begin
        fail($sformatf("one install in %0d cycles costs %0.2f lookup cycles", interval, real'(lost) / real'(installs)));
      end
      $display("FIGURE install_cost one install in %0d cycles: %0d lookup cycles lost for %0d installs, %0.2f per install",
               interval, lost, installs, real'(lost) / real'(installs));
    end
  endtask

  // SLICE PINS IN RESET AND MBIST
  // At slice 0's pins, counted from the first edge at which rst_n is sampled low or bist_mode high.
  // From the third such edge until the initialization after it ends, the slice must show no space
  // and send nothing. A result may still leave after the first two.
  int  held_edges = 0;
  int  early_results = 0;
  bit  pin_check = 1'b0;
  bit  initializing = 1'b0;

  always @(posedge clk) begin
    if (pin_check && (!dut.u_slice0.rst_n || dut.u_slice0.bist_mode)) begin
      held_edges++;
      initializing = 1'b1;
    end else if (!dut.u_slice0.init_busy_q && !dut.u_slice0.clear_q) begin
      initializing = 1'b0;
      held_edges = 0;
    end
  end

  always @(negedge clk) begin
    if (pin_check && held_edges >= 3 && initializing) begin
      if (dut.u_slice0.req_space != 0 || dut.u_slice0.ins_space != 0 || dut.u_slice0.fwd_valid ||
          dut.u_slice0.miss_valid) begin
        fail($sformatf("slice 0 after %0d held edges: req_space %0d ins_space %0d fwd_valid %b miss_valid %b",
                       held_edges, dut.u_slice0.req_space, dut.u_slice0.ins_space, dut.u_slice0.fwd_valid,
                       dut.u_slice0.miss_valid));
      end
    end
    if (pin_check && (held_edges == 1 || held_edges == 2) && dut.u_slice0.fwd_valid) begin
      early_results++;
    end
  end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) begin
      @(negedge hclk);
    end
  endtask

  task automatic slice_pins(input bit mbist);
    logic [319:0] keys [4];
    for (int i = 0; i < 4; i++) begin
      keys[i] = fresh_key(0);
      install(keys[i], 32'hD000_0000 + i);
    end
    repeat (40) @(posedge clk);
    @(negedge clk);
    lkp_valid = 1'b1;
    repeat (100) @(negedge clk) lkp_key = keys[$urandom_range(3)];
    pin_check = 1'b1;
    if (mbist) begin
      ahb_write(12'h000, 32'd1);
      wait (dut.u_slice0.bist_mode === 1'b1);
      wait (dut.u_slice0.bist_mode === 1'b0);
    end else begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (16) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
    lkp_valid = 1'b0;
    wait (lkp_ready === 1'b1);
    pin_check = 1'b0;
    repeat (10) @(posedge clk);
    accepted = 0;
    forwarded = 0;
    inspected = 0;
    sets_used = '0;
  endtask

  // SEQUENCE
  initial begin
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (lkp_ready === 1'b1);
    repeat (10) @(posedge clk);

    single_flow(5);
    single_flow(30);
    single_flow(60);
    single_flow(90);
    single_flow(120);
    single_flow(150);
    reset_core();

    install_cost(0, 6400);
    install_cost(64, 6400);
    install_cost(32, 6400);
    install_cost(16, 6400);
    reset_core();

    slice_pins(1'b0);
    slice_pins(1'b1);
    slice_pins(1'b0);
    $display("FIGURE slice_pins %0d results left in the two cycles after the first held edge", early_results);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
