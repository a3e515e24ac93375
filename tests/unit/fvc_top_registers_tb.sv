// Bench of the top's AHB port: when hrdata takes a result, wait states at every clock phase, and the longest data phase.
`timescale 1ps / 1ps
module fvc_top_registers_tb;

  localparam int HCLK_PS = 2500;
  localparam int CORE_PS = 833;
  localparam int HOT_FLOWS = 16;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ID = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4656_4301;

  // Longest data phase, in hclk cycles plus clk cycles at any clock ratio, and what the first
  // access after an AHB reset that cut an access may add to it
  localparam int BOUND_HCLK = 6;
  localparam int BOUND_CLK = 275;
  localparam int CUT_CLK = 272;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         lkp_valid = 1'b0;
  logic         lkp_ready;
  logic [319:0] lkp_key = '0;
  logic [13:0]  lkp_length = 14'd64;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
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
    .lkp_handle     (24'd0),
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

  // CLOCKS
  // While both sides of the handshake are quiet, clk can be held low once and restarted at a chosen
  // offset after an hclk edge, which gives the next access that phase between the clocks.
  int clk_ps = CORE_PS;
  bit align = 1'b0;
  int align_phase_ps;

  initial begin
    forever begin
      #(clk_ps / 2) clk = 1'b1;
      #(clk_ps - clk_ps / 2) clk = 1'b0;
      if (align) begin
        @(posedge hclk);
        #((align_phase_ps + clk_ps - clk_ps / 2) % clk_ps);
        align = 1'b0;
      end
    end
  end

  always #(HCLK_PS / 2) hclk = ~hclk;

  // TRAFFIC
  // Hits of cached flows in every slice, offered in every cycle
  bit           traffic = 1'b0;
  logic [319:0] hot_keys [HOT_FLOWS];

  always @(negedge clk) begin
    lkp_valid <= traffic;
    lkp_key <= hot_keys[$urandom_range(HOT_FLOWS - 1)];
  end

  function automatic logic [31:0] serial_crc(input logic [319:0] key, input logic [31:0] poly);
    logic [31:0] crc;
    crc = '1;
    for (int i = 319; i >= 0; i--) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ key[i]) ? poly : 32'h0);
    end
    return crc;
  endfunction

  task automatic install_hot_flows();
    for (int i = 0; i < HOT_FLOWS; i++) begin
      logic [319:0] key;
      logic [63:0]  signature;
      do begin
        for (int w = 0; w < 10; w++) begin
          key[32*w +: 32] = $urandom();
        end
        key[310:304] = 7'(i % 4);
        signature = {serial_crc(key, 32'h1EDC6F41), serial_crc(key, 32'h04C11DB7)};
      end while (signature[1:0] != 2'(i % 4));
      hot_keys[i] = key;
      @(negedge clk);
      inst_valid = 1'b1;
      inst_signature = signature;
      inst_verdict = 32'hB000_0000 + i;
      do begin
        @(posedge clk);
      end while (!inst_ready);
      @(negedge clk);
      inst_valid = 1'b0;
    end
    repeat (40) @(posedge clk);
  endtask

  // REGISTER MODEL
  logic [63:0] counter_model [2][128];
  logic [63:0] context_model [128];
  logic [31:0] hold_model = '0;
  logic [63:0] sample_model = '0;

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    int c = address[9:3];
    if (address < 12'h400) begin
      if (address == ADDR_STATUS) begin
        return 32'd1;
      end
      return address == ADDR_ID ? ID_VALUE : 32'd0;
    end
    if (!address[2]) begin
      sample_model = address[11:10] == 2'b11 ? context_model[c] : counter_model[address[11]][c];
      return sample_model[31:0];
    end
    return sample_model[63:32];
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] wdata);
    int c = address[9:3];
    if (address < 12'h400) begin
      return;
    end
    if (!address[2]) begin
      hold_model = wdata;
    end else if (address[11:10] == 2'b11) begin
      context_model[c] = {wdata, hold_model};
    end else begin
      counter_model[address[11]][c] = {wdata, hold_model};
    end
  endfunction

  // AHB MASTER
  // A transfer starts at 70% of a cycle in which hreadyout is high, an idle cycle or the last cycle
  // of the transfer before, and ends at 70% of its own last cycle. The outputs are sampled there.
  typedef struct packed {
    logic        ready;
    logic        resp;
    logic [31:0] data;
  } sample_t;

  sample_t     trace [$];
  logic [31:0] shown = '0;  // hrdata as the last access to reach the core left it
  time         address_end;
  time         request_rise;
  time         acknowledge_rise;
  time         transfer_end;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error, output bit cut);
    trace.delete();
    cut = 1'b0;
    rdata = '0;
    error = 1'b0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    address_end = $time;
    request_rise = 0;
    acknowledge_rise = 0;
    #(HCLK_PS * 3 / 10);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : '1;
    forever begin
      #(HCLK_PS * 4 / 10);
      if (!hresetn) begin
        cut = 1'b1;
        return;
      end
      trace.push_back({hreadyout, hresp, hrdata});
      if (hreadyout) begin
        break;
      end
      @(posedge hclk);
      #(HCLK_PS * 3 / 10);
      if (trace.size() > 4000) begin
        fail($sformatf("transfer to %03h never ends", address));
        return;
      end
    end
    transfer_end = $time + HCLK_PS * 3 / 10;
    rdata = hrdata;
    error = hresp;
  endtask

  always @(posedge dut.u_ahb_slave.req_q) begin
    if (request_rise == 0) begin
      request_rise = $time;
    end
  end

  always @(posedge dut.u_ahb_slave.ack_q) begin
    if (acknowledge_rise == 0) begin
      acknowledge_rise = $time;
    end
  end

  function automatic int wait_states();
    int count = 0;
    foreach (trace[i]) begin
      if (!trace[i].ready) begin
        count++;
      end
    end
    return count;
  endfunction

  // The response begins in the last cycle of an OKAY and in the one before it for an ERROR.
  // A result from the core must show on hrdata from the cycle before the response begins, and the
  // previous result must stay until then. An access refused by the slave itself leaves hrdata alone.
  function automatic void check_hrdata(input bit reached_core, input string what);
    int          last = trace.size() - 1;
    int          response = trace[last].resp ? last - 1 : last;
    int          first_new = reached_core ? response - 1 : trace.size();
    logic [31:0] result = reached_core ? trace[last].data : shown;
    if (trace[last].resp && (last < 1 || !trace[last - 1].resp || trace[last - 1].ready)) begin
      fail($sformatf("%s: ERROR response without its first cycle", what));
    end
    if (first_new < 0) begin
      fail($sformatf("%s: response with no wait state", what));
      return;
    end
    foreach (trace[i]) begin
      logic [31:0] expected = i < first_new ? shown : result;
      if (trace[i].data !== expected) begin
        fail($sformatf("%s: hrdata %08h in data-phase cycle %0d of %0d (response from cycle %0d), expected %08h",
                       what, trace[i].data, i + 1, trace.size(), response + 1, expected));
      end
    end
    shown = result;
  endfunction

  task automatic bus_gap(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge hclk);
      #(HCLK_PS * 7 / 10);
    end
  endtask

  // An access judged by the register model, with its hrdata timing checked
  task automatic checked_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output int waits, output int length);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit          error;
    bit          cut;
    transfer(write, address, wdata, 3'd2, rdata, error, cut);
    waits = wait_states();
    length = trace.size();
    if (error || cut) begin
      fail($sformatf("%s of %03h answered ERROR", write ? "write" : "read", address));
      return;
    end
    check_hrdata(1'b1, $sformatf("%s of %03h", write ? "write" : "read", address));
    if (write) begin
      model_write(address, wdata);
      if (rdata !== 32'd0) begin
        fail($sformatf("write of %03h leaves hrdata %08h", address, rdata));
      end
    end else begin
      expected = expected_read(address);
      if (rdata !== expected) begin
        fail($sformatf("read of %03h gives %08h, expected %08h", address, rdata, expected));
      end
    end
  endtask

  // RESETS
  task automatic reset_and_wait_ready();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge hclk);
    #(HCLK_PS * 3 / 10);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (lkp_ready === 1'b1);
    @(posedge hclk);
    #(HCLK_PS * 7 / 10);
    foreach (context_model[c]) begin
      context_model[c] = '0;
      counter_model[0][c] = '0;
      counter_model[1][c] = '0;
    end
    hold_model = '0;
    sample_model = '0;
    shown = '0;
  endtask

  // WHEN HRDATA TAKES A RESULT
  task automatic hrdata_cases();
    logic [31:0] rdata;
    bit          error;
    bit          cut;
    int          waits;
    int          length;

    checked_access(1'b1, 12'h400, 32'h1357_9BDF, waits, length);
    checked_access(1'b1, 12'h404, 32'h2468_ACE0, waits, length);
    checked_access(1'b0, ADDR_ID, 32'd0, waits, length);
    checked_access(1'b0, 12'h400, 32'd0, waits, length);
    checked_access(1'b0, 12'h404, 32'd0, waits, length);
    checked_access(1'b0, ADDR_ID, 32'd0, waits, length);
    checked_access(1'b1, ADDR_CTRL, 32'd0, waits, length);
    checked_access(1'b0, ADDR_ID, 32'd0, waits, length);

    // refused by the slave: hrdata keeps the last result
    transfer(1'b0, 12'h400, 32'd0, 3'd1, rdata, error, cut);
    if (!error) begin
      fail("halfword read answered OKAY");
    end
    check_hrdata(1'b0, "halfword read");
    transfer(1'b0, 12'h402, 32'd0, 3'd2, rdata, error, cut);
    if (!error) begin
      fail("unaligned read answered OKAY");
    end
    check_hrdata(1'b0, "unaligned read");

    // refused by the core during initialization: zero, from the cycle before the ERROR response
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    @(posedge hclk);
    #(HCLK_PS * 7 / 10);
    transfer(1'b0, 12'h400, 32'd0, 3'd2, rdata, error, cut);
    if (!error) begin
      fail("counter read during initialization answered OKAY");
    end
    check_hrdata(1'b1, "counter read during initialization");
    $display("refused table read: data phase %0d cycles, hrdata zero from cycle %0d", trace.size(), trace.size() - 2);
    wait (lkp_ready === 1'b1);
    bus_gap(2);
    checked_access(1'b0, ADDR_ID, 32'd0, waits, length);

    // hresetn zeroes hrdata
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #(HCLK_PS * 7 / 10);
    if (hrdata !== 32'd0) begin
      fail($sformatf("hrdata %08h during hresetn", hrdata));
    end
    repeat (2) @(posedge hclk);
    #(HCLK_PS * 3 / 10);
    hresetn = 1'b1;
    shown = '0;
    bus_gap(2);
    reset_and_wait_ready();
  endtask

  // WAIT STATES WITHOUT TRAFFIC
  // Ten kinds: registers below 0x400, then the counter and context words, each read and written.
  localparam int KINDS = 10;

  // Wait states at 833 ps after an idle cycle, by read or write and by register kind (below 0x400,
  // counter low and high word, context low and high word). A read right behind another transfer
  // may take one more.
  int least_waits [2][5] = '{'{5, 7, 5, 6, 5}, '{6, 6, 8, 6, 7}};
  int most_waits [2][5] = '{'{5, 8, 5, 7, 5}, '{6, 6, 9, 6, 8}};
  string kind_name [KINDS] = '{"register read", "register write", "counter low read", "counter low write",
                              "counter high read", "counter high write", "context low read",
                              "context low write", "context high read", "context high write"};

  function automatic logic [11:0] kind_address(input int kind);
    logic [11:0] word = 12'(8 * $urandom_range(127));
    case (kind)
      0, 1: begin
        int pick = $urandom_range(5);
        if (pick < 4) begin
          return 12'(4 * pick);
        end
        return 12'(4 * $urandom_range(4, 255));
      end
      2, 3: return ($urandom_range(1) ? 12'h800 : 12'h400) + word;
      4, 5: return ($urandom_range(1) ? 12'h804 : 12'h404) + word;
      6, 7: return 12'hC00 + word;
      default: return 12'hC04 + word;
    endcase
  endfunction

  task automatic wait_state_survey();
    int kinds [$];
    int phases [$];
    int least [2][KINDS];
    int most [2][KINDS];
    int seen [2][KINDS];

    for (int k = 0; k < KINDS; k++) begin
      for (int phase = 0; phase < clk_ps; phase++) begin
        kinds.push_back(k);
        phases.push_back(phase);
      end
      for (int b = 0; b < 2; b++) begin
        least[b][k] = 1000;
        most[b][k] = 0;
        seen[b][k] = 0;
      end
    end
    for (int i = kinds.size() - 1; i > 0; i--) begin
      int j = $urandom_range(i);
      int kind = kinds[i];
      int phase = phases[i];
      kinds[i] = kinds[j];
      phases[i] = phases[j];
      kinds[j] = kind;
      phases[j] = phase;
    end

    // Each kind at every phase in 1 ps steps, once after idle cycles and once more at once behind it
    foreach (kinds[i]) begin
      int kind = kinds[i];
      bit write = kind % 2 == 1;
      align_phase_ps = phases[i];
      align = 1'b1;
      bus_gap(4 + $urandom_range(2));
      for (int back_to_back = 0; back_to_back < 2; back_to_back++) begin
        logic [11:0] address = kind_address(kind);
        logic [31:0] wdata = $urandom();
        int          waits;
        int          length;
        int          expected_least = least_waits[write][kind / 2];
        int          expected_most = most_waits[write][kind / 2] + (back_to_back && !write ? 1 : 0);
        // A CTRL write of 1 would start MBIST
        if (write && address == ADDR_CTRL) begin
          wdata[0] = 1'b0;
        end
        checked_access(write, address, wdata, waits, length);
        if (waits < expected_least || waits > expected_most) begin
          string place = "after idle cycles";
          if (back_to_back) begin
            place = "right behind another transfer";
          end
          fail($sformatf("%s at phase %0d ps %s: %0d wait states, expected %0d to %0d", kind_name[kind], phases[i],
                         place, waits, expected_least, expected_most));
        end
        least[back_to_back][kind] = waits < least[back_to_back][kind] ? waits : least[back_to_back][kind];
        most[back_to_back][kind] = waits > most[back_to_back][kind] ? waits : most[back_to_back][kind];
        seen[back_to_back][kind]++;
      end
    end

    for (int k = 0; k < KINDS; k++) begin
      $display("FIGURE wait_states %-18s %0d to %0d after idle cycles, %0d to %0d right behind another transfer (%0d accesses each)",
               kind_name[k], least[0][k], most[0][k], least[1][k], most[1][k], seen[0][k]);
    end
  endtask

  // LONGEST DATA PHASE
  // Table accesses under hits at line rate with no gap, so that every counter access waits for its
  // forced bubble. Then an AHB reset of the minimum length cuts a counter read 10 to 40 hclk cycles
  // into its data phase, and a counter read in the first cycle after the reset must wait for the cut
  // access to finish in the core as well as for its own bubble.
  task automatic bound_cases(input int period, input int accesses, input int cuts);
    int   limit;
    int   cut_limit;
    int   longest = 0;
    int   longest_cut = 0;
    int   shortest_cut = 1000000;
    real  to_request = 0.0;
    real  core_side = 0.0;
    real  from_acknowledge = 0.0;
    int   reset_cycles;

    clk_ps = period;
    limit = BOUND_HCLK + BOUND_CLK * period / HCLK_PS;
    cut_limit = BOUND_HCLK + (BOUND_CLK + CUT_CLK) * period / HCLK_PS;
    reset_cycles = (2 * HCLK_PS + 4 * period + HCLK_PS - 1) / HCLK_PS;
    if (reset_cycles < 4) begin
      reset_cycles = 4;
    end
    repeat (20) @(posedge clk);
    traffic = 1'b1;
    repeat (40) @(posedge clk);
    bus_gap(1);

    for (int i = 0; i < accesses; i++) begin
      int          kind = i % 4;
      logic [11:0] address = (kind == 2 ? 12'hC00 : (i % 8 < 4 ? 12'h400 : 12'h800)) + 12'(8 * (64 + i % 64));
      int          waits;
      int          length;
      real         part;
      if (kind == 1 || kind == 3) begin
        address[2] = 1'b1;
      end
      if ($urandom_range(1)) begin
        align_phase_ps = $urandom_range(clk_ps - 1);
        align = 1'b1;
        bus_gap(4 + $urandom_range(3));
      end else begin
        bus_gap($urandom_range(1));
      end
      checked_access(kind == 1 || kind == 3, address, $urandom(), waits, length);
      if (length > longest) begin
        longest = length;
      end
      part = real'(request_rise - address_end) / HCLK_PS;
      to_request = part > to_request ? part : to_request;
      part = real'(acknowledge_rise - request_rise) / period;
      core_side = part > core_side ? part : core_side;
      part = real'(transfer_end - acknowledge_rise) / HCLK_PS;
      from_acknowledge = part > from_acknowledge ? part : from_acknowledge;
    end

    for (int i = 0; i < cuts; i++) begin
      logic [31:0] rdata;
      bit          error;
      bit          cut;
      int          offset = 10 + $urandom_range(30);
      logic [11:0] address = 12'h400 + 12'(8 * (100 + i % 20));
      int          waits;
      int          length;

      align_phase_ps = $urandom_range(clk_ps - 1);
      align = 1'b1;
      bus_gap(4);
      fork
        transfer(1'b0, address, 32'd0, 3'd2, rdata, error, cut);
        begin
          repeat (offset) @(posedge hclk);
          #(HCLK_PS * 3 / 10);
          hresetn = 1'b0;
          repeat (reset_cycles) @(posedge hclk);
          #(HCLK_PS * 3 / 10);
          hresetn = 1'b1;
        end
      join
      if (!cut) begin
        fail("the AHB reset did not cut the counter read");
      end
      shown = '0;
      @(posedge hclk);
      #(HCLK_PS * 3 / 10);
      checked_access(1'b0, address + 12'h008, 32'd0, waits, length);
      if (length > longest_cut) begin
        longest_cut = length;
      end
      if (length < shortest_cut) begin
        shortest_cut = length;
      end
    end

    traffic = 1'b0;
    repeat (40) @(posedge clk);
    bus_gap(2);
    $display("FIGURE data_phase clk %0d ps: longest %0d hclk cycles in %0d accesses (bound %0d)",
             period, longest, accesses, limit);
    $display("FIGURE data_phase_parts clk %0d ps: request up %0.2f hclk cycles after the address phase, acknowledge %0.2f clk cycles after the request, end %0.2f hclk cycles after the acknowledge",
             period, to_request, core_side, from_acknowledge);
    if (cuts > 0) begin
      $display("FIGURE data_phase_after_cut clk %0d ps: %0d to %0d hclk cycles in %0d accesses (bound %0d), hresetn %0d hclk cycles",
               period, shortest_cut, longest_cut, cuts, cut_limit, reset_cycles);
    end
    if (longest > limit) begin
      fail($sformatf("clk %0d ps: a data phase of %0d hclk cycles, bound %0d", period, longest, limit));
    end
    if (longest_cut > cut_limit) begin
      fail($sformatf("clk %0d ps: a data phase of %0d hclk cycles after a cut, bound %0d", period, longest_cut,
                     cut_limit));
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reset_and_wait_ready();
    install_hot_flows();

    hrdata_cases();
    install_hot_flows();
    wait_state_survey();

    // Table words 64 to 127 hold known values for the reads under traffic.
    for (int c = 64; c < 128; c++) begin
      int waits;
      int length;
      checked_access(1'b1, 12'h400 + 12'(8 * c), $urandom(), waits, length);
      checked_access(1'b1, 12'h404 + 12'(8 * c), $urandom(), waits, length);
      checked_access(1'b1, 12'h800 + 12'(8 * c), $urandom(), waits, length);
      checked_access(1'b1, 12'h804 + 12'(8 * c), $urandom(), waits, length);
    end
    bound_cases(CORE_PS, 200, 40);
    bound_cases(450, 60, 10);
    bound_cases(1250, 60, 10);
    bound_cases(1700, 60, 10);
    bound_cases(2900, 60, 10);
    bound_cases(5000, 60, 10);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
