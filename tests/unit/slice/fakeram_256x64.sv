// Bench model of the fakeram_256x64 macro: plain writes, old data on a write, and noise on the output while idle.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [256];
  int          fault_address = -1;
  int          fault_bit = 0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (int'(addr_in) == fault_address) begin
        rd_out[fault_bit] <= ~mem[addr_in][fault_bit];
      end
    end else begin
      for (int i = 0; i < 64; i += 32) begin
        rd_out[i +: 32] <= $urandom;
      end
    end
  end

endmodule
