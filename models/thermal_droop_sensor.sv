`timescale 1ns/1ps

// Behavioural model of the thermal and droop sensor.
module thermal_droop_sensor (
  input  logic        clk,
  input  logic        enable,
  output logic [11:0] temperature,
  output logic [9:0]  droop,
  output logic        valid
);

  import sensor_stimulus::*;

  // Outputs are unknown from the clock edge until they settle 1.2 ns later.
  always @(posedge clk) begin
    if (enable) begin
      temperature <= 'x;
      droop <= 'x;
      valid <= 1'bx;
      #1.2;
      temperature <= sensor_stimulus::temperature;
      droop <= sensor_stimulus::droop;
      valid <= 1'b1;
    end else begin
      valid <= 1'bx;
      #1.2;
      valid <= 1'b0;
    end
  end

endmodule
