// Core reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // The ASAP7 cell has only an inverted output. The first stage presets and
  // the second clears, so the chain needs no inverter between the stages.
  logic first_stage_n;

  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage_n),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (reset)
  );

endmodule
