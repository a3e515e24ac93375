// Unit testbench of the core-side register block with model tables and a reference of the register map.
`timescale 1ns / 1ps

module fvc_csr_tb;

  logic        clk;
  logic        rst_n;
  logic        creg_valid;
  logic        creg_write;
  logic [11:2] creg_addr;
  logic [31:0] creg_wdata;
  logic        creg_done;
  logic        creg_error;
  logic [31:0] creg_rdata;
  logic        init_busy;
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic [26:0] mbist_fail_map;
  logic        cnt_access;
  logic        cnt_write;
  logic        cnt_bytes;
  logic [6:0]  cnt_index;
  logic [63:0] cnt_wdata;
  logic        cnt_done;
  logic [63:0] cnt_rdata;
  logic        ctx_access;
  logic        ctx_write;
  logic [6:0]  ctx_index;
  logic [63:0] ctx_wdata;
  logic        ctx_done;
  logic [63:0] ctx_rdata;

  int errors;

  fvc_csr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_done      (creg_done),
    .creg_error     (creg_error),
    .creg_rdata     (creg_rdata),
    .init_busy      (init_busy),
    .mbist_start    (mbist_start),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .mbist_fail_map (mbist_fail_map),
    .cnt_access     (cnt_access),
    .cnt_write      (cnt_write),
    .cnt_bytes      (cnt_bytes),
    .cnt_index      (cnt_index),
    .cnt_wdata      (cnt_wdata),
    .cnt_done       (cnt_done),
    .cnt_rdata      (cnt_rdata),
    .ctx_access     (ctx_access),
    .ctx_write      (ctx_write),
    .ctx_index      (ctx_index),
    .ctx_wdata      (ctx_wdata),
    .ctx_done       (ctx_done),
    .ctx_rdata      (ctx_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #0.4165 clk = !clk;
  end

  // MODEL TABLES

  logic [63:0] packets [128];
  logic [63:0] bytes [128];
  logic [63:0] contexts [128];
  int          table_latency;
  int          table_accesses;

  // Answers a held request after a random delay and checks that it stays put meanwhile.
  initial begin
    cnt_done = 1'b0;
    ctx_done = 1'b0;
    cnt_rdata = '0;
    ctx_rdata = '0;
    forever begin
      @(negedge clk);
      cnt_done = 1'b0;
      ctx_done = 1'b0;
      cnt_rdata = 64'($urandom()) << 32 | 64'($urandom());
      ctx_rdata = 64'($urandom()) << 32 | 64'($urandom());
      if (rst_n && (cnt_access || ctx_access)) begin
        logic        is_cnt;
        logic        write;
        logic        kind;
        logic [6:0]  index;
        logic [63:0] wdata;
        int          delay;
        is_cnt = cnt_access;
        write = is_cnt ? cnt_write : ctx_write;
        kind = cnt_bytes;
        index = is_cnt ? cnt_index : ctx_index;
        wdata = is_cnt ? cnt_wdata : ctx_wdata;
        if (cnt_access && ctx_access) begin
          $error("counter and context requests together");
          errors++;
        end
        if (init_busy || mbist_busy) begin
          $error("table request while the core is busy");
          errors++;
        end
        delay = $urandom_range(15) == 0 ? $urandom_range(300) : $urandom_range(4);
        table_latency = delay;
        repeat (delay) begin
          @(negedge clk);
          if (!rst_n) begin
            break;
          end
          if ((is_cnt ? !cnt_access : !ctx_access) || (is_cnt ? cnt_write : ctx_write) != write
              || (is_cnt && cnt_bytes != kind) || (is_cnt ? cnt_index : ctx_index) != index
              || (is_cnt ? cnt_wdata : ctx_wdata) != wdata) begin
            $error("table request changed before done");
            errors++;
          end
        end
        if (rst_n) begin
          table_accesses++;
          if (is_cnt) begin
            cnt_done = 1'b1;
            if (write && kind) begin
              bytes[index] = wdata;
            end else if (write) begin
              packets[index] = wdata;
            end
            cnt_rdata = kind ? bytes[index] : packets[index];
          end else begin
            ctx_done = 1'b1;
            if (write) begin
              contexts[index] = wdata;
            end
            ctx_rdata = contexts[index];
          end
          @(negedge clk);
          cnt_done = 1'b0;
          ctx_done = 1'b0;
          if (cnt_access || ctx_access) begin
            $error("table request still up after done");
            errors++;
          end
        end
      end
    end
  end

  // RESPONSE MONITOR

  int   starts_seen;
  logic done_prev;

  always @(posedge clk) begin
    done_prev <= creg_done;
    if (rst_n && mbist_start) begin
      starts_seen++;
    end
    if (rst_n && creg_done && done_prev) begin
      $error("creg_done longer than one cycle");
      errors++;
    end
  end

  // REFERENCE

  logic [31:0] hold_ref;
  logic [63:0] sample_ref;

  task automatic access(logic write, logic [11:2] addr, logic [31:0] wdata, output logic error,
                        output logic [31:0] rdata, output int cycles);
    int waited;
    @(negedge clk);
    creg_valid = 1'b1;
    creg_write = write;
    creg_addr = addr;
    creg_wdata = wdata;
    @(negedge clk);
    creg_valid = 1'b0;
    if ($urandom_range(1) == 1) begin
      creg_write = 1'($urandom());
      creg_addr = 10'($urandom());
      creg_wdata = $urandom();
    end
    waited = 1;
    while (!creg_done && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    cycles = waited;
    error = creg_error;
    rdata = creg_rdata;
    if (!creg_done) begin
      $error("no creg_done for %s at %h", write ? "write" : "read", {addr, 2'b00});
      errors++;
    end
  endtask

  task automatic check_access(logic write, logic [11:2] addr, logic [31:0] wdata);
    logic        error;
    logic [31:0] rdata;
    logic        expect_error;
    logic [31:0] expect_rdata;
    logic        expect_start;
    int          cycles;
    int          starts_before;
    logic        busy;
    logic [63:0] entry;
    logic [11:0] byte_addr;

    byte_addr = {addr, 2'b00};
    busy = init_busy || mbist_busy;
    expect_error = 1'b0;
    expect_rdata = '0;
    expect_start = 1'b0;
    starts_before = starts_seen;

    access(write, addr, wdata, error, rdata, cycles);

    if (byte_addr >= 12'h400) begin
      if (busy) begin
        expect_error = 1'b1;
      end else if (write && !addr[2]) begin
        hold_ref = wdata;
      end else if (write) begin
        entry = {wdata, hold_ref};
        if (byte_addr >= 12'hC00) begin
          if (contexts[addr[9:3]] != entry) begin
            $error("context %0d holds %h after a write of %h", addr[9:3], contexts[addr[9:3]], entry);
            errors++;
          end
        end else if (byte_addr >= 12'h800) begin
          if (bytes[addr[9:3]] != entry) begin
            $error("byte counter %0d holds %h after a write of %h", addr[9:3], bytes[addr[9:3]], entry);
            errors++;
          end
        end else if (packets[addr[9:3]] != entry) begin
          $error("packet counter %0d holds %h after a write of %h", addr[9:3], packets[addr[9:3]], entry);
          errors++;
        end
      end else if (!addr[2]) begin
        if (byte_addr >= 12'hC00) begin
          sample_ref = contexts[addr[9:3]];
        end else if (byte_addr >= 12'h800) begin
          sample_ref = bytes[addr[9:3]];
        end else begin
          sample_ref = packets[addr[9:3]];
        end
        expect_rdata = sample_ref[31:0];
      end else begin
        expect_rdata = sample_ref[63:32];
      end
    end else if (!write) begin
      case (byte_addr)
        12'h004: expect_rdata = {28'd0, mbist_pass, mbist_done, mbist_busy, !busy};
        12'h008: expect_rdata = {5'd0, mbist_fail_map};
        12'h00C: expect_rdata = 32'h4656_4301;
        default: expect_rdata = '0;
      endcase
    end else if (byte_addr == 12'h000) begin
      expect_start = wdata[0] && !mbist_busy;
    end

    if (error !== expect_error || rdata !== expect_rdata) begin
      $error("%s %h: error %0b data %h, expected error %0b data %h", write ? "write" : "read", byte_addr, error,
             rdata, expect_error, expect_rdata);
      errors++;
    end
    @(negedge clk);
    if (starts_seen - starts_before != int'(expect_start)) begin
      $error("%0d MBIST start pulses for %s %h", starts_seen - starts_before, write ? "write" : "read",
             byte_addr);
      errors++;
    end
  endtask

  function automatic logic [11:2] random_addr();
    logic [6:0] index;
    logic       high;
    index = 7'($urandom());
    high = 1'($urandom());
    case ($urandom_range(9))
      0: return 10'h000;
      1: return 10'h001;
      2: return 10'h002;
      3: return 10'h003;
      4: return 10'($urandom_range(255, 4));
      5, 6: return {2'b01, index, high};
      7, 8: return {2'b10, index, high};
      default: return {2'b11, index, high};
    endcase
  endfunction

  task automatic table_pair(logic write, logic [1:0] region, logic [6:0] index);
    logic [31:0] low;
    low = $urandom();
    check_access(write, {region, index, 1'b0}, low);
    check_access(write, {region, index, 1'b1}, $urandom());
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    if (creg_done || creg_error || creg_rdata != 0 || mbist_start || cnt_access || ctx_access) begin
      $error("outputs active in reset");
      errors++;
    end
    rst_n = 1'b1;
    hold_ref = '0;
    sample_ref = '0;
  endtask

  initial begin
    int seed;
    int accesses;
    int status_cycles;
    int counter_cycles;
    logic        error;
    logic [31:0] rdata;

    errors = 0;
    starts_seen = 0;
    table_accesses = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("accesses=%d", accesses)) begin
      accesses = 4000;
    end
    void'($urandom(seed));
    for (int i = 0; i < 128; i++) begin
      packets[i] = {$urandom(), $urandom()};
      bytes[i] = {$urandom(), $urandom()};
      contexts[i] = {$urandom(), $urandom()};
    end

    creg_valid = 1'b0;
    creg_write = 1'b0;
    creg_addr = '0;
    creg_wdata = '0;
    init_busy = 1'b1;
    mbist_busy = 1'b0;
    mbist_done = 1'b0;
    mbist_pass = 1'b0;
    mbist_fail_map = '0;
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    hold_ref = '0;
    sample_ref = '0;

    // fixed registers first
    check_access(1'b0, 10'h003, '0);
    check_access(1'b0, 10'h001, '0);
    check_access(1'b1, 10'h100, 32'h1234_5678);
    init_busy = 1'b0;
    check_access(1'b0, 10'h001, '0);

    // latency of a STATUS read and of a counter read
    access(1'b0, 10'h001, '0, error, rdata, status_cycles);
    access(1'b0, 10'h100, '0, error, rdata, counter_cycles);
    $display("creg_valid to creg_done: STATUS %0d cycles, counter %0d cycles with the table answering after %0d",
             status_cycles, counter_cycles, table_latency);

    // preset and read back every table word
    for (int region = 1; region < 4; region++) begin
      for (int i = 0; i < 128; i += 37) begin
        table_pair(1'b1, 2'(region), 7'(i));
        table_pair(1'b0, 2'(region), 7'(i));
      end
    end

    // MBIST start, alone and while busy
    check_access(1'b1, 10'h000, 32'h1);
    mbist_busy = 1'b1;
    check_access(1'b1, 10'h000, 32'h1);
    check_access(1'b0, 10'h001, '0);
    mbist_busy = 1'b0;
    mbist_done = 1'b1;
    mbist_fail_map = 27'h400_0021;
    check_access(1'b0, 10'h002, '0);
    check_access(1'b1, 10'h000, 32'h0);

    // random traffic with the busy inputs changing between accesses
    for (int n = 0; n < accesses; n++) begin
      if ($urandom_range(20) == 0) begin
        init_busy = $urandom_range(3) == 0;
        mbist_busy = $urandom_range(3) == 0;
        mbist_done = 1'($urandom());
        mbist_pass = 1'($urandom());
        mbist_fail_map = 27'($urandom());
      end
      if ($urandom_range(200) == 0) begin
        core_reset(16);
      end
      if ($urandom_range(3) == 0) begin
        table_pair(1'($urandom()), 2'($urandom_range(3, 1)), 7'($urandom()));
      end else begin
        check_access(1'($urandom()), random_addr(), $urandom());
      end
      repeat ($urandom_range(3)) @(negedge clk);
    end

    // core reset while a table request waits, then an access in the first cycle after it
    init_busy = 1'b0;
    mbist_busy = 1'b0;
    for (int k = 1; k < 8; k++) begin
      @(negedge clk);
      creg_valid = 1'b1;
      creg_write = 1'b0;
      creg_addr = {2'b01, 7'd5, 1'b0};
      @(negedge clk);
      creg_valid = 1'b0;
      repeat (k) @(negedge clk);
      core_reset(16);
      if (cnt_access || ctx_access || creg_done) begin
        $error("request left after reset");
        errors++;
      end
      check_access(1'b0, {2'b01, 7'd5, 1'b1}, '0);
      table_pair(1'b0, 2'b10, 7'(k));
    end

    // core reset in the cycle of an ERROR response
    init_busy = 1'b1;
    @(negedge clk);
    creg_valid = 1'b1;
    creg_write = 1'b0;
    creg_addr = {2'b11, 7'd9, 1'b0};
    @(negedge clk);
    creg_valid = 1'b0;
    while (!creg_done) begin
      @(negedge clk);
    end
    if (!creg_error) begin
      $error("no ERROR for a context read during initialization");
      errors++;
    end
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    if (creg_done || creg_error || creg_rdata != 0 || mbist_start || cnt_access || ctx_access) begin
      $error("outputs active in reset");
      errors++;
    end
    rst_n = 1'b1;
    hold_ref = '0;
    sample_ref = '0;
    init_busy = 1'b0;
    check_access(1'b0, 10'h001, '0);

    $display("%0d table accesses, %0d MBIST starts", table_accesses, starts_seen);
    repeat (5) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
