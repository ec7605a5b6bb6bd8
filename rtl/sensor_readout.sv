// Sensor clock divider, sensor readout and its hand-off to the fabric clock.
module sensor_readout (
  input  logic        clk,
  input  logic        reset,
  input  logic        reading_reset,       // clears the toggle in the core reset's stretch
  input  logic        test_enable,
  input  logic        enable_request,      // from the fabric clock

  // SENSOR
  output logic        sensor_clk,
  output logic        sensor_enable,
  input  logic [11:0] sensor_temperature,
  input  logic [9:0]  sensor_droop,
  input  logic        sensor_valid,

  // READING TO THE FABRIC CLOCK
  output logic        reading_toggle,
  output logic [11:0] reading_temperature,
  output logic [9:0]  reading_droop
);

  // DIVIDER
  logic [3:0] divider;

  always_ff @(posedge clk) begin
    if (reset) begin
      divider <= '0;
    end else begin
      divider <= divider + 4'd1;
    end
  end

  clock_buffer u_sensor_clock (
    .clk_in  (divider[3]),
    .clk_out (sensor_clk)
  );

  // ENABLE
  // The enable changes as the divider wraps to 0, eight core cycles from
  // either edge of the sensor clock, to meet the sensor's setup and hold.
  logic enable_synchronized;

  synchronizer u_enable_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (enable_request),
    .data_out (enable_synchronized)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sensor_enable <= 1'b0;
    end else if (divider == 4'd15) begin
      sensor_enable <= enable_synchronized;
    end
  end

  // CAPTURE
  // The sensor clock rises as the divider becomes 8 and its outputs settle
  // 1.2 ns later, so they are taken as the divider becomes 12.
  logic capture_slot;
  logic capture;

  assign capture_slot = (divider == 4'd11);
  assign capture = capture_slot && sensor_valid && !reset;

  always_ff @(posedge clk) begin
    if (reading_reset) begin
      reading_toggle <= 1'b0;
    end else if (capture) begin
      reading_toggle <= !reading_toggle;
    end
  end

  logic reading_clock;

  clock_gate u_reading_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (reading_clock)
  );

  always_ff @(posedge reading_clock) begin
    reading_temperature <= sensor_temperature;
    reading_droop <= sensor_droop;
  end

  // SETTLING WINDOW CHECK
  // The sensor clock is sampled at core edges and each capture is checked a
  // cycle late, so that a sensor edge at the capture edge itself is seen too.
  logic [3:1] sensor_clk_history;
  logic       capture_previous;
  logic       sensor_rose;

  always_ff @(posedge clk) begin
    sensor_clk_history <= {sensor_clk_history[2:1], sensor_clk};
    capture_previous <= capture_slot;
  end

  assign sensor_rose = (sensor_clk && !sensor_clk_history[1])
                    || (sensor_clk_history[1] && !sensor_clk_history[2])
                    || (sensor_clk_history[2] && !sensor_clk_history[3]);

  // The checks start once a reset has been seen, since the history registers
  // hold no meaning before it.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  capture_outside_settling: assert property (@(posedge clk) disable iff (reset || !checking)
    !(capture_previous && sensor_rose));

  // The enable may only have changed as the divider wrapped to 0, eight core
  // cycles from either sensor clock edge, which its multicycle path relies on.
  logic enable_previous;

  always_ff @(posedge clk) begin
    enable_previous <= sensor_enable;
  end

  enable_away_from_edges: assert property (@(posedge clk) disable iff (reset || !checking)
    (sensor_enable == enable_previous) || (divider == 4'd0));

endmodule
