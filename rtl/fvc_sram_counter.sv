// Counter store on a two-port 128x64 register file, with its BIST compare.
module fvc_sram_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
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
  logic        macro_wen;
  logic        macro_ren;
  logic [6:0]  macro_waddr;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_wdata;

  assign bist_access = bist_ce & ~bist_addr[7];
  assign macro_wen = ~scan_en & (bist_mode ? (bist_access & bist_we) : write_enable);
  assign macro_ren = ~scan_en & (bist_mode ? (bist_access & ~bist_we) : read_enable);
  assign macro_waddr = bist_mode ? bist_addr[6:0] : write_addr;
  assign macro_raddr = bist_mode ? bist_addr[6:0] : read_addr;
  assign macro_wdata = bist_mode ? {64{bist_data}} : write_data;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (read_data)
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
      compare_q <= bist_mode & macro_ren;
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
