// Two slices, the design and its clear_q mutant, on the same inputs with every output compared.
module fvc_slice_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        req_valid,
  input logic [63:2] req_signature,
  input logic [23:0] req_handle,
  input logic [6:0]  req_class,
  input logic        ins_valid,
  input logic [63:2] ins_signature,
  input logic [31:0] ins_verdict,
  input logic        fwd_credit,
  input logic        miss_credit,
  input logic        bist_mode,
  input logic        bist_ce,
  input logic        bist_we,
  input logic [7:0]  bist_addr,
  input logic        bist_data,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic        flops_equal                       // the netlist step turns this port into an internal net
);

`define SAME(path) (u_orig.path == u_mutant.path)

  // COPIES
  logic [4:0]  req_space [2];
  logic [2:0]  ins_space [2];
  logic        fwd_valid [2];
  logic [23:0] fwd_handle [2];
  logic [31:0] fwd_verdict [2];
  logic        miss_valid [2];
  logic [63:2] miss_signature [2];
  logic [23:0] miss_handle [2];
  logic [6:0]  miss_class [2];
  logic [5:0]  bist_fail [2];
  logic [3:0]  scan_out [2];

  fvc_slice u_orig (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_signature  (req_signature),
    .req_handle     (req_handle),
    .req_class      (req_class),
    .req_space      (req_space[0]),
    .ins_valid      (ins_valid),
    .ins_signature  (ins_signature),
    .ins_verdict    (ins_verdict),
    .ins_space      (ins_space[0]),
    .fwd_valid      (fwd_valid[0]),
    .fwd_handle     (fwd_handle[0]),
    .fwd_verdict    (fwd_verdict[0]),
    .fwd_credit     (fwd_credit),
    .miss_valid     (miss_valid[0]),
    .miss_signature (miss_signature[0]),
    .miss_handle    (miss_handle[0]),
    .miss_class     (miss_class[0]),
    .miss_credit    (miss_credit),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out[0])
  );

  fvc_slice_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_signature  (req_signature),
    .req_handle     (req_handle),
    .req_class      (req_class),
    .req_space      (req_space[1]),
    .ins_valid      (ins_valid),
    .ins_signature  (ins_signature),
    .ins_verdict    (ins_verdict),
    .ins_space      (ins_space[1]),
    .fwd_valid      (fwd_valid[1]),
    .fwd_handle     (fwd_handle[1]),
    .fwd_verdict    (fwd_verdict[1]),
    .fwd_credit     (fwd_credit),
    .miss_valid     (miss_valid[1]),
    .miss_signature (miss_signature[1]),
    .miss_handle    (miss_handle[1]),
    .miss_class     (miss_class[1]),
    .miss_credit    (miss_credit),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out[1])
  );

  // INPUT CONSTRAINTS
  // Scan is stitched in after the floorplan, so the RTL is checked in functional mode only.
  logic         bist_mode_d;
  logic         bist_ce_d;
  logic         bist_we_d;
  logic [7:0]   bist_addr_d;
  logic [255:0] bist_written;                          // rows written since bist_mode rose, as the macros see it

  // The slice's input flops delay the BIST ports by exactly one cycle.
  assign bist_mode_d = u_orig.bist_mode_q;
  assign bist_ce_d = u_orig.bist_ce_q;
  assign bist_we_d = u_orig.bist_we_q;
  assign bist_addr_d = u_orig.bist_addr_q;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 256; a++) begin
      bist_written[a] <= bist_mode_d & (bist_written[a] | (bist_ce_d & bist_we_d & (bist_addr_d == 8'(a))));
    end
  end

  // The block's March C- controller writes every address before its first read, and the slice
  // ports can see the mutant only through a BIST read of a row that the run has not written.
`ifndef FORMAL_FREE_BIST
  always_comb begin
    bist_read_after_write: assume (!(bist_mode_d & bist_ce_d & !bist_we_d) || bist_written[bist_addr_d]);
  end
`endif

  always_comb begin
    scan_off: assume (!scan_en);
  end

  // SYMBOLIC ROW
  // A register that loads itself has a free start value and then stays constant.
  logic [7:0] row;

  always_ff @(posedge clk) begin
    row <= row;
  end

  // ROW CONTENTS
  logic [3:0][63:0] row_tag [2];
  logic [127:0]     row_verdict [2];
  logic [31:0]      row_descriptor [2];
  logic [7:0]       read_address;
  logic [7:0]       descriptor_address;
  logic [3:0][63:0] read_tag [2];
  logic [127:0]     read_verdict [2];
  logic [31:0]      read_descriptor [2];

  assign read_address = u_orig.u_tag0.macro_addr;
  assign descriptor_address = u_orig.u_descriptor.macro_addr;

  assign row_tag[0][0] = u_orig.u_tag0.u_macro.mem[row];
  assign row_tag[0][1] = u_orig.u_tag1.u_macro.mem[row];
  assign row_tag[0][2] = u_orig.u_tag2.u_macro.mem[row];
  assign row_tag[0][3] = u_orig.u_tag3.u_macro.mem[row];
  assign row_tag[1][0] = u_mutant.u_tag0.u_macro.mem[row];
  assign row_tag[1][1] = u_mutant.u_tag1.u_macro.mem[row];
  assign row_tag[1][2] = u_mutant.u_tag2.u_macro.mem[row];
  assign row_tag[1][3] = u_mutant.u_tag3.u_macro.mem[row];
  assign row_verdict[0] = u_orig.u_verdict.u_macro.mem[row];
  assign row_verdict[1] = u_mutant.u_verdict.u_macro.mem[row];
  assign row_descriptor[0] = u_orig.u_descriptor.u_macro.mem[row];
  assign row_descriptor[1] = u_mutant.u_descriptor.u_macro.mem[row];

  assign read_tag[0][0] = u_orig.u_tag0.u_macro.mem[read_address];
  assign read_tag[0][1] = u_orig.u_tag1.u_macro.mem[read_address];
  assign read_tag[0][2] = u_orig.u_tag2.u_macro.mem[read_address];
  assign read_tag[0][3] = u_orig.u_tag3.u_macro.mem[read_address];
  assign read_tag[1][0] = u_mutant.u_tag0.u_macro.mem[read_address];
  assign read_tag[1][1] = u_mutant.u_tag1.u_macro.mem[read_address];
  assign read_tag[1][2] = u_mutant.u_tag2.u_macro.mem[read_address];
  assign read_tag[1][3] = u_mutant.u_tag3.u_macro.mem[read_address];
  assign read_verdict[0] = u_orig.u_verdict.u_macro.mem[read_address];
  assign read_verdict[1] = u_mutant.u_verdict.u_macro.mem[read_address];
  assign read_descriptor[0] = u_orig.u_descriptor.u_macro.mem[descriptor_address];
  assign read_descriptor[1] = u_mutant.u_descriptor.u_macro.mem[descriptor_address];

  // SETTLED
  // The clear resets every valid flag, so from the cycle after it the pipeline rules below
  // hold, even when the common start was a state that no reset leads to.
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    settled <= settled | u_orig.clear_q;
  end

  // ROW RELATION
  // A tag row may differ only while the initialization has still to rewrite it, and a verdict
  // field only where its tag is invalid. A row that the BIST run has written is equal in full.
  // The descriptor row and the replacement bits of the set are always equal.
  function automatic logic cache_row_related(
    input logic [3:0][63:0] tag_orig,
    input logic [3:0][63:0] tag_mutant,
    input logic [127:0]     verdict_orig,
    input logic [127:0]     verdict_mutant,
    input logic             pending,
    input logic             written
  );
    cache_row_related = !written || (tag_orig == tag_mutant && verdict_orig == verdict_mutant);
    for (int w = 0; w < 4; w++) begin
      cache_row_related = cache_row_related && (pending || (tag_orig[w] == tag_mutant[w]
        && (!tag_orig[w][63] || verdict_orig[32*w +: 32] == verdict_mutant[32*w +: 32])));
    end
  endfunction

  logic row_pending;
  logic read_pending;
  logic row_related;
  logic read_related;

  assign row_pending = u_orig.clear_q || (u_orig.init_busy_q && row >= u_orig.init_set_q);
  assign read_pending = u_orig.clear_q || (u_orig.init_busy_q && read_address >= u_orig.init_set_q);
  assign row_related = cache_row_related(row_tag[0], row_tag[1], row_verdict[0], row_verdict[1], row_pending, bist_written[row] || !settled)
    && row_descriptor[0] == row_descriptor[1] && `SAME(u_plru.tree[row]);
  assign read_related = cache_row_related(read_tag[0], read_tag[1], read_verdict[0], read_verdict[1], read_pending,
    bist_written[read_address] || !settled) && read_descriptor[0] == read_descriptor[1] && `SAME(u_plru.tree[read_address]);

  // OTHER ROWS
  // The row relation proved below for the symbolic row holds for every row, because the row is
  // free. It is assumed for the row that the macros read, one cycle after the read, so the
  // assumption never covers a state in which the relation is first broken.
  logic read_related_q;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    read_related_q <= read_related;
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      other_rows: assume (read_related_q);
    end
  end

  // COMMON START
  // Both copies start in one arbitrary state, the memories compared at the symbolic row. The
  // start is taken in the first cycle of a clear. The copies differ only in a cycle with
  // clear_q high, so until the first clear of any run they are the same circuit in the same
  // state, and from that cycle on the run is one of those covered here.
  always_comb begin
    if (!started) begin
      start_flops: assume (flops_equal);
      start_row: assume (row_tag[0] == row_tag[1] && row_verdict[0] == row_verdict[1] && row_descriptor[0] == row_descriptor[1]);
      start_clear: assume (u_orig.clear_q);
    end
  end

  always_comb begin
    settled_after_start: assert (settled || !started);
  end

  // PORTS
  always_comb begin
    port_req_space: assert (req_space[0] == req_space[1]);
    port_ins_space: assert (ins_space[0] == ins_space[1]);
    port_fwd_valid: assert (fwd_valid[0] == fwd_valid[1]);
    port_fwd_handle: assert (fwd_handle[0] == fwd_handle[1]);
    port_fwd_verdict: assert (fwd_verdict[0] == fwd_verdict[1]);
    port_miss_valid: assert (miss_valid[0] == miss_valid[1]);
    port_miss_signature: assert (miss_signature[0] == miss_signature[1]);
    port_miss_handle: assert (miss_handle[0] == miss_handle[1]);
    port_miss_class: assert (miss_class[0] == miss_class[1]);
    port_bist_fail: assert (bist_fail[0] == bist_fail[1]);
    port_scan_out: assert (scan_out[0] == scan_out[1]);
  end

  // MEMORY INVARIANTS
  always_comb begin
    row_relation: assert (row_related);
  end

  // CONTROL INVARIANTS
  logic entry_same;
  logic place_same;

  always_comb begin
    entry_same = 1'b1;
    for (int e = 0; e < 16; e++) begin
      entry_same = entry_same && (!u_orig.u_pending.live[e] || `SAME(u_pending.signature[e]))
        && (!u_orig.u_pending.draining[e] || `SAME(u_pending.verdict[e]))
        && (!u_orig.u_pending.live[e] || (u_orig.s4_allocate && u_orig.s4_select[e])
          || (`SAME(u_pending.head[e]) && `SAME(u_pending.tail[e])));
    end
    place_same = 1'b1;
    for (int i = 0; i < 15; i++) begin
      place_same = place_same && `SAME(u_request_queue.place[i]);
    end
    for (int i = 0; i < 3; i++) begin
      place_same = place_same && `SAME(u_install_queue.place[i]);
    end
    for (int i = 0; i < 8; i++) begin
      place_same = place_same && (3'(i - u_orig.u_forward_queue.read_pointer) >= u_orig.u_forward_queue.count
        || `SAME(u_forward_queue.place[i]));
      place_same = place_same && (3'(i - u_orig.u_miss_queue.read_pointer) >= u_orig.u_miss_queue.count
        || `SAME(u_miss_queue.place[i]));
    end
  end

  always_comb begin
    control_inputs: assert (`SAME(rst_n_q) && `SAME(req_valid_q) && `SAME(req_signature_q) && `SAME(req_handle_q)
      && `SAME(req_class_q) && `SAME(ins_valid_q) && `SAME(ins_signature_q) && `SAME(ins_verdict_q)
      && `SAME(fwd_credit_q) && `SAME(miss_credit_q) && `SAME(bist_mode_q) && `SAME(bist_ce_q) && `SAME(bist_we_q)
      && `SAME(bist_addr_q) && `SAME(bist_data_q));
    control_clear: assert (`SAME(clear_q) && `SAME(init_busy_q) && `SAME(init_set_q));
    control_stages: assert (`SAME(s2_lookup) && `SAME(s2_read) && `SAME(s2_write) && `SAME(s3_lookup) && `SAME(s3_read)
      && `SAME(s3_write) && `SAME(s3_lookup_or_write) && `SAME(s4_forward) && `SAME(s4_held) && `SAME(s4_allocate));
    control_window: assert (`SAME(install_busy_q) && `SAME(window_valid_q));
    control_counts: assert (`SAME(forward_avail_q) && `SAME(miss_avail_q) && `SAME(entry_avail_q)
      && `SAME(descriptor_avail_q) && `SAME(drain_stop_q) && `SAME(release_wait_q) && `SAME(release_turn_q));
    control_request_queue: assert (`SAME(u_request_queue.write_pointer) && `SAME(u_request_queue.read_pointer)
      && `SAME(u_request_queue.stored) && `SAME(u_request_queue.head_valid));
    control_install_queue: assert (`SAME(u_install_queue.write_pointer) && `SAME(u_install_queue.read_pointer)
      && `SAME(u_install_queue.stored) && `SAME(u_install_queue.head_valid));
    control_forward_queue: assert (`SAME(u_forward_queue.write_pointer) && `SAME(u_forward_queue.read_pointer)
      && `SAME(u_forward_queue.count) && `SAME(u_forward_queue.credits) && `SAME(u_forward_queue.out_valid)
      && `SAME(u_forward_queue.out_data));
    control_miss_queue: assert (`SAME(u_miss_queue.write_pointer) && `SAME(u_miss_queue.read_pointer)
      && `SAME(u_miss_queue.count) && `SAME(u_miss_queue.credits) && `SAME(u_miss_queue.out_valid)
      && `SAME(u_miss_queue.out_data));
    control_pending: assert (`SAME(u_pending.live) && `SAME(u_pending.draining) && `SAME(u_pending.current_valid)
      && `SAME(u_pending.current) && `SAME(u_pending.after_q) && `SAME(u_pending.pick_q) && `SAME(u_pending.read_q)
      && `SAME(u_pending.freed_entry) && `SAME(u_pending.turn_count_q) && `SAME(u_pending.others_draining_q));
    control_free_map: assert (`SAME(u_free_map.free) && `SAME(u_free_map.staged) && `SAME(u_free_map.next_free));
    control_bist: assert (`SAME(u_tag0.mode_q) && `SAME(u_tag0.check_q) && `SAME(u_tag0.expect_q) && `SAME(u_tag0.bist_fail)
      && `SAME(u_tag1.mode_q) && `SAME(u_tag1.check_q) && `SAME(u_tag1.expect_q) && `SAME(u_tag1.bist_fail)
      && `SAME(u_tag2.mode_q) && `SAME(u_tag2.check_q) && `SAME(u_tag2.expect_q) && `SAME(u_tag2.bist_fail)
      && `SAME(u_tag3.mode_q) && `SAME(u_tag3.check_q) && `SAME(u_tag3.expect_q) && `SAME(u_tag3.bist_fail)
      && `SAME(u_verdict.mode_q) && `SAME(u_verdict.check_q) && `SAME(u_verdict.expect_q) && `SAME(u_verdict.bist_fail)
      && `SAME(u_descriptor.mode_q) && `SAME(u_descriptor.check_q) && `SAME(u_descriptor.expect_q)
      && `SAME(u_descriptor.bist_fail));
    control_entry: assert (entry_same);
    control_places: assert (place_same);
  end

  // DATA INVARIANTS
  // A data register may differ only while no valid flag makes it visible.
  logic running;
  logic [7:0] window_set;

  assign running = !u_orig.clear_q && !u_orig.init_busy_q;
  assign window_set = u_orig.window_signature_q[9:2];

  logic tag_read_same;
  logic verdict_read_same;
  logic row_lookup_same;
  logic row_install_same;

  always_comb begin
    tag_read_same = 1'b1;
    verdict_read_same = 1'b1;
    row_lookup_same = 1'b1;
    row_install_same = 1'b1;
    for (int w = 0; w < 4; w++) begin
      tag_read_same = tag_read_same && (!((u_orig.s2_lookup || u_orig.s2_read) && !u_orig.clear_q) || `SAME(tag_rdata[w]));
      verdict_read_same = verdict_read_same && (!((u_orig.s2_lookup || u_orig.s2_read) && !u_orig.clear_q
        && u_orig.tag_rdata[w][63]) || `SAME(verdict_rdata[32*w +: 32]));
      row_lookup_same = row_lookup_same && (!(u_orig.s3_lookup && u_orig.s3_way_match[w]) || `SAME(s3_row[32*w +: 32]));
      row_install_same = row_install_same && (!(u_orig.s3_read && u_orig.s3_way_valid[w]) || `SAME(s3_row[32*w +: 32]));
    end
  end

  always_comb begin
    data_request_head: assert (!u_orig.u_request_queue.head_valid || `SAME(u_request_queue.head_data));
    data_install_head: assert (!u_orig.u_install_queue.head_valid || `SAME(u_install_queue.head_data));
    data_window: assert (!(u_orig.install_busy_q || u_orig.window_valid_q)
      || (`SAME(window_signature_q) && `SAME(window_verdict_q)));
    data_cache_set: assert (!(running && (u_orig.issue_lookup || u_orig.issue_read || u_orig.issue_write)) || `SAME(cache_set));
    data_s2_signature: assert (!(u_orig.s2_lookup || u_orig.s2_read || u_orig.s2_write) || `SAME(s2_signature));
    data_s2_request: assert (!u_orig.s2_lookup || (`SAME(s2_handle) && `SAME(s2_class)));
    data_s3_signature: assert (!(u_orig.s3_lookup || u_orig.s3_read || u_orig.s3_write) || `SAME(s3_signature));
    data_s3_request: assert (!u_orig.s3_lookup || (`SAME(s3_handle) && `SAME(s3_class)));
    data_s3_ways: assert (!(u_orig.s3_lookup || u_orig.s3_read) || (`SAME(s3_way_match) && `SAME(s3_way_valid)));
    data_s2_lru: assert (!(u_orig.s2_read && !u_orig.clear_q) || `SAME(lru_way));
    data_s3_lru: assert (!u_orig.s3_read || `SAME(s3_lru_way));
    data_s3_install: assert (!u_orig.s3_write || `SAME(s3_install_verdict));
    data_s3_match: assert (!(u_orig.s3_lookup || u_orig.s3_write) || `SAME(s3_match));
    data_s3_same: assert (!(u_orig.s4_allocate && (u_orig.s3_lookup || u_orig.s3_read || u_orig.s3_write)) || `SAME(s3_same));
    data_s4_request: assert (!(u_orig.s4_forward || u_orig.s4_allocate || u_orig.s4_held)
      || (`SAME(s4_signature) && `SAME(s4_handle) && `SAME(s4_class)));
    data_s4_verdict: assert (!u_orig.s4_forward || `SAME(s4_verdict));
    data_s4_select: assert (!(u_orig.s4_allocate || u_orig.s4_held) || `SAME(s4_select));
    data_read_address: assert (!u_orig.u_pending.read_q || `SAME(u_pending.read_address_q));
    data_descriptor_address: assert (!(u_orig.bist_mode_q || u_orig.s4_held || (u_orig.u_descriptor.ce && !u_orig.clear_q))
      || `SAME(u_descriptor.macro_addr));
    data_freed_tail: assert (!u_orig.u_pending.freed_entry || `SAME(u_pending.freed_tail));
    data_descriptor_read: assert (!(u_orig.u_pending.read_q && !u_orig.clear_q) || `SAME(descriptor_rdata));
    data_tag_read: assert (tag_read_same);
    data_verdict_read: assert (verdict_read_same);
    data_row_lookup: assert (row_lookup_same);
    data_row_install: assert (row_install_same);
    data_bist_read: assert ((!u_orig.u_tag0.check_q || `SAME(tag_rdata[0])) && (!u_orig.u_tag1.check_q || `SAME(tag_rdata[1]))
      && (!u_orig.u_tag2.check_q || `SAME(tag_rdata[2])) && (!u_orig.u_tag3.check_q || `SAME(tag_rdata[3]))
      && (!u_orig.u_verdict.check_q || `SAME(verdict_rdata)) && (!u_orig.u_descriptor.check_q || `SAME(descriptor_rdata)));
  end

  // INSTALL AT THE SYMBOLIC ROW
  // An install reads its set and writes it two cycles later, with nothing written there between.
  logic install_at_row;
  logic install_read_same;
  logic install_valid_same;

  assign install_at_row = !u_orig.clear_q && window_set == row;

  always_comb begin
    install_read_same = u_orig.verdict_rdata == row_verdict[0] && u_mutant.verdict_rdata == row_verdict[1];
    install_valid_same = 1'b1;
    for (int w = 0; w < 4; w++) begin
      install_read_same = install_read_same && u_orig.tag_rdata[w] == row_tag[0][w] && u_mutant.tag_rdata[w] == row_tag[1][w];
      install_valid_same = install_valid_same && u_orig.s3_way_valid[w] == row_tag[0][w][63];
    end
  end

  always_comb begin
    if (settled) begin
      install_read: assert (!(u_orig.s2_read && install_at_row) || install_read_same);
      install_valid: assert (!(u_orig.s3_read && install_at_row) || install_valid_same);
    end
  end

  // ONE COPY
  always_comb begin
    if (settled) begin
      copy_one_s2: assert ($countones({u_orig.s2_lookup, u_orig.s2_read, u_orig.s2_write}) <= 1);
      copy_one_s3: assert ($countones({u_orig.s3_lookup, u_orig.s3_read, u_orig.s3_write}) <= 1);
      copy_read_busy: assert (!(u_orig.s2_read || u_orig.s3_read) || (u_orig.install_busy_q && u_orig.window_valid_q));
      copy_busy_read: assert (!u_orig.install_busy_q || u_orig.s2_read || u_orig.s3_read);
      copy_write_window: assert (!u_orig.s2_write || (u_orig.window_valid_q && !u_orig.install_busy_q));
      copy_window_write: assert (!(u_orig.window_valid_q && !u_orig.install_busy_q) || u_orig.s2_write);
      copy_draining_live: assert ((u_orig.u_pending.draining & ~u_orig.u_pending.live) == '0);
      copy_match_live: assert (!(u_orig.s3_lookup || u_orig.s3_write) || (u_orig.s3_match & ~u_orig.u_pending.live) == '0);
      copy_allocate_live: assert (!u_orig.s4_allocate || (u_orig.s4_select & ~u_orig.u_pending.live) == '0);
      copy_current: assert (!u_orig.u_pending.current_valid
        || ($countones(u_orig.u_pending.current) == 1 && (u_orig.u_pending.current & ~u_orig.u_pending.draining) == '0));
      copy_read_current: assert (!u_orig.u_pending.read_q
        || ($countones(u_orig.u_pending.current) == 1 && (u_orig.u_pending.current & ~u_orig.u_pending.draining) == '0));
      copy_allocate_fresh: assert (!u_orig.s4_allocate || (u_orig.s4_select & u_orig.u_pending.draining) == '0);
      copy_install_order: assert (!(u_orig.s2_read && u_orig.s3_read) && !(u_orig.s2_write && u_orig.s3_write));
      copy_pick: assert ($countones(u_orig.u_pending.pick_q) <= 1);
      copy_forward_pointers: assert (u_orig.u_forward_queue.write_pointer
        == 3'(u_orig.u_forward_queue.read_pointer + u_orig.u_forward_queue.count));
      copy_miss_pointers: assert (u_orig.u_miss_queue.write_pointer
        == 3'(u_orig.u_miss_queue.read_pointer + u_orig.u_miss_queue.count));
      copy_one_s4: assert ($countones({u_orig.s4_forward, u_orig.s4_held, u_orig.s4_allocate}) <= 1);
      copy_lookup_or_write: assert (u_orig.s3_lookup_or_write == (u_orig.s3_lookup || u_orig.s3_write));
      copy_init_quiet: assert (!u_orig.init_busy_q || !(u_orig.s2_lookup || u_orig.s2_read || u_orig.s2_write
        || u_orig.s3_lookup || u_orig.s3_read || u_orig.s3_write || u_orig.s4_forward || u_orig.s4_held
        || u_orig.s4_allocate || u_orig.install_busy_q || u_orig.window_valid_q || u_orig.u_pending.live != '0
        || u_orig.u_pending.draining != '0 || u_orig.u_pending.current_valid || u_orig.u_pending.read_q));
    end
  end

endmodule
