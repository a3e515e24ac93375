// Tree pseudo-LRU state of the 256 cache sets.
module fvc_slice_plru (
  input  logic       clk,
  input  logic [7:0] read_set,
  output logic [1:0] lru_way,
  input  logic       touch,
  input  logic [7:0] touch_set,
  input  logic [1:0] touch_way
);

  // Bit 0 points to the older half, bit 1 to the older of ways 0 and 1, bit 2 to the older of ways 2 and 3.
  logic [2:0]   tree [256];
  logic [2:0]   stored_tree;
  logic [2:0]   read_tree;
  logic [255:0] touch_select;

  // READ
  // A touch of the same set in this cycle is written only at its end, so it is forwarded into the
  // read. Otherwise an install in S2 would choose its victim without the use of a hit just ahead.
  assign stored_tree = tree[read_set];

  always_comb begin
    read_tree = stored_tree;
    if (touch && touch_set == read_set) begin
      read_tree[0] = ~touch_way[1];
      if (touch_way[1]) begin
        read_tree[2] = ~touch_way[0];
      end else begin
        read_tree[1] = ~touch_way[0];
      end
    end
  end

  assign lru_way = read_tree[0] ? {1'b1, read_tree[2]} : {1'b0, read_tree[1]};

  // TOUCH
  // The bits have no reset. A set fills its four invalid ways in order before its first LRU choice,
  // and those fills write all three bits.
  always_comb begin
    touch_select = '0;
    touch_select[touch_set] = touch;
  end

  for (genvar s = 0; s < 256; s++) begin : g_set
    logic [2:0] bits;

    always_ff @(posedge clk) begin
      if (touch_select[s]) begin
        bits[0] <= ~touch_way[1];
        if (touch_way[1]) begin
          bits[2] <= ~touch_way[0];
        end else begin
          bits[1] <= ~touch_way[0];
        end
      end
    end

    assign tree[s] = bits;
  end

endmodule
