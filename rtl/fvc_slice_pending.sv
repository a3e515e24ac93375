// Pending-flow table and the release engine that walks the draining entries' holding queues.
module fvc_slice_pending #(
  parameter int ENTRIES    = 16,
  parameter int DRAIN_TURN = 4  // releases per entry while another entry drains
) (
  input  logic               clk,
  input  logic               clear,
  input  logic               scan_en,
  // match, in S2
  input  logic [63:2]        match_signature,
  output logic [ENTRIES-1:0] match_live,
  // allocate and install, in S3
  output logic [ENTRIES-1:0] free_first,
  input  logic               allocate,
  input  logic [63:2]        allocate_signature,
  input  logic               install,
  input  logic [ENTRIES-1:0] install_select,
  input  logic [31:0]        install_verdict,
  input  logic [ENTRIES-1:0] hold_select,
  // queue pointers, in S4
  input  logic               link,
  input  logic               append,
  input  logic [ENTRIES-1:0] pointer_select,
  input  logic [7:0]         new_tail,
  output logic [7:0]         append_tail,
  // release
  input  logic               forward_ok,
  output logic               release_read,
  output logic [7:0]         release_address,
  input  logic [31:0]        descriptor,
  output logic               released,
  output logic [23:0]        released_handle,
  output logic [31:0]        released_verdict,
  output logic               freed_descriptor,
  output logic [7:0]         freed_descriptor_index,
  output logic               freed_entry,
  output logic [ENTRIES-1:0] freeing,
  output logic [7:0]         freed_tail,
  output logic               drain_backlog
);

  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] draining;
  logic [63:2]        signature [ENTRIES];
  logic [31:0]        verdict [ENTRIES];
  logic [7:0]         head [ENTRIES];
  logic [7:0]         tail [ENTRIES];
  logic [ENTRIES-1:0] queued;
  logic [ENTRIES-1:0] load_verdict;
  logic [ENTRIES-1:0] update_head;

  logic               current_valid;
  logic [ENTRIES-1:0] current;
  logic [ENTRIES-1:0] after_q;
  logic [ENTRIES-1:0] pick_q;
  logic               read_q;
  logic [7:0]         read_address_q;
  logic [7:0]         current_head;
  logic [7:0]         current_tail;
  logic [31:0]        current_verdict;
  logic [7:0]         head_now;
  logic               free_now;
  logic [$clog2(DRAIN_TURN)-1:0] turn_count_q;
  logic               others_draining_q;
  logic               rotate;

  // PRIORITY PICK
  // A prefix OR in doubling steps keeps the pick to a few levels instead of a ripple.
  function automatic logic [ENTRIES-1:0] any_below(input logic [ENTRIES-1:0] bits);
    any_below = bits << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      any_below = any_below | (any_below << step);
    end
  endfunction

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    lowest = bits & ~any_below(bits);
  endfunction

  assign free_first = lowest(~live);

  // ENTRIES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        load_signature;
    logic        load_pointers;
    logic        signature_clk;
    logic        verdict_clk;
    logic        pointer_clk;
    logic [63:2] signature_q;
    logic [31:0] verdict_q;
    logic [7:0]  head_q;
    logic [7:0]  tail_q;

    assign match_live[e] = live[e] & (signature[e] == match_signature);
    assign queued[e] = head[e] != tail[e];
    assign load_signature = allocate & free_first[e];
    assign load_verdict[e] = install & install_select[e];
    assign update_head[e] = read_q & current[e];
    assign load_pointers = (pointer_select[e] & (link | append)) | update_head[e];

    fvc_clock_gate u_signature_gate (
      .clk     (clk),
      .enable  (load_signature),
      .scan_en (scan_en),
      .gclk    (signature_clk)
    );

    fvc_clock_gate u_verdict_gate (
      .clk     (clk),
      .enable  (load_verdict[e]),
      .scan_en (scan_en),
      .gclk    (verdict_clk)
    );

    fvc_clock_gate u_pointer_gate (
      .clk     (clk),
      .enable  (load_pointers),
      .scan_en (scan_en),
      .gclk    (pointer_clk)
    );

    always_ff @(posedge signature_clk) begin
      signature_q <= allocate_signature;
    end

    // Every install of a live flow replaces the verdict, also while the entry drains, and each
    // release reads it afresh. Held packets then leave with the latest install that reached S3.
    always_ff @(posedge verdict_clk) begin
      verdict_q <= install_verdict;
    end

    // A release moves the head while an append may move the tail of the same entry.
    always_ff @(posedge pointer_clk) begin
      if (update_head[e]) begin
        head_q <= descriptor[7:0];
      end else if (pointer_select[e] & link) begin
        head_q <= new_tail;
      end
      if (pointer_select[e] & (link | append)) begin
        tail_q <= new_tail;
      end
    end

    assign signature[e] = signature_q;
    assign verdict[e] = verdict_q;
    assign head[e] = head_q;
    assign tail[e] = tail_q;

    always_ff @(posedge clk) begin
      if (clear) begin
        live[e] <= 1'b0;
        draining[e] <= 1'b0;
      end else if (freeing[e]) begin
        live[e] <= 1'b0;
        draining[e] <= 1'b0;
      end else if (load_signature) begin
        live[e] <= 1'b1;
        draining[e] <= 1'b0;
      end else if (load_verdict[e]) begin
        draining[e] <= 1'b1;
      end
    end
  end

  assign drain_backlog = |(draining & queued);

  // CURRENT ENTRY FIELDS
  always_comb begin
    current_head = '0;
    current_tail = '0;
    current_verdict = '0;
    append_tail = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      current_head = current_head | ({8{current[e]}} & head[e]);
      current_tail = current_tail | ({8{current[e]}} & tail[e]);
      current_verdict = current_verdict | ({32{current[e]}} & verdict[e]);
      append_tail = append_tail | ({8{pointer_select[e]}} & tail[e]);
    end
  end

  // RELEASE READ
  // Back-to-back reads take the next pointer straight from the macro output, because the head register is a cycle late.
  assign head_now = read_q ? descriptor[7:0] : current_head;
  assign release_read = current_valid & (head_now != current_tail) & ~append & forward_ok;
  assign release_address = head_now;

  assign released = read_q;
  assign released_handle = descriptor[31:8];
  assign released_verdict = current_verdict;
  assign freed_descriptor = read_q;
  assign freed_descriptor_index = read_address_q;

  // FREE
  // The entry stays while a lookup or an install write in S3 holds a match to it, or S4 appends to it.
  // Without the install term, the install's verdict update could land on an entry freed in the same cycle.
  assign free_now = current_valid & ~read_q & (current_head == current_tail) & ~|(current & hold_select) & ~(append & |(current & pointer_select));
  assign freeing = {ENTRIES{free_now}} & current;

  // TURNS
  // The engine leaves an entry after DRAIN_TURN releases whenever another entry drains, and comes back to
  // it in round-robin order. Without this, appends to the current entry keep its queue from emptying
  // and every other draining entry waits without bound.
  assign rotate = release_read & (turn_count_q == DRAIN_TURN - 1) & others_draining_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      turn_count_q <= '0;
      others_draining_q <= 1'b0;
    end else begin
      others_draining_q <= |(draining & ~current);
      if (!current_valid) begin
        turn_count_q <= '0;
      end else if (release_read) begin
        turn_count_q <= turn_count_q + 1'b1;
      end
    end
  end

  // NEXT ENTRY TO DRAIN
  // Round robin from the entry last served, so that installs to low entries cannot starve a high one.
  // The mask and the pick are registered, and a pick is taken only if its entry is still draining.
  // That costs an idle cycle after each free or turn but keeps the search off the engine's own loop.
  always_ff @(posedge clk) begin
    if (clear) begin
      after_q <= '0;
      pick_q <= '0;
    end else begin
      after_q <= any_below(current);
      pick_q <= |(draining & after_q) ? lowest(draining & after_q) : lowest(draining);
    end
  end

  // The freed entry and its tail are counted a cycle late, which keeps the free logic off the counters.
  always_ff @(posedge clk) begin
    if (clear) begin
      freed_entry <= 1'b0;
    end else begin
      freed_entry <= free_now;
    end
    freed_tail <= current_tail;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      current_valid <= 1'b0;
      current <= '0;
      read_q <= 1'b0;
      read_address_q <= 8'd0;
    end else begin
      read_q <= release_read;
      read_address_q <= release_address;
      if (free_now || rotate) begin
        current_valid <= 1'b0;
      end else if (!current_valid && (draining & pick_q) != '0) begin
        current_valid <= 1'b1;
        current <= pick_q;
      end
    end
  end

endmodule
