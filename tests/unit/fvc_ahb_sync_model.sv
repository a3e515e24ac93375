// Synchronizer for unit benches whose first stage settles to a random value when its input moves near the edge.
`timescale 1ps / 1ps

module fvc_sync #(parameter int STAGES = 2) (
  input  logic clk,
  input  logic d,
  output logic q
);
  // Window before the edge in which the first stage may resolve either way
  localparam realtime WINDOW_PS = 80.0;

  logic [STAGES-1:0] stage_q;
  realtime           changed_at;

  initial begin
    changed_at = -1.0e9;
  end

  always @(d) begin
    changed_at = $realtime;
  end

  always @(posedge clk) begin
    if ($realtime - changed_at < WINDOW_PS) begin
      stage_q[0] <= 1'($urandom());
    end else begin
      stage_q[0] <= d;
    end
    for (int i = 1; i < STAGES; i++) begin
      stage_q[i] <= stage_q[i - 1];
    end
  end

  assign q = stage_q[STAGES - 1];
endmodule
