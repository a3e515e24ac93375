// Fall-through FIFO for one slice's results, sized to the credits the slice holds.
module fvc_credit_fifo #(
  parameter int WIDTH = 56,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             pending,       // an entry is queued or arriving
  output logic [WIDTH-1:0] head,          // oldest queued entry, else the arriving one
  input  logic             take
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]     write_ptr_q;
  logic [POINTER_BITS-1:0]     read_ptr_q;
  logic [POINTER_BITS:0]       count_q;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        queued;
  logic                        push;
  logic                        pop;

  assign queued = count_q != '0;
  assign pending = queued | in_valid;
  assign head = queued ? entry[read_ptr_q] : in_data;
  assign pop = take & queued;
  assign push = in_valid & ~(take & ~queued);

  // STORAGE
  // An arriving entry is always written at the tail, which the credits keep free. Only
  // the pointers depend on whether it went straight through, to keep the late take
  // signal off the clock gate enables.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    fvc_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (in_valid & (write_ptr_q == POINTER_BITS'(e))),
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
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_q + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

endmodule
