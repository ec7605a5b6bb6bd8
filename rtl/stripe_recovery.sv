// Stripe recovery engine: four page channels, the combiner and the top logic.
module stripe_recovery (
  input  logic          core_clk,
  input  logic          fabric_clk,
  input  logic          core_rst_n,
  input  logic          fabric_rst_n,

  // APP LINKS
  input  logic [1279:0] west_data,
  input  logic [3:0]    west_valid,
  output logic [3:0]    west_ready,

  // EXTRINSIC LINKS
  output logic [1023:0] east_data,
  output logic [3:0]    east_valid,
  input  logic [3:0]    east_ready,

  // REGISTER PORT
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,
  output logic          irq,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [25:0]   scan_in,          // chains 24 and 25 are the top's own
  // verilator lint_on UNUSEDSIGNAL
  output logic [25:0]   scan_out
);

  // Chains are stitched after synthesis, so the partitions' scan outputs
  // stay open here.
  assign scan_out = '0;

  // CORE RESET
  logic partition_reset;
  logic local_reset;
  logic reading_reset;
  logic reset_active;

  core_reset u_core_reset (
    .clk             (core_clk),
    .reset_n         (core_rst_n),
    .test_mode       (test_mode),
    .partition_reset (partition_reset),
    .local_reset     (local_reset),
    .reading_reset   (reading_reset),
    .reset_active    (reset_active)
  );

  // LINK HANDSHAKE
  // The partitions see the reset two edges after core_rst_n falls and start
  // from a random state at power-up, so the top holds their ready and valid
  // low from the synchronizer's asynchronous clear on.
  logic [3:0] link_west_ready;
  logic [3:0] link_east_valid;

  assign west_ready = link_west_ready & {4{!reset_active}};
  assign east_valid = link_east_valid & {4{!reset_active}};

  // Transfers are registered beside each link's ports, so that the wire to
  // the five stream controller copies has a whole cycle.
  logic [3:0] west_taken;
  logic [3:0] east_taken;

  always_ff @(posedge core_clk) begin
    west_taken <= west_valid & west_ready;
    east_taken <= east_valid & east_ready;
  end

  // REGISTER BLOCK
  logic        start_request;
  logic        stop_request;
  logic [5:0]  transfer_member_count;
  logic [31:0] transfer_failing_mask;
  logic [15:0] transfer_round_limit;
  logic [3:0]  transfer_offset;
  logic [31:0] transfer_scrambler_base;
  logic [31:0] transfer_scrambler_stride;
  logic        core_ready;
  logic        core_busy;
  logic        core_done;
  logic        core_lockstep_error;
  logic [15:0] round_count;
  logic        stopped;
  logic        sensor_enable_request;
  logic        reading_toggle;
  logic [11:0] reading_temperature;
  logic [9:0]  reading_droop;

  ahb_registers u_ahb_registers (
    .clk                       (fabric_clk),
    .reset_n                   (fabric_rst_n),
    .test_enable               (scan_en),
    .hsel                      (ahb_hsel),
    .haddr                     (ahb_haddr),
    .htrans                    (ahb_htrans),
    .hwrite                    (ahb_hwrite),
    .hsize                     (ahb_hsize),
    .hwdata                    (ahb_hwdata),
    .hready                    (ahb_hready),
    .hreadyout                 (ahb_hreadyout),
    .hrdata                    (ahb_hrdata),
    .hresp                     (ahb_hresp),
    .irq                       (irq),
    .start_request             (start_request),
    .stop_request              (stop_request),
    .transfer_member_count     (transfer_member_count),
    .transfer_failing_mask     (transfer_failing_mask),
    .transfer_round_limit      (transfer_round_limit),
    .transfer_offset           (transfer_offset),
    .transfer_scrambler_base   (transfer_scrambler_base),
    .transfer_scrambler_stride (transfer_scrambler_stride),
    .core_ready                (core_ready),
    .core_busy                 (core_busy),
    .core_done                 (core_done),
    .core_lockstep_error       (core_lockstep_error),
    .core_round_count          (round_count),
    .core_stopped              (stopped),
    .sensor_enable             (sensor_enable_request),
    .reading_toggle            (reading_toggle),
    .reading_temperature       (reading_temperature),
    .reading_droop             (reading_droop)
  );

  // SEQUENCER
  logic        job_start;
  logic        job_stop;
  logic [5:0]  member_count;
  logic [31:0] failing_mask;
  logic [15:0] round_limit;
  logic [3:0]  offset;
  logic [31:0] scrambler_base;
  logic [31:0] scrambler_stride;
  logic        job_busy;
  logic        job_done;
  logic        job_stopped;
  logic [15:0] rounds_done;
  logic        lockstep_error;

  stripe_sequencer u_stripe_sequencer (
    .clk                       (core_clk),
    .reset                     (local_reset),
    .test_enable               (scan_en),
    .start_request             (start_request),
    .stop_request              (stop_request),
    .transfer_member_count     (transfer_member_count),
    .transfer_failing_mask     (transfer_failing_mask),
    .transfer_round_limit      (transfer_round_limit),
    .transfer_offset           (transfer_offset),
    .transfer_scrambler_base   (transfer_scrambler_base),
    .transfer_scrambler_stride (transfer_scrambler_stride),
    .job_start                 (job_start),
    .job_stop                  (job_stop),
    .member_count              (member_count),
    .failing_mask              (failing_mask),
    .round_limit               (round_limit),
    .offset                    (offset),
    .scrambler_base            (scrambler_base),
    .scrambler_stride          (scrambler_stride),
    .job_busy                  (job_busy),
    .job_done                  (job_done),
    .job_stopped               (job_stopped),
    .rounds_done               (rounds_done),
    .lockstep_error            (lockstep_error),
    .core_ready                (core_ready),
    .core_busy                 (core_busy),
    .core_done                 (core_done),
    .core_lockstep_error       (core_lockstep_error),
    .round_count               (round_count),
    .stopped                   (stopped)
  );

  // SENSOR
  logic        sensor_clk;
  logic        sensor_enable;
  logic [11:0] sensor_temperature;
  logic [9:0]  sensor_droop;
  logic        sensor_valid;

  sensor_readout u_sensor_readout (
    .clk                 (core_clk),
    .reset               (local_reset),
    .reading_reset       (reading_reset),
    .test_enable         (scan_en),
    .enable_request      (sensor_enable_request),
    .sensor_clk          (sensor_clk),
    .sensor_enable       (sensor_enable),
    .sensor_temperature  (sensor_temperature),
    .sensor_droop        (sensor_droop),
    .sensor_valid        (sensor_valid),
    .reading_toggle      (reading_toggle),
    .reading_temperature (reading_temperature),
    .reading_droop       (reading_droop)
  );

  thermal_droop_sensor u_sensor (
    .clk         (sensor_clk),
    .enable      (sensor_enable),
    .temperature (sensor_temperature),
    .droop       (sensor_droop),
    .valid       (sensor_valid)
  );

  // verilator lint_off PINCONNECTEMPTY

  // PAGE CHANNELS
  logic [1279:0] intrinsic_data;
  logic [3:0]    intrinsic_valid;
  logic [31:0]   intrinsic_beat;
  logic [1279:0] result_data;

  page_channel u_page_channel_0 (
    .clk             (core_clk),
    .reset_in        (partition_reset),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4:0]),
    .scan_out        (),
    .channel_index   (2'd0),
    .west_data       (west_data[319:0]),
    .west_ready      (link_west_ready[0]),
    .west_valid      (west_valid[0]),
    .east_ready      (east_ready[0]),
    .west_taken      (west_taken),
    .east_taken      (east_taken),
    .east_data       (east_data[255:0]),
    .east_valid      (link_east_valid[0]),
    .job_start       (job_start),
    .job_stop        (job_stop),
    .member_count    (member_count),
    .failing_mask    (failing_mask),
    .round_limit     (round_limit),
    .intrinsic_data  (intrinsic_data[319:0]),
    .intrinsic_valid (intrinsic_valid[0]),
    .intrinsic_beat  (intrinsic_beat[7:0]),
    .result_data     (result_data[319:0])
  );

  page_channel u_page_channel_1 (
    .clk             (core_clk),
    .reset_in        (partition_reset),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:5]),
    .scan_out        (),
    .channel_index   (2'd1),
    .west_data       (west_data[639:320]),
    .west_ready      (link_west_ready[1]),
    .west_valid      (west_valid[1]),
    .east_ready      (east_ready[1]),
    .west_taken      (west_taken),
    .east_taken      (east_taken),
    .east_data       (east_data[511:256]),
    .east_valid      (link_east_valid[1]),
    .job_start       (job_start),
    .job_stop        (job_stop),
    .member_count    (member_count),
    .failing_mask    (failing_mask),
    .round_limit     (round_limit),
    .intrinsic_data  (intrinsic_data[639:320]),
    .intrinsic_valid (intrinsic_valid[1]),
    .intrinsic_beat  (intrinsic_beat[15:8]),
    .result_data     (result_data[639:320])
  );

  page_channel u_page_channel_2 (
    .clk             (core_clk),
    .reset_in        (partition_reset),
    .scan_en         (scan_en),
    .scan_in         (scan_in[14:10]),
    .scan_out        (),
    .channel_index   (2'd2),
    .west_data       (west_data[959:640]),
    .west_ready      (link_west_ready[2]),
    .west_valid      (west_valid[2]),
    .east_ready      (east_ready[2]),
    .west_taken      (west_taken),
    .east_taken      (east_taken),
    .east_data       (east_data[767:512]),
    .east_valid      (link_east_valid[2]),
    .job_start       (job_start),
    .job_stop        (job_stop),
    .member_count    (member_count),
    .failing_mask    (failing_mask),
    .round_limit     (round_limit),
    .intrinsic_data  (intrinsic_data[959:640]),
    .intrinsic_valid (intrinsic_valid[2]),
    .intrinsic_beat  (intrinsic_beat[23:16]),
    .result_data     (result_data[959:640])
  );

  page_channel u_page_channel_3 (
    .clk             (core_clk),
    .reset_in        (partition_reset),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:15]),
    .scan_out        (),
    .channel_index   (2'd3),
    .west_data       (west_data[1279:960]),
    .west_ready      (link_west_ready[3]),
    .west_valid      (west_valid[3]),
    .east_ready      (east_ready[3]),
    .west_taken      (west_taken),
    .east_taken      (east_taken),
    .east_data       (east_data[1023:768]),
    .east_valid      (link_east_valid[3]),
    .job_start       (job_start),
    .job_stop        (job_stop),
    .member_count    (member_count),
    .failing_mask    (failing_mask),
    .round_limit     (round_limit),
    .intrinsic_data  (intrinsic_data[1279:960]),
    .intrinsic_valid (intrinsic_valid[3]),
    .intrinsic_beat  (intrinsic_beat[31:24]),
    .result_data     (result_data[1279:960])
  );

  // COMBINER
  combiner u_combiner (
    .clk              (core_clk),
    .reset_in         (partition_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (),
    .west_taken       (west_taken),
    .east_taken       (east_taken),
    .job_start        (job_start),
    .job_stop         (job_stop),
    .member_count     (member_count),
    .failing_mask     (failing_mask),
    .round_limit      (round_limit),
    .offset           (offset),
    .scrambler_base   (scrambler_base),
    .scrambler_stride (scrambler_stride),
    .intrinsic_data   (intrinsic_data),
    .intrinsic_valid  (intrinsic_valid),
    .intrinsic_beat   (intrinsic_beat),
    .result_data      (result_data),
    .job_busy         (job_busy),
    .job_done         (job_done),
    .job_stopped      (job_stopped),
    .rounds_done      (rounds_done),
    .lockstep_error   (lockstep_error)
  );

  // verilator lint_on PINCONNECTEMPTY

  // CHECKS
  // The ports' reset gate opens while every partition still holds its ready
  // and valid low, which the gate's multicycle path in the SDC relies on.
  logic reset_active_last;

  always @(posedge core_clk) begin
    reset_active_last <= reset_active;
    if (reset_active_last === 1'b1 && reset_active === 1'b0) begin
      ports_quiet_at_release: assert (link_west_ready == '0 && link_east_valid == '0);
    end
  end

endmodule
