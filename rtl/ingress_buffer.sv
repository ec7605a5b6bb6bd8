// Ingress slots of the APP link, and the APP stage they feed.
module ingress_buffer
  import sre_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [APP_WIDTH-1:0] west_data,
  input  logic [INGRESS_SLOTS-1:0] slot_write,
  input  logic [1:0]           slot_read,
  input  logic                 app_enable,    // beat set enters on this link
  output logic [APP_WIDTH-1:0] app
);

  // SLOTS
  logic [INGRESS_SLOTS-1:0][APP_WIDTH-1:0] slot_data;

  for (genvar slot = 0; slot < INGRESS_SLOTS; slot++) begin : gen_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data[slot] <= west_data;
    end
  end

  // ENTERING BEAT
  // An APP of -16 is taken as -15 so that every later magnitude fits in four bits.
  logic [APP_WIDTH-1:0] entering;
  logic [APP_WIDTH-1:0] limited;

  assign entering = slot_data[slot_read];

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
