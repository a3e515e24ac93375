// Inspection context table with its zeroing, register access and per-request read.
module fvc_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        clear_valid,
  input  logic [6:0]  clear_index,
  input  logic        ctx_access,
  input  logic        ctx_write,
  input  logic [6:0]  ctx_index,
  input  logic [63:0] ctx_wdata,
  output logic        ctx_done,
  output logic [63:0] ctx_rdata,
  input  logic        read_request,
  input  logic [6:0]  read_class,
  output logic        port_busy,
  output logic        port_written,
  output logic [63:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  // PORT
  // Zeroing goes first, then a register access, then the inspection read, which
  // simply reads again in the next cycle.
  logic        busy_q;
  logic        returning_q;
  logic        done_q;
  logic [63:0] rdata_q;
  logic        access_issue;
  logic        enable;
  logic        write;
  logic [6:0]  addr;
  logic [63:0] write_data;

  assign access_issue = ctx_access & ~busy_q & ~clear_valid;
  assign port_busy = clear_valid | access_issue;
  assign port_written = access_issue & ctx_write;
  assign enable = port_busy | read_request;
  assign write = clear_valid | (access_issue & ctx_write);
  assign addr = clear_valid ? clear_index : (access_issue ? ctx_index : read_class);
  assign write_data = clear_valid ? 64'd0 : ctx_wdata;

  fvc_sram_context u_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .addr       (addr),
    .write_data (write_data),
    .read_data  (read_data),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail)
  );

  // REGISTER ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      returning_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (access_issue) begin
        busy_q <= 1'b1;
      end else if (done_q) begin
        busy_q <= 1'b0;
      end
      returning_q <= access_issue;
      done_q <= returning_q;
    end
  end

  always_ff @(posedge clk) begin
    if (returning_q) begin
      rdata_q <= read_data;
    end
  end

  assign ctx_done = done_q;
  assign ctx_rdata = rdata_q;

endmodule
