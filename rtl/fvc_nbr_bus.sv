// Two register stages carrying the neighbour's bus across the block.
module fvc_nbr_bus (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_side,
  output logic [511:0] out_data,
  output logic [63:0]  out_side
);

  logic [511:0] first_data_q;
  logic [63:0]  first_side_q;
  logic [511:0] second_data_q;
  logic [63:0]  second_side_q;

  // These flops have no reset and no clock gate, so no reset of ours disturbs the bus.
  always_ff @(posedge clk) begin
    first_data_q <= in_data;
    first_side_q <= in_side;
    second_data_q <= first_data_q;
    second_side_q <= first_side_q;
  end

  assign out_data = second_data_q;
  assign out_side = second_side_q;

endmodule
