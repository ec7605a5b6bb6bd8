// Landing and hold registers of the APP link, and the APP stage they feed.
module ingress_buffer
  import sre_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [APP_WIDTH-1:0] west_data,
  input  logic                 land_enable,
  input  logic                 hold_enable,
  input  logic                 take_hold,
  input  logic                 app_enable,    // beat set enters on this link
  output logic [APP_WIDTH-1:0] app
);

  // LANDING REGISTER
  logic                 land_clk;
  logic [APP_WIDTH-1:0] land_data;

  clock_gate u_land_gate (
    .clk         (clk),
    .enable      (land_enable),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_data <= west_data;
  end

  // HOLD REGISTER
  logic                 hold_clk;
  logic [APP_WIDTH-1:0] hold_data;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= land_data;
  end

  // ENTERING BEAT
  // An APP of -16 is taken as -15 so that every later magnitude fits in four bits.
  logic [APP_WIDTH-1:0] entering;
  logic [APP_WIDTH-1:0] limited;

  assign entering = take_hold ? hold_data : land_data;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      limited[position * APP_BITS +: APP_BITS] = entering[position * APP_BITS +: APP_BITS];
      if (entering[position * APP_BITS +: APP_BITS] == 5'b10000) begin
        limited[position * APP_BITS +: APP_BITS] = 5'b10001;
      end
    end
  end

  // APP STAGE
  logic app_clk;

  clock_gate u_app_gate (
    .clk         (clk),
    .enable      (app_enable),
    .test_enable (scan_en),
    .gated_clk   (app_clk)
  );

  always_ff @(posedge app_clk) begin
    app <= limited;
  end

endmodule
