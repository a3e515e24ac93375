// Verdict cache slice with its pending-flow table and holding queues.
module fvc_slice #(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [63:2] req_signature,
  input  logic [23:0] req_handle,
  input  logic [6:0]  req_class,
  output logic [4:0]  req_space,
  input  logic        ins_valid,
  input  logic [63:2] ins_signature,
  input  logic [31:0] ins_verdict,
  output logic [2:0]  ins_space,
  output logic        fwd_valid,
  output logic [23:0] fwd_handle,
  output logic [31:0] fwd_verdict,
  input  logic        fwd_credit,
  output logic        miss_valid,
  output logic [63:2] miss_signature,
  output logic [23:0] miss_handle,
  output logic [6:0]  miss_class,
  input  logic        miss_credit,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [5:0]  bist_fail,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int FORWARD_DEPTH = 8;
  localparam int MISS_DEPTH = 8;
  localparam int CREDITS = 4;
  localparam int DRAIN_MARK = 32;
  localparam int RELEASE_SHARE = 4;                    // at least one release in this many cycles
  localparam int ENTRY_BITS = $clog2(PENDING_ENTRIES + 1);

  // INPUT REGISTERS
  logic        rst_n_q;
  logic        clear_q;
  logic        req_valid_q;
  logic [63:2] req_signature_q;
  logic [23:0] req_handle_q;
  logic [6:0]  req_class_q;
  logic        ins_valid_q;
  logic [63:2] ins_signature_q;
  logic [31:0] ins_verdict_q;
  logic        fwd_credit_q;
  logic        miss_credit_q;
  logic        bist_mode_q;
  logic        bist_ce_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    req_valid_q <= req_valid;
    req_signature_q <= req_signature;
    req_handle_q <= req_handle;
    req_class_q <= req_class;
    ins_valid_q <= ins_valid;
    ins_signature_q <= ins_signature;
    ins_verdict_q <= ins_verdict;
    fwd_credit_q <= fwd_credit;
    miss_credit_q <= miss_credit;
    bist_mode_q <= bist_mode;
    bist_ce_q <= bist_ce;
    bist_we_q <= bist_we;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // MBIST clears the slice as a core reset does, because March C- overwrites the holding queues.
  always_ff @(posedge clk) begin
    clear_q <= ~rst_n_q | bist_mode_q;
  end

  // TAG INITIALIZATION
  logic       init_busy_q;
  logic [7:0] init_set_q;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      init_busy_q <= 1'b1;
      init_set_q <= 8'd0;
    end else if (init_busy_q) begin
      init_set_q <= init_set_q + 8'd1;
      init_busy_q <= init_set_q != 8'hff;
    end
  end

  // REQUEST AND INSTALL QUEUES
  logic        request_ready;
  logic [92:0] request_head;
  logic [4:0]  request_space;
  logic [63:2] request_signature;
  logic [23:0] request_handle;
  logic [6:0]  request_class;
  logic        install_ready;
  logic [93:0] install_head;
  logic [2:0]  install_space;
  logic [63:2] install_signature;
  logic [31:0] install_verdict;
  logic        issue_lookup;
  logic        issue_read;

  fvc_slice_queue #(
    .WIDTH (93),
    .DEPTH (16)
  ) u_request_queue (
    .clk        (clk),
    .clear      (clear_q),
    .scan_en    (scan_en),
    .push       (req_valid_q & ~clear_q),
    .push_data  ({req_signature_q, req_handle_q, req_class_q}),
    .pop        (issue_lookup),
    .head_valid (request_ready),
    .head_data  (request_head),
    .space      (request_space)
  );

  assign request_signature = request_head[92:31];
  assign request_handle = request_head[30:7];
  assign request_class = request_head[6:0];

  fvc_slice_queue #(
    .WIDTH (94),
    .DEPTH (4)
  ) u_install_queue (
    .clk        (clk),
    .clear      (clear_q),
    .scan_en    (scan_en),
    .push       (ins_valid_q & ~clear_q),
    .push_data  ({ins_signature_q, ins_verdict_q}),
    .pop        (issue_read),
    .head_valid (install_ready),
    .head_data  (install_head),
    .space      (install_space)
  );

  assign install_signature = install_head[93:32];
  assign install_verdict = install_head[31:0];

  always_ff @(posedge clk) begin
    if (clear_q | init_busy_q) begin
      req_space <= 5'd0;
      ins_space <= 3'd0;
    end else begin
      req_space <= request_space;
      ins_space <= install_space;
    end
  end

  // S1 ISSUE
  // One cache access a cycle: initialization, then the install write, then the install read, then a lookup.
  logic                  running;
  logic                  issue_init;
  logic                  issue_write;
  logic                  read_waiting;
  logic                  lookup_allowed;
  logic                  install_busy_q;
  logic                  window_valid_q;
  logic [63:2]           window_signature_q;
  logic [31:0]           window_verdict_q;
  logic                  drain_stop_q;
  logic [1:0]            release_wait_q;
  logic                  release_turn_q;
  logic [3:0]            forward_avail_q;
  logic [3:0]            miss_avail_q;
  logic [ENTRY_BITS-1:0] entry_avail_q;
  logic [8:0]            descriptor_avail_q;
  logic [7:0]            cache_set;
  logic [63:0]           tag_wdata;
  logic [127:0]          verdict_wdata;
  logic [3:0]            tag_ce;
  logic [3:0]            tag_we;
  logic                  verdict_ce;
  logic                  s3_read;
  logic [1:0]            fill_way;
  logic [127:0]          fill_row;

  assign running = ~clear_q & ~init_busy_q;
  assign issue_init = ~clear_q & init_busy_q;
  assign issue_write = running & s3_read;
  assign read_waiting = ~install_busy_q & install_ready;
  assign issue_read = running & read_waiting;
  assign lookup_allowed = request_ready & ~drain_stop_q & ~release_turn_q & (forward_avail_q != 4'd0) & (miss_avail_q != 4'd0) & (entry_avail_q != '0) & (descriptor_avail_q != 9'd0);
  assign issue_lookup = running & ~s3_read & ~read_waiting & lookup_allowed;

  always_comb begin
    if (init_busy_q) begin
      cache_set = init_set_q;
    end else if (s3_read) begin
      cache_set = window_signature_q[9:2];
    end else if (read_waiting) begin
      cache_set = install_signature[9:2];
    end else begin
      cache_set = request_signature[9:2];
    end
  end

  assign tag_wdata = init_busy_q ? 64'd0 : {1'b1, 9'd0, window_signature_q[63:10]};
  assign verdict_wdata = fill_row;
  assign verdict_ce = issue_lookup | issue_read | issue_write;

  for (genvar w = 0; w < 4; w++) begin : g_way_enable
    assign tag_we[w] = issue_init | (issue_write & (fill_way == 2'(w)));
    assign tag_ce[w] = tag_we[w] | issue_lookup | issue_read;
  end

  // CACHE STORES
  logic [63:0]  tag_rdata [4];
  logic [127:0] verdict_rdata;

  fvc_sram_tag u_tag0 (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .ce        (tag_ce[0]),
    .we        (tag_we[0]),
    .addr      (cache_set),
    .wdata     (tag_wdata),
    .rdata     (tag_rdata[0]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[0])
  );

  fvc_sram_tag u_tag1 (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .ce        (tag_ce[1]),
    .we        (tag_we[1]),
    .addr      (cache_set),
    .wdata     (tag_wdata),
    .rdata     (tag_rdata[1]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[1])
  );

  fvc_sram_tag u_tag2 (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .ce        (tag_ce[2]),
    .we        (tag_we[2]),
    .addr      (cache_set),
    .wdata     (tag_wdata),
    .rdata     (tag_rdata[2]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[2])
  );

  fvc_sram_tag u_tag3 (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .ce        (tag_ce[3]),
    .we        (tag_we[3]),
    .addr      (cache_set),
    .wdata     (tag_wdata),
    .rdata     (tag_rdata[3]),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[3])
  );

  fvc_sram_verdict u_verdict (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .ce        (verdict_ce),
    .we        (issue_write),
    .addr      (cache_set),
    .wdata     (verdict_wdata),
    .rdata     (verdict_rdata),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[4])
  );

  // S2 REGISTERS
  logic        s2_lookup;
  logic        s2_read;
  logic        s2_write;
  logic [63:2] s2_signature;
  logic [23:0] s2_handle;
  logic [6:0]  s2_class;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      s2_lookup <= 1'b0;
      s2_read <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_lookup <= issue_lookup;
      s2_read <= issue_read;
      s2_write <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_read) begin
      s2_signature <= window_signature_q;
    end else if (read_waiting) begin
      s2_signature <= install_signature;
    end else begin
      s2_signature <= request_signature;
    end
    s2_handle <= request_handle;
    s2_class <= request_class;
  end

  // S2 WAY COMPARE
  // Only the compare sits behind the macro read. The verdict select and the install way wait for S3.
  logic [3:0] tag_match;
  logic [3:0] tag_valid;
  logic [1:0] lru_way;
  logic       plru_touch;
  logic [1:0] plru_way;

  for (genvar w = 0; w < 4; w++) begin : g_way_compare
    assign tag_valid[w] = tag_rdata[w][63];
    assign tag_match[w] = tag_valid[w] & (tag_rdata[w][53:0] == s2_signature[63:10]);
  end

  // INSTALL SLOTS
  // The window keeps the install in service visible to S3 until its write has passed S2.
  logic window_clk;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      install_busy_q <= 1'b0;
      window_valid_q <= 1'b0;
    end else begin
      if (issue_read) begin
        install_busy_q <= 1'b1;
      end else if (issue_write) begin
        install_busy_q <= 1'b0;
      end
      if (issue_read) begin
        window_valid_q <= 1'b1;
      end else if (s2_write) begin
        window_valid_q <= 1'b0;
      end
    end
  end

  fvc_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (issue_read),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_signature_q <= install_signature;
    window_verdict_q <= install_verdict;
  end

  // S3 REGISTERS
  logic [PENDING_ENTRIES-1:0] match_live;
  logic [PENDING_ENTRIES-1:0] freeing;
  logic                       s3_lookup;
  logic                       s3_write;
  logic                       s3_lookup_or_write;
  logic [63:2]                s3_signature;
  logic [23:0]                s3_handle;
  logic [6:0]                 s3_class;
  logic [127:0]               s3_row;
  logic [3:0]                 s3_way_match;
  logic [3:0]                 s3_way_valid;
  logic [1:0]                 s3_lru_way;
  logic [31:0]                s3_install_verdict;
  logic [PENDING_ENTRIES-1:0] s3_match;
  logic                       s3_same;
  logic                       row_clk;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      s3_lookup <= 1'b0;
      s3_read <= 1'b0;
      s3_write <= 1'b0;
      s3_lookup_or_write <= 1'b0;
    end else begin
      s3_lookup <= s2_lookup;
      s3_read <= s2_read;
      s3_write <= s2_write;
      s3_lookup_or_write <= s2_lookup | s2_write;
    end
  end

  // An entry freed in this cycle is masked here, so S3 never appends to it.
  always_ff @(posedge clk) begin
    s3_signature <= s2_signature;
    s3_handle <= s2_handle;
    s3_class <= s2_class;
    s3_way_match <= tag_match;
    s3_way_valid <= tag_valid;
    s3_lru_way <= lru_way;
    s3_install_verdict <= window_verdict_q;
    s3_match <= match_live & ~freeing;
    s3_same <= s2_signature == s3_signature;
  end

  fvc_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (s2_lookup | s2_read),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    s3_row <= verdict_rdata;
  end

  // S3 CACHE RESULT
  logic        s3_hit;
  logic [1:0]  hit_way;
  logic [31:0] hit_verdict;

  assign s3_hit = |s3_way_match;
  assign hit_way = {s3_way_match[2] | s3_way_match[3], s3_way_match[1] | s3_way_match[3]};

  always_comb begin
    hit_verdict = 32'd0;
    for (int w = 0; w < 4; w++) begin
      hit_verdict = hit_verdict | ({32{s3_way_match[w]}} & s3_row[32*w +: 32]);
    end
  end

  // INSTALL WAY
  // A signature already cached keeps its way, otherwise the lowest invalid way, otherwise the LRU way.
  always_comb begin
    if (s3_hit) begin
      fill_way = hit_way;
    end else if (!s3_way_valid[0]) begin
      fill_way = 2'd0;
    end else if (!s3_way_valid[1]) begin
      fill_way = 2'd1;
    end else if (!s3_way_valid[2]) begin
      fill_way = 2'd2;
    end else if (!s3_way_valid[3]) begin
      fill_way = 2'd3;
    end else begin
      fill_way = s3_lru_way;
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      fill_row[32*w +: 32] = (fill_way == 2'(w)) ? window_verdict_q : s3_row[32*w +: 32];
    end
  end

  assign plru_touch = (s3_lookup & s3_hit) | s3_read;
  assign plru_way = s3_read ? fill_way : hit_way;

  // REPLACEMENT STATE
  // Hits and install writes touch their set from S3, so the updates follow the issue order. Only an
  // install needs the LRU way, so the read takes its set from the window register, away from the
  // heavily loaded S2 signature.
  fvc_slice_plru u_plru (
    .clk       (clk),
    .read_set  (window_signature_q[9:2]),
    .lru_way   (lru_way),
    .touch     (plru_touch),
    .touch_set (s3_signature[9:2]),
    .touch_way (plru_way)
  );

  // S4 REGISTERS
  logic                       s4_forward;
  logic                       s4_held;
  logic                       s4_allocate;
  logic [63:2]                s4_signature;
  logic [23:0]                s4_handle;
  logic [6:0]                 s4_class;
  logic [31:0]                s4_verdict;
  logic [PENDING_ENTRIES-1:0] s4_select;

  // S3 DECISION
  // The table match from S2 cannot see the entry allocated by the lookup one ahead, so that case
  // comes from the S2 signature compare and the allocate bit in S4. The loop from s4_allocate back
  // to itself is three gates.
  logic [PENDING_ENTRIES-1:0] free_first;
  logic                       bypass;
  logic                       live_match;
  logic [PENDING_ENTRIES-1:0] match_select;
  logic                       window_hit;
  logic                       held;
  logic                       forward;
  logic                       allocate;
  logic [31:0]                forward_verdict;

  assign bypass = s3_same & s4_allocate;
  assign live_match = (|s3_match) | bypass;
  assign match_select = s3_match | ({PENDING_ENTRIES{bypass}} & s4_select);
  assign window_hit = window_valid_q & (s3_signature == window_signature_q);
  assign held = s3_lookup & live_match;
  assign forward = s3_lookup & ~live_match & (window_hit | s3_hit);
  assign allocate = s3_lookup & ~live_match & ~window_hit & ~s3_hit;
  assign forward_verdict = window_hit ? window_verdict_q : hit_verdict;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      s4_forward <= 1'b0;
      s4_held <= 1'b0;
      s4_allocate <= 1'b0;
    end else begin
      s4_forward <= forward;
      s4_held <= held;
      s4_allocate <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    s4_signature <= s3_signature;
    s4_handle <= s3_handle;
    s4_class <= s3_class;
    s4_verdict <= forward_verdict;
    s4_select <= allocate ? free_first : match_select;
  end

  // PENDING TABLE AND RELEASE
  logic [7:0]  next_free;
  logic [7:0]  append_tail;
  logic        forward_ok;
  logic        release_read;
  logic [7:0]  release_address;
  logic [31:0] descriptor_rdata;
  logic        released;
  logic [23:0] released_handle;
  logic [31:0] released_verdict;
  logic        freed_descriptor;
  logic [7:0]  freed_descriptor_index;
  logic        freed_entry;
  logic [7:0]  freed_tail;
  logic        drain_backlog;

  // Releases take only the forward places that lookups in flight have not reserved.
  assign forward_ok = (forward_avail_q > 4'd1) | ((forward_avail_q == 4'd1) & ~issue_lookup);

  fvc_slice_pending #(
    .ENTRIES (PENDING_ENTRIES)
  ) u_pending (
    .clk                    (clk),
    .clear                  (clear_q),
    .scan_en                (scan_en),
    .match_signature        (s2_signature),
    .match_live             (match_live),
    .free_first             (free_first),
    .allocate               (allocate),
    .allocate_signature     (s3_signature),
    .install                (s3_write),
    .install_select         (match_select),
    .install_verdict        (s3_install_verdict),
    .hold_select            ({PENDING_ENTRIES{s3_lookup_or_write}} & s3_match),
    .link                   (s4_allocate),
    .append                 (s4_held),
    .pointer_select         (s4_select),
    .new_tail               (next_free),
    .append_tail            (append_tail),
    .forward_ok             (forward_ok),
    .release_read           (release_read),
    .release_address        (release_address),
    .descriptor             (descriptor_rdata),
    .released               (released),
    .released_handle        (released_handle),
    .released_verdict       (released_verdict),
    .freed_descriptor       (freed_descriptor),
    .freed_descriptor_index (freed_descriptor_index),
    .freed_entry            (freed_entry),
    .freeing                (freeing),
    .freed_tail             (freed_tail),
    .drain_backlog          (drain_backlog)
  );

  fvc_slice_free_map u_free_map (
    .clk               (clk),
    .clear             (clear_q),
    .take              (s4_held | s4_allocate),
    .next_free         (next_free),
    .return_read       (freed_descriptor),
    .return_read_index (freed_descriptor_index),
    .return_tail       (freed_entry),
    .return_tail_index (freed_tail)
  );

  // DESCRIPTOR STORE
  // An append writes the handle and the new tail into the old tail, and has the port before the release engine.
  fvc_sram_desc u_descriptor (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .ce        (s4_held | release_read),
    .we        (s4_held),
    .addr      (s4_held ? append_tail : release_address),
    .wdata     ({s4_handle, next_free}),
    .rdata     (descriptor_rdata),
    .bist_mode (bist_mode_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_data (bist_data_q),
    .bist_fail (bist_fail[5])
  );

  // OUTPUT QUEUES
  logic forward_sent;
  logic miss_sent;

  fvc_slice_out_queue #(
    .WIDTH   (56),
    .DEPTH   (FORWARD_DEPTH),
    .CREDITS (CREDITS)
  ) u_forward_queue (
    .clk              (clk),
    .clear            (clear_q),
    .scan_en          (scan_en),
    .push_first       (released),
    .push_first_data  ({released_handle, released_verdict}),
    .push_second      (s4_forward),
    .push_second_data ({s4_handle, s4_verdict}),
    .credit           (fwd_credit_q),
    .out_valid        (fwd_valid),
    .out_data         ({fwd_handle, fwd_verdict}),
    .sent             (forward_sent)
  );

  fvc_slice_out_queue #(
    .WIDTH   (93),
    .DEPTH   (MISS_DEPTH),
    .CREDITS (CREDITS)
  ) u_miss_queue (
    .clk              (clk),
    .clear            (clear_q),
    .scan_en          (scan_en),
    .push_first       (s4_allocate),
    .push_first_data  ({s4_signature, s4_handle, s4_class}),
    .push_second      (1'b0),
    .push_second_data (93'd0),
    .credit           (miss_credit_q),
    .out_valid        (miss_valid),
    .out_data         ({miss_signature, miss_handle, miss_class}),
    .sent             (miss_sent)
  );

  // RESERVATIONS
  // Every lookup from S1 to S4 holds a forward place, a miss place, a pending entry and a descriptor,
  // and gives back at S4 those that its outcome does not use. Returns are summed first, and the late
  // issue and release decisions only pick among precomputed results.
  logic [3:0]            forward_base;
  logic [3:0]            miss_base;
  logic [ENTRY_BITS-1:0] entry_base;
  logic [8:0]            descriptor_base;
  logic [3:0]            forward_next;
  logic [3:0]            miss_next;
  logic [ENTRY_BITS-1:0] entry_next;
  logic [8:0]            descriptor_next;

  assign forward_base = forward_avail_q + 4'(s4_held | s4_allocate) + 4'(forward_sent);
  assign miss_base = miss_avail_q + 4'(s4_held | s4_forward) + 4'(miss_sent);
  assign entry_base = entry_avail_q + ENTRY_BITS'(s4_held | s4_forward) + ENTRY_BITS'(freed_entry);
  assign descriptor_base = descriptor_avail_q + 9'(s4_forward) + 9'(freed_descriptor) + 9'(freed_entry);

  always_comb begin
    case ({issue_lookup, release_read})
      2'b00: forward_next = forward_base;
      2'b11: forward_next = forward_base - 4'd2;
      default: forward_next = forward_base - 4'd1;
    endcase
  end

  assign miss_next = issue_lookup ? miss_base - 4'd1 : miss_base;
  assign entry_next = issue_lookup ? entry_base - ENTRY_BITS'(1) : entry_base;
  assign descriptor_next = issue_lookup ? descriptor_base - 9'd1 : descriptor_base;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      forward_avail_q <= 4'(FORWARD_DEPTH);
      miss_avail_q <= 4'(MISS_DEPTH);
      entry_avail_q <= ENTRY_BITS'(PENDING_ENTRIES);
      descriptor_avail_q <= 9'd256;
      drain_stop_q <= 1'b0;
    end else begin
      forward_avail_q <= forward_next;
      miss_avail_q <= miss_next;
      entry_avail_q <= entry_next;
      descriptor_avail_q <= descriptor_next;
      drain_stop_q <= drain_backlog & (drain_stop_q | (descriptor_avail_q < 9'(DRAIN_MARK)));
    end
  end

  // RELEASE SHARE
  // Hits at line rate would otherwise take every forward place and hold a draining queue without bound.
  // After RELEASE_SHARE - 1 cycles without a release, S1 starts no lookup until the next release.
  always_ff @(posedge clk) begin
    if (clear_q | ~drain_backlog | release_read) begin
      release_wait_q <= 2'd0;
      release_turn_q <= 1'b0;
    end else begin
      release_wait_q <= release_wait_q + 2'(~release_turn_q);
      release_turn_q <= release_turn_q | (release_wait_q == 2'(RELEASE_SHARE - 2));
    end
  end

  // SCAN
  assign scan_out = 4'd0;

endmodule
