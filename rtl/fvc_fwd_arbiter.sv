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
  logic [3:0]       request;
  logic [3:0]       grant;
  logic [3:0][55:0] head;

  for (genvar s = 0; s < 4; s++) begin : gen_fifo
    fvc_credit_fifo #(
      .WIDTH (56),
      .DEPTH (CREDITS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (slice_valid[s]),
      .in_data   ({slice_handle[s], slice_verdict[s]}),
      .pending   (request[s]),
      .head      (head[s]),
      .take      (grant[s])
    );
  end

  // ROUND ROBIN
  logic       load;
  logic [1:0] last_q;
  logic [1:0] winner;
  logic [55:0] winner_head;
  logic       out_valid_q;
  logic [23:0] out_handle_q;
  logic [31:0] out_verdict_q;
  logic [3:0] credit_q;

  assign load = ~out_valid_q | fwd_ready;

  always_comb begin
    winner = last_q;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(last_q + 2'(offset))]) begin
        winner = last_q + 2'(offset);
      end
    end
  end

  assign grant = (load & (|request)) ? (4'b0001 << winner) : 4'b0000;
  assign winner_head = head[winner];

  // T6 OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      last_q <= '0;
      credit_q <= '0;
    end else begin
      if (load) begin
        out_valid_q <= |request;
      end
      if (|grant) begin
        last_q <= winner;
      end
      credit_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      out_handle_q <= winner_head[55:32];
      out_verdict_q <= winner_head[31:0];
    end
  end

  assign fwd_valid = out_valid_q;
  assign fwd_handle = out_handle_q;
  assign fwd_verdict = out_verdict_q;
  assign slice_credit = credit_q;

endmodule
