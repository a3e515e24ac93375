// Lookup (T4) and install registers in front of the four slices.
module fvc_dispatch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pin_rst_n,        // rst_n as it arrives at the pin
  input  logic              scan_en,
  input  logic              in_valid,         // T3
  input  logic [63:0]       in_signature,
  input  logic [23:0]       in_handle,
  input  logic [6:0]        in_class,
  output logic [3:0]        req_valid,
  output logic [3:0][63:2]  req_signature,
  output logic [3:0][23:0]  req_handle,
  output logic [3:0][6:0]   req_class,
  input  logic              inst_valid,
  output logic              inst_ready,
  input  logic [63:0]       inst_signature,
  input  logic [31:0]       inst_verdict,
  input  logic [3:0][2:0]   ins_space,
  input  logic              accept_enable,
  output logic [3:0]        ins_valid,
  output logic [63:2]       ins_signature,
  output logic [31:0]       ins_verdict
);

  // T4 LOOKUP REGISTERS
  logic [3:0]       req_valid_q;
  logic [3:0][63:2] req_signature_q;
  logic [3:0][23:0] req_handle_q;
  logic [3:0][6:0]  req_class_q;

  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic        target;
    logic        slice_clk;
    logic [63:2] signature_q;
    logic [23:0] handle_q;
    logic [6:0]  class_q;

    assign target = in_valid & (in_signature[1:0] == 2'(s));

    fvc_clock_gate u_req_gate (
      .clk     (clk),
      .enable  (target),
      .scan_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      signature_q <= in_signature[63:2];
      handle_q <= in_handle;
      class_q <= in_class;
    end

    assign req_signature_q[s] = signature_q;
    assign req_handle_q[s] = handle_q;
    assign req_class_q[s] = class_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid_q[s] <= 1'b0;
      end else begin
        req_valid_q[s] <= target;
      end
    end
  end

  assign req_valid = req_valid_q;
  assign req_signature = req_signature_q;
  assign req_handle = req_handle_q;
  assign req_class = req_class_q;

  // INSTALL REGISTERS
  logic        inst_ready_q;
  logic        inst_accept;
  logic        inst_clk;
  logic [3:0]  ins_valid_q;
  logic [3:0]  ins_valid_last_q;
  logic [63:2] ins_signature_q;
  logic [31:0] ins_verdict_q;

  assign inst_accept = inst_valid & inst_ready_q;

  fvc_clock_gate u_inst_gate (
    .clk     (clk),
    .enable  (inst_accept),
    .scan_en (scan_en),
    .gclk    (inst_clk)
  );

  always_ff @(posedge inst_clk) begin
    ins_signature_q <= inst_signature[63:2];
    ins_verdict_q <= inst_verdict;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid_q <= '0;
      ins_valid_last_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        ins_valid_q[s] <= inst_accept & (inst_signature[1:0] == 2'(s));
      end
      ins_valid_last_q <= ins_valid_q;
    end
  end

  assign ins_valid = ins_valid_q;
  assign ins_signature = ins_signature_q;
  assign ins_verdict = ins_verdict_q;

  // INSTALL READY
  // ins_space in one cycle counts every install that sat in the slice's input flop
  // in an earlier cycle. Not yet counted at the compare are the installs in our
  // register now and in the cycle before (both known per slice), one that may be
  // accepted in this cycle (counted against every slice while inst_ready is high),
  // and the one that the new inst_ready admits.
  logic [3:0] space_ok;

  for (genvar s = 0; s < 4; s++) begin : gen_install_space
    logic [2:0] needed;

    assign needed = 3'd1 + 3'(inst_ready_q) + 3'(ins_valid_q[s]) + 3'(ins_valid_last_q[s]);
    assign space_ok[s] = ins_space[s] >= needed;
  end

  // The raw pin also clears ready, so no install is accepted once rst_n has been low for a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      inst_ready_q <= 1'b0;
    end else begin
      inst_ready_q <= accept_enable & (&space_ok);
    end
  end

  assign inst_ready = inst_ready_q;

endmodule
