// Combiner result input, extrinsic saturation and the transport register toward the east edge.
module apply_stage
  import sre_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [APP_WIDTH-1:0]       result_data,
  input  logic                       result_load,
  input  logic                       apply_load,
  input  logic                       transport_load,
  output logic [EXTRINSIC_WIDTH-1:0] extrinsic,         // also written to the store at the apply edge
  output logic [EXTRINSIC_WIDTH-1:0] transport
);

  function automatic logic [EXTRINSIC_BITS-1:0] limit_extrinsic(input logic [APP_BITS-1:0] result);
    logic [EXTRINSIC_BITS-1:0] limited;
    limited = result[3:0];
    if (!result[4] && result[3]) begin
      limited = 4'b0111;
    end else if (result[4] && (!result[3] || result[2:0] == 3'd0)) begin
      limited = 4'b1001;
    end
    return limited;
  endfunction

  // RESULT INPUT REGISTER
  logic                 result_clk;
  logic [APP_WIDTH-1:0] result;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_data;
  end

  // SATURATE
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      extrinsic[position * EXTRINSIC_BITS +: EXTRINSIC_BITS] = limit_extrinsic(result[position * APP_BITS +: APP_BITS]);
    end
  end

  // APPLY REGISTER
  logic                       apply_clk;
  logic [EXTRINSIC_WIDTH-1:0] applied;

  clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (apply_load),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    applied <= extrinsic;
  end

  // TRANSPORT REGISTER
  logic transport_clk;

  clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (transport_load),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport <= applied;
  end

endmodule
