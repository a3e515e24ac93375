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
  logic [3:0]   group_first [16];
  logic [3:0]   first_group;
  logic [7:0]   first;
  logic         any_free;
  logic         staged;
  logic         refill;

  // LOWEST FREE DESCRIPTOR
  // Two levels of sixteen keep the search to about a dozen gates.
  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = |free[16*g +: 16];

    always_comb begin
      group_first[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (free[16*g + i]) begin
          group_first[g] = 4'(i);
        end
      end
    end
  end

  always_comb begin
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign any_free = |group_any;
  assign first = {first_group, group_first[first_group]};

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
      end else if (refill & any_free & (first == 8'(i))) begin
        free[i] <= 1'b0;
      end
    end
  end

endmodule
