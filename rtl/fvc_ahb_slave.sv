// AHB-Lite register slave that forwards every access to the core clock over one handshake.
module fvc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,  // bit 0 only tells SEQ from NONSEQ, or BUSY from IDLE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        creg_valid,
  output logic        creg_write,
  output logic [11:2] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_done,
  input  logic        creg_error,
  input  logic [31:0] creg_rdata
);

  typedef enum logic [2:0] {
    IDLE,    // no data phase, or the last cycle of one
    WDATA,   // first cycle of a write data phase
    LAUNCH,  // previous acknowledge still high
    WAIT,    // request up
    RESULT,  // core result captured
    ERROR    // first cycle of an ERROR response
  } host_state_t;

  // HCLK DOMAIN

  host_state_t state_q;
  host_state_t state_next;
  logic        req_q;
  logic [11:2] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        error_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        core_ready_h;  // core out of reset, seen on hclk
  logic        hresetn_launch_q;  // hresetn registered for its clk synchronizer
  logic        ack_h;
  logic        start;
  logic        refuse;

  // CLK DOMAIN

  logic        req_c;
  logic        hresetn_c;
  logic        ack_q;
  logic        pending_q;
  logic        discard_q;
  logic        stale_q;
  logic        issue;
  logic        accept_result;
  logic        creg_valid_q;
  logic        creg_write_q;
  logic [11:2] creg_addr_q;
  logic [31:0] creg_wdata_q;
  logic        result_error_q;
  logic [31:0] result_rdata_q;

  // SYNCHRONIZERS

  // The AHB reset crosses from an hclk flop rather than from the pin, so the crossing's bound does not
  // include the port's outside share.
  always_ff @(posedge hclk) begin
    hresetn_launch_q <= hresetn;
  end

  fvc_sync u_core_ready_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_ready_h)
  );

  fvc_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_h)
  );

  fvc_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_c)
  );

  fvc_sync u_hreset_sync (
    .clk (clk),
    .d   (hresetn_launch_q),
    .q   (hresetn_c)
  );

  // AHB ADDRESS PHASE

  assign start = state_q == IDLE && hsel && hready && htrans[1];
  assign refuse = hsize != 3'b010 || haddr[1:0] != 2'b00 || !core_ready_h;

  // HCLK STATE MACHINE

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          if (refuse) begin
            state_next = ERROR;
          end else if (hwrite) begin
            state_next = WDATA;
          end else if (ack_h) begin
            state_next = LAUNCH;
          end else begin
            state_next = WAIT;
          end
        end
      end
      WDATA: begin
        if (ack_h) begin
          state_next = LAUNCH;
        end else begin
          state_next = WAIT;
        end
      end
      LAUNCH: begin
        if (!ack_h) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!core_ready_h) begin
          state_next = ERROR;
        end else if (ack_h) begin
          state_next = RESULT;
        end
      end
      RESULT: begin
        if (error_q) begin
          state_next = ERROR;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The request stays low in the first cycle after hresetn ends, while the registered reset is still low.
  // The end of the reset then reaches the core side an hclk cycle ahead of the request, so the request is
  // never taken for one that the reset cut short.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q <= IDLE;
      req_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      state_q <= state_next;
      req_q <= state_next == WAIT && hresetn_launch_q;
      hreadyout_q <= state_next == IDLE;
      hresp_q <= state_next == ERROR || state_q == ERROR;
    end
  end

  // Held in place while the request is up, because the core side samples them after its synchronizer.
  always_ff @(posedge hclk) begin
    if (start) begin
      addr_q <= haddr[11:2];
      write_q <= hwrite;
    end
    if (state_q == WDATA) begin
      wdata_q <= hwdata;
    end
  end

  // Core result, taken once the acknowledge is seen
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata_q <= '0;
      error_q <= 1'b0;
    end else if (state_q == WAIT && ack_h) begin
      hrdata_q <= result_rdata_q;
      error_q <= result_error_q;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

  // CORE SIDE HANDSHAKE

  assign issue = req_c && !stale_q && !pending_q && !ack_q;
  assign accept_result = creg_done && !discard_q && req_c;

  // A request still up when either reset ends belongs to an access that was cut short, so it is not
  // issued again until the request has been seen low.
  always_ff @(posedge clk) begin
    stale_q <= req_c && (stale_q || !hresetn_c || !core_rst_n);
  end

  // An access issued before an AHB reset still runs to creg_done in the core, and its result is dropped.
  // The result is also dropped once the request has fallen, because only a reset takes a request down
  // before its acknowledge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      creg_valid_q <= 1'b0;
      pending_q <= 1'b0;
      discard_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      creg_valid_q <= issue;

      if (issue) begin
        pending_q <= 1'b1;
      end else if (creg_done) begin
        pending_q <= 1'b0;
      end

      if (creg_done) begin
        discard_q <= 1'b0;
      end else if (pending_q && !hresetn_c) begin
        discard_q <= 1'b1;
      end

      if (accept_result) begin
        ack_q <= 1'b1;
      end else if (!req_c) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Access fields and result, each held for the whole of its crossing
  always_ff @(posedge clk) begin
    if (issue) begin
      creg_write_q <= write_q;
      creg_addr_q <= addr_q;
      creg_wdata_q <= wdata_q;
    end
    if (accept_result) begin
      result_error_q <= creg_error;
      result_rdata_q <= creg_rdata;
    end
  end

  assign creg_valid = creg_valid_q;
  assign creg_write = creg_write_q;
  assign creg_addr = creg_addr_q;
  assign creg_wdata = creg_wdata_q;

endmodule
