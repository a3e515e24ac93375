// Behavioural model of the fakeram_256x64 macro for simulation.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  // FAULT INJECTION
  // +stuck=NAMES and +coupling=NAMES plant a fault in each macro whose instance path holds one of
  // the comma-separated NAMES as whole components (u_slice1.u_tag2, u_context). The stuck-at bit
  // acts in the first FAULT_CYCLES clock cycles and the coupling fault in the next FAULT_CYCLES, so
  // that one run sees each alone and then a clean memory. Without these plusargs nothing changes.
  // Tools that read the model for synthesis get it without faults.
`ifndef SYNTHESIS
  localparam FAULT_CYCLES = 4000;
  localparam STUCK_ADDRESS = 8'd167;
  localparam STUCK_BIT = 40;
  localparam STUCK_VALUE = 1'b1;
  localparam AGGRESSOR_ADDRESS = 8'd200;
  localparam AGGRESSOR_BIT = 3;
  localparam VICTIM_ADDRESS = 8'd12;
  localparam VICTIM_BIT = 57;
  localparam VICTIM_VALUE = 1'b1;          // forced when the aggressor bit is written from 0 to 1

  reg          stuck_planted;
  reg          coupling_planted;
  integer      fault_clock;
  reg [2047:0] instance_path;
  reg [2047:0] fault_names;

  // Escapes and spaces are dropped from the path, so that the flattened names of a netlist match too.
  function named(input [2047:0] path, input [2047:0] names);
    reg [2047:0] whole;
    reg [2047:0] item;
    reg [2047:0] mask;
    reg [7:0]    text;
    integer      length;
    integer      size;
    integer      i;
    integer      p;
    begin
      named = 1'b0;
      whole = ".";
      length = 1;
      for (i = 255; i >= 0; i = i - 1) begin
        text = path[8*i +: 8];
        if (text != 8'h00 && text != " " && text != "\\" && length < 255) begin
          whole = {whole[2039:0], text};
          length = length + 1;
        end
      end
      whole = {whole[2039:0], "."};
      length = length + 1;
      // The sign-off's flattened netlists put u_ before each flattened instance name, so a doubled u_ counts once.
      for (p = length - 5; p >= 0; p = p - 1)
        if (((whole >> (8 * p)) & 40'hffffffffff) == ".u_u_") begin
          whole = ((whole >> (8 * (p + 4))) << (8 * (p + 2))) | (whole & ((2048'd1 << (8 * (p + 2))) - 1));
          length = length - 2;
        end
      item = ".";
      size = 1;
      for (i = 255; i >= -1; i = i - 1) begin
        text = i >= 0 ? names[8*i +: 8] : ",";
        if (text == "," && size > 1) begin
          item = {item[2039:0], "."};
          size = size + 1;
          mask = {2048{1'b1}} >> (2048 - 8 * size);
          for (p = 0; p + size <= length; p = p + 1)
            if (((whole >> (8 * p)) & mask) == item)
              named = 1'b1;
          item = ".";
          size = 1;
        end else if (text != 8'h00 && text != "," && size < 250) begin
          item = {item[2039:0], text};
          size = size + 1;
        end
      end
    end
  endfunction

  initial begin
    stuck_planted = 1'b0;
    coupling_planted = 1'b0;
    fault_clock = 0;
    $sformat(instance_path, "%m");
    if ($value$plusargs("stuck=%s", fault_names))
      stuck_planted = named(instance_path, fault_names);
    if ($value$plusargs("coupling=%s", fault_names))
      coupling_planted = named(instance_path, fault_names);
  end

  always @(posedge clk) begin
    if (stuck_planted | coupling_planted)
      fault_clock <= fault_clock + 1;
  end

  wire stuck_active = stuck_planted && fault_clock < FAULT_CYCLES;
  wire coupling_active = coupling_planted && fault_clock >= FAULT_CYCLES && fault_clock < 2 * FAULT_CYCLES;
`endif

  // Read returns the old word on a write, and the output holds while the macro is idle.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
`ifndef SYNTHESIS
        if (coupling_active && addr_in == AGGRESSOR_ADDRESS && !mem[addr_in][AGGRESSOR_BIT] && wd_in[AGGRESSOR_BIT])
          mem[VICTIM_ADDRESS][VICTIM_BIT] <= VICTIM_VALUE;
`endif
      end
      rd_out <= mem[addr_in];
`ifndef SYNTHESIS
      if (stuck_active && addr_in == STUCK_ADDRESS)
        rd_out[STUCK_BIT] <= STUCK_VALUE;
`endif
    end
  end

endmodule
