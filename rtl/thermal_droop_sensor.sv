// Port stub of the thermal and droop sensor, a hard macro.
(* blackbox *)
module thermal_droop_sensor (
  // verilator lint_off UNUSEDSIGNAL
  // verilator lint_off UNDRIVEN
  input  logic        clk,
  input  logic        enable,
  output logic [11:0] temperature,
  output logic [9:0]  droop,
  output logic        valid
  // verilator lint_on UNDRIVEN
  // verilator lint_on UNUSEDSIGNAL
);
endmodule
