// Per-class packet and byte counters, updated in a forwarding pipeline with the carry split over two cycles.
module fvc_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        packet_valid,     // T2, enters the read stage next
  input  logic [6:0]  packet_class,
  input  logic [13:0] packet_length,
  input  logic        clear_valid,
  input  logic [6:0]  clear_index,
  input  logic        cnt_access,
  input  logic        cnt_write,
  input  logic        cnt_bytes,
  input  logic [6:0]  cnt_index,
  input  logic [63:0] cnt_wdata,
  output logic        cnt_done,
  output logic [63:0] cnt_rdata,
  output logic        bubble_request,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [1:0]  bist_fail
);

  // Every operation rewrites both tables. A register read adds zero and a register
  // write loads one table, so forwarding treats all operations alike.
  typedef struct packed {
    logic        valid;
    logic [6:0]  index;
    logic        count;     // packet: add one to the packet table
    logic [13:0] length;    // packet: add to the byte table
    logic        clear;     // zeroing: load zero into both tables
    logic        write;     // register write: load the table named by bytes
    logic        bytes;
    logic        reply;     // register access: answer from the written stage
  } operation_t;

  localparam int PACKETS = 0;

  // REGISTER ACCESS
  logic        access_busy_q;
  logic        access_issue;
  logic        access_waiting;
  logic [63:0] access_value_q;
  logic [7:0]  wait_q;
  logic        bubble_q;

  assign access_issue = cnt_access & ~access_busy_q & ~clear_valid & ~packet_valid;
  assign access_waiting = cnt_access & ~access_busy_q & ~access_issue;

  // A waiting access asks for one lookup bubble after 256 cycles. The empty slot shows
  // on packet_valid three cycles after the request, long before the count could ask again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy_q <= 1'b0;
      wait_q <= '0;
      bubble_q <= 1'b0;
    end else begin
      if (access_issue) begin
        access_busy_q <= 1'b1;
      end else if (cnt_done) begin
        access_busy_q <= 1'b0;
      end
      wait_q <= access_waiting ? wait_q + 8'd1 : 8'd0;
      bubble_q <= access_waiting & (wait_q == 8'hFF);
    end
  end

  always_ff @(posedge clk) begin
    if (access_issue) begin
      access_value_q <= cnt_wdata;
    end
  end

  assign bubble_request = bubble_q;

  // READ STAGE
  operation_t entry;
  operation_t read_q;
  operation_t select_q;
  operation_t low_q;
  operation_t high_q;
  logic       written_reply_q;
  logic       written_bytes_q;
  logic [3:1] match_d;
  logic [3:1] select_match_q;
  logic [3:1] low_match_q;

  always_comb begin
    entry = '0;
    if (clear_valid) begin
      entry.valid = 1'b1;
      entry.index = clear_index;
      entry.clear = 1'b1;
    end else if (packet_valid) begin
      entry.valid = 1'b1;
      entry.index = packet_class;
      entry.count = 1'b1;
      entry.length = packet_length;
    end else if (access_issue) begin
      entry.valid = 1'b1;
      entry.index = cnt_index;
      entry.write = cnt_write;
      entry.bytes = cnt_bytes;
      entry.reply = 1'b1;
    end
  end

  // Operations one, two and three ahead have not yet written what this read returns.
  assign match_d[1] = select_q.valid & (select_q.index == read_q.index);
  assign match_d[2] = low_q.valid & (low_q.index == read_q.index);
  assign match_d[3] = high_q.valid & (high_q.index == read_q.index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      select_q <= '0;
      low_q <= '0;
      high_q <= '0;
      written_reply_q <= 1'b0;
      written_bytes_q <= 1'b0;
      select_match_q <= '0;
      low_match_q <= '0;
    end else begin
      read_q <= entry;
      select_q <= read_q;
      low_q <= select_q;
      high_q <= low_q;
      written_reply_q <= high_q.valid & high_q.reply;
      written_bytes_q <= high_q.bytes;
      select_match_q <= match_d;
      low_match_q <= select_match_q;
    end
  end

  // TABLES
  logic [1:0][63:0] read_data;
  logic [1:0][31:0] low_base_d;
  logic [1:0][31:0] low_base_q;
  logic [1:0][31:0] low_upper_q;
  logic [1:0][31:0] low_result;
  logic [1:0]       low_carry;
  logic [1:0][31:0] high_base_d;
  logic [1:0][31:0] high_base_q;
  logic [1:0][31:0] high_low_q;
  logic [1:0]       high_carry_q;
  logic [1:0][31:0] high_result;
  logic [1:0][63:0] written_value_q;
  logic [1:0][31:0] older_upper_q;
  logic [31:0]      low_value;
  logic [31:0]      high_value;

  assign low_value = low_q.clear ? 32'd0 : access_value_q[31:0];
  assign high_value = high_q.clear ? 32'd0 : access_value_q[63:32];

  for (genvar t = 0; t < 2; t++) begin : gen_table
    logic [13:0] increment;
    logic [32:0] low_sum;
    logic        low_load;
    logic        high_load;

    fvc_sram_counter u_store (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .write_enable (high_q.valid),
      .write_addr   (high_q.index),
      .write_data   ({high_result[t], high_low_q[t]}),
      .read_enable  (read_q.valid),
      .read_addr    (read_q.index),
      .read_data    (read_data[t]),
      .bist_mode    (bist_mode),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_fail    (bist_fail[t])
    );

    // Select: newest result ahead, else the store
    always_comb begin
      if (select_match_q[1]) begin
        low_base_d[t] = low_result[t];
      end else if (select_match_q[2]) begin
        low_base_d[t] = high_low_q[t];
      end else if (select_match_q[3]) begin
        low_base_d[t] = written_value_q[t][31:0];
      end else begin
        low_base_d[t] = read_data[t][31:0];
      end
    end

    // Low half
    assign increment = (t == PACKETS) ? 14'(low_q.count) : low_q.length;
    assign low_load = low_q.clear | (low_q.write & (low_q.bytes == 1'(t)));
    assign low_sum = {1'b0, low_base_q[t]} + {19'd0, increment};
    assign low_result[t] = low_load ? low_value : low_sum[31:0];
    assign low_carry[t] = ~low_load & low_sum[32];

    always_comb begin
      if (low_match_q[1]) begin
        high_base_d[t] = high_result[t];
      end else if (low_match_q[2]) begin
        high_base_d[t] = written_value_q[t][63:32];
      end else if (low_match_q[3]) begin
        high_base_d[t] = older_upper_q[t];
      end else begin
        high_base_d[t] = low_upper_q[t];
      end
    end

    // High half
    assign high_load = high_q.clear | (high_q.write & (high_q.bytes == 1'(t)));
    assign high_result[t] = high_load ? high_value : high_base_q[t] + 32'(high_carry_q[t]);

    always_ff @(posedge clk) begin
      low_base_q[t] <= low_base_d[t];
      low_upper_q[t] <= read_data[t][63:32];
      high_base_q[t] <= high_base_d[t];
      high_low_q[t] <= low_result[t];
      high_carry_q[t] <= low_carry[t];
      written_value_q[t] <= {high_result[t], high_low_q[t]};
      older_upper_q[t] <= written_value_q[t][63:32];
    end
  end

  // REPLY
  assign cnt_done = written_reply_q;
  assign cnt_rdata = written_value_q[written_bytes_q];

endmodule
