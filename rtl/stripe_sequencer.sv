// Stripe sequencer: takes a job from the register block and starts the partitions.
module stripe_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // REQUESTS FROM THE FABRIC CLOCK
  input  logic        start_request,
  input  logic        stop_request,
  input  logic [5:0]  transfer_member_count,
  input  logic [31:0] transfer_failing_mask,
  input  logic [15:0] transfer_round_limit,
  input  logic [3:0]  transfer_offset,
  input  logic [31:0] transfer_scrambler_base,
  input  logic [31:0] transfer_scrambler_stride,

  // PARTITIONS
  output logic        job_start,
  output logic        job_stop,
  output logic [5:0]  member_count,
  output logic [31:0] failing_mask,
  output logic [15:0] round_limit,
  output logic [3:0]  offset,
  output logic [31:0] scrambler_base,
  output logic [31:0] scrambler_stride,
  input  logic        job_busy,
  input  logic        job_done,
  input  logic        job_stopped,
  input  logic [15:0] rounds_done,
  input  logic        lockstep_error,

  // STATUS TO THE FABRIC CLOCK
  output logic        core_ready,
  output logic        core_busy,
  output logic        core_done,
  output logic        core_lockstep_error,
  output logic [15:0] round_count,
  output logic        stopped
);

  // SYNCHRONIZERS
  logic start_synchronized;
  logic stop_synchronized;

  synchronizer #(
    .WIDTH (2)
  ) u_request_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  ({stop_request, start_request}),
    .data_out ({stop_synchronized, start_synchronized})
  );

  // START
  // A request is taken only after it has been seen low since this reset
  // ended, so a request left standing across a core reset never starts a job.
  logic start_armed;
  logic running;
  logic take;
  logic record;

  assign take = start_synchronized && start_armed && !running && !core_done;
  assign record = running && job_done && start_synchronized;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_armed <= 1'b0;
    end else if (!start_synchronized) begin
      start_armed <= 1'b1;
    end else if (take) begin
      start_armed <= 1'b0;
    end
  end

  // JOB STATE
  // A job whose request was withdrawn by a fabric reset ends without done.
  logic running_next;
  logic done_next;

  assign running_next = take || (running && !job_done);
  assign done_next = record || (core_done && start_synchronized);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      core_done <= 1'b0;
      core_busy <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      running <= running_next;
      core_done <= done_next;
      core_busy <= running_next || done_next || job_busy;
      core_ready <= 1'b1;
    end
  end

  // JOB PULSES
  logic stop_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_start <= 1'b0;
      job_stop <= 1'b0;
      stop_sent <= 1'b0;
    end else begin
      job_start <= take;
      job_stop <= running && !job_done && stop_synchronized && !stop_sent;
      if (take) begin
        stop_sent <= 1'b0;
      end else if (job_stop) begin
        stop_sent <= 1'b1;
      end
    end
  end

  // JOB CONFIGURATION
  // Loaded from the transfer registers only when a job is taken, and held
  // static for the partitions until the next one.
  logic job_clock;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (take || reset),
    .test_enable (test_enable),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    if (reset) begin
      member_count <= '0;
      failing_mask <= '0;
      round_limit <= '0;
      offset <= '0;
      scrambler_base <= '0;
      scrambler_stride <= '0;
    end else begin
      member_count <= transfer_member_count;
      failing_mask <= transfer_failing_mask;
      round_limit <= transfer_round_limit;
      offset <= transfer_offset;
      scrambler_base <= transfer_scrambler_base;
      scrambler_stride <= transfer_scrambler_stride;
    end
  end

  // RESULT
  // Kept through a core reset: the register block samples them on its
  // synchronized done and ready, which show the levels from before the
  // reset for two more fabric cycles.
  always_ff @(posedge clk) begin
    if (record) begin
      round_count <= rounds_done;
      stopped <= job_stopped;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_lockstep_error <= 1'b0;
    end else if (take) begin
      core_lockstep_error <= 1'b0;
    end else if (lockstep_error) begin
      core_lockstep_error <= 1'b1;
    end
  end

endmodule
