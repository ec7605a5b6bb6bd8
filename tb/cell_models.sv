// Behavioural models of the kit cells that the RTL instantiates.
module BUFx4_ASAP7_75t_R (
  output wire Y,
  input  wire A
);
  assign Y = A;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output wire QN,
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN
);
  logic state;

  always @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;
endmodule
