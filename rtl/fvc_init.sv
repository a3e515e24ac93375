// Initialization after reset or MBIST: zeroing of the top's tables and the wait for the slices.
module fvc_init (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [3:0][4:0] req_space,
  input  logic [3:0][2:0] ins_space,
  output logic           clear_valid,
  output logic [6:0]     clear_index,
  output logic           ready         // top and every slice initialized
);

  localparam logic [4:0] REQUEST_PLACES = 5'd16;
  localparam logic [2:0] INSTALL_PLACES = 3'd4;

  // ZEROING
  logic       clear_q;
  logic [6:0] index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
      index_q <= '0;
    end else if (clear_q) begin
      index_q <= index_q + 7'd1;
      if (index_q == 7'd127) begin
        clear_q <= 1'b0;
      end
    end
  end

  assign clear_valid = clear_q;
  assign clear_index = index_q;

  // SLICES
  // A slice shows zero space while it initializes. Nothing is sent to it before
  // ready, so both queues reading full marks the end of its initialization. The
  // flag stays set, because a busy slice may later show less.
  logic [3:0] slice_done_q;
  logic       ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_done_q <= '0;
      ready_q <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if ((req_space[s] == REQUEST_PLACES) && (ins_space[s] == INSTALL_PLACES)) begin
          slice_done_q[s] <= 1'b1;
        end
      end
      ready_q <= ~clear_q & (&slice_done_q);
    end
  end

  assign ready = ready_q;

endmodule
