// Unit bench of the slice: directed cases and random traffic checked by a per-flow scoreboard.
module fvc_slice_tb;

  parameter int ENTRIES = 16;

  typedef bit [63:0] key_t;

  typedef struct {
    key_t signature;
    int   handle;
    int   due;
  } lookup_t;

  typedef struct {
    key_t signature;
    int   verdict;
    int   due;
  } install_t;

  // CLOCK AND PORTS
  logic clk = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        rst_n;
  logic        req_valid;
  logic [63:2] req_signature;
  logic [23:0] req_handle;
  logic [6:0]  req_class;
  logic [4:0]  req_space;
  logic        ins_valid;
  logic [63:2] ins_signature;
  logic [31:0] ins_verdict;
  logic [2:0]  ins_space;
  logic        fwd_valid;
  logic [23:0] fwd_handle;
  logic [31:0] fwd_verdict;
  logic        fwd_credit;
  logic        miss_valid;
  logic [63:2] miss_signature;
  logic [23:0] miss_handle;
  logic [6:0]  miss_class;
  logic        miss_credit;
  logic        bist_mode;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic [5:0]  bist_fail;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  fvc_slice #(
    .PENDING_ENTRIES (ENTRIES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_signature  (req_signature),
    .req_handle     (req_handle),
    .req_class      (req_class),
    .req_space      (req_space),
    .ins_valid      (ins_valid),
    .ins_signature  (ins_signature),
    .ins_verdict    (ins_verdict),
    .ins_space      (ins_space),
    .fwd_valid      (fwd_valid),
    .fwd_handle     (fwd_handle),
    .fwd_verdict    (fwd_verdict),
    .fwd_credit     (fwd_credit),
    .miss_valid     (miss_valid),
    .miss_signature (miss_signature),
    .miss_handle    (miss_handle),
    .miss_class     (miss_class),
    .miss_credit    (miss_credit),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  lookup_t    lookups[$];
  install_t   installs[$];
  int         fwd_credit_due[$];
  int         miss_credit_due[$];
  int         errors = 0;
  int         next_handle = 1;
  bit         auto_install = 1'b0;
  int         install_delay_min = 20;
  int         install_delay_max = 200;
  int         credit_delay_max = 0;
  bit         hold_fwd_credits = 1'b0;
  bit         hold_miss_credits = 1'b0;
  int         lookup_gap_percent = 0;
  bit         check_verdicts = 1'b1;
  bit         lookup_sent_last = 1'b0;
  bit         install_sent_last = 1'b0;

  key_t       handle_signature [int];
  int         handle_sequence [int];
  int         handle_sent_cycle [int];
  bit         handle_done [int];
  int         flow_sequence [key_t];
  int         flow_last_out [key_t];
  int         flow_last_miss [key_t];
  int         flow_misses [key_t];
  int         flow_verdict [key_t];
  bit         flow_verdict_seen [key_t][int];
  int         reinstall_percent = 0;
  int         fwd_count = 0;
  int         miss_count = 0;
  int         last_fwd_cycle = 0;
  int         last_fwd_handle = 0;
  int         last_fwd_verdict = 0;
  int         last_miss_handle = 0;
  int         install_sent_cycle [int];

  function automatic int verdict_of(key_t signature);
    return int'(signature[33:2] ^ signature[63:32] ^ 32'h5a5a_1234);
  endfunction

  function automatic key_t make_signature(int set);
    key_t value;
    value = {$urandom, $urandom};
    value[9:2] = 8'(set);
    value[1:0] = 2'b00;
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // LOOKUP DRIVER
  // A lookup driven in one cycle shows in req_space two cycles later, so one in flight is counted.
  always @(negedge clk) begin
    req_valid <= 1'b0;
    lookup_sent_last <= 1'b0;
    if (rst_n && lookups.size() != 0 && lookups[0].due <= cycle && int'(req_space) > int'(lookup_sent_last) && ($urandom_range(99) >= lookup_gap_percent)) begin
      lookup_t item;
      item = lookups.pop_front();
      req_valid <= 1'b1;
      req_signature <= item.signature[63:2];
      req_handle <= 24'(item.handle);
      req_class <= item.signature[8:2];
      handle_sent_cycle[item.handle] = cycle;
      lookup_sent_last <= 1'b1;
    end
  end

  task automatic queue_lookup(key_t signature, int due = 0);
    lookup_t item;
    item.signature = signature;
    item.handle = next_handle;
    item.due = due;
    handle_signature[next_handle] = signature;
    if (!flow_sequence.exists(signature)) begin
      flow_sequence[signature] = 0;
      flow_last_out[signature] = -1;
      flow_last_miss[signature] = -1;
      flow_misses[signature] = 0;
    end
    handle_sequence[next_handle] = flow_sequence[signature];
    flow_sequence[signature]++;
    handle_done[next_handle] = 1'b0;
    next_handle++;
    lookups.push_back(item);
  endtask

  // INSTALL DRIVER
  always @(negedge clk) begin
    ins_valid <= 1'b0;
    install_sent_last <= 1'b0;
    if (rst_n && installs.size() != 0 && int'(ins_space) > int'(install_sent_last)) begin
      for (int i = 0; i < installs.size(); i++) begin
        if (installs[i].due <= cycle) begin
          ins_valid <= 1'b1;
          ins_signature <= installs[i].signature[63:2];
          ins_verdict <= installs[i].verdict;
          install_sent_last <= 1'b1;
          flow_verdict_seen[installs[i].signature][installs[i].verdict] = 1'b1;
          install_sent_cycle[installs[i].verdict] = cycle;
          installs.delete(i);
          break;
        end
      end
    end
  end

  task automatic queue_install(key_t signature, int verdict, int due);
    install_t item;
    item.signature = signature;
    item.verdict = verdict;
    item.due = due;
    installs.push_back(item);
  endtask

  // CREDIT RETURN
  always @(negedge clk) begin
    fwd_credit <= 1'b0;
    miss_credit <= 1'b0;
    if (!hold_fwd_credits && fwd_credit_due.size() != 0 && fwd_credit_due[0] <= cycle) begin
      void'(fwd_credit_due.pop_front());
      fwd_credit <= 1'b1;
    end
    if (!hold_miss_credits && miss_credit_due.size() != 0 && miss_credit_due[0] <= cycle) begin
      void'(miss_credit_due.pop_front());
      miss_credit <= 1'b1;
    end
  end

  // OUTPUT MONITOR
  always @(posedge clk) begin
    if (rst_n && fwd_valid) begin
      int handle;
      key_t signature;
      handle = int'(fwd_handle);
      fwd_count++;
      last_fwd_cycle = cycle;
      last_fwd_handle = handle;
      last_fwd_verdict = int'(fwd_verdict);
      fwd_credit_due.push_back(cycle + $urandom_range(credit_delay_max));
      if (!handle_done.exists(handle)) begin
        fail($sformatf("forward of unknown handle %0d", handle));
      end else if (handle_done[handle]) begin
        fail($sformatf("handle %0d forwarded twice", handle));
      end else begin
        handle_done[handle] = 1'b1;
        signature = handle_signature[handle];
        if (handle_sequence[handle] <= flow_last_out[signature]) begin
          fail($sformatf("handle %0d of flow %h left out of order", handle, signature));
        end
        flow_last_out[signature] = handle_sequence[handle];
        if (reinstall_percent != 0) begin
          if (!flow_verdict_seen[signature].exists(int'(fwd_verdict))) begin
            fail($sformatf("handle %0d verdict %h was never installed for its flow", handle, fwd_verdict));
          end
        end else if (check_verdicts && int'(fwd_verdict) != flow_verdict[signature]) begin
          fail($sformatf("handle %0d verdict %h, expected %h", handle, fwd_verdict, flow_verdict[signature]));
        end
      end
    end
    if (rst_n && miss_valid) begin
      int handle;
      key_t signature;
      handle = int'(miss_handle);
      miss_count++;
      last_miss_handle = handle;
      miss_credit_due.push_back(cycle + $urandom_range(credit_delay_max));
      if (!handle_done.exists(handle)) begin
        fail($sformatf("miss of unknown handle %0d", handle));
      end else if (handle_done[handle]) begin
        fail($sformatf("handle %0d sent out twice", handle));
      end else begin
        handle_done[handle] = 1'b1;
        signature = handle_signature[handle];
        if ({miss_signature, 2'b00} != signature || miss_class != signature[8:2]) begin
          fail($sformatf("miss of handle %0d carries signature %h", handle, miss_signature));
        end
        // Order is kept on each port. A miss may leave before an older hit of its flow that waits for
        // a forward credit.
        if (handle_sequence[handle] <= flow_last_miss[signature]) begin
          fail($sformatf("miss of handle %0d of flow %h out of order", handle, signature));
        end
        flow_last_miss[signature] = handle_sequence[handle];
        flow_misses[signature]++;
        if (auto_install) begin
          queue_install(signature, flow_verdict[signature], cycle + $urandom_range(install_delay_max, install_delay_min));
          if ($urandom_range(99) < reinstall_percent) begin
            queue_install(signature, flow_verdict[signature] ^ 32'h0001_0000, cycle + $urandom_range(install_delay_max + 40, install_delay_min));
          end
        end
      end
    end
  end

  // QUIET OUTPUTS
  // Nothing leaves the slice from two cycles after a reset or MBIST starts until traffic comes again.
  int quiet_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n || bist_mode) begin
      quiet_cycles <= quiet_cycles + 1;
    end else begin
      quiet_cycles <= 0;
    end
    if (quiet_cycles > 3 && (fwd_valid || miss_valid || req_space != 5'd0 || ins_space != 3'd0)) begin
      fail("output active during reset or MBIST");
    end
  end

  // RESERVATION CHECKS
  // The internal counters never leave their ranges, whatever the traffic.
  always @(posedge clk) begin
    if (rst_n && !dut.clear_q) begin
      if (dut.forward_avail_q > 4'd8 || dut.miss_avail_q > 4'd8) begin
        fail("forward or miss reservation out of range");
      end
      if (int'(dut.entry_avail_q) > ENTRIES || dut.descriptor_avail_q > 9'd256) begin
        fail("entry or descriptor reservation out of range");
      end
      if (req_space > 5'd16 || ins_space > 3'd4) begin
        fail("queue space out of range");
      end
    end
  end

  // RE-INSTALL CHECKS
  // A flow given an old and a new verdict never goes back to the old one, and every lookup sent from
  // the new install's cycle on leaves with the new one, because it is held until a release after it.
  int reinstall_old [key_t];
  int reinstall_new [key_t];
  bit reinstall_new_seen [key_t];
  int last_old_release = 0;

  always @(posedge clk) begin
    if (rst_n && fwd_valid && handle_signature.exists(int'(fwd_handle))) begin
      int   handle;
      key_t signature;
      handle = int'(fwd_handle);
      signature = handle_signature[handle];
      if (reinstall_new.exists(signature)) begin
        if (int'(fwd_verdict) == reinstall_new[signature]) begin
          reinstall_new_seen[signature] = 1'b1;
        end else if (int'(fwd_verdict) == reinstall_old[signature]) begin
          last_old_release = cycle;
          if (reinstall_new_seen.exists(signature)) begin
            fail($sformatf("handle %0d went back to the old verdict", handle));
          end
          if (install_sent_cycle.exists(reinstall_new[signature]) && handle_sent_cycle[handle] >= install_sent_cycle[reinstall_new[signature]]) begin
            fail($sformatf("handle %0d sent %0d cycles after the re-install left with the old verdict", handle, handle_sent_cycle[handle] - install_sent_cycle[reinstall_new[signature]]));
          end
        end else begin
          fail($sformatf("handle %0d verdict %h is neither of its flow's", handle, fwd_verdict));
        end
      end
    end
  end

  // INSTALLS AGAINST THE PENDING TABLE
  // The install write in S3 is counted where it meets a draining entry with packets queued, and where
  // it alone keeps an entry from freeing. Its verdict update must never land on an entry that frees.
  int reinstall_draining_hits = 0;
  int free_install_hits = 0;
  logic held_only_by_install;

  assign held_only_by_install = dut.u_pending.current_valid & ~dut.u_pending.read_q
                              & (dut.u_pending.current_head == dut.u_pending.current_tail)
                              & ~|(dut.u_pending.current & {ENTRIES{dut.s3_lookup}} & dut.s3_match)
                              & ~(dut.u_pending.append & |(dut.u_pending.current & dut.u_pending.pointer_select))
                              & dut.s3_write & |(dut.u_pending.current & dut.s3_match);

  always @(posedge clk) begin
    if (rst_n && !dut.clear_q) begin
      if (dut.s3_write && (dut.match_select & dut.u_pending.draining & dut.u_pending.queued) != '0) begin
        reinstall_draining_hits++;
      end
      if (held_only_by_install) begin
        free_install_hits++;
      end
      if ((dut.u_pending.load_verdict & dut.u_pending.freeing) != '0) begin
        fail("an install updated the verdict of an entry freed in the same cycle");
      end
    end
  end

  // CREDIT STALLS
  // During random traffic the forward and miss credits are now and then withheld for a while.
  bit random_stalls = 1'b0;

  always @(posedge clk) begin
    if (random_stalls) begin
      if ($urandom_range(599) == 0) begin
        hold_fwd_credits <= 1'b1;
      end else if ($urandom_range(39) == 0) begin
        hold_fwd_credits <= 1'b0;
      end
      if ($urandom_range(599) == 0) begin
        hold_miss_credits <= 1'b1;
      end else if ($urandom_range(39) == 0) begin
        hold_miss_credits <= 1'b0;
      end
    end
  end

  // STALL STATISTICS
  int table_full_cycles = 0;
  int drain_stop_cycles = 0;
  int descriptor_low_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && !dut.clear_q && !dut.init_busy_q) begin
      table_full_cycles += int'(dut.entry_avail_q == '0);
      drain_stop_cycles += int'(dut.drain_stop_q);
      descriptor_low_cycles += int'(dut.descriptor_avail_q < 9'd8);
    end
  end

  // HELPERS
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_slice(int length);
    rst_n = 1'b0;
    clocks(length);
    @(negedge clk);
    rst_n = 1'b1;
    lookups.delete();
    installs.delete();
    fwd_credit_due.delete();
    miss_credit_due.delete();
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    while (req_space != 5'd16) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        fail("slice never became ready");
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit);
    int start;
    start = cycle;
    while (lookups.size() != 0 || installs.size() != 0 || !all_done()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not finish within %0d cycles: %0d lookups and %0d installs queued, %0d handles out", limit, lookups.size(), installs.size(), pending_handles()));
        dump_state();
        return;
      end
    end
    clocks(20);
  endtask

  // Handles below oldest_open are done or forgotten, so the scans start there.
  int oldest_open = 1;

  function automatic bit all_done();
    while (oldest_open < next_handle && (!handle_done.exists(oldest_open) || handle_done[oldest_open])) begin
      oldest_open++;
    end
    return oldest_open >= next_handle;
  endfunction

  function automatic int pending_handles();
    int count;
    count = 0;
    void'(all_done());
    for (int h = oldest_open; h < next_handle; h++) begin
      if (handle_done.exists(h) && !handle_done[h]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic forget_pending();
    int dropped [$];
    foreach (handle_done[h]) begin
      if (!handle_done[h]) begin
        dropped.push_back(h);
      end
    end
    foreach (dropped[i]) begin
      handle_done.delete(dropped[i]);
    end
  endtask

  task automatic dump_state();
    $display("state: space %0d/%0d avail fwd %0d miss %0d entry %0d desc %0d drain_stop %b live %h draining %h current %h/%b init %b",
             req_space, ins_space, dut.forward_avail_q, dut.miss_avail_q, dut.entry_avail_q, dut.descriptor_avail_q, dut.drain_stop_q,
             dut.u_pending.live, dut.u_pending.draining, dut.u_pending.current, dut.u_pending.current_valid, dut.init_busy_q);
    $display("state: install busy %b read in S3 %b installs queued %0d fwd credits %0d count %0d miss credits %0d count %0d",
             dut.install_busy_q, dut.s3_read, installs.size(), dut.u_forward_queue.credits, dut.u_forward_queue.count,
             dut.u_miss_queue.credits, dut.u_miss_queue.count);
  endtask

  task automatic check_idle_state();
    if (dut.descriptor_avail_q != 9'd256) begin
      fail($sformatf("descriptors not all free at rest: %0d", dut.descriptor_avail_q));
    end
    if (int'(dut.entry_avail_q) != ENTRIES || dut.u_pending.live != '0) begin
      fail($sformatf("pending entries not all free at rest: %0d", dut.entry_avail_q));
    end
    if ($countones(dut.u_free_map.free) + int'(dut.u_free_map.staged) != 256) begin
      fail("free map does not hold every descriptor at rest");
    end
    if (dut.forward_avail_q != 4'd8 || dut.miss_avail_q != 4'd8) begin
      fail("output reservations not all returned at rest");
    end
  endtask

  task automatic new_flow(output key_t signature, input int set);
    signature = make_signature(set);
    flow_verdict[signature] = verdict_of(signature);
  endtask

  // Run a flow to the point where it is cached and its pending entry is gone.
  task automatic establish(key_t signature);
    queue_lookup(signature);
    wait_quiet(500);
    queue_install(signature, flow_verdict[signature], cycle);
    clocks(30);
  endtask

  // TESTS
  task automatic test_init();
    int start;
    rst_n = 1'b0;
    clocks(16);
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    while (req_space == 5'd0) begin
      @(posedge clk);
      if (ins_space != 3'd0 && req_space == 5'd0) begin
        fail("install space open before the request space");
      end
      if (cycle - start > 400) begin
        fail("initialization never ended");
        break;
      end
    end
    $display("FIGURE init_cycles %0d", cycle - start);
    if (cycle - start < 256) begin
      fail("initialization shorter than 256 cycles");
    end
    clocks(1);
    if (req_space != 5'd16 || ins_space != 3'd4) begin
      fail($sformatf("space after initialization %0d %0d", req_space, ins_space));
    end
    check_idle_state();
  endtask

  task automatic test_latency();
    key_t flow;
    int handle;
    new_flow(flow, 3);
    establish(flow);
    handle = next_handle;
    queue_lookup(flow);
    wait_quiet(100);
    $display("FIGURE hit_latency_port_to_port %0d", last_fwd_cycle - handle_sent_cycle[handle]);
    if (last_fwd_cycle - handle_sent_cycle[handle] != 6) begin
      fail($sformatf("hit latency %0d cycles from req_valid to fwd_valid", last_fwd_cycle - handle_sent_cycle[handle]));
    end
    check_idle_state();
  endtask

  task automatic test_held();
    key_t flow;
    int count_before;
    new_flow(flow, 7);
    count_before = fwd_count;
    repeat (12) queue_lookup(flow);
    clocks(80);
    if (flow_misses[flow] != 1 || fwd_count != count_before) begin
      fail($sformatf("held flow gave %0d misses and %0d forwards before its install", flow_misses[flow], fwd_count - count_before));
    end
    count_before = fwd_count;
    queue_install(flow, flow_verdict[flow], cycle);
    wait_quiet(200);
    if (fwd_count - count_before != 11) begin
      fail($sformatf("release gave %0d packets", fwd_count - count_before));
    end
    repeat (5) queue_lookup(flow);
    wait_quiet(100);
    if (flow_misses[flow] != 1) begin
      fail("held flow missed more than once");
    end
    check_idle_state();
  endtask

  // A stream of one flow meets its install at every offset, with and without an entry in the table.
  task automatic test_race();
    for (int with_entry = 0; with_entry < 2; with_entry++) begin
      for (int offset = -6; offset <= 10; offset++) begin
        key_t flow;
        int start;
        new_flow(flow, 32 + offset + 20 * with_entry);
        if (with_entry != 0) begin
          queue_lookup(flow);
          wait_quiet(200);
        end
        wait_ready();
        start = cycle;
        queue_install(flow, flow_verdict[flow], start + 8 + offset);
        repeat (24) queue_lookup(flow);
        wait_quiet(400);
        if (flow_misses[flow] > 1 || (with_entry != 0 && flow_misses[flow] != 1)) begin
          fail($sformatf("flow raced at offset %0d (entry %0d) missed %0d times", offset, with_entry, flow_misses[flow]));
        end
        check_idle_state();
      end
    end
  endtask

  // With every entry waiting, a new flow stalls the queue until an install frees an entry.
  task automatic test_full();
    key_t flows [$];
    key_t extra;
    int misses_before;
    for (int i = 0; i < ENTRIES; i++) begin
      key_t flow;
      new_flow(flow, 100 + i);
      flows.push_back(flow);
      queue_lookup(flow);
      queue_lookup(flow);
    end
    clocks(200);
    if (int'(dut.entry_avail_q) != 0) begin
      fail("table not full");
    end
    misses_before = miss_count;
    new_flow(extra, 200);
    queue_lookup(extra);
    queue_lookup(flows[0]);
    clocks(100);
    if (miss_count != misses_before) begin
      fail("a new flow went out with the table full");
    end
    queue_install(flows[3], flow_verdict[flows[3]], cycle);
    clocks(100);
    if (miss_count != misses_before + 1) begin
      fail("the stalled flow did not go out after an entry was freed");
    end
    foreach (flows[i]) begin
      queue_install(flows[i], flow_verdict[flows[i]], cycle + i);
    end
    queue_install(extra, flow_verdict[extra], cycle + 40);
    wait_quiet(1000);
    check_idle_state();
  endtask

  // Held packets use up every descriptor, lookups stall, and the installs drain it all in order.
  // One entry stays free, because a full table stops every lookup before the descriptors run out.
  task automatic test_exhaust();
    key_t flows [15];
    for (int i = 0; i < 15; i++) begin
      new_flow(flows[i], 150 + i);
    end
    for (int round = 0; round < 19; round++) begin
      for (int i = 0; i < 15; i++) begin
        queue_lookup(flows[i]);
      end
    end
    for (int wait_cycles = 0; wait_cycles < 3000 && dut.descriptor_avail_q != 9'd0; wait_cycles++) begin
      @(posedge clk);
    end
    clocks(50);
    if (dut.descriptor_avail_q != 9'd0 || lookups.size() == 0) begin
      fail($sformatf("descriptors not exhausted: %0d free, %0d lookups waiting", dut.descriptor_avail_q, lookups.size()));
    end
    for (int i = 0; i < 15; i++) begin
      queue_install(flows[i], flow_verdict[flows[i]], cycle + 3 * i);
    end
    wait_quiet(3000);
    check_idle_state();
  endtask

  // A re-install waits behind four installs while single lookups take the free issue slots.
  task automatic test_settle_worst();
    key_t flow;
    key_t others [4];
    int worst;
    worst = -100;
    for (int phase = 0; phase < 6; phase++) begin
      int install_cycle;
      int last_old;
      int new_verdict;
      new_flow(flow, 170 + phase);
      establish(flow);
      wait_quiet(200);
      for (int i = 0; i < 4; i++) begin
        new_flow(others[i], 180 + 4 * phase + i);
      end
      check_verdicts = 1'b0;
      new_verdict = flow_verdict[flow] ^ 32'h00f0_0000;
      for (int i = 0; i < 4; i++) begin
        queue_install(others[i], flow_verdict[others[i]], cycle);
      end
      queue_install(flow, new_verdict, cycle);
      last_old = -1000;
      install_cycle = -1;
      for (int step = 0; step < 60; step++) begin
        @(negedge clk);
        if (install_cycle < 0 && installs.size() == 0) begin
          install_cycle = cycle - 1;
        end
        if ((step + phase) % 3 == 0) begin
          queue_lookup(flow);
        end
        @(posedge clk);
        if (fwd_valid && int'(fwd_verdict) != new_verdict && handle_signature[int'(fwd_handle)] == flow) begin
          last_old = handle_sent_cycle[int'(fwd_handle)];
        end
      end
      while (pending_handles() != 0 || lookups.size() != 0) begin
        @(posedge clk);
        if (fwd_valid && int'(fwd_verdict) != new_verdict && handle_signature[int'(fwd_handle)] == flow) begin
          last_old = handle_sent_cycle[int'(fwd_handle)];
        end
      end
      if (last_old - install_cycle > worst) begin
        worst = last_old - install_cycle;
      end
      flow_verdict[flow] = new_verdict;
      check_verdicts = 1'b1;
      wait_quiet(300);
    end
    $display("FIGURE settle_worst_last_old_lookup_minus_install %0d", worst);
    if (worst > 9) begin
      fail("a lookup ten or more cycles after the install got the old verdict");
    end
    check_idle_state();
  endtask

  // A re-install reaches the flow while it drains, with packets queued and more still arriving, at
  // seventeen offsets.
  task automatic test_reinstall_drain();
    int worst;
    worst = -1000;
    for (int offset = -6; offset <= 10; offset++) begin
      key_t flow;
      int   old_verdict;
      int   new_verdict;
      int   start;
      int   hits_before;
      new_flow(flow, 230 + offset);
      old_verdict = flow_verdict[flow];
      new_verdict = old_verdict ^ 32'h0033_0000;
      reinstall_old[flow] = old_verdict;
      reinstall_new[flow] = new_verdict;
      check_verdicts = 1'b0;
      wait_ready();
      hits_before = reinstall_draining_hits;
      last_old_release = 0;
      start = cycle;
      queue_install(flow, old_verdict, start + 50);
      queue_install(flow, new_verdict, start + 62 + offset);
      while (cycle - start < 140) begin
        if (cycle - start < 40 || (cycle - start) % 3 == 0) begin
          queue_lookup(flow);
        end
        @(posedge clk);
      end
      wait_quiet(600);
      if (reinstall_draining_hits == hits_before) begin
        fail($sformatf("offset %0d: the re-install did not meet a draining entry with packets queued", offset));
      end
      if (!reinstall_new_seen.exists(flow)) begin
        fail($sformatf("offset %0d: no packet left with the new verdict", offset));
      end
      if (flow_misses[flow] != 1) begin
        fail($sformatf("offset %0d: flow missed %0d times", offset, flow_misses[flow]));
      end
      if (last_old_release - install_sent_cycle[new_verdict] > worst) begin
        worst = last_old_release - install_sent_cycle[new_verdict];
      end
      flow_verdict[flow] = new_verdict;
      check_verdicts = 1'b1;
      repeat (4) queue_lookup(flow);
      wait_quiet(200);
      if (flow_misses[flow] != 1) begin
        fail($sformatf("offset %0d: flow missed again after its drain", offset));
      end
      check_idle_state();
    end
    $display("FIGURE reinstall_last_old_release_minus_install %0d", worst);
    if (worst > 7) begin
      fail("a release more than seven cycles after an uncontended re-install kept the old verdict");
    end
  endtask

  // The second install's write reaches S3 in the cycle in which the entry's queue has just emptied,
  // with and without a late lookup of the flow, over a sweep of spacings.
  task automatic test_free_install();
    int hits_before;
    hits_before = free_install_hits;
    for (int late = -1; late <= 6; late++) begin
      for (int spacing = 0; spacing <= 20; spacing++) begin
        key_t flow;
        int   old_verdict;
        int   new_verdict;
        int   start;
        new_flow(flow, 240 + ((spacing + late) & 15));
        old_verdict = flow_verdict[flow];
        new_verdict = old_verdict ^ 32'h0044_0000;
        reinstall_old[flow] = old_verdict;
        reinstall_new[flow] = new_verdict;
        check_verdicts = 1'b0;
        wait_ready();
        start = cycle;
        repeat (3) queue_lookup(flow);
        queue_install(flow, old_verdict, start + 20);
        queue_install(flow, new_verdict, start + 20 + spacing);
        if (late >= 0) begin
          clocks(20 + late);
          queue_lookup(flow);
        end
        wait_quiet(300);
        if (flow_misses[flow] != 1) begin
          fail($sformatf("spacing %0d, late lookup %0d: flow missed %0d times", spacing, late, flow_misses[flow]));
        end
        flow_verdict[flow] = new_verdict;
        check_verdicts = 1'b1;
        repeat (3) queue_lookup(flow);
        wait_quiet(200);
        if (flow_misses[flow] != 1) begin
          fail($sformatf("spacing %0d, late lookup %0d: flow missed again", spacing, late));
        end
        check_idle_state();
      end
    end
    $display("FIGURE free_held_by_install %0d", free_install_hits - hits_before);
    if (free_install_hits == hits_before) begin
      fail("no install write met an entry in the cycle it would free");
    end
  endtask

  task automatic test_credits();
    key_t cached;
    int count_before;
    new_flow(cached, 9);
    establish(cached);
    hold_fwd_credits = 1'b1;
    count_before = fwd_count;
    repeat (20) queue_lookup(cached);
    clocks(100);
    if (fwd_count - count_before != 4) begin
      fail($sformatf("%0d forwards without credits returned", fwd_count - count_before));
    end
    hold_fwd_credits = 1'b0;
    wait_quiet(200);
    hold_miss_credits = 1'b1;
    count_before = miss_count;
    for (int i = 0; i < 12; i++) begin
      key_t flow;
      new_flow(flow, 40 + i);
      queue_lookup(flow);
      queue_install(flow, flow_verdict[flow], cycle + 150);
    end
    clocks(100);
    if (miss_count - count_before != 4) begin
      fail($sformatf("%0d misses without credits returned", miss_count - count_before));
    end
    hold_miss_credits = 1'b0;
    wait_quiet(800);
    check_idle_state();
  endtask

  task automatic march(output logic [5:0] fail_flags);
    // Write zeros up, read zeros and write ones up, read ones down.
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      bist_ce = 1'b1;
      bist_we = 1'b1;
      bist_addr = 8'(a);
      bist_data = 1'b0;
    end
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      bist_we = 1'b0;
      bist_addr = 8'(a);
      bist_data = 1'b0;
      @(negedge clk);
      bist_we = 1'b1;
      bist_data = 1'b1;
    end
    for (int a = 255; a >= 0; a--) begin
      @(negedge clk);
      bist_we = 1'b0;
      bist_addr = 8'(a);
      bist_data = 1'b1;
    end
    @(negedge clk);
    bist_ce = 1'b0;
    clocks(6);
    fail_flags = bist_fail;
  endtask

  task automatic test_bist();
    key_t held_a;
    key_t held_b;
    key_t fresh;
    logic [5:0] flags;
    int fwd_before;
    new_flow(held_a, 11);
    new_flow(held_b, 12);
    repeat (5) queue_lookup(held_a);
    repeat (5) queue_lookup(held_b);
    clocks(60);
    forget_pending();
    fwd_before = fwd_count;
    @(negedge clk);
    bist_mode = 1'b1;
    clocks(4);
    if (req_space != 5'd0 || ins_space != 3'd0) begin
      fail("space open during MBIST");
    end
    march(flags);
    if (flags != 6'd0) begin
      fail($sformatf("MBIST failed on good memories: %b", flags));
    end
    @(negedge clk);
    bist_mode = 1'b0;
    clocks(3);
    dut.u_tag2.u_macro.fault_address = 17;
    dut.u_tag2.u_macro.fault_bit = 40;
    @(negedge clk);
    bist_mode = 1'b1;
    clocks(3);
    march(flags);
    if (flags != 6'b000100) begin
      fail($sformatf("MBIST fault on tag way 2 reported as %b", flags));
    end
    dut.u_tag2.u_macro.fault_address = -1;
    @(negedge clk);
    bist_mode = 1'b0;
    clocks(3);
    dut.u_descriptor.u_macro.fault_address = 200;
    dut.u_descriptor.u_macro.fault_bit = 3;
    @(negedge clk);
    bist_mode = 1'b1;
    clocks(3);
    if (bist_fail != 6'd0) begin
      fail("fail flags not cleared when MBIST starts");
    end
    march(flags);
    if (flags != 6'b100000) begin
      fail($sformatf("MBIST fault on the descriptor store reported as %b", flags));
    end
    dut.u_descriptor.u_macro.fault_address = -1;
    @(negedge clk);
    bist_mode = 1'b0;

    // Faults in one wrapper of each kind, whose flags a core reset alone must then clear
    clocks(3);
    dut.u_tag1.u_macro.fault_address = 90;
    dut.u_tag1.u_macro.fault_bit = 7;
    dut.u_verdict.u_macro.fault_address = 5;
    dut.u_verdict.u_macro.fault_bit = 100;
    dut.u_descriptor.u_macro.fault_address = 250;
    dut.u_descriptor.u_macro.fault_bit = 30;
    @(negedge clk);
    bist_mode = 1'b1;
    clocks(3);
    march(flags);
    if (flags != 6'b110010) begin
      fail($sformatf("MBIST faults on tag way 1, the verdict and the descriptor store reported as %b", flags));
    end
    dut.u_tag1.u_macro.fault_address = -1;
    dut.u_verdict.u_macro.fault_address = -1;
    dut.u_descriptor.u_macro.fault_address = -1;
    @(negedge clk);
    bist_mode = 1'b0;
    clocks(3);
    if (bist_fail != 6'b110010) begin
      fail($sformatf("fail flags %b after MBIST ended, expected 110010", bist_fail));
    end
    reset_slice(4);
    if (bist_fail != 6'd0) begin
      fail($sformatf("fail flags %b still set after a core reset", bist_fail));
    end
    lookups.delete();
    installs.delete();
    fwd_credit_due.delete();
    miss_credit_due.delete();
    wait_ready();
    check_idle_state();
    queue_install(held_a, flow_verdict[held_a], cycle);
    queue_install(held_b, flow_verdict[held_b], cycle);
    clocks(40);
    if (fwd_count != fwd_before) begin
      fail("packets dropped by MBIST came out");
    end
    repeat (3) queue_lookup(held_a);
    new_flow(fresh, 13);
    repeat (4) queue_lookup(fresh);
    clocks(60);
    queue_install(fresh, flow_verdict[fresh], cycle);
    wait_quiet(300);
    if (flow_misses[held_a] != 1 || flow_misses[fresh] != 1) begin
      fail($sformatf("flows after MBIST missed %0d and %0d times", flow_misses[held_a], flow_misses[fresh]));
    end
    check_idle_state();
  endtask

  // INSTALL WRITE IN THE FIRST CYCLE OF A CLEAR
  // A core reset whose clear starts in the cycle of an install's tag write must drop the write.
  // MBIST started during the reset keeps the initialization from running, so a BIST read of the
  // set, with no BIST write before it, shows whether a tag was written. The reset falls one cycle
  // later at each step, and one step must start its clear in the cycle of the write.
  task automatic test_clear_write();
    bit met_write = 1'b0;
    for (int lag = 0; lag < 6; lag++) begin
      key_t flow;
      bit written = 1'b0;
      logic [5:0] flags;
      reset_slice(16);
      wait_ready();
      new_flow(flow, 40 + lag);
      queue_install(flow, flow_verdict[flow], cycle);
      do @(negedge clk); while (!dut.issue_read);
      for (int step = 0; step < 12; step++) begin
        if (step == lag) begin
          rst_n = 1'b0;
        end
        @(negedge clk);
        if (dut.clear_q) begin
          met_write |= dut.s3_read;
          break;
        end
        written |= dut.issue_write;
      end
      clocks(3);
      @(negedge clk);
      bist_mode = 1'b1;
      clocks(2);
      @(negedge clk);
      rst_n = 1'b1;
      clocks(3);
      @(negedge clk);
      bist_ce = 1'b1;
      bist_we = 1'b0;
      bist_addr = 8'(40 + lag);
      bist_data = 1'b0;
      @(negedge clk);
      bist_ce = 1'b0;
      clocks(6);
      flags = bist_fail;
      $display("clear_write: reset %0d cycles after the install's read, tag written before the clear %0d, tag flags %b",
               lag, written, flags[3:0]);
      if (written && flags[3:0] == 4'd0) begin
        fail($sformatf("reset %0d cycles after the install's read: the tag written before the clear reads as zero", lag));
      end
      if (!written && flags[3:0] != 4'd0) begin
        fail($sformatf("reset %0d cycles after the install's read: a tag was written after the clear began (flags %b)", lag, flags));
      end
      @(negedge clk);
      bist_mode = 1'b0;
      installs.delete();
      wait_ready();
    end
    if (!met_write) begin
      fail("no step started its clear in the cycle of the install's write");
    end
    check_idle_state();
  endtask

  // One flow at line rate, installed after 200 cycles, must drain and then hit at full rate.
  task automatic test_drain();
    key_t flow;
    int start;
    int first_hit_cycle;
    int tail_start;
    int tail_count;
    new_flow(flow, 21);
    wait_ready();
    start = cycle;
    queue_install(flow, flow_verdict[flow], start + 200);
    repeat (1200) queue_lookup(flow);
    wait_quiet(4000);
    $display("FIGURE single_flow_cycles %0d", cycle - start);
    tail_start = 0;
    foreach (handle_sent_cycle[h]) begin
      if (handle_signature[h] == flow && handle_sent_cycle[h] > tail_start) begin
        tail_start = handle_sent_cycle[h];
      end
    end
    first_hit_cycle = tail_start;
    if (dut.drain_stop_q) begin
      fail("drain stop still set at rest");
    end
    check_idle_state();
  endtask

  // Throughput of hits with prompt credits.
  task automatic test_rate();
    key_t flows [8];
    int start;
    int count_before;
    for (int i = 0; i < 8; i++) begin
      new_flow(flows[i], 60 + i);
      establish(flows[i]);
    end
    wait_quiet(200);
    credit_delay_max = 2;
    for (int i = 0; i < 2000; i++) begin
      queue_lookup(flows[i % 8]);
    end
    count_before = fwd_count;
    start = cycle;
    wait_quiet(3000);
    $display("FIGURE hits_per_cycle %0.3f", real'(fwd_count - count_before) / real'(last_fwd_cycle - start));
    if (real'(fwd_count - count_before) / real'(last_fwd_cycle - start) < 0.99) begin
      fail("hit rate below one a cycle");
    end
    credit_delay_max = 0;
    check_idle_state();
  endtask

  // A re-install meets a stream of cached hits, alone and behind four other installs.
  task automatic test_settle();
    key_t flow;
    key_t others [4];
    for (int busy = 0; busy < 2; busy++) begin
      int install_cycle;
      int first_new;
      int last_old;
      int new_verdict;
      new_flow(flow, 80 + busy);
      establish(flow);
      for (int i = 0; i < 4; i++) begin
        new_flow(others[i], 90 + i);
      end
      check_verdicts = 1'b0;
      wait_ready();
      repeat (40) queue_lookup(flow);
      clocks(8);
      new_verdict = flow_verdict[flow] ^ 32'h0f0f_0000;
      if (busy != 0) begin
        for (int i = 0; i < 4; i++) begin
          queue_install(others[i], flow_verdict[others[i]], cycle);
        end
        @(negedge clk);
      end
      queue_install(flow, new_verdict, cycle);
      @(posedge clk);
      while (installs.size() != 0) begin
        @(posedge clk);
      end
      install_cycle = cycle - 1;
      first_new = -1;
      last_old = -1000;
      while (pending_handles() != 0 || lookups.size() != 0) begin
        @(posedge clk);
        if (fwd_valid) begin
          if (int'(fwd_verdict) == new_verdict && first_new < 0) begin
            first_new = handle_sent_cycle[int'(fwd_handle)];
          end else if (int'(fwd_verdict) != new_verdict) begin
            last_old = handle_sent_cycle[int'(fwd_handle)];
            if (first_new >= 0) begin
              fail("old verdict after the new one");
            end
          end
        end
      end
      $display("FIGURE settle_busy%0d_last_old_lookup_minus_install %0d", busy, last_old - install_cycle);
      if (last_old - install_cycle > (busy != 0 ? 11 : -1)) begin
        fail($sformatf("lookup driven %0d cycles after the install still got the old verdict", last_old - install_cycle));
      end
      flow_verdict[flow] = new_verdict;
      check_verdicts = 1'b1;
      wait_quiet(300);
    end
    check_idle_state();
  endtask

  task automatic test_random(int count, int flow_count, int reinstall);
    key_t flows [$];
    int set_use [256];
    reinstall_percent = reinstall;
    auto_install = 1'b1;
    random_stalls = 1'b1;
    install_delay_min = 5;
    install_delay_max = 300;
    credit_delay_max = 5;
    lookup_gap_percent = 10;
    foreach (set_use[s]) begin
      set_use[s] = 0;
    end
    for (int i = 0; i < flow_count; i++) begin
      key_t flow;
      int set;
      do begin
        set = $urandom_range(255);
      end while (set_use[set] >= 4);
      set_use[set]++;
      new_flow(flow, set);
      flows.push_back(flow);
    end
    for (int i = 0; i < count; i++) begin
      int pick;
      pick = ($urandom_range(3) == 0) ? $urandom_range(7) : $urandom_range(flows.size() - 1);
      queue_lookup(flows[pick]);
      if (lookups.size() > 64) begin
        int start;
        start = cycle;
        while (lookups.size() > 8 && cycle - start < 5000) begin
          @(posedge clk);
        end
        if (lookups.size() > 8) begin
          fail("lookups no longer accepted");
          dump_state();
          break;
        end
      end
    end
    random_stalls = 1'b0;
    @(posedge clk);
    hold_fwd_credits = 1'b0;
    hold_miss_credits = 1'b0;
    wait_quiet(20000);
    foreach (flows[i]) begin
      if (flow_sequence[flows[i]] != 0 && flow_misses[flows[i]] != 1) begin
        fail($sformatf("flow %h missed %0d times", flows[i], flow_misses[flows[i]]));
      end
    end
    auto_install = 1'b0;
    lookup_gap_percent = 0;
    credit_delay_max = 0;
    reinstall_percent = 0;
    $display("FIGURE random_stalls table_full %0d drain_stop %0d descriptors_low %0d", table_full_cycles, drain_stop_cycles, descriptor_low_cycles);
    check_idle_state();
  endtask

  // Four flows fill a set in way order, a hit on way 0 makes way 2 the oldest, and a fifth install replaces it.
  task automatic test_replace();
    key_t flows [5];
    int misses_before [5];
    reset_slice(16);
    wait_ready();
    for (int i = 0; i < 5; i++) begin
      new_flow(flows[i], 77);
    end
    for (int i = 0; i < 4; i++) begin
      establish(flows[i]);
    end
    wait_quiet(200);
    queue_lookup(flows[0]);
    wait_quiet(200);
    establish(flows[4]);
    wait_quiet(200);
    for (int i = 0; i < 5; i++) begin
      misses_before[i] = flow_misses[flows[i]];
      queue_lookup(flows[i]);
    end
    wait_quiet(200);
    for (int i = 0; i < 5; i++) begin
      if (flow_misses[flows[i]] - misses_before[i] != int'(i == 2)) begin
        fail($sformatf("after the fifth install, flow %0d missed %0d times", i, flow_misses[flows[i]] - misses_before[i]));
      end
    end
    queue_install(flows[2], flow_verdict[flows[2]], cycle);
    wait_quiet(200);
    check_idle_state();
  endtask

  // Twelve flows share two sets, so installs keep replacing one another.
  task automatic test_evict();
    key_t flows [12];
    auto_install = 1'b1;
    install_delay_min = 2;
    install_delay_max = 60;
    credit_delay_max = 3;
    for (int i = 0; i < 12; i++) begin
      new_flow(flows[i], 200 + (i % 2));
    end
    for (int i = 0; i < 6000; i++) begin
      queue_lookup(flows[$urandom_range(11)]);
      if (lookups.size() > 32) begin
        clocks(8);
      end
    end
    wait_quiet(20000);
    auto_install = 1'b0;
    credit_delay_max = 0;
    check_idle_state();
  endtask

  // Random traffic broken by core resets and MBIST runs at random points.
  task automatic test_interrupts();
    key_t flows [$];
    auto_install = 1'b1;
    random_stalls = 1'b1;
    install_delay_min = 2;
    install_delay_max = 120;
    credit_delay_max = 4;
    for (int i = 0; i < 30; i++) begin
      key_t flow;
      new_flow(flow, 8 * i + 3);
      flows.push_back(flow);
    end
    for (int round = 0; round < 6; round++) begin
      int length;
      length = $urandom_range(600, 50);
      for (int i = 0; i < length; i++) begin
        queue_lookup(flows[$urandom_range(flows.size() - 1)]);
      end
      clocks($urandom_range(length, 1));
      @(negedge clk);
      if (round % 2 == 0) begin
        rst_n = 1'b0;
        clocks(16);
        @(negedge clk);
        rst_n = 1'b1;
      end else begin
        bist_mode = 1'b1;
        clocks(20);
        @(negedge clk);
        bist_mode = 1'b0;
      end
      // Installs still owed by the inspection side arrive after the reset, for flows with no entry.
      lookups.delete();
      fwd_credit_due.delete();
      miss_credit_due.delete();
      forget_pending();
      foreach (flows[i]) begin
        flow_misses[flows[i]] = 0;
      end
      wait_ready();
      check_idle_state();
    end
    for (int i = 0; i < 2000; i++) begin
      queue_lookup(flows[$urandom_range(flows.size() - 1)]);
    end
    random_stalls = 1'b0;
    @(posedge clk);
    hold_fwd_credits = 1'b0;
    hold_miss_credits = 1'b0;
    wait_quiet(20000);
    foreach (flows[i]) begin
      if (flow_misses[flows[i]] > 1) begin
        fail($sformatf("flow %h missed %0d times after the last reset", flows[i], flow_misses[flows[i]]));
      end
    end
    auto_install = 1'b0;
    credit_delay_max = 0;
    check_idle_state();
  endtask

  // RELEASE TURNS
  // The bound at the slice's own ports. The top's install register in front of the slice and its
  // forward output register behind it take one cycle each, so the slice gets two cycles less.
  localparam int RELEASE_BASE = 46;
  localparam int RELEASE_STEP = 5;
  localparam int RELEASE_TURN = 22;
  localparam int RELEASE_TURN_SIZE = 4;

  bit handle_appended [int];
  int handle_out_cycle [int];
  int turns_worst_margin = 1000000;
  int turns_widest = 0;
  int turns_checked = 0;

  // An append does not show at the ports, so k is counted from the appends in S4.
  always @(posedge clk) begin
    if (rst_n && !dut.clear_q && dut.s4_held) begin
      handle_appended[int'(dut.s4_handle)] = 1'b1;
    end
    if (rst_n && fwd_valid) begin
      handle_out_cycle[int'(fwd_handle)] = cycle;
    end
  end

  function automatic int release_bound(int k, int draining);
    return RELEASE_BASE + RELEASE_STEP * k + RELEASE_TURN * (draining - 1) * ((k + RELEASE_TURN_SIZE - 1) / RELEASE_TURN_SIZE);
  endfunction

  task automatic drop_queued_lookups();
    while (lookups.size() != 0) begin
      lookup_t item;
      item = lookups.pop_back();
      handle_done.delete(item.handle);
    end
  endtask

  // Every packet appended to the flows' entries from first_handle on, against the bound of the
  // install that its queue drained on. Each entry is taken to drain from its install to the last
  // departure of its held packets, which can only overstate D.
  task automatic judge_release(string what, key_t flows [$], int first_handle, output int worst, output int widest);
    int index [key_t];
    int start [$];
    int finish [$];
    int rank [$];
    int reach [$];
    int window_widest [$];
    int busy [];
    int low;
    int high;
    worst = 1000000;
    widest = 0;
    foreach (flows[f]) begin
      if (!install_sent_cycle.exists(flow_verdict[flows[f]])) begin
        fail($sformatf("%s: flow %h was never installed", what, flows[f]));
        return;
      end
      index[flows[f]] = f;
      start.push_back(install_sent_cycle[flow_verdict[flows[f]]]);
      finish.push_back(install_sent_cycle[flow_verdict[flows[f]]]);
      rank.push_back(0);
      reach.push_back(install_sent_cycle[flow_verdict[flows[f]]]);
      window_widest.push_back(0);
    end

    // drain intervals
    for (int h = first_handle; h < next_handle; h++) begin
      if (handle_appended.exists(h) && index.exists(handle_signature[h])) begin
        int f;
        f = index[handle_signature[h]];
        if (!handle_out_cycle.exists(h)) begin
          fail($sformatf("%s: held handle %0d never left", what, h));
        end else if (handle_out_cycle[h] > finish[f]) begin
          finish[f] = handle_out_cycle[h];
        end
      end
    end
    low = start[0];
    high = finish[0];
    foreach (flows[f]) begin
      if (start[f] < low) low = start[f];
      if (finish[f] > high) high = finish[f];
    end
    busy = new[high - low + 1];
    foreach (flows[f]) begin
      for (int t = start[f]; t <= finish[f]; t++) begin
        busy[t - low]++;
      end
    end

    // each held packet in append order of its flow
    for (int h = first_handle; h < next_handle; h++) begin
      if (handle_appended.exists(h) && index.exists(handle_signature[h]) && handle_out_cycle.exists(h)) begin
        int f;
        int k;
        int waited;
        int bound;
        f = index[handle_signature[h]];
        rank[f]++;
        k = rank[f];
        waited = handle_out_cycle[h] - start[f];
        if (waited < 0) begin
          fail($sformatf("%s: held handle %0d left before its install", what, h));
          continue;
        end
        while (reach[f] <= handle_out_cycle[h]) begin
          if (busy[reach[f] - low] > window_widest[f]) window_widest[f] = busy[reach[f] - low];
          reach[f]++;
        end
        bound = release_bound(k, window_widest[f]);
        if (waited > bound) begin
          fail($sformatf("%s: held packet k = %0d of flow %h left %0d cycles after its install, bound %0d with D = %0d", what, k, flows[f], waited, bound, window_widest[f]));
        end
        if (bound - waited < worst) worst = bound - waited;
        if (window_widest[f] > widest) widest = window_widest[f];
        turns_checked++;
      end
    end
    if (worst < turns_worst_margin) turns_worst_margin = worst;
    if (widest > turns_widest) turns_widest = widest;
  endtask

  function automatic int appended_since(key_t flow, int first_handle);
    int count;
    count = 0;
    for (int h = first_handle; h < next_handle; h++) begin
      if (handle_appended.exists(h) && handle_signature[h] == flow) count++;
    end
    return count;
  endfunction

  // Two new flows one lookup apart, then count more packets of the first and one of the second, all
  // held. 400 cycles later the first is installed and the second offset cycles after it.
  task automatic turns_idle(int count, int offset, output int second_wait, output int worst);
    key_t flows [$];
    key_t flow;
    int first_handle;
    int last_handle;
    int due;
    int widest;
    new_flow(flow, $urandom_range(255));
    flows.push_back(flow);
    do begin
      new_flow(flow, $urandom_range(255));
    end while (flow[9:2] == flows[0][9:2]);
    flows.push_back(flow);
    wait_ready();
    first_handle = next_handle;
    queue_lookup(flows[0]);
    queue_lookup(flows[1]);
    repeat (count) queue_lookup(flows[0]);
    last_handle = next_handle;
    queue_lookup(flows[1]);
    while (lookups.size() != 0) @(posedge clk);
    clocks(400);
    due = cycle + 2;
    queue_install(flows[0], flow_verdict[flows[0]], due);
    queue_install(flows[1], flow_verdict[flows[1]], due + offset);
    wait_quiet(3000);
    if (install_sent_cycle[flow_verdict[flows[1]]] - install_sent_cycle[flow_verdict[flows[0]]] != offset) begin
      fail($sformatf("installs sent %0d cycles apart, not %0d", install_sent_cycle[flow_verdict[flows[1]]] - install_sent_cycle[flow_verdict[flows[0]]], offset));
    end
    if (flow_misses[flows[0]] != 1 || flow_misses[flows[1]] != 1 || appended_since(flows[0], first_handle) != count || appended_since(flows[1], first_handle) != 1) begin
      fail($sformatf("%0d held: flows missed %0d and %0d times and held %0d and %0d packets", count, flow_misses[flows[0]], flow_misses[flows[1]], appended_since(flows[0], first_handle), appended_since(flows[1], first_handle)));
    end
    judge_release($sformatf("%0d held, then 1 held %0d cycles later", count, offset), flows, first_handle, worst, widest);
    second_wait = handle_out_cycle[last_handle] - install_sent_cycle[flow_verdict[flows[1]]];
    check_idle_state();
  endtask

  // The held packets of the flows leave in runs of one flow. While two or more of them drain, each run
  // is a whole turn of RELEASE_TURN_SIZE releases. The first run can be longer, because its flow
  // drains alone until the next install lands, and a flow's last run can be shorter, because its
  // queue empties. The final run drains alone after the others are freed.
  task automatic judge_runs(string what, key_t flows [$], int first_handle, output int checked, output string shape);
    int index [key_t];
    int handles [$];
    int run_flow [$];
    int run_length [$];
    int last_run [$];
    int broken;
    int first_broken;
    checked = 0;
    shape = "";
    broken = 0;
    first_broken = -1;
    foreach (flows[f]) begin
      index[flows[f]] = f;
      last_run.push_back(-1);
    end
    for (int h = first_handle; h < next_handle; h++) begin
      if (handle_appended.exists(h) && index.exists(handle_signature[h]) && handle_out_cycle.exists(h)) begin
        handles.push_back(h);
      end
    end
    handles.sort with (handle_out_cycle[item]);

    // runs in departure order
    foreach (handles[i]) begin
      int f;
      f = index[handle_signature[handles[i]]];
      if (run_flow.size() != 0 && run_flow[run_flow.size() - 1] == f) begin
        run_length[run_length.size() - 1]++;
      end else begin
        run_flow.push_back(f);
        run_length.push_back(1);
      end
      last_run[f] = run_flow.size() - 1;
    end

    foreach (run_length[r]) begin
      bit whole;
      shape = {shape, $sformatf(" %0d:%0d", run_flow[r] + 1, run_length[r])};
      if (r == run_length.size() - 1) begin
        whole = 1'b1;
      end else if (r == last_run[run_flow[r]]) begin
        whole = run_length[r] <= RELEASE_TURN_SIZE;
      end else if (r == 0) begin
        whole = run_length[r] >= RELEASE_TURN_SIZE;
      end else begin
        whole = run_length[r] == RELEASE_TURN_SIZE;
        checked++;
      end
      if (!whole) begin
        broken++;
        if (first_broken < 0) first_broken = r;
      end
    end
    if (broken != 0) begin
      fail($sformatf("%s: %0d of %0d runs at the forward port are not turns of %0d, the first is run %0d of flow %0d with %0d releases (flow:releases%s)",
                     what, broken, run_length.size(), RELEASE_TURN_SIZE, first_broken + 1, run_flow[first_broken] + 1, run_length[first_broken], shape));
    end
    if (checked == 0) begin
      fail($sformatf("%s: the flows never drained together (flow:releases%s)", what, shape));
    end
  endtask

  // Two new flows hold first_count and second_count packets. The first is installed and the second
  // offset cycles later, so both queues drain together for most of their length.
  task automatic turns_pair(int first_count, int second_count, int offset, output int checked);
    key_t flows [$];
    key_t flow;
    int first_handle;
    int due;
    int worst;
    int widest;
    string what;
    string shape;
    what = $sformatf("%0d and %0d held, second install %0d cycles later", first_count, second_count, offset);
    new_flow(flow, $urandom_range(255));
    flows.push_back(flow);
    do begin
      new_flow(flow, $urandom_range(255));
    end while (flow[9:2] == flows[0][9:2]);
    flows.push_back(flow);
    wait_ready();
    first_handle = next_handle;
    queue_lookup(flows[0]);
    queue_lookup(flows[1]);
    repeat (first_count) queue_lookup(flows[0]);
    repeat (second_count) queue_lookup(flows[1]);
    while (lookups.size() != 0) @(posedge clk);
    clocks(400);
    due = cycle + 2;
    queue_install(flows[0], flow_verdict[flows[0]], due);
    queue_install(flows[1], flow_verdict[flows[1]], due + offset);
    wait_quiet(3000);
    if (flow_misses[flows[0]] != 1 || flow_misses[flows[1]] != 1 || appended_since(flows[0], first_handle) != first_count || appended_since(flows[1], first_handle) != second_count) begin
      fail($sformatf("%s: flows missed %0d and %0d times and held %0d and %0d packets", what, flow_misses[flows[0]], flow_misses[flows[1]], appended_since(flows[0], first_handle), appended_since(flows[1], first_handle)));
    end
    judge_release(what, flows, first_handle, worst, widest);
    judge_runs(what, flows, first_handle, checked, shape);
    $display("turns: %s: %0d runs checked as whole turns, runs (flow:releases)%s", what, checked, shape);
    check_idle_state();
  endtask

  task automatic test_turns();
    int second_wait;
    int worst;
    int sweep_worst;
    int sweep_second;
    int pair_runs;
    int checked_runs;
    for (int offset = 1; offset <= 3; offset++) begin
      turns_idle(74, offset, second_wait, worst);
      $display("turns: 74 held, second install %0d cycles later: its packet left %0d cycles after its install, bound %0d, worst margin %0d", offset, second_wait, release_bound(1, 2), worst);
    end
    sweep_worst = 1000000;
    sweep_second = 0;
    for (int count = 60; count <= 159; count++) begin
      turns_idle(count, 1 + count % 3, second_wait, worst);
      if (worst < sweep_worst) sweep_worst = worst;
      if (second_wait > sweep_second) sweep_second = second_wait;
    end
    $display("FIGURE turns_second_wait_worst %0d", sweep_second);
    $display("FIGURE turns_worst_margin %0d", sweep_worst);

    // two long queues draining together
    checked_runs = 0;
    for (int offset = 1; offset <= 3; offset++) begin
      turns_pair(40, 40, offset, pair_runs);
      checked_runs += pair_runs;
    end
    turns_pair(43, 37, 12, pair_runs);
    checked_runs += pair_runs;
    turns_pair(37, 43, 12, pair_runs);
    checked_runs += pair_runs;
    $display("FIGURE turns_pair_checked_runs %0d", checked_runs);
  endtask

  // 12 packets of the first flow and 3 of the second are held. The first flow is then offered every
  // spacing cycles for 5,000 cycles, installed 11 cycles after that starts, and the second flow 4
  // cycles after the first.
  task automatic test_turns_stream(int spacing);
    key_t flows [$];
    key_t flow;
    int first_handle;
    int stream_handle;
    int second_handle;
    int start;
    int worst;
    int widest;
    new_flow(flow, $urandom_range(255));
    flows.push_back(flow);
    do begin
      new_flow(flow, $urandom_range(255));
    end while (flow[9:2] == flows[0][9:2]);
    flows.push_back(flow);
    wait_ready();
    first_handle = next_handle;
    queue_lookup(flows[0]);
    queue_lookup(flows[1]);
    repeat (12) queue_lookup(flows[0]);
    second_handle = next_handle;
    repeat (3) queue_lookup(flows[1]);
    while (lookups.size() != 0) @(posedge clk);
    clocks(400);
    start = cycle + 2;
    queue_install(flows[0], flow_verdict[flows[0]], start + 11);
    queue_install(flows[1], flow_verdict[flows[1]], start + 15);
    stream_handle = next_handle;
    for (int i = 0; i < 5000; i += spacing) begin
      queue_lookup(flows[0], start + i);
    end

    // the offer ends after 5,000 cycles, whatever was taken
    while (cycle < start + 5000) @(posedge clk);
    drop_queued_lookups();
    wait_quiet(20000);
    if (install_sent_cycle[flow_verdict[flows[0]]] - handle_sent_cycle[stream_handle] != 11 || install_sent_cycle[flow_verdict[flows[1]]] - handle_sent_cycle[stream_handle] != 15) begin
      fail("stream installs not sent 11 and 15 cycles after the stream started");
    end
    if (flow_misses[flows[0]] != 1 || flow_misses[flows[1]] != 1) begin
      fail($sformatf("stream: flows missed %0d and %0d times", flow_misses[flows[0]], flow_misses[flows[1]]));
    end
    judge_release($sformatf("stream every %0d cycles", spacing), flows, first_handle, worst, widest);
    $display("turns_stream: first flow offered every %0d cycles, %0d of its packets held, second flow's first packet left %0d cycles after its install, bound %0d",
             spacing, appended_since(flows[0], first_handle), handle_out_cycle[second_handle] - install_sent_cycle[flow_verdict[flows[1]]], release_bound(1, 2));
    $display("FIGURE turns_stream_every%0d_worst_margin %0d", spacing, worst);
    check_idle_state();
  endtask

  // Every entry waits with packets held, all are installed back to back, and every flow is looked up
  // once in gap cycles while they drain. The last flow takes the last entry with its first packet,
  // because a full table starts no lookup.
  task automatic test_turns_many(int gap);
    key_t flows [$];
    int held;
    int base;
    int first_handle;
    int misses_before;
    int worst;
    int widest;
    held = (220 - ENTRIES) / (ENTRIES - 1);
    base = $urandom_range(255);
    for (int i = 0; i < ENTRIES; i++) begin
      key_t flow;
      new_flow(flow, (base + 17 * i) % 256);
      flows.push_back(flow);
    end
    wait_ready();
    first_handle = next_handle;
    misses_before = miss_count;
    for (int i = 0; i < ENTRIES - 1; i++) queue_lookup(flows[i]);
    for (int round = 0; round < held; round++) begin
      for (int i = 0; i < ENTRIES - 1; i++) queue_lookup(flows[i]);
    end
    queue_lookup(flows[ENTRIES - 1]);
    while (lookups.size() != 0) @(posedge clk);
    clocks(100);
    if (miss_count - misses_before != ENTRIES) begin
      fail($sformatf("many: %0d flows went out as misses, expected %0d", miss_count - misses_before, ENTRIES));
    end
    foreach (flows[i]) begin
      queue_install(flows[i], flow_verdict[flows[i]], cycle);
    end
    for (int i = 0; i < 600; i++) begin
      if (i % gap == 0 && lookups.size() < 4) queue_lookup(flows[(i / gap) % ENTRIES]);
      @(posedge clk);
    end
    wait_quiet(5000);
    foreach (flows[i]) begin
      if (flow_misses[flows[i]] != 1) fail($sformatf("many: flow %0d missed %0d times", i, flow_misses[flows[i]]));
    end
    judge_release($sformatf("%0d entries draining, lookups every %0d cycles", ENTRIES, gap), flows, first_handle, worst, widest);
    $display("turns_many: %0d entries with %0d held each, lookups every %0d cycles while they drain: worst margin %0d, D up to %0d", ENTRIES, held, gap, worst, widest);
    $display("FIGURE turns_many_every%0d_widest %0d", gap, widest);
    check_idle_state();
  endtask

  // Flows come and go at random and wait 60 to 500 cycles for their installs, so several queues
  // drain at once and take appends. The offered load changes every 1,000 lookups. The cache starts
  // empty and no set gets more than four flows, so no flow is evicted and each drains once.
  task automatic test_turns_random(int count);
    key_t pool [$];
    key_t flows [$];
    int set_use [256];
    key_t pick;
    int gaps [6];
    int first_handle;
    int worst;
    int widest;
    gaps = '{0, 30, 0, 60, 10, 0};
    reset_slice(16);
    wait_ready();
    foreach (set_use[s]) set_use[s] = 0;
    auto_install = 1'b1;
    install_delay_min = 60;
    install_delay_max = 500;
    first_handle = next_handle;
    for (int i = 0; i < count; i++) begin
      if (i % 1000 == 0) lookup_gap_percent = gaps[(i / 1000) % 6];
      if (pool.size() < 10 || $urandom_range(23) == 0) begin
        key_t flow;
        int set;
        do begin
          set = $urandom_range(255);
        end while (set_use[set] >= 4);
        set_use[set]++;
        new_flow(flow, set);
        pool.push_back(flow);
        if (pool.size() > 12) void'(pool.pop_front());
      end
      pick = pool[$urandom_range(pool.size() - 1)];
      if (!flow_sequence.exists(pick)) flows.push_back(pick);
      queue_lookup(pick);
      while (lookups.size() > 8) @(posedge clk);
    end
    wait_quiet(20000);
    auto_install = 1'b0;
    lookup_gap_percent = 0;
    install_delay_min = 20;
    install_delay_max = 200;
    foreach (flows[i]) begin
      if (flow_misses[flows[i]] != 1) fail($sformatf("turns_random: flow %h missed %0d times", flows[i], flow_misses[flows[i]]));
    end
    judge_release("random", flows, first_handle, worst, widest);
    $display("turns_random: %0d flows, %0d held packets checked in all turns cases, worst margin %0d here, D up to %0d", flows.size(), turns_checked, worst, widest);
    $display("FIGURE turns_random_worst_margin %0d", worst);
    $display("FIGURE turns_random_widest %0d", widest);
    check_idle_state();
  endtask

  // PSEUDO-LRU AGAINST A CLOSE INSTALL
  // Flows A to D fill ways 0 to 3 of one set with every event 40 cycles apart, so the bits point at
  // way 0. B's request reaches the input flop at edge K and an install of a new flow E at K + offset.
  // Then C is looked up, a new flow F is installed and every flow is looked up once, 40 cycles apart.
  // Either order of B's use and E's choice is correct. E first takes way 0 and F evicts E. B first
  // moves the bits to way 2, so E evicts C and F evicts A. F never evicts B.
  task automatic test_lru_race();
    for (int offset = -4; offset <= 5; offset++) begin
      key_t flows [6];
      int misses_earlier [6];
      bit missed [6];
      bit c_missed;
      int when;
      int handle_b;
      string seen;
      string outcome;
      reset_slice(16);
      wait_ready();
      for (int f = 0; f < 6; f++) begin
        new_flow(flows[f], 90);
      end

      // fill
      for (int f = 0; f < 4; f++) begin
        queue_lookup(flows[f]);
        clocks(40);
        queue_install(flows[f], flow_verdict[flows[f]], cycle);
        clocks(40);
      end

      // B's hit against E's install
      when = cycle + 10;
      handle_b = next_handle;
      queue_lookup(flows[1], when);
      queue_install(flows[4], flow_verdict[flows[4]], when + offset);
      clocks(60);
      if (handle_sent_cycle[handle_b] != when || install_sent_cycle[flow_verdict[flows[4]]] != when + offset) begin
        fail($sformatf("lru race: B sent in cycle %0d and E in %0d, planned %0d and %0d", handle_sent_cycle[handle_b], install_sent_cycle[flow_verdict[flows[4]]], when, when + offset));
      end

      // C, then F, then every flow
      queue_lookup(flows[2]);
      clocks(40);
      c_missed = flow_misses[flows[2]] > 1;
      queue_install(flows[5], flow_verdict[flows[5]], cycle);
      clocks(40);
      for (int f = 0; f < 6; f++) begin
        misses_earlier[f] = flow_misses.exists(flows[f]) ? flow_misses[flows[f]] : 0;
        queue_lookup(flows[f]);
      end
      clocks(60);
      seen = "";
      for (int f = 0; f < 6; f++) begin
        missed[f] = flow_misses[flows[f]] > misses_earlier[f];
        if (missed[f]) seen = {seen, $sformatf(" %c", 8'(65 + f))};
      end
      if (c_missed) seen = {seen, " after C missed"};
      if (!c_missed && missed[0] && !missed[1] && !missed[2] && !missed[3] && missed[4] && !missed[5]) begin
        outcome = "E chose first, F evicted E";
      end else if (c_missed && missed[0] && !missed[1] && !missed[2] && !missed[3] && !missed[4] && !missed[5]) begin
        outcome = "B's use came first, E evicted C and F evicted A";
      end else begin
        outcome = "no order fits";
        if (missed[1]) seen = {seen, " (F evicted B)"};
        fail($sformatf("lru race, E's install %0d cycles from B's request: flows missing at the end:%s, which no order of B's hit and E's way choice gives", offset, seen));
      end
      $display("lru_race: E's install %0d cycles from B's request: %s", offset, outcome);

      // installs for the flows left waiting
      for (int f = 0; f < 6; f++) begin
        if (missed[f] || (f == 2 && c_missed)) queue_install(flows[f], flow_verdict[flows[f]], cycle);
      end
      wait_quiet(600);
      check_idle_state();
    end
  endtask

  // MAIN
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    req_valid = 1'b0;
    ins_valid = 1'b0;
    fwd_credit = 1'b0;
    miss_credit = 1'b0;
    bist_mode = 1'b0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = 8'd0;
    bist_data = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    test_init();
    if (test == "all" || test == "latency") test_latency();
    if (test == "all" || test == "held") test_held();
    if (test == "all" || test == "race") test_race();
    if (test == "all" || test == "full") test_full();
    if (test == "all" || test == "reinstall_drain") test_reinstall_drain();
    if (test == "all" || test == "free_install") test_free_install();
    if (test == "all" || test == "credits") test_credits();
    if (test == "all" || test == "settle") test_settle();
    if (test == "all" || test == "settle_worst") test_settle_worst();
    if (test == "all" || test == "exhaust") test_exhaust();
    if (test == "all" || test == "rate") test_rate();
    if (test == "all" || test == "drain") test_drain();
    if (test == "all" || test == "bist") test_bist();
    if (test == "all" || test == "clear_write") test_clear_write();
    if (test == "all" || test == "random") test_random(20000, 80, 0);
    if (test == "all" || test == "hot") test_random(20000, 12, 0);
    if (test == "all" || test == "reinstall") test_random(10000, 40, 30);
    if (test == "all" || test == "replace") test_replace();
    if (test == "all" || test == "evict") test_evict();
    if (test == "all" || test == "interrupts") test_interrupts();
    if (test == "all" || test == "turns") test_turns();
    if (test == "all" || test == "turns_stream") begin
      test_turns_stream(2);
      test_turns_stream(1);
    end
    if (test == "all" || test == "turns_many") begin
      test_turns_many(1);
      test_turns_many(2);
    end
    if (test == "all" || test == "turns_random") test_turns_random(12000);
    if (test == "all" || test == "lru_race") test_lru_race();
    if (test == "all" || test == "reset") begin
      key_t flow;
      new_flow(flow, 5);
      repeat (6) queue_lookup(flow);
      clocks(12);
      forget_pending();
      reset_slice(16);
      wait_ready();
      check_idle_state();
      test_random(3000, 80, 0);
    end
    if (errors == 0) begin
      $display("UNIT PASS %s after %0d cycles", test, cycle);
    end else begin
      $display("UNIT FAIL %s with %0d errors", test, errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
