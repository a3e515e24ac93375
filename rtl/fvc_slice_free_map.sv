// Free map of the 256 holding-queue descriptors, with the next free one staged a cycle ahead.
module fvc_slice_free_map (
  input  logic       clk,
  input  logic       clear,
  input  logic       take,
  output logic [7:0] next_free,
  input  logic       return_read,
  input  logic [7:0] return_read_index,
  input  logic       return_tail,
  input  logic [7:0] return_tail_index
);

  logic [255:0] free;
  logic [15:0]  group_any;
  logic [15:0]  group_lowest [16];
  logic [3:0]   group_index [16];
  logic [15:0]  group_pick;
  logic [3:0]   first_group;
  logic [3:0]   first_index;
  logic [7:0]   first;
  logic [255:0] first_select;
  logic         any_free;
  logic         staged;
  logic         refill;

  // LOWEST FREE DESCRIPTOR
  // Two levels of sixteen, each with a prefix OR in doubling steps, keep the search short.
  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] below;
    below = bits << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    lowest = bits & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    encode = 4'd0;
    for (int i = 0; i < 16; i++) begin
      encode = encode | ({4{one_hot[i]}} & 4'(i));
    end
  endfunction

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = |free[16*g +: 16];
    assign group_lowest[g] = lowest(free[16*g +: 16]);
    assign group_index[g] = encode(group_lowest[g]);
    assign first_select[16*g +: 16] = {16{group_pick[g]}} & group_lowest[g];
  end

  assign group_pick = lowest(group_any);
  assign first_group = encode(group_pick);

  always_comb begin
    first_index = 4'd0;
    for (int g = 0; g < 16; g++) begin
      first_index = first_index | ({4{group_pick[g]}} & group_index[g]);
    end
  end

  assign any_free = |group_any;
  assign first = {first_group, first_index};

  // STAGING
  // The staged descriptor is taken out of the map when it is staged, so the search never returns it twice.
  assign refill = ~staged | take;

  always_ff @(posedge clk) begin
    if (clear) begin
      staged <= 1'b0;
      next_free <= 8'd0;
    end else if (refill) begin
      staged <= any_free;
      next_free <= first;
    end
  end

  // MAP
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (clear) begin
        free[i] <= 1'b1;
      end else if ((return_read & (return_read_index == 8'(i))) | (return_tail & (return_tail_index == 8'(i)))) begin
        free[i] <= 1'b1;
      end else if (refill & first_select[i]) begin
        free[i] <= 1'b0;
      end
    end
  end

endmodule
