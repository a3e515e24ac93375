// Drives the top through reset and watches its control outputs for X and Z.
`timescale 1ns/1ps

module four_state_reset_driver;

  localparam real CLK_HALF_NS = 0.41665;
  localparam real HCLK_HALF_NS = 1.25;
  localparam int RESET_CYCLES = 20;   // above the 16 clk cycles that rst_n needs
  localparam int WATCH_CYCLES = 400;  // initialization takes 256

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  wire  [20:0]  scan_out;
  logic         lkp_valid = 1'b0;
  wire          lkp_ready;
  logic [319:0] lkp_key = 'x;
  logic [23:0]  lkp_handle = 'x;
  logic [13:0]  lkp_length = 'x;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = 'x;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'bx;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  logic         hready = 1'b1;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire          fwd_valid;
  logic         fwd_ready = 1'b1;
  wire  [23:0]  fwd_handle;
  wire  [31:0]  fwd_verdict;
  wire          insp_valid;
  logic         insp_ready = 1'b1;
  wire  [23:0]  insp_handle;
  wire  [63:0]  insp_signature;
  wire  [63:0]  insp_context;
  logic         inst_valid = 1'b0;
  wire          inst_ready;
  logic [63:0]  inst_signature = 'x;
  logic [31:0]  inst_verdict = 'x;
  logic [511:0] nbr_in_data = 'x;
  logic [63:0]  nbr_in_side = 'x;
  wire  [511:0] nbr_out_data;
  wire  [63:0]  nbr_out_side;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(HCLK_HALF_NS) hclk = ~hclk;

  fvc_top dut (.*);

  // WATCHED OUTPUTS
  // Payload inputs stay unknown while their valid is low, so a control output that
  // follows them shows here too.
  localparam int TOP_COUNT = 6;
  localparam int SLICE_COUNT = 5;
  wire [TOP_COUNT-1:0] top_controls = {lkp_ready, inst_ready, fwd_valid, insp_valid, hreadyout, hresp};
  string top_names [TOP_COUNT] = '{"lkp_ready", "inst_ready", "fwd_valid", "insp_valid", "hreadyout", "hresp"};
  string slice_names [SLICE_COUNT] = '{"req_space", "ins_space", "fwd_valid", "miss_valid", "bist_fail"};

  // Icarus 13 gave $isunknown true on bit-selects that held 0 or 1, so X and Z are
  // found by reduction and case equality instead.
  function automatic logic [SLICE_COUNT-1:0] slice_unknown(input int slice);
    logic [SLICE_COUNT-1:0] unknown;
    case (slice)
      0: unknown = {((^dut.u_slice0.req_space) === 1'bx), ((^dut.u_slice0.ins_space) === 1'bx),
                    ((^dut.u_slice0.fwd_valid) === 1'bx), ((^dut.u_slice0.miss_valid) === 1'bx),
                    ((^dut.u_slice0.bist_fail) === 1'bx)};
      1: unknown = {((^dut.u_slice1.req_space) === 1'bx), ((^dut.u_slice1.ins_space) === 1'bx),
                    ((^dut.u_slice1.fwd_valid) === 1'bx), ((^dut.u_slice1.miss_valid) === 1'bx),
                    ((^dut.u_slice1.bist_fail) === 1'bx)};
      2: unknown = {((^dut.u_slice2.req_space) === 1'bx), ((^dut.u_slice2.ins_space) === 1'bx),
                    ((^dut.u_slice2.fwd_valid) === 1'bx), ((^dut.u_slice2.miss_valid) === 1'bx),
                    ((^dut.u_slice2.bist_fail) === 1'bx)};
      default: unknown = {((^dut.u_slice3.req_space) === 1'bx), ((^dut.u_slice3.ins_space) === 1'bx),
                          ((^dut.u_slice3.fwd_valid) === 1'bx), ((^dut.u_slice3.miss_valid) === 1'bx),
                          ((^dut.u_slice3.bist_fail) === 1'bx)};
    endcase
    return unknown;
  endfunction

  localparam int WATCHED = TOP_COUNT + 4 * SLICE_COUNT;
  logic [WATCHED-1:0] reported = '0;
  int unknown_samples = 0;
  int samples = 0;
  int ready_cycle = -1;
  int cycle = 0;
  bit watching = 1'b0;

  function automatic string watched_name(input int index);
    if (index < TOP_COUNT) begin
      return top_names[index];
    end
    return $sformatf("u_slice%0d.%s", (index - TOP_COUNT) / SLICE_COUNT, slice_names[(index - TOP_COUNT) % SLICE_COUNT]);
  endfunction

  // Sampled on the falling edge, half a cycle after the registers moved.
  always @(negedge clk) begin
    if (watching) begin
      logic [WATCHED-1:0] unknown;
      cycle++;
      for (int i = 0; i < TOP_COUNT; i++) begin
        unknown[i] = top_controls[TOP_COUNT-1-i] !== 1'b0 && top_controls[TOP_COUNT-1-i] !== 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        logic [SLICE_COUNT-1:0] slice;
        slice = slice_unknown(s);
        for (int i = 0; i < SLICE_COUNT; i++) begin
          unknown[TOP_COUNT + s * SLICE_COUNT + i] = slice[SLICE_COUNT-1-i];
        end
      end
      for (int i = 0; i < WATCHED; i++) begin
        samples++;
        if (unknown[i]) begin
          unknown_samples++;
          if (!reported[i]) begin
            $display("UNKNOWN %s first at cycle %0d after reset", watched_name(i), cycle);
          end
        end
      end
      reported = reported | unknown;
      if (ready_cycle < 0 && lkp_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
  end

  // RESET SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("FOUR_STATE samples %0d unknown %0d signals %0d lkp_ready_cycle %0d",
             samples, unknown_samples, $countones(reported), ready_cycle);
    $finish;
  end

endmodule
