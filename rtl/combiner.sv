// Combiner partition: min-sum core, correction store and accumulation.
module combiner
  import sre_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_in,
  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                    scan_in,          // chains are inserted after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                    scan_out,

  input  logic [LINKS-1:0]              west_taken,       // transfers registered at the top
  input  logic [LINKS-1:0]              east_taken,
  input  logic                          job_start,
  input  logic                          job_stop,

  input  logic [5:0]                    member_count,
  input  logic [31:0]                   failing_mask,
  input  logic [15:0]                   round_limit,
  input  logic [3:0]                    offset,
  input  logic [31:0]                   scrambler_base,
  input  logic [31:0]                   scrambler_stride,

  input  logic [LINKS*APP_WIDTH-1:0]    intrinsic_data,
  input  logic [LINKS-1:0]              intrinsic_valid,
  input  logic [LINKS*8-1:0]            intrinsic_beat,
  output logic [LINKS*APP_WIDTH-1:0]    result_data,

  output logic                          job_busy,
  output logic                          job_done,
  output logic                          job_stopped,
  output logic [15:0]                   rounds_done,
  output logic                          lockstep_error
);

  localparam int HARD_BITS = POSITIONS;   // hard-bit word of a pass beat
  localparam int SLICE_GROUPS = 4;        // slices behind one stage clock gate
  localparam int GROUP_SLICES = POSITIONS / SLICE_GROUPS;

  assign scan_out = '0;

  // LOCAL RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // STREAM CONTROLLER
  logic                      advance;
  logic [STAGES:1]           stage_round;
  logic [STAGES:1]           stage_pass;
  logic [STAGES:1][7:0]      stage_beat;
  logic [STAGES:1][3:0]      stage_links;
  logic [STAGES:1]           stage_first_pass;
  logic [STAGES:1][2:0]      stage_pass_index;

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][INGRESS_SLOTS-1:0] slot_write;
  logic [3:0][1:0]           slot_read;
  logic [3:0][2:0]           own_count;
  logic [3:0][2:0]           shared_count;
  logic                      enter;
  logic [3:0]                enter_links;
  logic [7:0]                enter_beat;
  logic                      enter_pass;
  logic                      enter_first_pass;
  logic                      enter_round_zero;
  logic [2:0]                enter_pass_index;
  logic [STAGES:1]           stage_round_zero;
  logic [3:0]                round_links;
  logic [3:0]                skid_push;
  logic [3:0][2:0]           skid_occupancy;
  // verilator lint_on UNUSEDSIGNAL

  stream_controller u_stream_controller (
    .clk              (clk),
    .reset            (reset),
    .west_taken       (west_taken),
    .east_taken       (east_taken),
    .own_west_valid   ('0),
    .job_start        (job_start),
    .job_stop         (job_stop),
    .member_count     (member_count),
    .failing_mask     (failing_mask),
    .round_limit      (round_limit),
    .west_ready         ('0),
    .ready_if_taken     (),
    .ready_if_not_taken (),
    .slot_write       (slot_write),
    .slot_read        (slot_read),
    .own_count        (own_count),
    .shared_count     (shared_count),
    .enter            (enter),
    .advance          (advance),
    .enter_links      (enter_links),
    .enter_beat       (enter_beat),
    .enter_pass       (enter_pass),
    .enter_first_pass (enter_first_pass),
    .enter_round_zero (enter_round_zero),
    .enter_pass_index (enter_pass_index),
    .stage_round      (stage_round),
    .stage_pass       (stage_pass),
    .stage_beat       (stage_beat),
    .stage_links      (stage_links),
    .stage_first_pass (stage_first_pass),
    .stage_round_zero (stage_round_zero),
    .stage_pass_index (stage_pass_index),
    .round_links      (round_links),
    .skid_push        (skid_push),
    .skid_occupancy   (skid_occupancy),
    .job_busy         (job_busy),
    .job_done         (job_done),
    .job_stopped      (job_stopped),
    .rounds_done      (rounds_done)
  );

  // STAGE 4 INPUT REGISTERS
  // The hard-bit part of a link is loaded for pass and round beats, the rest
  // for round beats only. A link that the beat set does not use is loaded with
  // +15 in every position, which can neither be the minimum of another page nor
  // flip its sign, so the slices need no page mask on their critical path.
  localparam logic [APP_WIDTH-1:0] IDLE_LINK = {POSITIONS{5'b01111}};

  logic [LINKS-1:0][APP_WIDTH-1:0] intrinsic;
  logic [LINKS-1:0]                beat_valid;
  logic [LINKS-1:0][7:0]           beat;

  for (genvar link = 0; link < LINKS; link++) begin : g_input
    logic                           hard_clk;
    logic                           soft_clk;
    logic [HARD_BITS-1:0]           hard_part;
    logic [APP_WIDTH-HARD_BITS-1:0] soft_part;
    logic                           valid_part;
    logic [7:0]                     beat_part;
    logic [APP_WIDTH-1:0]           link_data;

    assign link_data = stage_links[STAGE_PAGE_OUT][link] ? intrinsic_data[APP_WIDTH*link +: APP_WIDTH] : IDLE_LINK;

    clock_gate u_hard_gate (
      .clk         (clk),
      .enable      (advance && (stage_round[STAGE_PAGE_OUT] || stage_pass[STAGE_PAGE_OUT])),
      .test_enable (scan_en),
      .gated_clk   (hard_clk)
    );

    clock_gate u_soft_gate (
      .clk         (clk),
      .enable      (advance && stage_round[STAGE_PAGE_OUT]),
      .test_enable (scan_en),
      .gated_clk   (soft_clk)
    );

    always_ff @(posedge hard_clk) begin
      hard_part <= link_data[HARD_BITS-1:0];
      valid_part <= intrinsic_valid[link];
      beat_part <= intrinsic_beat[8*link +: 8];
    end

    always_ff @(posedge soft_clk) begin
      soft_part <= link_data[APP_WIDTH-1:HARD_BITS];
    end

    assign intrinsic[link] = {soft_part, hard_part};
    assign beat_valid[link] = valid_part;
    assign beat[link] = beat_part;
  end

  // LOCKSTEP CHECK
  lockstep_check u_lockstep_check (
    .clk            (clk),
    .reset          (reset),
    .advance        (advance),
    .check          (stage_round[STAGE_COMBINER_IN] || stage_pass[STAGE_COMBINER_IN]),
    .links          (stage_links[STAGE_COMBINER_IN]),
    .expected_beat  (stage_beat[STAGE_COMBINER_IN]),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .lockstep_error (lockstep_error)
  );

  // JOB CONFIGURATION
  // The static configuration is registered while no job runs, so that no
  // logic path starts at its pins.
  logic        config_clk;
  logic [5:0]  job_member_count;
  logic [3:0]  job_offset;
  logic [31:0] job_base;
  logic [31:0] job_stride;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (!job_busy),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    job_member_count <= member_count;
    job_offset <= offset;
    job_base <= scrambler_base;
    job_stride <= scrambler_stride;
  end

  // SCRAMBLERS
  logic [3:0][31:0] first_seed;
  logic [3:0][63:0] scrambler_word;

  assign first_seed[0] = job_base;
  assign first_seed[1] = job_base + job_stride;
  assign first_seed[2] = job_base + (job_stride << 1);
  assign first_seed[3] = job_base + job_stride + (job_stride << 1);

  for (genvar slot = 0; slot < 4; slot++) begin : g_scrambler
    scrambler u_scrambler (
      .clk        (clk),
      .scan_en    (scan_en),
      .idle       (!job_busy),
      .first_seed (first_seed[slot]),
      .seed_step  (job_stride << 2),
      .enable     (advance && stage_pass[STAGE_PAGE_OUT]),
      .restart    (stage_beat[STAGE_PAGE_OUT] == 8'd0),
      .word       (scrambler_word[slot])
    );
  end

  // PASS WORD
  // Members of the pass at or above the member count have no scrambler word.
  logic [LINKS-1:0][HARD_BITS-1:0] hard_word;
  logic [3:0][HARD_BITS-1:0]       member_word;
  logic [HARD_BITS-1:0]            pass_word;

  for (genvar link = 0; link < LINKS; link++) begin : g_hard_word
    assign hard_word[link] = stage_links[STAGE_COMBINER_IN][link] ? intrinsic[link][HARD_BITS-1:0] : '0;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_member_word
    logic present;

    assign present = {1'b0, stage_pass_index[STAGE_COMBINER_IN], 2'(slot)} < job_member_count;
    assign member_word[slot] = present ? scrambler_word[slot] : '0;
  end

  assign pass_word = hard_word[0] ^ hard_word[1] ^ hard_word[2] ^ hard_word[3] ^ member_word[0] ^ member_word[1] ^ member_word[2] ^ member_word[3];

  // CORRECTION STORE ACCESS
  logic                 first_write;
  logic                 accumulate_read;
  logic                 accumulate;
  logic                 read_enable;
  logic                 write_enable;
  logic [HARD_BITS-1:0] correction;
  logic [HARD_BITS-1:0] pass_word_held;
  logic                 pass_clk;

  assign first_write = stage_pass[STAGE_COMBINER_IN] && stage_first_pass[STAGE_COMBINER_IN];
  assign accumulate_read = stage_pass[STAGE_COMBINER_IN] && !stage_first_pass[STAGE_COMBINER_IN];
  assign accumulate = stage_pass[STAGE_MINIMUM] && !stage_first_pass[STAGE_MINIMUM];
  assign read_enable = advance && (stage_round[STAGE_COMBINER_IN] || accumulate_read);
  assign write_enable = advance && (first_write || accumulate);

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (advance && accumulate_read),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_word_held <= pass_word;
  end

  correction_store u_correction_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (stage_beat[STAGE_COMBINER_IN]),
    .write_enable  (write_enable),
    .write_address (accumulate ? stage_beat[STAGE_MINIMUM] : stage_beat[STAGE_COMBINER_IN]),
    .write_data    (accumulate ? pass_word_held ^ correction : pass_word),
    .read_data     (correction)
  );

  // MIN-SUM CORE
  for (genvar group = 0; group < SLICE_GROUPS; group++) begin : g_group
    logic minimum_clk;
    logic result_clk;

    clock_gate u_minimum_gate (
      .clk         (clk),
      .enable      (advance && stage_round[STAGE_COMBINER_IN]),
      .test_enable (scan_en),
      .gated_clk   (minimum_clk)
    );

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (advance && stage_round[STAGE_MINIMUM]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    for (genvar index = 0; index < GROUP_SLICES; index++) begin : g_slice
      localparam int POSITION = GROUP_SLICES * group + index;

      logic [3:0][4:0] slice_intrinsic;
      logic [3:0][4:0] slice_result;

      for (genvar page = 0; page < LINKS; page++) begin : g_page
        assign slice_intrinsic[page] = intrinsic[page][APP_BITS*POSITION +: APP_BITS];
        assign result_data[APP_WIDTH*page+APP_BITS*POSITION +: APP_BITS] = slice_result[page];
      end

      minsum_slice u_slice (
        .minimum_clk (minimum_clk),
        .result_clk  (result_clk),
        .intrinsic   (slice_intrinsic),
        .active_out  (stage_links[STAGE_MINIMUM]),
        .offset      (job_offset),
        .correction  (correction[POSITION]),
        .result      (slice_result)
      );
    end
  end

endmodule
