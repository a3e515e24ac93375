// Shift bench that flushes a pseudo-random sequence through every scan chain of the netlist.
`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_flush_chains.svh"

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic chain_input [CHAINS];
  logic [CHAINS-1:0] scan_out;
  int done_count = 0;

  `include "scan_flush_dut.svh"

  // CLOCKS
  // hclk runs at another period than clk, so that a chain on the wrong clock loses bits.
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #7 hclk = ~hclk;
  end

  // CHAINS
  // Chain i sees a 23-bit maximal-length sequence from its own seed. Any 23 bits in a row
  // name their place in the sequence, so a shift by one place or a bit from another chain
  // shows as a mismatch. Input bit m is driven after rising edge m and must leave the
  // chain after rising edge m + LENGTH, inverted if its flops invert an odd number of times.
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    wire chain_clock = ON_HCLK[i] ? hclk : clk;
    logic [22:0] sequence_state = 23'h2a5f3c ^ (23'(i) * 23'h01b3e7);
    bit history [CYCLES];
    int cycle = 0;
    int compared = 0;
    int mismatches = 0;
    int first = -1;

    assign scan_in[i] = chain_input[i];

    initial begin
      history[0] = sequence_state[0];
      chain_input[i] = sequence_state[0];
    end

    always @(negedge chain_clock) begin
      if (cycle < CYCLES - 1) begin
        cycle = cycle + 1;

        // compare
        if (LENGTH[i] > 0 && cycle >= LENGTH[i]) begin
          compared = compared + 1;
          if (scan_out[i] !== (history[cycle - LENGTH[i]] ^ INVERT[i])) begin
            mismatches = mismatches + 1;
            if (first < 0)
              first = cycle;
          end
        end

        // next input bit
        sequence_state = {sequence_state[21:0], sequence_state[22] ^ sequence_state[17]};
        history[cycle] = sequence_state[0];
        chain_input[i] <= sequence_state[0];

        if (cycle == CYCLES - 1) begin
          $display("SCAN_CHAIN %0d compared %0d mismatches %0d first %0d", i, compared, mismatches, first);
          done_count = done_count + 1;
        end
      end
    end
  end

  // END
  initial begin
    wait (done_count == CHAINS);
    $display("SCAN_BENCH DONE");
    $finish;
  end

  initial begin
    #(20.0 * CYCLES + 1000.0);
    $display("SCAN_BENCH TIMEOUT");
    $finish;
  end

endmodule
