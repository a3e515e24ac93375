// Output queue under credit flow, with two pushes a cycle and a bypass to the output register.
module fvc_slice_out_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int CREDITS = 4
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             scan_en,
  input  logic             push_first,
  input  logic [WIDTH-1:0] push_first_data,
  input  logic             push_second,
  input  logic [WIDTH-1:0] push_second_data,
  input  logic             credit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             sent
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [CREDIT_BITS-1:0]  credits;
  logic [WIDTH-1:0]        place [DEPTH];
  logic                    can_send;
  logic                    take_queue;
  logic                    take_first;
  logic                    take_second;
  logic                    write_first;
  logic                    write_second;

  // OUTPUT SELECTION
  // A credit arriving in this cycle can be spent at once, which saves a cycle of the credit loop.
  // Queued entries go out before this cycle's pushes, and the first push before the second.
  assign can_send = (credits != '0) | credit;
  assign take_queue = can_send & (count != '0);
  assign take_first = can_send & (count == '0) & push_first;
  assign take_second = can_send & (count == '0) & ~push_first & push_second;
  assign sent = take_queue | take_first | take_second;
  assign write_first = push_first & ~take_first;
  assign write_second = push_second & ~take_second;
  assign second_pointer = write_pointer + POINTER_BITS'(write_first);

  // PLACES
  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic             load_first;
    logic             load_second;
    logic             place_clk;
    logic [WIDTH-1:0] data;

    assign load_first = write_first & (write_pointer == POINTER_BITS'(i));
    assign load_second = write_second & (second_pointer == POINTER_BITS'(i));

    fvc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load_first | load_second),
      .scan_en (scan_en),
      .gclk    (place_clk)
    );

    always_ff @(posedge place_clk) begin
      data <= load_first ? push_first_data : push_second_data;
    end

    assign place[i] = data;
  end

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_first) + POINTER_BITS'(write_second);
      read_pointer <= read_pointer + POINTER_BITS'(take_queue);
      count <= count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(take_queue);
      credits <= credits - CREDIT_BITS'(sent) + CREDIT_BITS'(credit);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= sent;
      if (take_queue) begin
        out_data <= place[read_pointer];
      end else if (take_first) begin
        out_data <= push_first_data;
      end else if (take_second) begin
        out_data <= push_second_data;
      end
    end
  end

endmodule
