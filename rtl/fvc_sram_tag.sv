// Tag store of one cache way, one fakeram_256x64 macro with its BIST compare.
module fvc_sram_tag (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_wdata;
  logic         mode_q;
  logic         check_q;
  logic         expect_q;

  // MACRO INPUTS
  // The array must not change during scan shift, so both enables are held low while scan_en is high.
  assign macro_ce = (bist_mode ? bist_ce : ce) & ~scan_en;
  assign macro_we = (bist_mode ? bist_we : we) & ~scan_en;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {64{bist_data}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // BIST COMPARE
  always_ff @(posedge clk) begin
    mode_q <= bist_mode;
    check_q <= bist_mode & macro_ce & ~bist_we;
    expect_q <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (~rst_n | (bist_mode & ~mode_q)) begin
      bist_fail <= 1'b0;
    end else if (check_q & (rdata != {64{expect_q}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
