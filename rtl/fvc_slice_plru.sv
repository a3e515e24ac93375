// Tree pseudo-LRU state of the 256 cache sets.
module fvc_slice_plru (
  input  logic       clk,
  input  logic       clear,
  input  logic [7:0] read_set,
  output logic [1:0] lru_way,
  input  logic       hit,
  input  logic [7:0] hit_set,
  input  logic [1:0] hit_way,
  input  logic       fill,
  input  logic [7:0] fill_set,
  input  logic [1:0] fill_way
);

  // Bit 0 points to the older half, bit 1 to the older of ways 0 and 1, bit 2 to the older of ways 2 and 3.
  logic [2:0] tree [256];
  logic [2:0] read_tree;

  assign read_tree = tree[read_set];
  assign lru_way = read_tree[0] ? {1'b1, read_tree[2]} : {1'b0, read_tree[1]};

  // TOUCH
  // A fill and a hit on one set in the same cycle leave the fill's way as the newest.
  for (genvar s = 0; s < 256; s++) begin : g_set
    logic       touch;
    logic [1:0] way;
    logic [2:0] bits;

    assign touch = (fill & (fill_set == 8'(s))) | (hit & (hit_set == 8'(s)));
    assign way = (fill & (fill_set == 8'(s))) ? fill_way : hit_way;

    always_ff @(posedge clk) begin
      if (clear) begin
        bits <= 3'b000;
      end else if (touch) begin
        bits[0] <= ~way[1];
        if (way[1]) begin
          bits[2] <= ~way[0];
        end else begin
          bits[1] <= ~way[0];
        end
      end
    end

    assign tree[s] = bits;
  end

endmodule
