// First-in first-out queue whose oldest entry sits in its own register, with one clock gate per place.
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

  // The head register is one of the DEPTH places, and the others form a ring behind it.
  localparam int RING = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(RING);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [WIDTH-1:0]        place [RING];
  logic                    head_open;
  logic                    head_from_ring;
  logic                    head_from_push;
  logic                    push_to_ring;
  logic                    head_clk;

  assign head_open = ~head_valid | pop;
  assign head_from_ring = head_open & (stored != '0);
  assign head_from_push = head_open & (stored == '0) & push;
  assign push_to_ring = push & ~head_from_push;

  // RING PLACES
  for (genvar i = 0; i < RING; i++) begin : g_place
    logic             load;
    logic             place_clk;
    logic [WIDTH-1:0] data;

    assign load = push_to_ring & (write_pointer == POINTER_BITS'(i));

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

  // HEAD
  fvc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_from_ring | head_from_push),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_from_ring ? place[read_pointer] : push_data;
  end

  // POINTERS
  // The space counts this cycle's push but not its pop, so it never runs ahead of the queue and
  // stays off the issue path.
  assign space = COUNT_BITS'(DEPTH) - stored - COUNT_BITS'(head_valid) - COUNT_BITS'(push);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push_to_ring) begin
        write_pointer <= (write_pointer == POINTER_BITS'(RING - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (head_from_ring) begin
        read_pointer <= (read_pointer == POINTER_BITS'(RING - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      stored <= stored + COUNT_BITS'(push_to_ring) - COUNT_BITS'(head_from_ring);
      head_valid <= (head_valid & ~pop) | head_from_ring | head_from_push;
    end
  end

endmodule
