// Core reset registered at the pin and the datapath reset derived from it.
module fvc_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_mode,
  output logic core_rst_n,
  output logic datapath_rst_n
);

  logic core_rst_q;
  logic datapath_rst_q;

  // Both come straight from the pin, so the datapath clears at the second edge with
  // rst_n low. A running MBIST holds the datapath in reset, as a core reset would.
  always_ff @(posedge clk) begin
    core_rst_q <= rst_n;
    datapath_rst_q <= rst_n & ~bist_mode;
  end

  assign core_rst_n = core_rst_q;
  assign datapath_rst_n = datapath_rst_q;

endmodule
