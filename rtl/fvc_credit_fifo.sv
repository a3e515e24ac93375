// Small FIFO for one slice's results, sized to the credits the slice holds.
module fvc_credit_fifo #(
  parameter int WIDTH = 56,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             bypass,        // the arriving entry went straight to the output
  output logic             queued,
  output logic [WIDTH-1:0] head,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS:0]       write_ptr_q;     // with a wrap bit
  logic [POINTER_BITS:0]       read_ptr_q;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        push;

  assign queued = write_ptr_q != read_ptr_q;
  assign head = entry[read_ptr_q[POINTER_BITS-1:0]];
  assign push = in_valid & ~bypass;

  // STORAGE
  // An arriving entry is always written at the tail, which the credits keep free. Only
  // the pointers depend on the late bypass decision, which stays off the clock gate enables.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    fvc_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (in_valid & (write_ptr_q[POINTER_BITS-1:0] == POINTER_BITS'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
    end

    assign entry[e] = data_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
    end
  end

endmodule
