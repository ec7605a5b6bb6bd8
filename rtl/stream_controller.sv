// Lockstep stream controller, one identical copy in every partition.
module stream_controller
  import sre_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,              // local reset, already registered

  // Partition pins, registered here
  input  logic [3:0]              west_taken,         // transfers registered at the top
  input  logic [3:0]              east_taken,
  input  logic [3:0]              own_west_valid,     // raw, only a page channel's own link
  input  logic                    job_start,
  input  logic                    job_stop,

  // Static job configuration
  input  logic [5:0]              member_count,
  input  logic [31:0]             failing_mask,
  input  logic [15:0]             round_limit,

  // Ingress, own link
  input  logic [3:0]              west_ready,         // own link's port register, registered
  output logic [3:0]              ready_if_taken,     // next west_ready if a beat is taken at this edge
  output logic [3:0]              ready_if_not_taken,
  output logic [3:0][INGRESS_SLOTS-1:0] slot_write,   // ingress slot loads at this edge
  output logic [3:0][1:0]         slot_read,          // slot of the entering beat
  output logic [3:0][2:0]         own_count,          // beats held after the last edge
  output logic [3:0][2:0]         shared_count,

  // Entering beat set
  output logic                    enter,
  output logic                    advance,
  output logic [3:0]              enter_links,
  output logic [7:0]              enter_beat,
  output logic                    enter_pass,
  output logic                    enter_first_pass,
  output logic                    enter_round_zero,
  output logic [2:0]              enter_pass_index,

  // Stage tags, indexed by the edge that loads the stage
  output logic [STAGES:1]         stage_round,
  output logic [STAGES:1]         stage_pass,
  output logic [STAGES:1][7:0]    stage_beat,
  output logic [STAGES:1][3:0]    stage_links,
  output logic [STAGES:1]         stage_first_pass,
  output logic [STAGES:1]         stage_round_zero,
  output logic [STAGES:1][2:0]    stage_pass_index,
  output logic [3:0]              round_links,

  // Egress
  output logic [3:0]              skid_push,
  output logic [3:0][2:0]         skid_occupancy,     // after the last edge, pops included

  // Job status
  output logic                    job_busy,
  output logic                    job_done,
  output logic                    job_stopped,
  output logic [15:0]             rounds_done
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PASS,
    PHASE_ROUNDS,
    PHASE_DRAIN
  } phase_t;

  // INPUT REGISTERS
  logic [3:0] west_taken_q;
  logic [3:0] east_taken_q;
  logic [3:0] own_valid_q;
  logic       start_q;
  logic       stop_q;
  logic [3:0] ready_at_edge;    // west_ready that applied to own_valid_q

  always_ff @(posedge clk) begin
    if (reset) begin
      west_taken_q <= '0;
      east_taken_q <= '0;
      own_valid_q <= '0;
      start_q <= 1'b0;
      stop_q <= 1'b0;
      ready_at_edge <= '0;
    end else begin
      west_taken_q <= west_taken;
      east_taken_q <= east_taken;
      own_valid_q <= own_west_valid;
      start_q <= job_start;
      stop_q <= job_stop;
      ready_at_edge <= west_ready;
    end
  end

  // JOB CONFIGURATION
  // Taken while idle, so no path starts at the configuration pins.
  phase_t      phase;
  logic [5:0]  job_member_count;
  logic [31:0] job_failing_mask;
  logic [15:0] job_round_limit;

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      job_member_count <= member_count;
      job_failing_mask <= failing_mask;
      job_round_limit <= round_limit;
    end
  end

  // JOB SCHEDULE
  logic [2:0]  pass_index;
  logic [7:0]  beat;
  logic [15:0] round;
  logic        entered_last;
  logic [3:0]  links;           // links of the current phase

  logic [2:0]  last_pass;
  logic [2:0]  failing_count;
  logic [3:0]  next_pass_links;

  always_comb begin
    last_pass = 3'((job_member_count + 6'd3) >> 2) - 3'd1;
    failing_count = '0;
    for (int member = 0; member < 32; member++) begin
      failing_count = failing_count + 3'(job_failing_mask[member]);
    end
  end

  function automatic logic [3:0] pass_links(input logic [2:0] pass);
    logic [2:0] good;
    good = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if ((6'(pass) * 6'd4 + 6'(slot)) < job_member_count && !job_failing_mask[pass * 4 + slot]) begin
        good = good + 3'd1;
      end
    end
    return 4'((5'd1 << good) - 5'd1);
  endfunction

  always_comb begin
    next_pass_links = pass_links(pass_index + 3'd1);
  end

  // Beats each link carries over the whole accumulation, in units of a pass
  function automatic logic [3:0][3:0] accumulation_passes();
    logic [3:0] pass_mask;
    accumulation_passes = '0;
    for (int pass = 0; pass < 8; pass++) begin
      pass_mask = pass_links(3'(pass));
      for (int link = 0; link < 4; link++) begin
        if (3'(pass) <= last_pass && pass_mask[link]) begin
          accumulation_passes[link] = accumulation_passes[link] + 4'd1;
        end
      end
    end
  endfunction

  // INGRESS STATE
  // A beat is kept when the job holds beats in the cycle after its acceptance.
  // The page channel sees its own link's beats a cycle before west_taken
  // reports them, so holding_delayed judges both at the same cycle.
  logic       holding;
  logic       holding_delayed;
  logic [3:0] own_kept;
  logic [3:0] shared_kept;
  logic [3:0][2:0] own_available;
  logic [3:0][2:0] shared_available;
  logic [3:0] has_beat;

  assign holding = (phase == PHASE_PASS) || (phase == PHASE_ROUNDS);
  assign own_kept = own_valid_q & ready_at_edge & {4{holding}};
  assign shared_kept = west_taken_q & {4{holding_delayed}};

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      own_available[link] = own_count[link] + 3'(own_kept[link]);
      shared_available[link] = shared_count[link] + 3'(shared_kept[link]);
      has_beat[link] = (shared_available[link] != 3'd0);
    end
  end

  // EGRESS STATE
  logic [3:0][2:0] skid_count;   // occupancy before the pops that east_taken_q reports
  logic [3:0]      skid_full;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      skid_occupancy[link] = skid_count[link] - 3'(east_taken_q[link]);
      skid_full[link] = (skid_occupancy[link] == 3'(EGRESS_DEPTH));
    end
  end

  // ENTER AND ADVANCE
  logic slot_open;

  assign advance = !(stage_round[STAGE_TRANSPORT] && |(skid_full & round_links));
  // Passes run at half rate, and round 0 keeps the same spacing from the last pass
  assign slot_open = (phase == PHASE_PASS && !entered_last) || (phase == PHASE_ROUNDS && !(entered_last && round == 16'd0 && beat == 8'd0));
  assign enter = slot_open && advance && &(has_beat | ~links);

  assign enter_links = links;
  assign enter_beat = beat;
  assign enter_pass = (phase == PHASE_PASS);
  assign enter_first_pass = (pass_index == 3'd0);
  assign enter_round_zero = (round == 16'd0);
  assign enter_pass_index = pass_index;
  assign skid_push = {4{advance && stage_round[STAGE_TRANSPORT]}} & round_links;

  // PHASE SEQUENCE
  logic last_beat;
  logic last_round;

  assign last_beat = (beat == 8'd255);
  assign last_round = (round + 16'd1 == job_round_limit);

  phase_t phase_next;
  logic   drained;

  assign drained = !(|stage_round) && !(|stage_pass) && (skid_occupancy == '0);

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (start_q) begin
          phase_next = PHASE_PASS;
        end
      end
      PHASE_PASS: begin
        if (stop_q) begin
          phase_next = PHASE_DRAIN;
        end else if (enter && last_beat && pass_index == last_pass) begin
          phase_next = PHASE_ROUNDS;
        end
      end
      PHASE_ROUNDS: begin
        if (enter && last_beat && last_round) begin
          phase_next = PHASE_DRAIN;
        end else if (stop_q) begin
          phase_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (drained) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      pass_index <= '0;
      beat <= '0;
      round <= '0;
      entered_last <= 1'b0;
      links <= '0;
      round_links <= '0;
      rounds_done <= '0;
      job_busy <= 1'b0;
      job_done <= 1'b0;
      job_stopped <= 1'b0;
    end else begin
      phase <= phase_next;
      entered_last <= enter;
      job_busy <= (phase_next != PHASE_IDLE);
      job_done <= (phase == PHASE_DRAIN) && (phase_next == PHASE_IDLE);

      if (phase == PHASE_IDLE && start_q) begin
        pass_index <= '0;
        beat <= '0;
        round <= '0;
        links <= pass_links(3'd0);
        round_links <= 4'((5'd1 << failing_count) - 5'd1);
        rounds_done <= '0;
        job_stopped <= 1'b0;
      end

      if (enter) begin
        beat <= beat + 8'd1;
      end

      if (phase == PHASE_PASS && enter && last_beat) begin
        if (pass_index == last_pass) begin
          links <= round_links;
        end else begin
          pass_index <= pass_index + 3'd1;
          links <= next_pass_links;
        end
      end

      if (phase == PHASE_ROUNDS && enter && last_beat) begin
        round <= round + 16'd1;
        rounds_done <= rounds_done + 16'd1;
      end

      // A stop that meets the last beat set of the last round loses to it
      if (stop_q && holding && !(phase == PHASE_ROUNDS && enter && last_beat && last_round)) begin
        job_stopped <= 1'b1;
      end
    end
  end

  // INGRESS UPDATE
  logic [3:0] consume;
  logic       holding_next;

  assign consume = {4{enter}} & links;
  assign holding_next = (phase_next == PHASE_PASS) || (phase_next == PHASE_ROUNDS);

  // ACCUMULATION BUDGET
  // A link takes no more beats in accumulation than the passes use, so a round
  // beat never waits in the buffer through the end of the accumulation and the
  // latency bound also holds for round 0. Only a page channel's own link counts.
  logic [3:0][11:0] budget;      // accumulation beats still to accept, acceptances seen
  logic [3:0]       budget_open_taken;
  logic [3:0]       budget_open_not_taken;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      budget_open_taken[link] = (phase_next != PHASE_PASS) || (budget[link] > 12'(own_kept[link]) + 12'd1);
      budget_open_not_taken[link] = (phase_next != PHASE_PASS) || (budget[link] > 12'(own_kept[link]));
    end
  end

  logic [3:0][3:0] passes_per_link;

  always_comb begin
    passes_per_link = accumulation_passes();
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      budget <= '0;
    end else if (phase == PHASE_IDLE && start_q) begin
      for (int link = 0; link < 4; link++) begin
        budget[link] <= {passes_per_link[link], 8'd0};
      end
    end else if (phase == PHASE_PASS) begin
      for (int link = 0; link < 4; link++) begin
        budget[link] <= budget[link] - 12'(own_kept[link]);
      end
    end
  end

  // COUNTS AND SLOT POINTERS
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(INGRESS_SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  logic [3:0][2:0] own_count_next;
  logic [3:0][2:0] shared_count_next;
  logic [3:0][1:0] write_slot;
  logic [3:0][1:0] write_pointer;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      own_count_next[link] = holding_next ? own_available[link] - 3'(consume[link]) : 3'd0;
      shared_count_next[link] = holding_next ? shared_available[link] - 3'(consume[link]) : 3'd0;
      write_slot[link] = own_kept[link] ? next_slot(write_pointer[link]) : write_pointer[link];
      slot_write[link] = west_ready[link] ? INGRESS_SLOTS'(1) << write_slot[link] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      own_count <= '0;
      shared_count <= '0;
      write_pointer <= '0;
      slot_read <= '0;
      holding_delayed <= 1'b0;
    end else begin
      own_count <= own_count_next;
      shared_count <= shared_count_next;
      holding_delayed <= holding;
      for (int link = 0; link < 4; link++) begin
        if (!holding_next) begin
          write_pointer[link] <= 2'd0;
          slot_read[link] <= 2'd0;
        end else begin
          write_pointer[link] <= write_slot[link];
          if (consume[link]) begin
            slot_read[link] <= next_slot(slot_read[link]);
          end
        end
      end
    end
  end

  // WEST_READY
  // The page channel's port register takes one of the two at each edge, by
  // whether its link took a beat there, so no raw port reaches this logic.
  // West_ready stays high outside a job, where beats are dropped at once.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      if (reset || !holding_next) begin
        ready_if_taken[link] = 1'b1;
        ready_if_not_taken[link] = 1'b1;
      end else begin
        ready_if_taken[link] = (own_count_next[link] + 3'd1 < 3'(INGRESS_SLOTS)) && budget_open_taken[link];
        ready_if_not_taken[link] = (own_count_next[link] < 3'(INGRESS_SLOTS)) && budget_open_not_taken[link];
      end
    end
  end

  // EGRESS UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        skid_count[link] <= skid_occupancy[link] + 3'(skid_push[link]);
      end
    end
  end

  // STAGE TAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_round <= '0;
      stage_pass <= '0;
      stage_beat <= '0;
      stage_links <= '0;
      stage_first_pass <= '0;
      stage_round_zero <= '0;
      stage_pass_index <= '0;
    end else if (advance) begin
      stage_round[1] <= enter && (phase == PHASE_ROUNDS);
      stage_pass[1] <= enter && (phase == PHASE_PASS);
      stage_beat[1] <= beat;
      stage_links[1] <= links;
      stage_first_pass[1] <= enter_first_pass;
      stage_round_zero[1] <= enter_round_zero;
      stage_pass_index[1] <= pass_index;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_round[stage] <= stage_round[stage - 1];
        stage_pass[stage] <= (stage <= STAGE_RESULT) ? stage_pass[stage - 1] : 1'b0;
        stage_beat[stage] <= stage_beat[stage - 1];
        stage_links[stage] <= stage_links[stage - 1];
        stage_first_pass[stage] <= stage_first_pass[stage - 1];
        stage_round_zero[stage] <= stage_round_zero[stage - 1];
        stage_pass_index[stage] <= stage_pass_index[stage - 1];
      end
    end
  end

endmodule
