// Port list of the ICGx1_ASAP7_75t_R clock gate, which the netlist step replaces by an enable.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
endmodule
