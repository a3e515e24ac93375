// March C- memory BIST controller that runs every SRAM of the block in parallel at speed.
module fvc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [26:0] fail_map,
  output logic        bist_mode,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  input  logic [26:0] bist_fail
);

  // The slowest fail flag passes the slice input flop, the SRAM read, the compare, the slice output flop
  // and the top flop. Two cycles more than that are allowed for a compare stage in a wrapper.
  localparam int DRAIN_CYCLES = 8;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // SEQUENCE STATE

  logic       busy_q;
  logic       running_q;
  logic [2:0] element_q;  // 0 to 5, the March C- elements in order
  logic [7:0] addr_q;
  logic       phase_q;    // write half of a read-write element
  logic [3:0] drain_q;
  logic       done_q;
  logic       pass_q;
  logic [26:0] fail_map_q;

  logic       paired;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       element_end;
  logic       step_address;
  logic       op_write;
  logic       op_data;

  logic       bist_mode_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;

  // CURRENT OPERATION

  assign paired = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign next_descending = element_q == 3'd2 || element_q == 3'd3;
  assign last_address = descending ? addr_q == 8'd0 : addr_q == 8'd255;
  assign step_address = !paired || phase_q;
  assign element_end = last_address && step_address;
  assign op_write = element_q == 3'd0 || (paired && phase_q);
  assign op_data = paired && (phase_q ^ (element_q == 3'd2 || element_q == 3'd4));

  // SEQUENCER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      running_q <= 1'b0;
      element_q <= '0;
      addr_q <= '0;
      phase_q <= 1'b0;
      drain_q <= '0;
    end else if (!busy_q) begin
      if (start) begin
        busy_q <= 1'b1;
        running_q <= 1'b1;
        element_q <= '0;
        addr_q <= '0;
        phase_q <= 1'b0;
        drain_q <= '0;
      end
    end else if (running_q) begin
      if (paired) begin
        phase_q <= !phase_q;
      end

      if (element_end && element_q == LAST_ELEMENT) begin
        running_q <= 1'b0;
      end else if (element_end) begin
        element_q <= element_q + 3'd1;
        addr_q <= next_descending ? 8'd255 : 8'd0;
      end else if (step_address && descending) begin
        addr_q <= addr_q - 8'd1;
      end else if (step_address) begin
        addr_q <= addr_q + 8'd1;
      end
    end else if (drain_q == 4'(DRAIN_CYCLES - 1)) begin
      busy_q <= 1'b0;
    end else begin
      drain_q <= drain_q + 4'd1;
    end
  end

  // MEMORY PORT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_mode_q <= busy_q ? !(drain_q == 4'(DRAIN_CYCLES - 1) && !running_q) : start;
      bist_ce_q <= busy_q && running_q;
      bist_we_q <= busy_q && running_q && op_write;
      bist_addr_q <= busy_q && running_q ? addr_q : 8'd0;
      bist_data_q <= busy_q && running_q && op_data;
    end
  end

  // RESULT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_map_q <= '0;
    end else if (!busy_q && start) begin
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_map_q <= '0;
    end else if (busy_q && !running_q && drain_q == 4'(DRAIN_CYCLES - 1)) begin
      done_q <= 1'b1;
      pass_q <= bist_fail == '0;
      fail_map_q <= bist_fail;
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign pass = pass_q;
  assign fail_map = fail_map_q;
  assign bist_mode = bist_mode_q;
  assign bist_ce = bist_ce_q;
  assign bist_we = bist_we_q;
  assign bist_addr = bist_addr_q;
  assign bist_data = bist_data_q;

endmodule
