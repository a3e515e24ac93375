// Signature of the lookup key from two CRC-32 trees, pipelined over T2 and T3.
module fvc_hash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [319:0] in_key,
  input  logic [23:0]  in_handle,
  input  logic [13:0]  in_length,
  output logic         count_valid,     // T2, feeds the counter pipeline
  output logic [6:0]   count_class,
  output logic [13:0]  count_length,
  output logic         out_valid,       // T3
  output logic [63:0]  out_signature,
  output logic [23:0]  out_handle,
  output logic [6:0]   out_class
);

  localparam int KEY_BITS = 320;
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_BITS = KEY_BITS / SEGMENTS;
  localparam logic [31:0] CRC32_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC32C_POLY = 32'h1EDC6F41;

  // CRC MATRIX
  // Key bit i is shifted in i steps before the end (bit 319 first), so its column is
  // the polynomial advanced by i zero steps. A row collects one CRC bit over all key bits.
  function automatic logic [KEY_BITS-1:0] crc_row(input logic [31:0] poly, input logic [4:0] crc_bit);
    logic [KEY_BITS-1:0] row;
    logic [31:0] column;
    column = poly;
    for (int i = 0; i < KEY_BITS; i++) begin
      row[i] = column[crc_bit];
      column = {column[30:0], 1'b0} ^ (column[31] ? poly : 32'h0);
    end
    return row;
  endfunction

  // All-ones start value advanced over the whole key
  function automatic logic [31:0] crc_preset(input logic [31:0] poly);
    logic [31:0] state;
    state = '1;
    for (int i = 0; i < KEY_BITS; i++) begin
      state = {state[30:0], 1'b0} ^ (state[31] ? poly : 32'h0);
    end
    return state;
  endfunction

  localparam logic [63:0] PRESET = {crc_preset(CRC32C_POLY), crc_preset(CRC32_POLY)};

  // T2 PARTIAL TERMS
  logic [SEGMENTS-1:0][63:0] partial_d;
  logic [SEGMENTS-1:0][63:0] partial_q;
  logic                      t2_valid_q;
  logic [23:0]               t2_handle_q;
  logic [6:0]                t2_class_q;
  logic [13:0]               t2_length_q;
  logic                      t2_clk;

  for (genvar k = 0; k < 64; k++) begin : gen_sig_bit
    localparam logic [KEY_BITS-1:0] ROW = crc_row(k < 32 ? CRC32_POLY : CRC32C_POLY, 5'(k % 32));
    for (genvar g = 0; g < SEGMENTS; g++) begin : gen_segment
      assign partial_d[g][k] = ^(in_key[g*SEGMENT_BITS +: SEGMENT_BITS] & ROW[g*SEGMENT_BITS +: SEGMENT_BITS]);
    end
  end

  fvc_clock_gate u_t2_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    partial_q <= partial_d;
    t2_handle_q <= in_handle;
    t2_class_q <= in_key[310:304];
    t2_length_q <= in_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid_q <= 1'b0;
    end else begin
      t2_valid_q <= in_valid;
    end
  end

  assign count_valid = t2_valid_q;
  assign count_class = t2_class_q;
  assign count_length = t2_length_q;

  // T3 SIGNATURE
  logic [63:0] signature_d;
  logic [63:0] t3_signature_q;
  logic        t3_valid_q;
  logic [23:0] t3_handle_q;
  logic [6:0]  t3_class_q;
  logic        t3_clk;

  always_comb begin
    signature_d = PRESET;
    for (int g = 0; g < SEGMENTS; g++) begin
      signature_d = signature_d ^ partial_q[g];
    end
  end

  fvc_clock_gate u_t3_gate (
    .clk     (clk),
    .enable  (t2_valid_q),
    .scan_en (scan_en),
    .gclk    (t3_clk)
  );

  always_ff @(posedge t3_clk) begin
    t3_signature_q <= signature_d;
    t3_handle_q <= t2_handle_q;
    t3_class_q <= t2_class_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_valid_q <= 1'b0;
    end else begin
      t3_valid_q <= t2_valid_q;
    end
  end

  assign out_valid = t3_valid_q;
  assign out_signature = t3_signature_q;
  assign out_handle = t3_handle_q;
  assign out_class = t3_class_q;

endmodule
