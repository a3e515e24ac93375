// Unit testbench of the March C- controller against a model of the 27 SRAM wrappers with injected faults.
`timescale 1ns / 1ps

module fvc_mbist_tb;

  localparam int MACROS = 27;
  localparam int OPS_PER_RUN = 2560;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic        busy;
  logic        done;
  logic        pass;
  logic [26:0] fail_map;
  logic        bist_mode;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic [26:0] bist_fail;

  int errors;
  int extra_stages;

  fvc_mbist dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (busy),
    .done      (done),
    .pass      (pass),
    .fail_map  (fail_map),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #0.4165 clk = !clk;
  end

  // WRAPPER MODEL

  // Fault kinds
  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK = 1;     // bit stuck at fault_value
  localparam int FAULT_ALIAS = 2;     // a write to fault_addr also lands on fault_other
  localparam int FAULT_COUPLING = 3;  // a rising write of the bit at fault_other inverts it at fault_addr
  localparam int FAULT_LATE = 4;      // the fifth read of fault_addr in a run returns the bit inverted

  int          fault_kind [MACROS];
  int          fault_addr [MACROS];
  int          fault_other [MACROS];
  int          fault_bit [MACROS];
  logic        fault_value [MACROS];
  int          read_count [MACROS];

  logic [127:0] memory [MACROS][256];
  logic        slice_mode_q;
  logic        slice_ce_q;
  logic        slice_we_q;
  logic [7:0]  slice_addr_q;
  logic        slice_data_q;
  logic        mode_seen_q [MACROS];
  logic        check_q [MACROS];
  logic [127:0] read_q [MACROS];
  logic        expect_q [MACROS];
  logic        sticky_q [MACROS];
  logic [MACROS-1:0] slice_out_q;
  logic [MACROS-1:0] stretch_q [4];
  logic [MACROS-1:0] top_q;

  function automatic int width_of(int m);
    if (m < 24) begin
      case (m % 6)
        4: return 128;
        5: return 32;
        default: return 64;
      endcase
    end
    return 64;
  endfunction

  function automatic int depth_of(int m);
    return m < 24 ? 256 : 128;
  endfunction

  function automatic logic [127:0] word_mask(int m);
    logic [127:0] mask;
    mask = '0;
    for (int b = 0; b < width_of(m); b++) begin
      mask[b] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [127:0] read_word(int m, int a);
    logic [127:0] word;
    word = memory[m][a];
    if (fault_kind[m] == FAULT_STUCK && fault_addr[m] == a) begin
      word[fault_bit[m]] = fault_value[m];
    end
    return word;
  endfunction

  task automatic write_word(int m, int a, logic value);
    logic [127:0] word;
    logic old_bit;
    word = value ? word_mask(m) : '0;
    old_bit = memory[m][a][fault_bit[m]];
    memory[m][a] = word;
    if (fault_kind[m] == FAULT_ALIAS && fault_addr[m] == a) begin
      memory[m][fault_other[m]] = word;
    end
    if (fault_kind[m] == FAULT_COUPLING && fault_other[m] == a && !old_bit && value) begin
      memory[m][fault_addr[m]][fault_bit[m]] = !memory[m][fault_addr[m]][fault_bit[m]];
    end
  endtask

  task automatic macro_access(int m, logic mode, logic ce, logic we, logic [7:0] addr, logic data);
    int a;
    logic [127:0] word;
    check_q[m] <= 1'b0;
    if (mode && ce && !(depth_of(m) == 128 && addr[7])) begin
      a = int'(addr) % depth_of(m);
      if (we) begin
        write_word(m, a, data);
      end else begin
        word = read_word(m, a);
        read_count[m] += (fault_kind[m] == FAULT_LATE && fault_addr[m] == a) ? 1 : 0;
        if (fault_kind[m] == FAULT_LATE && fault_addr[m] == a && read_count[m] == 5) begin
          word[fault_bit[m]] = !word[fault_bit[m]];
        end
        read_q[m] <= word;
        expect_q[m] <= data;
        check_q[m] <= 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    slice_mode_q <= bist_mode;
    slice_ce_q <= bist_ce;
    slice_we_q <= bist_we;
    slice_addr_q <= bist_addr;
    slice_data_q <= bist_data;

    for (int m = 0; m < MACROS; m++) begin
      logic mode;
      mode = m < 24 ? slice_mode_q : bist_mode;
      if (m < 24) begin
        macro_access(m, slice_mode_q, slice_ce_q, slice_we_q, slice_addr_q, slice_data_q);
      end else begin
        macro_access(m, bist_mode, bist_ce, bist_we, bist_addr, bist_data);
      end

      mode_seen_q[m] <= mode;
      if (mode && !mode_seen_q[m]) begin
        sticky_q[m] <= 1'b0;
        read_count[m] = 0;
      end else if (check_q[m] && (read_q[m] & word_mask(m)) != ((expect_q[m] ? word_mask(m) : '0))) begin
        sticky_q[m] <= 1'b1;
      end
    end

    for (int m = 0; m < MACROS; m++) begin
      slice_out_q[m] <= sticky_q[m];
    end
    stretch_q[0] <= slice_out_q;
    for (int s = 1; s < 4; s++) begin
      stretch_q[s] <= stretch_q[s - 1];
    end
    for (int m = 0; m < MACROS; m++) begin
      if (m < 24) begin
        top_q[m] <= extra_stages == 0 ? slice_out_q[m] : stretch_q[extra_stages - 1][m];
      end else begin
        top_q[m] <= sticky_q[m];
      end
    end
  end

  assign bist_fail = top_q;

  // EXPECTED MARCH C- SEQUENCE

  typedef struct packed {
    logic       we;
    logic [7:0] addr;
    logic       data;
  } op_t;

  op_t expected_ops [OPS_PER_RUN];

  task automatic build_expected();
    int n;
    n = 0;
    for (int e = 0; e < 6; e++) begin
      for (int i = 0; i < 256; i++) begin
        logic [7:0] a;
        a = (e == 3 || e == 4) ? 8'(255 - i) : 8'(i);
        case (e)
          0: begin
            expected_ops[n] = '{we: 1'b1, addr: a, data: 1'b0};
            n++;
          end
          1, 3: begin
            expected_ops[n] = '{we: 1'b0, addr: a, data: 1'b0};
            expected_ops[n + 1] = '{we: 1'b1, addr: a, data: 1'b1};
            n += 2;
          end
          2, 4: begin
            expected_ops[n] = '{we: 1'b0, addr: a, data: 1'b1};
            expected_ops[n + 1] = '{we: 1'b1, addr: a, data: 1'b0};
            n += 2;
          end
          default: begin
            expected_ops[n] = '{we: 1'b0, addr: a, data: 1'b0};
            n++;
          end
        endcase
      end
    end
    if (n != OPS_PER_RUN) begin
      $error("expected sequence has %0d operations", n);
    end
  endtask

  // SEQUENCE MONITOR

  int op_count;
  int cycle;
  int last_op_cycle;
  int mode_rise_cycle;
  int first_op_cycle;
  int start_cycle;
  int done_cycle;
  logic mode_prev;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    mode_prev <= bist_mode;
    if (rst_n) begin
      if (bist_ce && !bist_mode) begin
        $error("bist_ce outside bist_mode at cycle %0d", cycle);
        errors++;
      end
      if (bist_mode && !mode_prev) begin
        mode_rise_cycle <= cycle;
        op_count <= 0;
      end
      if (bist_ce) begin
        if (op_count == 0) begin
          first_op_cycle <= cycle;
        end
        if (op_count >= OPS_PER_RUN) begin
          $error("operation %0d beyond the end of the run", op_count);
          errors++;
        end else if (bist_we != expected_ops[op_count].we || bist_addr != expected_ops[op_count].addr
                     || bist_data != expected_ops[op_count].data) begin
          $error("operation %0d is we %0b addr %0d data %0b, expected we %0b addr %0d data %0b", op_count,
                 bist_we, bist_addr, bist_data, expected_ops[op_count].we, expected_ops[op_count].addr,
                 expected_ops[op_count].data);
          errors++;
        end
        op_count <= op_count + 1;
        last_op_cycle <= cycle;
      end
      if (bist_mode != busy) begin
        $error("bist_mode %0b and busy %0b differ at cycle %0d", bist_mode, busy, cycle);
        errors++;
      end
    end
  end

  // TEST STEPS

  task automatic clear_faults();
    for (int m = 0; m < MACROS; m++) begin
      fault_kind[m] = FAULT_NONE;
      fault_addr[m] = 0;
      fault_other[m] = 0;
      fault_bit[m] = 0;
      fault_value[m] = 1'b0;
    end
  endtask

  task automatic inject(int m, int kind);
    int depth;
    depth = depth_of(m);
    fault_kind[m] = kind;
    fault_addr[m] = $urandom_range(depth - 1);
    fault_bit[m] = $urandom_range(width_of(m) - 1);
    fault_value[m] = 1'($urandom_range(1));
    fault_other[m] = fault_addr[m] ^ (1 << $urandom_range(depth == 256 ? 7 : 6));
    if (kind == FAULT_LATE) begin
      fault_addr[m] = depth - 1;
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic run_and_check(logic [26:0] expected_map, bit poke_start);
    int waited;
    pulse_start();
    start_cycle = cycle;
    waited = 0;
    while (!done && waited < 4000) begin
      @(negedge clk);
      waited++;
      if (poke_start && waited % 701 == 5) begin
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        waited++;
      end
      if (waited == 2 && (!busy || done || pass || fail_map != 0)) begin
        $error("start gave busy %0b done %0b pass %0b map %h", busy, done, pass, fail_map);
        errors++;
      end
    end
    done_cycle = cycle;
    if (!done) begin
      $error("MBIST did not finish");
      errors++;
    end
    if (op_count != OPS_PER_RUN) begin
      $error("run issued %0d operations, expected %0d", op_count, OPS_PER_RUN);
      errors++;
    end
    if (fail_map !== expected_map || pass !== (expected_map == 0) || busy || bist_mode) begin
      $error("fail map %h pass %0b busy %0b mode %0b, expected map %h", fail_map, pass, busy, bist_mode,
             expected_map);
      errors++;
    end
    if (cycle - 1 - last_op_cycle < 6) begin
      $error("bist_mode held only %0d cycles after the last operation", cycle - 1 - last_op_cycle);
      errors++;
    end
    if (first_op_cycle - mode_rise_cycle < 1) begin
      $error("first operation in the cycle that bist_mode rose");
      errors++;
    end
    $display("run: %0d operations, start to done %0d cycles, mode held %0d cycles after the last operation, map %h",
             op_count, done_cycle - start_cycle, cycle - 1 - last_op_cycle, fail_map);
  endtask

  task automatic hold_check(int cycles);
    logic [26:0] map;
    logic p;
    map = fail_map;
    p = pass;
    repeat (cycles) begin
      @(negedge clk);
      if (!done || fail_map !== map || pass !== p || busy || bist_mode || bist_ce) begin
        $error("result not held between runs");
        errors++;
      end
    end
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    if (busy || done || pass || fail_map != 0 || bist_mode || bist_ce) begin
      $error("state left after reset");
      errors++;
    end
  endtask

  initial begin
    int seed;
    int runs;
    logic [26:0] expected_map;

    errors = 0;
    cycle = 0;
    op_count = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("extra=%d", extra_stages)) begin
      extra_stages = 0;
    end
    void'($urandom(seed));
    build_expected();
    clear_faults();
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < 256; a++) begin
        memory[m][a] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    end

    rst_n = 1'b0;
    start = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // clean run, with starts while busy
    run_and_check('0, 1'b1);
    hold_check(50);

    // every fault kind on every macro in turn
    for (int m = 0; m < MACROS; m++) begin
      clear_faults();
      inject(m, 1 + (m % 4));
      expected_map = '0;
      expected_map[m] = 1'b1;
      run_and_check(expected_map, 1'b0);
    end

    // fault on the last read of the run, slice and top macros
    clear_faults();
    inject(5, FAULT_LATE);
    inject(26, FAULT_LATE);
    expected_map = '0;
    expected_map[5] = 1'b1;
    expected_map[26] = 1'b1;
    run_and_check(expected_map, 1'b0);
    hold_check(20);

    // random fault sets
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 4;
    end
    for (int r = 0; r < runs; r++) begin
      clear_faults();
      expected_map = '0;
      repeat ($urandom_range(3)) begin
        int m;
        m = $urandom_range(MACROS - 1);
        inject(m, 1 + $urandom_range(3));
        expected_map[m] = 1'b1;
      end
      run_and_check(expected_map, 1'b0);
    end

    // the sticky flags of the last run must not leak into a clean one
    clear_faults();
    run_and_check('0, 1'b0);

    // core reset in the middle of a run, then a full run
    clear_faults();
    inject(3, FAULT_STUCK);
    pulse_start();
    repeat ($urandom_range(2600)) @(negedge clk);
    core_reset(16);
    repeat (2) @(negedge clk);
    run_and_check(27'h8, 1'b0);

    // core reset in the drain
    pulse_start();
    wait (op_count == OPS_PER_RUN);
    repeat ($urandom_range(7)) @(negedge clk);
    core_reset(16);
    run_and_check(27'h8, 1'b0);

    repeat (10) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
