// Forward port: one FIFO per slice, round-robin merge (T5) into the output register (T6).
module fvc_fwd_arbiter #(
  parameter int CREDITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       slice_valid,
  input  logic [3:0][23:0] slice_handle,
  input  logic [3:0][31:0] slice_verdict,
  output logic [3:0]       slice_credit,
  output logic             fwd_valid,
  input  logic             fwd_ready,
  output logic [23:0]      fwd_handle,
  output logic [31:0]      fwd_verdict
);

  // SLICE FIFOS
  logic [3:0]       queued;
  logic [3:0]       pop;
  logic [3:0]       bypass;
  logic [3:0][55:0] head;
  logic [3:0][55:0] arriving;

  for (genvar s = 0; s < 4; s++) begin : gen_fifo
    assign arriving[s] = {slice_handle[s], slice_verdict[s]};

    fvc_credit_fifo #(
      .WIDTH (56),
      .DEPTH (CREDITS)
    ) u_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (slice_valid[s]),
      .in_data  (arriving[s]),
      .bypass   (bypass[s]),
      .queued   (queued[s]),
      .head     (head[s]),
      .pop      (pop[s])
    );
  end

  // ROUND ROBIN
  // Queued results go first, chosen from flops only. A result arriving from a slice
  // goes straight to the output register when every FIFO is empty, which keeps the
  // late slice outputs off the FIFO read side.
  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [1:0] winner;
    winner = last;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(last + 2'(offset))]) begin
        winner = last + 2'(offset);
      end
    end
    return winner;
  endfunction

  logic        load;
  logic        any_queued;
  logic        take;
  logic [1:0]  last_q;
  logic [1:0]  queued_winner;
  logic [1:0]  arriving_winner;
  logic [1:0]  winner;
  logic [55:0] winner_data;
  logic        out_valid_q;
  logic [23:0] out_handle_q;
  logic [31:0] out_verdict_q;
  logic [3:0]  credit_q;

  assign load = ~out_valid_q | fwd_ready;
  assign any_queued = |queued;
  assign queued_winner = round_robin(queued, last_q);
  assign arriving_winner = round_robin(slice_valid, last_q);
  assign winner = any_queued ? queued_winner : arriving_winner;
  assign take = load & (any_queued | (|slice_valid));
  assign pop = (load & any_queued) ? (4'b0001 << queued_winner) : 4'b0000;

  // The slice outputs arrive late, so each bypass is a valid masked by the valids
  // ahead of it in the rotation, with the masks taken from flops.
  logic [3:0]       arriving_first;
  logic [3:0][3:0]  ahead_mask;
  logic [55:0]      arriving_data;

  for (genvar s = 0; s < 4; s++) begin : gen_bypass
    for (genvar t = 0; t < 4; t++) begin : gen_ahead
      // t is served before s when it comes earlier in the order starting after last_q
      assign ahead_mask[s][t] = (t != s) && (2'(t - 32'(last_q) - 1) < 2'(s - 32'(last_q) - 1));
    end
    assign arriving_first[s] = slice_valid[s] & ~(|(slice_valid & ahead_mask[s]));
  end

  assign bypass = (load & ~any_queued) ? arriving_first : 4'b0000;

  always_comb begin
    arriving_data = '0;
    for (int s = 0; s < 4; s++) begin
      arriving_data = arriving_data | ({56{arriving_first[s]}} & arriving[s]);
    end
  end

  assign winner_data = any_queued ? head[queued_winner] : arriving_data;

  // T6 OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      last_q <= '0;
      credit_q <= '0;
    end else begin
      if (load) begin
        out_valid_q <= take;
      end
      if (take) begin
        last_q <= winner;
      end
      credit_q <= pop | bypass;
    end
  end

  // The payload loads on load alone, so the late slice valids stay off its enable.
  always_ff @(posedge clk) begin
    if (load) begin
      out_handle_q <= winner_data[55:32];
      out_verdict_q <= winner_data[31:0];
    end
  end

  assign fwd_valid = out_valid_q;
  assign fwd_handle = out_handle_q;
  assign fwd_verdict = out_verdict_q;
  assign slice_credit = credit_q;

endmodule
