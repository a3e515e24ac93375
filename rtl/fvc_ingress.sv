// Lookup port registers (T1) and the lookup ready flop.
module fvc_ingress (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           pin_rst_n,       // rst_n as it arrives at the pin
  input  logic           scan_en,
  input  logic           lkp_valid,
  output logic           lkp_ready,
  input  logic [319:0]   lkp_key,
  input  logic [23:0]    lkp_handle,
  input  logic [13:0]    lkp_length,
  input  logic [3:0][4:0] req_space,
  input  logic           accept_enable,   // initialization done in the top and every slice
  input  logic           bubble_request,  // counter access waited too long
  output logic           t1_valid,
  output logic [319:0]   t1_key,
  output logic [23:0]    t1_handle,
  output logic [13:0]    t1_length
);

  // Lookups that the slice's request queue may still have to take when req_space
  // is compared here. Any of them can go to the same slice, because the target is
  // not known before T3.
  //   1  accepted after the compare, while lkp_ready shows its new value
  //   1  on the pins in the cycle of the compare (the ready register's delay)
  //   4  in T1, T2, T3 and T4
  //   1  in the slice's input flop, not yet counted in req_space
  //   1  counted by the slice but not in our copy of req_space (the copy's delay)
  localparam int LOOKUPS_IN_FLIGHT = 8;

  // REQUEST SPACE
  logic [3:0][4:0] space_q;
  logic [3:0]      space_ok;
  logic            ready_q;

  always_ff @(posedge clk) begin
    space_q <= req_space;
  end

  for (genvar s = 0; s < 4; s++) begin : gen_space
    assign space_ok[s] = space_q[s] >= 5'(LOOKUPS_IN_FLIGHT);
  end

  // READY
  // The raw pin also clears ready, so no lookup is accepted once rst_n has been low for a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & (&space_ok) & ~bubble_request;
    end
  end

  assign lkp_ready = ready_q;

  // T1 PIN REGISTERS
  logic         accept;
  logic         key_clk;
  logic         valid_q;
  logic [319:0] key_q;
  logic [23:0]  handle_q;
  logic [13:0]  length_q;

  assign accept = lkp_valid & ready_q;

  fvc_clock_gate u_key_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_q <= lkp_key;
    handle_q <= lkp_handle;
    length_q <= lkp_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= accept;
    end
  end

  assign t1_valid = valid_q;
  assign t1_key = key_q;
  assign t1_handle = handle_q;
  assign t1_length = length_q;

endmodule
