// Inspection port: one FIFO per slice, round-robin merge with the context read (T5) and a two-place output buffer (T6).
module fvc_insp_arbiter #(
  parameter int CREDITS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        slice_valid,
  input  logic [3:0][63:2]  slice_signature,
  input  logic [3:0][23:0]  slice_handle,
  input  logic [3:0][6:0]   slice_class,
  output logic [3:0]        slice_credit,
  output logic              context_read,
  output logic [6:0]        context_class,
  input  logic              context_busy,     // port taken by zeroing or a register access
  input  logic              context_written,  // a register write takes the port
  input  logic [63:0]       context_data,
  output logic              insp_valid,
  input  logic              insp_ready,
  output logic [23:0]       insp_handle,
  output logic [63:0]       insp_signature,
  output logic [63:0]       insp_context
);

  // SLICE FIFOS
  // Misses are queued before they compete, so the late slice outputs never reach the
  // context SRAM address. The slice's credits then cover 4 misses in 5 cycles.
  logic [3:0]       request;
  logic [3:0]       grant;
  logic [3:0][92:0] head;

  for (genvar s = 0; s < 4; s++) begin : gen_fifo
    fvc_credit_fifo #(
      .WIDTH (93),
      .DEPTH (CREDITS)
    ) u_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (slice_valid[s]),
      .in_data  ({slice_signature[s], slice_handle[s], slice_class[s]}),
      .bypass   (1'b0),
      .queued   (request[s]),
      .head     (head[s]),
      .pop      (grant[s])
    );
  end

  // ROUND ROBIN
  logic [1:0]  last_q;
  logic [1:0]  winner;
  logic [92:0] winner_head;

  always_comb begin
    winner = last_q;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(last_q + 2'(offset))]) begin
        winner = last_q + 2'(offset);
      end
    end
  end

  assign winner_head = head[winner];

  // T5 CONTEXT READ
  // The context of the round-robin winner is read in every cycle, whether or not T5
  // takes it, so insp_ready never reaches the SRAM pins. The word arrives a cycle later
  // and is kept in T5 while the request waits. A request that lost its read to zeroing
  // or a register access, or whose kept word a register write may have changed, reads
  // again before it leaves. A waiting request in the spare register reads first.
  logic        t5_valid_q;
  logic        t5_arriving_q;    // its context word is on the SRAM output now
  logic        t5_kept_q;        // its context word is in t5_context_q
  logic [63:0] t5_context_q;
  logic [63:0] t5_signature_q;
  logic [23:0] t5_handle_q;
  logic [6:0]  t5_class_q;
  logic [63:0] t5_context;
  logic        reread;
  logic        advance;
  logic        load;
  logic [3:0]  credit_q;
  logic        spare_valid_q;
  logic        spare_arriving_q;
  logic        spare_kept_q;
  logic [6:0]  spare_class_q;
  logic        spare_reread;
  logic        space;

  assign space = ~spare_valid_q;
  assign reread = t5_valid_q & ~t5_arriving_q & ~t5_kept_q;
  assign advance = t5_valid_q & (t5_arriving_q | t5_kept_q) & space;
  assign load = (~t5_valid_q | advance) & (|request);
  assign grant = load ? (4'b0001 << winner) : 4'b0000;
  assign t5_context = t5_kept_q ? t5_context_q : context_data;

  assign spare_reread = spare_valid_q & ~spare_arriving_q & ~spare_kept_q;
  assign context_read = spare_reread | reread | (|request);

  always_comb begin
    if (spare_reread) begin
      context_class = spare_class_q;
    end else if (reread) begin
      context_class = t5_class_q;
    end else begin
      context_class = winner_head[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t5_valid_q <= 1'b0;
      t5_arriving_q <= 1'b0;
      t5_kept_q <= 1'b0;
      last_q <= '0;
      credit_q <= '0;
    end else begin
      if (load) begin
        t5_valid_q <= 1'b1;
        t5_arriving_q <= ~context_busy & ~spare_reread;
        t5_kept_q <= 1'b0;
      end else if (advance) begin
        t5_valid_q <= 1'b0;
        t5_arriving_q <= 1'b0;
        t5_kept_q <= 1'b0;
      end else begin
        t5_arriving_q <= reread & ~context_busy & ~spare_reread;
        t5_kept_q <= (t5_kept_q | t5_arriving_q) & ~context_written;
      end
      if (load) begin
        last_q <= winner;
      end
      credit_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      t5_signature_q <= {winner_head[92:31], winner};
      t5_handle_q <= winner_head[30:7];
      t5_class_q <= winner_head[6:0];
    end
    if (t5_arriving_q) begin
      t5_context_q <= context_data;
    end
  end

  assign slice_credit = credit_q;

  // T6 OUTPUT BUFFER
  // Two places, the output register and a spare behind it. T5 sees only the registered
  // space, and insp_ready reaches only the two valid flags and the output clock gate.
  // The spare takes T5's request when the output register is full and not taken. A
  // register write while a request waits there makes it read its context again, so it
  // leaves with the word it would have got in T5.
  logic        out_valid_q;
  logic [23:0] out_handle_q;
  logic [63:0] out_signature_q;
  logic [63:0] out_context_q;
  logic [23:0] spare_handle_q;
  logic [63:0] spare_signature_q;
  logic [63:0] spare_context_q;
  logic [63:0] spare_context;
  logic        spare_ready;
  logic        out_free;

  assign out_free = ~out_valid_q | insp_ready;
  assign spare_ready = spare_arriving_q | spare_kept_q;
  assign spare_context = spare_kept_q ? spare_context_q : context_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      spare_arriving_q <= 1'b0;
      spare_kept_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= (spare_valid_q & spare_ready) | advance;
      end

      if (spare_valid_q) begin
        spare_valid_q <= ~(out_free & spare_ready);
        spare_arriving_q <= spare_reread & ~context_busy;
        spare_kept_q <= (spare_kept_q | spare_arriving_q) & ~context_written;
      end else begin
        spare_valid_q <= advance & ~out_free;
        spare_arriving_q <= 1'b0;
        spare_kept_q <= ~context_written;
      end
    end
  end

  // The spare loads whenever it is empty, so that its enables stay off insp_ready.
  always_ff @(posedge clk) begin
    if (~spare_valid_q) begin
      spare_handle_q <= t5_handle_q;
      spare_signature_q <= t5_signature_q;
      spare_class_q <= t5_class_q;
      spare_context_q <= t5_context;
    end else if (spare_arriving_q) begin
      spare_context_q <= context_data;
    end
  end

  // The output payload sits behind a clock gate, so insp_ready drives one enable pin
  // rather than 152 register enables.
  logic out_clk;

  fvc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_free),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (spare_valid_q) begin
      out_handle_q <= spare_handle_q;
      out_signature_q <= spare_signature_q;
      out_context_q <= spare_context;
    end else begin
      out_handle_q <= t5_handle_q;
      out_signature_q <= t5_signature_q;
      out_context_q <= t5_context;
    end
  end

  assign insp_valid = out_valid_q;
  assign insp_handle = out_handle_q;
  assign insp_signature = out_signature_q;
  assign insp_context = out_context_q;

endmodule
