// First-in first-out queue with one clock gate per place.
module fvc_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       clear,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] space
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [WIDTH-1:0]        place [DEPTH];

  // PLACES
  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic             load;
    logic             place_clk;
    logic [WIDTH-1:0] data;

    assign load = push & (write_pointer == POINTER_BITS'(i));

    fvc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (place_clk)
    );

    always_ff @(posedge place_clk) begin
      data <= push_data;
    end

    assign place[i] = data;
  end

  assign head_valid = count != '0;
  assign head_data = place[read_pointer];

  // POINTERS
  // The space counts this cycle's push but not its pop, so it never runs ahead of the queue and
  // stays off the issue path.
  assign space = COUNT_BITS'(DEPTH) - count - COUNT_BITS'(push);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
