// Intrinsic stage and the boundary register toward the combiner.
module subtract_stage
  import sre_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       advance,

  // APP stage
  input  logic [APP_WIDTH-1:0]       app,
  input  logic [EXTRINSIC_WIDTH-1:0] stored,            // extrinsic of the last round, or zero
  input  logic                       app_round,
  input  logic                       app_pass,
  input  logic                       app_active,        // this link is used by the beat set

  // Intrinsic stage tags
  input  logic                       intrinsic_round,
  input  logic                       intrinsic_pass,
  input  logic                       intrinsic_active,
  input  logic [7:0]                 intrinsic_tag_beat,

  // Boundary register
  output logic [APP_WIDTH-1:0]       intrinsic_data,
  output logic                       intrinsic_valid,
  output logic [7:0]                 intrinsic_beat
);

  // The result leaves the range only for an APP of magnitude 9 or more, so the
  // overflow test compares three bits of the late extrinsic with the APP and runs
  // beside the 5-bit subtract instead of after it.
  function automatic logic [APP_BITS-1:0] subtract(
    input logic [APP_BITS-1:0]       app_value,
    input logic [EXTRINSIC_BITS-1:0] extrinsic
  );
    logic                app_high;      // +9 to +15
    logic                app_low;       // -15 to -9
    logic                above;
    logic                below;
    logic [APP_BITS-1:0] difference;
    logic [APP_BITS-1:0] limited;
    app_high = ~app_value[4] & app_value[3] & (|app_value[2:0]);
    app_low = app_value[4] & ~app_value[3];
    above = app_high & extrinsic[3] & (extrinsic[2:0] <= app_value[2:0]);
    below = app_low & ~extrinsic[3] & (extrinsic[2:0] >= app_value[2:0]);
    difference = app_value - {extrinsic[3], extrinsic};
    limited = difference;
    if (above) begin
      limited = 5'b01111;
    end else if (below) begin
      limited = 5'b10001;
    end
    return limited;
  endfunction

  // SUBTRACT AND SATURATE
  // A pass reads no extrinsic, so the stage then holds the APP itself.
  logic [APP_WIDTH-1:0] difference;

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      difference[position * APP_BITS +: APP_BITS] = subtract(app[position * APP_BITS +: APP_BITS],
                                                             stored[position * EXTRINSIC_BITS +: EXTRINSIC_BITS]);
    end
  end

  // INTRINSIC REGISTER
  logic                 intrinsic_load;
  logic                 intrinsic_clk;
  logic [APP_WIDTH-1:0] intrinsic;

  assign intrinsic_load = advance & app_active & (app_round | app_pass);

  clock_gate u_intrinsic_gate (
    .clk         (clk),
    .enable      (intrinsic_load),
    .test_enable (scan_en),
    .gated_clk   (intrinsic_clk)
  );

  always_ff @(posedge intrinsic_clk) begin
    intrinsic <= difference;
  end

  // BOUNDARY REGISTER
  // A pass sends the hard bits, and a link that the pass leaves out sends zeros.
  // The select sits here rather than ahead of the intrinsic register to keep the
  // store read path short.
  logic                 output_load;
  logic                 output_clk;
  logic [APP_WIDTH-1:0] output_next;

  assign output_load = advance & (intrinsic_pass | (intrinsic_round & intrinsic_active));

  always_comb begin
    output_next = '0;
    if (intrinsic_round) begin
      output_next = intrinsic;
    end else if (intrinsic_active) begin
      for (int position = 0; position < POSITIONS; position++) begin
        output_next[position] = intrinsic[position * APP_BITS + APP_BITS - 1];
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    intrinsic_data <= output_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      intrinsic_valid <= 1'b0;
      intrinsic_beat <= '0;
    end else if (advance) begin
      intrinsic_valid <= intrinsic_active & (intrinsic_round | intrinsic_pass);
      intrinsic_beat <= intrinsic_tag_beat;
    end
  end

endmodule
