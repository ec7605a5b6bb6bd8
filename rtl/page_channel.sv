// Page channel partition, which serves one failing page of the stripe.
module page_channel
  import sre_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_in,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]                 scan_out,
  input  logic [1:0]                 channel_index,

  // APP link
  input  logic [APP_WIDTH-1:0]       west_data,
  output logic                       west_ready,
  input  logic                       west_valid,

  // Extrinsic link
  input  logic                       east_ready,
  output logic [EXTRINSIC_WIDTH-1:0] east_data,
  output logic                       east_valid,

  // Transfers of all links, registered at the top
  input  logic [3:0]                 west_taken,
  input  logic [3:0]                 east_taken,

  // Job
  input  logic                       job_start,
  input  logic                       job_stop,
  input  logic [5:0]                 member_count,
  input  logic [31:0]                failing_mask,
  input  logic [15:0]                round_limit,

  // Combiner
  output logic [APP_WIDTH-1:0]       intrinsic_data,
  output logic                       intrinsic_valid,
  output logic [7:0]                 intrinsic_beat,
  input  logic [APP_WIDTH-1:0]       result_data
);

  // CHANNEL SELECT
  // The tie is registered, so no path starts at the channel_index pins.
  logic [1:0] channel;

  always_ff @(posedge clk) begin
    channel <= channel_index;
  end

  // LOCAL RESET
  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= reset_in;
  end

  // STREAM CONTROLLER
  logic [3:0]              own_west_valid;
  logic [3:0]              own_west_ready;
  logic [3:0]              ready_if_taken;
  logic [3:0]              ready_if_not_taken;
  logic [3:0][INGRESS_SLOTS-1:0] slot_write;
  logic [3:0][1:0]         slot_read;
  logic [3:0][2:0]         own_count;
  logic [3:0][2:0]         shared_count;
  logic                    enter;
  logic                    advance;
  logic [3:0]              enter_links;
  logic [7:0]              enter_beat;
  logic                    enter_round_zero;
  logic [STAGES:1]         stage_round;
  logic [STAGES:1]         stage_pass;
  logic [STAGES:1][7:0]    stage_beat;
  logic [STAGES:1][3:0]    stage_links;
  logic [3:0]              skid_push;
  logic [3:0][2:0]         skid_occupancy;

  assign own_west_valid = 4'(west_valid) << channel;
  assign own_west_ready = 4'(west_ready) << channel;

  /* verilator lint_off PINCONNECTEMPTY */
  stream_controller u_controller (
    .clk              (clk),
    .reset            (local_reset),
    .west_taken       (west_taken),
    .east_taken       (east_taken),
    .own_west_valid   (own_west_valid),
    .job_start        (job_start),
    .job_stop         (job_stop),
    .member_count     (member_count),
    .failing_mask     (failing_mask),
    .round_limit      (round_limit),
    .west_ready         (own_west_ready),
    .ready_if_taken     (ready_if_taken),
    .ready_if_not_taken (ready_if_not_taken),
    .slot_write       (slot_write),
    .slot_read        (slot_read),
    .own_count        (own_count),
    .shared_count     (shared_count),
    .enter            (enter),
    .advance          (advance),
    .enter_links      (enter_links),
    .enter_beat       (enter_beat),
    .enter_pass       (),
    .enter_first_pass (),
    .enter_round_zero (enter_round_zero),
    .enter_pass_index (),
    .stage_round      (stage_round),
    .stage_pass       (stage_pass),
    .stage_beat       (stage_beat),
    .stage_links      (stage_links),
    .stage_first_pass (),
    .stage_round_zero (),
    .stage_pass_index (),
    .round_links      (),
    .skid_push        (skid_push),
    .skid_occupancy   (skid_occupancy),
    .job_busy         (),
    .job_done         (),
    .job_stopped      (),
    .rounds_done      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // THIS LINK
  logic [STAGES:1] stage_active;    // the beat set in the stage uses this link

  for (genvar stage = 1; stage <= STAGES; stage++) begin : gen_active
    assign stage_active[stage] = stage_links[stage][channel];
  end

  // INGRESS AND APP STAGE
  logic                 app_enable;
  logic [APP_WIDTH-1:0] app;

  assign app_enable = enter & enter_links[channel];

  ingress_buffer u_ingress (
    .clk         (clk),
    .scan_en     (scan_en),
    .west_data   (west_data),
    .slot_write  (slot_write[channel]),
    .slot_read   (slot_read[channel]),
    .app_enable  (app_enable),
    .app         (app)
  );

  // EXTRINSIC STORE
  // Round 0 and the passes skip the read, and the store then returns zero.
  logic                       store_read;
  logic                       store_write;
  logic [EXTRINSIC_WIDTH-1:0] stored;
  logic [EXTRINSIC_WIDTH-1:0] extrinsic;

  assign store_read = app_enable & ~enter_round_zero;
  assign store_write = advance & stage_round[STAGE_PAGE_IN] & stage_active[STAGE_PAGE_IN];

  extrinsic_store u_store (
    .clk          (clk),
    .reset        (local_reset),
    .scan_en      (scan_en),
    .advance      (advance),
    .read_enable  (store_read),
    .read_beat    (enter_beat),
    .read_data    (stored),
    .write_enable (store_write),
    .write_beat   (stage_beat[STAGE_PAGE_IN]),
    .write_data   (extrinsic)
  );

  // INTRINSIC AND BOUNDARY OUTPUT
  subtract_stage u_subtract (
    .clk                (clk),
    .reset              (local_reset),
    .scan_en            (scan_en),
    .advance            (advance),
    .app                (app),
    .stored             (stored),
    .app_round          (stage_round[STAGE_APP]),
    .app_pass           (stage_pass[STAGE_APP]),
    .app_active         (stage_active[STAGE_APP]),
    .intrinsic_round    (stage_round[STAGE_INTRINSIC]),
    .intrinsic_pass     (stage_pass[STAGE_INTRINSIC]),
    .intrinsic_active   (stage_active[STAGE_INTRINSIC]),
    .intrinsic_tag_beat (stage_beat[STAGE_INTRINSIC]),
    .intrinsic_data     (intrinsic_data),
    .intrinsic_valid    (intrinsic_valid),
    .intrinsic_beat     (intrinsic_beat)
  );

  // RESULT, APPLY AND TRANSPORT
  logic                       result_load;
  logic                       apply_load;
  logic                       transport_load;
  logic [EXTRINSIC_WIDTH-1:0] transport;

  assign result_load = advance & stage_round[STAGE_RESULT] & stage_active[STAGE_RESULT];
  assign apply_load = store_write;
  assign transport_load = advance & stage_round[STAGE_APPLY] & stage_active[STAGE_APPLY];

  apply_stage u_apply (
    .clk            (clk),
    .scan_en        (scan_en),
    .result_data    (result_data),
    .result_load    (result_load),
    .apply_load     (apply_load),
    .transport_load (transport_load),
    .extrinsic      (extrinsic),
    .transport      (transport)
  );

  // EGRESS
  logic       head_valid;
  logic [2:0] skid_held;

  egress_skid u_egress (
    .clk        (clk),
    .reset      (local_reset),
    .scan_en    (scan_en),
    .push       (skid_push[channel]),
    .push_data  (transport),
    .sink_ready (east_ready),
    .head_data  (east_data),
    .head_valid (head_valid),
    .occupancy  (skid_held)
  );

  // PORT HANDSHAKES
  // No transfer completes while the local reset is high. West_ready takes the
  // controller's choice for a beat taken or not taken at this edge, so the raw
  // west_valid reaches only this register.
  always_ff @(posedge clk) begin
    if (reset_in) begin
      west_ready <= 1'b0;
    end else if (west_valid && west_ready) begin
      west_ready <= ready_if_taken[channel];
    end else begin
      west_ready <= ready_if_not_taken[channel];
    end
  end
  assign east_valid = head_valid & ~local_reset;

  // SCAN
  // Chains are stitched into the netlist, so the RTL ties their outputs low.
  assign scan_out = '0;

  // CHECKS
  // Every controller copy counts this skid from east_taken, which reports a pop
  // two edges late, and this link's beats from west_taken, a cycle after the
  // page channel's own count. The counts mean nothing before the first reset,
  // so the checks wait for it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (local_reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      skid_count_agrees: assert (skid_occupancy[channel] >= skid_held && 4'(skid_occupancy[channel]) <= 4'(skid_held) + 4'd1);
      ingress_counts_agree: assert (own_count[channel] >= shared_count[channel] && 4'(own_count[channel]) <= 4'(shared_count[channel]) + 4'd1);
    end
  end

endmodule
