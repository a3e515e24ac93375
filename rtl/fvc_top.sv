// Top level of the flow verdict cache.
module fvc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [319:0] lkp_key,
  input  logic [23:0]  lkp_handle,
  input  logic [13:0]  lkp_length,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic [23:0]  fwd_handle,
  output logic [31:0]  fwd_verdict,
  output logic         insp_valid,
  input  logic         insp_ready,
  output logic [23:0]  insp_handle,
  output logic [63:0]  insp_signature,
  output logic [63:0]  insp_context,
  input  logic         inst_valid,
  output logic         inst_ready,
  input  logic [63:0]  inst_signature,
  input  logic [31:0]  inst_verdict,
  input  logic [511:0] nbr_in_data,
  input  logic [63:0]  nbr_in_side,
  output logic [511:0] nbr_out_data,
  output logic [63:0]  nbr_out_side
);

  // Result FIFO depth per slice, equal to the credits each slice starts with
  localparam int FWD_CREDITS = 4;
  localparam int MISS_CREDITS = 4;

  // RESET
  logic core_rst_n;
  logic datapath_rst_n;
  logic bist_mode;

  fvc_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_mode      (bist_mode),
    .core_rst_n     (core_rst_n),
    .datapath_rst_n (datapath_rst_n)
  );

  // NEIGHBOUR BUS
  fvc_nbr_bus u_nbr_bus (
    .clk      (clk),
    .in_data  (nbr_in_data),
    .in_side  (nbr_in_side),
    .out_data (nbr_out_data),
    .out_side (nbr_out_side)
  );

  // SLICE SIGNALS
  logic [3:0]       req_valid;
  logic [3:0][63:2] req_signature;
  logic [3:0][23:0] req_handle;
  logic [3:0][6:0]  req_class;
  logic [3:0][4:0]  req_space;
  logic [3:0]       ins_valid;
  logic [63:2]      ins_signature;
  logic [31:0]      ins_verdict;
  logic [3:0][2:0]  ins_space;
  logic [3:0]       slice_fwd_valid;
  logic [3:0][23:0] slice_fwd_handle;
  logic [3:0][31:0] slice_fwd_verdict;
  logic [3:0]       fwd_credit;
  logic [3:0]       miss_valid;
  logic [3:0][63:2] miss_signature;
  logic [3:0][23:0] miss_handle;
  logic [3:0][6:0]  miss_class;
  logic [3:0]       miss_credit;
  logic [3:0][5:0]  slice_bist_fail;

  // INITIALIZATION
  logic       clear_valid;
  logic [6:0] clear_index;
  logic       init_ready;

  fvc_init u_init (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .req_space   (req_space),
    .ins_space   (ins_space),
    .clear_valid (clear_valid),
    .clear_index (clear_index),
    .ready       (init_ready)
  );

  // LOOKUP PIPELINE
  logic         bubble_request;
  logic         t1_valid;
  logic [319:0] t1_key;
  logic [23:0]  t1_handle;
  logic [13:0]  t1_length;
  logic         count_valid;
  logic [6:0]   count_class;
  logic [13:0]  count_length;
  logic         t3_valid;
  logic [63:0]  t3_signature;
  logic [23:0]  t3_handle;
  logic [6:0]   t3_class;

  fvc_ingress u_ingress (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .pin_rst_n      (rst_n),
    .scan_en        (scan_en),
    .lkp_valid      (lkp_valid),
    .lkp_ready      (lkp_ready),
    .lkp_key        (lkp_key),
    .lkp_handle     (lkp_handle),
    .lkp_length     (lkp_length),
    .req_space      (req_space),
    .accept_enable  (init_ready),
    .bubble_request (bubble_request),
    .t1_valid       (t1_valid),
    .t1_key         (t1_key),
    .t1_handle      (t1_handle),
    .t1_length      (t1_length)
  );

  fvc_hash u_hash (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .scan_en       (scan_en),
    .in_valid      (t1_valid),
    .in_key        (t1_key),
    .in_handle     (t1_handle),
    .in_length     (t1_length),
    .count_valid   (count_valid),
    .count_class   (count_class),
    .count_length  (count_length),
    .out_valid     (t3_valid),
    .out_signature (t3_signature),
    .out_handle    (t3_handle),
    .out_class     (t3_class)
  );

  fvc_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .pin_rst_n      (rst_n),
    .scan_en        (scan_en),
    .in_valid       (t3_valid),
    .in_signature   (t3_signature),
    .in_handle      (t3_handle),
    .in_class       (t3_class),
    .req_valid      (req_valid),
    .req_signature  (req_signature),
    .req_handle     (req_handle),
    .req_class      (req_class),
    .inst_valid     (inst_valid),
    .inst_ready     (inst_ready),
    .inst_signature (inst_signature),
    .inst_verdict   (inst_verdict),
    .ins_space      (ins_space),
    .accept_enable  (init_ready),
    .ins_valid      (ins_valid),
    .ins_signature  (ins_signature),
    .ins_verdict    (ins_verdict)
  );

  // MBIST
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic [1:0]  counter_bist_fail;
  logic        context_bist_fail;
  logic [26:0] bist_fail_q;
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic [26:0] mbist_fail_map;

  fvc_mbist u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (mbist_start),
    .busy      (mbist_busy),
    .done      (mbist_done),
    .pass      (mbist_pass),
    .fail_map  (mbist_fail_map),
    .bist_mode (bist_mode),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail_q)
  );

  // Fail map: six bits a slice from bit 0, then packet counters, byte counters, context
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_fail_q <= '0;
    end else begin
      bist_fail_q <= {context_bist_fail, counter_bist_fail, slice_bist_fail};
    end
  end

  // SLICES
  fvc_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid[0]),
    .req_signature  (req_signature[0]),
    .req_handle     (req_handle[0]),
    .req_class      (req_class[0]),
    .req_space      (req_space[0]),
    .ins_valid      (ins_valid[0]),
    .ins_signature  (ins_signature),
    .ins_verdict    (ins_verdict),
    .ins_space      (ins_space[0]),
    .fwd_valid      (slice_fwd_valid[0]),
    .fwd_handle     (slice_fwd_handle[0]),
    .fwd_verdict    (slice_fwd_verdict[0]),
    .fwd_credit     (fwd_credit[0]),
    .miss_valid     (miss_valid[0]),
    .miss_signature (miss_signature[0]),
    .miss_handle    (miss_handle[0]),
    .miss_class     (miss_class[0]),
    .miss_credit    (miss_credit[0]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (slice_bist_fail[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  fvc_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid[1]),
    .req_signature  (req_signature[1]),
    .req_handle     (req_handle[1]),
    .req_class      (req_class[1]),
    .req_space      (req_space[1]),
    .ins_valid      (ins_valid[1]),
    .ins_signature  (ins_signature),
    .ins_verdict    (ins_verdict),
    .ins_space      (ins_space[1]),
    .fwd_valid      (slice_fwd_valid[1]),
    .fwd_handle     (slice_fwd_handle[1]),
    .fwd_verdict    (slice_fwd_verdict[1]),
    .fwd_credit     (fwd_credit[1]),
    .miss_valid     (miss_valid[1]),
    .miss_signature (miss_signature[1]),
    .miss_handle    (miss_handle[1]),
    .miss_class     (miss_class[1]),
    .miss_credit    (miss_credit[1]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (slice_bist_fail[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  fvc_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid[2]),
    .req_signature  (req_signature[2]),
    .req_handle     (req_handle[2]),
    .req_class      (req_class[2]),
    .req_space      (req_space[2]),
    .ins_valid      (ins_valid[2]),
    .ins_signature  (ins_signature),
    .ins_verdict    (ins_verdict),
    .ins_space      (ins_space[2]),
    .fwd_valid      (slice_fwd_valid[2]),
    .fwd_handle     (slice_fwd_handle[2]),
    .fwd_verdict    (slice_fwd_verdict[2]),
    .fwd_credit     (fwd_credit[2]),
    .miss_valid     (miss_valid[2]),
    .miss_signature (miss_signature[2]),
    .miss_handle    (miss_handle[2]),
    .miss_class     (miss_class[2]),
    .miss_credit    (miss_credit[2]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (slice_bist_fail[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  fvc_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid[3]),
    .req_signature  (req_signature[3]),
    .req_handle     (req_handle[3]),
    .req_class      (req_class[3]),
    .req_space      (req_space[3]),
    .ins_valid      (ins_valid[3]),
    .ins_signature  (ins_signature),
    .ins_verdict    (ins_verdict),
    .ins_space      (ins_space[3]),
    .fwd_valid      (slice_fwd_valid[3]),
    .fwd_handle     (slice_fwd_handle[3]),
    .fwd_verdict    (slice_fwd_verdict[3]),
    .fwd_credit     (fwd_credit[3]),
    .miss_valid     (miss_valid[3]),
    .miss_signature (miss_signature[3]),
    .miss_handle    (miss_handle[3]),
    .miss_class     (miss_class[3]),
    .miss_credit    (miss_credit[3]),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (slice_bist_fail[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // Top chains are stitched by the flow.
  assign scan_out[20:16] = '0;

  // FORWARD PORT
  // A hit takes four cycles from the lookup handshake to the slice port (T1 to T4),
  // six inside the slice and one from the slice's result to fwd_valid, 11 in all.
  fvc_fwd_arbiter #(
    .CREDITS (FWD_CREDITS)
  ) u_fwd_arbiter (
    .clk           (clk),
    .rst_n         (datapath_rst_n),
    .scan_en       (scan_en),
    .slice_valid   (slice_fwd_valid),
    .slice_handle  (slice_fwd_handle),
    .slice_verdict (slice_fwd_verdict),
    .slice_credit  (fwd_credit),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (fwd_ready),
    .fwd_handle    (fwd_handle),
    .fwd_verdict   (fwd_verdict)
  );

  // REGISTER ACCESS
  logic        creg_valid;
  logic        creg_write;
  logic [11:2] creg_addr;
  logic [31:0] creg_wdata;
  logic        creg_done;
  logic        creg_error;
  logic [31:0] creg_rdata;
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

  fvc_ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .creg_valid (creg_valid),
    .creg_write (creg_write),
    .creg_addr  (creg_addr),
    .creg_wdata (creg_wdata),
    .creg_done  (creg_done),
    .creg_error (creg_error),
    .creg_rdata (creg_rdata)
  );

  fvc_csr u_csr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_done      (creg_done),
    .creg_error     (creg_error),
    .creg_rdata     (creg_rdata),
    .init_busy      (~init_ready),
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

  // COUNTERS
  fvc_counters u_counters (
    .clk            (clk),
    .rst_n          (datapath_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .packet_valid   (count_valid),
    .packet_class   (count_class),
    .packet_length  (count_length),
    .clear_valid    (clear_valid),
    .clear_index    (clear_index),
    .cnt_access     (cnt_access),
    .cnt_write      (cnt_write),
    .cnt_bytes      (cnt_bytes),
    .cnt_index      (cnt_index),
    .cnt_wdata      (cnt_wdata),
    .cnt_done       (cnt_done),
    .cnt_rdata      (cnt_rdata),
    .bubble_request (bubble_request),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (counter_bist_fail)
  );

  // INSPECTION PORT
  logic        context_read;
  logic [6:0]  context_class;
  logic        context_busy;
  logic        context_written;
  logic [63:0] context_data;

  fvc_context u_context (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .clear_valid  (clear_valid),
    .clear_index  (clear_index),
    .ctx_access   (ctx_access),
    .ctx_write    (ctx_write),
    .ctx_index    (ctx_index),
    .ctx_wdata    (ctx_wdata),
    .ctx_done     (ctx_done),
    .ctx_rdata    (ctx_rdata),
    .read_request (context_read),
    .read_class   (context_class),
    .port_busy    (context_busy),
    .port_written (context_written),
    .read_data    (context_data),
    .bist_mode    (bist_mode),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (context_bist_fail)
  );

  fvc_insp_arbiter #(
    .CREDITS (MISS_CREDITS)
  ) u_insp_arbiter (
    .clk             (clk),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .slice_valid     (miss_valid),
    .slice_signature (miss_signature),
    .slice_handle    (miss_handle),
    .slice_class     (miss_class),
    .slice_credit    (miss_credit),
    .context_read    (context_read),
    .context_class   (context_class),
    .context_busy    (context_busy),
    .context_written (context_written),
    .context_data    (context_data),
    .insp_valid      (insp_valid),
    .insp_ready      (insp_ready),
    .insp_handle     (insp_handle),
    .insp_signature  (insp_signature),
    .insp_context    (insp_context)
  );

endmodule
