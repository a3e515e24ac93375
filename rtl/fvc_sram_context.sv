// Inspection context store on a single-port 128x64 SRAM, with its BIST compare.
module fvc_sram_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  // PORT SELECT
  // Words 128 to 255 do not exist here, so BIST accesses to them are dropped.
  logic        bist_access;
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  assign bist_access = bist_ce & ~bist_addr[7];
  assign macro_ce = ~scan_en & (bist_mode ? bist_access : enable);
  assign macro_we = ~scan_en & (bist_mode ? bist_we : write);
  assign macro_addr = bist_mode ? bist_addr[6:0] : addr;
  assign macro_wdata = bist_mode ? {64{bist_data}} : write_data;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (read_data)
  );

  // BIST COMPARE
  logic compare_q;
  logic expected_q;
  logic mode_q;
  logic fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      expected_q <= 1'b0;
      mode_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      compare_q <= bist_mode & macro_ce & ~macro_we;
      expected_q <= bist_data;
      mode_q <= bist_mode;
      if (bist_mode & ~mode_q) begin
        fail_q <= 1'b0;
      end else if (compare_q & (read_data != {64{expected_q}})) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign bist_fail = fail_q;

endmodule
