`timescale 1ns/1ps

module stripe_recovery_tb;

  // SIZES AND BOUNDS
  localparam int BEATS = 256;
  localparam int MAX_WEST_LINES = 4096;
  localparam int MAX_ROUND_LINES = 2048;
  localparam int LATENCY_BOUND = 14;
  localparam int ROUND_BOUND = 270;
  localparam int ROUND_STREAM_BOUND = 256;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam int FABRIC_PERIOD_PS = 2000;
  localparam int FABRIC_FIRST_EDGE_PS = 250;

  // Register port inputs change shortly after the fabric edge, so they never
  // race the edge that samples them.
  localparam real DRIVE_DELAY_NS = 0.1;

  // Decoders start round 0 this many cycles after the last pass beat has been
  // taken. Zero streams straight on, which the latency bound must survive.
  localparam int ROUND_TURNAROUND = 0;

  localparam int INGRESS_SLOTS = 3;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_MEMBER_COUNT = 12'h014;
  localparam logic [11:0] REG_FAILING_MASK = 12'h018;
  localparam logic [11:0] REG_SCRAMBLER_BASE = 12'h01C;
  localparam logic [11:0] REG_SCRAMBLER_STRIDE = 12'h020;
  localparam logic [11:0] REG_ROUND_LIMIT = 12'h024;
  localparam logic [11:0] REG_OFFSET = 12'h028;
  localparam logic [11:0] REG_ROUND_COUNT = 12'h02C;
  localparam logic [11:0] REG_TEMPERATURE = 12'h030;
  localparam logic [11:0] REG_DROOP = 12'h034;
  localparam logic [11:0] REG_TEMPERATURE_LIMIT = 12'h038;
  localparam logic [11:0] REG_DROOP_LIMIT = 12'h03C;
  localparam logic [11:0] REG_SENSOR_CONTROL = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5352_0001;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_STOP = 32'h2;

  localparam logic [31:0] STOP_ON_ALARM = 32'h8000_0000;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_RUNNING = 32'h02;
  localparam logic [31:0] STATUS_DONE = 32'h04;
  localparam logic [31:0] STATUS_ABORTED = 32'h08;
  localparam logic [31:0] STATUS_CONFIG_ERROR = 32'h10;
  localparam logic [31:0] STATUS_LOCKSTEP_ERROR = 32'h20;
  localparam logic [31:0] STATUS_CORE_READY = 32'h40;
  localparam logic [31:0] STATUS_STOPPED = 32'h80;

  localparam logic [31:0] IRQ_DONE = 32'h01;
  localparam logic [31:0] IRQ_ABORTED = 32'h02;
  localparam logic [31:0] IRQ_CONFIG_ERROR = 32'h04;
  localparam logic [31:0] IRQ_LOCKSTEP_ERROR = 32'h08;
  localparam logic [31:0] IRQ_TEMPERATURE_ALARM = 32'h10;
  localparam logic [31:0] IRQ_DROOP_ALARM = 32'h20;
  localparam logic [31:0] IRQ_ALL = 32'h3F;

  // TRAFFIC MODES
  localparam int GATE_FREE = 0;       // every link sends as soon as it can
  localparam int GATE_SCHEDULED = 1;  // rounds follow a common decoder schedule
  localparam int GATE_MANUAL = 2;     // rounds are released in bursts by the test

  // PORTS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic [1279:0] west_data = '0;
  logic [3:0] west_valid = '0;
  logic [3:0] west_ready;

  logic [1023:0] east_data;
  logic [3:0] east_valid;
  logic [3:0] east_ready = 4'b1111;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [25:0] scan_in = '0;
  logic [25:0] scan_out;

  // The bench is the only master and the engine the only slave.
  assign ahb_hready = ahb_hreadyout;

  stripe_recovery dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .west_data     (west_data),
    .west_valid    (west_valid),
    .west_ready    (west_ready),
    .east_data     (east_data),
    .east_valid    (east_valid),
    .east_ready    (east_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESULT REPORTING
  int error_count = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40)
      $display("ERROR at %0t: %s", $realtime, message);
    if (error_count == 40)
      $display("ERROR further messages suppressed");
  endfunction

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  // CLOCKS
  real core_period_ns = 0.909;
  int core_period_ps = 909;
  int cycle = 0;                     // index of the last rising core edge
  int fabric_cycle = 0;              // index of the last rising fabric edge

  function automatic void read_period();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.909;
    core_period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
  endfunction

  // The edge counter moves in the same step as the edge, so every process
  // woken by the edge reads the new index.
  initial begin
    int high_ps;
    read_period();
    high_ps = core_period_ps / 2;
    forever begin
      #((core_period_ps - high_ps) / 1000.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(FABRIC_FIRST_EDGE_PS / 1000.0);
    forever begin
      fabric_cycle = fabric_cycle + 1;
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // RANDOM SOURCES
  int unsigned west_random = 32'h1234_5679;
  int unsigned east_random = 32'h0BAD_F00D;
  int unsigned test_random = 32'h2545_F491;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int west_draw(input int range);
    west_random = xorshift(west_random);
    return int'(west_random % range);
  endfunction

  function automatic int east_draw(input int range);
    east_random = xorshift(east_random);
    return int'(east_random % range);
  endfunction

  function automatic int test_draw(input int range);
    test_random = xorshift(test_random);
    return int'(test_random % range);
  endfunction

  // CASE DATA
  logic [31:0] case_config [0:9];
  logic [1283:0] west_memory [0:MAX_WEST_LINES-1];
  logic [1027:0] east_memory [0:MAX_ROUND_LINES-1];

  string case_name = "";
  int case_members = 0;
  int case_mask = 0;
  int case_base = 0;
  int case_stride = 0;
  int case_rounds = 0;
  int case_offset = 0;
  int case_passes = 0;
  int case_failing = 0;
  int pass_lines = 0;                // accumulation beat sets
  int round_line_count = 0;          // round beat sets
  int west_line_count = 0;           // lines the decoders hold, discard lines included
  logic [3:0] round_links = '0;

  // TRAFFIC STATE
  bit traffic_on = 1'b0;
  bit junk_on = 1'b0;
  int gate_mode = GATE_FREE;
  int line_limit = MAX_WEST_LINES;   // lines at or above are never offered
  int east_line_limit = MAX_ROUND_LINES;
  int pass_bubble_percent = 0;
  int round_bubble_percent = 0;
  int bubble_longest = 3;
  int discard_gap = 8;
  int skew_largest = 0;
  int skew_random_percent = 0;
  int schedule_gap_percent = 0;

  int link_line [4][MAX_WEST_LINES];
  int link_total [4];
  int west_position [4];
  int west_open_edge [4];
  int west_skew [4];
  bit [3:0] west_fire = '0;
  bit [3:0] presenting_junk = '0;
  int junk_sent [4];
  int junk_target [4];

  int pass_beats_left = 0;
  int trailing_empty_lines = 0;
  bit round_open_known = 1'b0;
  int round_open_edge = 0;
  int last_pass_edge = 0;            // acceptance of the last pass beat
  int schedule_offset [MAX_ROUND_LINES];
  int release_count = 0;
  int release_edge = 0;

  int east_line [4][MAX_ROUND_LINES];
  int east_total [4];
  int east_position [4];
  bit [3:0] east_stalled = '0;
  logic [255:0] east_held [4];
  int east_low_percent = 0;
  int east_longest = 4;
  int east_low_left [4];
  logic [3:0] stall_mask = '0;
  int stall_start_edge = 0;
  int stall_end_edge = 0;

  int round_west_edge [MAX_ROUND_LINES][4];
  int round_east_edge [MAX_ROUND_LINES][4];

  // RESET AND IDLE STATE
  bit core_reset_episode = 1'b1;     // from a fall of core_rst_n until the engine is out of reset
  bit core_rise_seen = 1'b0;
  int core_fall_cycle = 0;
  int core_rise_cycle = 0;
  bit core_out_of_reset = 1'b0;
  bit expect_idle = 1'b0;
  bit fabric_checks_on = 1'b0;
  bit irq_must_stay_low = 1'b0;
  bit release_fabric_reset = 1'b0;
  logic [31:0] status_extra = '0;    // STATUS bits a job keeps once set, such as LOCKSTEP_ERROR

  initial begin
    for (int k = 0; k < 4; k++) begin
      link_total[k] = 0;
      west_position[k] = 0;
      west_open_edge[k] = 0;
      west_skew[k] = 0;
      junk_sent[k] = 0;
      junk_target[k] = 0;
      east_total[k] = 0;
      east_position[k] = 0;
      east_held[k] = '0;
      east_low_left[k] = 0;
    end
  end

  always @(negedge core_rst_n) begin
    core_reset_episode = 1'b1;
    core_rise_seen = 1'b0;
    core_fall_cycle = cycle;
  end

  always @(posedge core_rst_n) begin
    core_rise_seen = 1'b1;
    core_rise_cycle = cycle;
  end

  // WEST DRIVERS
  function automatic int draw_bubble(input int percent);
    if (percent > 0 && west_draw(100) < percent)
      return 1 + west_draw(bubble_longest);
    return 0;
  endfunction

  function automatic int draw_skew(input int k, input int line);
    int round_index;
    if (skew_largest == 0)
      return 0;
    if (west_draw(100) < skew_random_percent)
      return west_draw(skew_largest + 1);
    round_index = (line - pass_lines) / BEATS;
    return (k + round_index) % (skew_largest + 1);
  endfunction

  // Sets when link k may offer its next beat, at or after edge cycle.
  function automatic void plan_next_beat(input int k);
    int line;
    int gap;
    if (west_position[k] >= link_total[k])
      return;
    line = link_line[k][west_position[k]];
    gap = 0;
    if (line < pass_lines)
      gap = draw_bubble(pass_bubble_percent);
    else if (line < pass_lines + round_line_count)
      gap = draw_bubble(round_bubble_percent);
    else if (west_position[k] > 0 && link_line[k][west_position[k] - 1] < pass_lines + round_line_count)
      gap = discard_gap;
    west_open_edge[k] = cycle + 1 + gap;
    west_skew[k] = (line >= pass_lines) ? draw_skew(k, line) : 0;
  endfunction

  function automatic bit beat_open(input int k, input int line);
    int round_line;
    if (line >= line_limit)
      return 1'b0;
    if (cycle + 1 < west_open_edge[k])
      return 1'b0;
    if (line < pass_lines)
      return 1'b1;
    round_line = line - pass_lines;
    if (round_line >= round_line_count)
      return 1'b1;
    case (gate_mode)
      GATE_SCHEDULED:
        return round_open_known && cycle + 1 >= round_open_edge + schedule_offset[round_line] + west_skew[k];
      GATE_MANUAL:
        return round_line < release_count && cycle + 1 >= release_edge;
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic logic [319:0] junk_beat();
    logic [319:0] beat;
    for (int word = 0; word < 10; word++) begin
      west_random = xorshift(west_random);
      beat[32*word +: 32] = west_random;
    end
    return beat;
  endfunction

  always @(posedge core_clk) begin
    logic [3:0] valid_next;
    logic [1279:0] data_next;
    int line;
    valid_next = west_valid;
    data_next = west_data;

    // Decoders abandon the job while the engine is held in reset.
    if (core_reset_episode && core_rise_seen && cycle >= core_rise_cycle + 10 && traffic_on)
      traffic_on = 1'b0;

    for (int k = 0; k < 4; k++) begin
      if (west_fire[k]) begin
        if (presenting_junk[k]) begin
          junk_sent[k] = junk_sent[k] + 1;
          west_open_edge[k] = cycle + 1 + draw_bubble(pass_bubble_percent);
        end else begin
          west_position[k] = west_position[k] + 1;
          plan_next_beat(k);
        end
      end

      // an offered beat is held until it is taken
      if (!(west_valid[k] && !west_fire[k] && (presenting_junk[k] ? junk_on : traffic_on))) begin
        valid_next[k] = 1'b0;
        presenting_junk[k] = 1'b0;
        if (junk_on) begin
          if (junk_sent[k] < junk_target[k] && cycle + 1 >= west_open_edge[k]) begin
            valid_next[k] = 1'b1;
            presenting_junk[k] = 1'b1;
            data_next[320*k +: 320] = junk_beat();
          end
        end else if (traffic_on && west_position[k] < link_total[k]) begin
          line = link_line[k][west_position[k]];
          if (beat_open(k, line)) begin
            valid_next[k] = 1'b1;
            data_next[320*k +: 320] = west_memory[line][320*k +: 320];
          end
        end
      end
    end

    west_valid <= valid_next;
    west_data <= data_next;
  end

  // EAST SINKS
  always @(posedge core_clk) begin
    logic [3:0] ready_next;
    for (int k = 0; k < 4; k++) begin
      ready_next[k] = 1'b1;
      if (east_low_left[k] > 0) begin
        east_low_left[k] = east_low_left[k] - 1;
        ready_next[k] = 1'b0;
      end else if (east_low_percent > 0 && east_draw(100) < east_low_percent) begin
        east_low_left[k] = east_draw(east_longest);
        ready_next[k] = 1'b0;
      end
      if (stall_mask[k] && cycle + 1 >= stall_start_edge && cycle + 1 < stall_end_edge)
        ready_next[k] = 1'b0;
    end
    east_ready <= ready_next;
  end

  // PORT MONITOR
  function automatic void report_mismatch(input int k, input int round_line, input logic [255:0] got,
                                          input logic [255:0] want);
    int position;
    position = 0;
    for (int i = 63; i >= 0; i--)
      if (got[4*i +: 4] !== want[4*i +: 4])
        position = i;
    fail($sformatf("east link %0d round %0d beat %0d position %0d: extrinsic %0d, model %0d",
                   k, round_line / BEATS, round_line % BEATS, position,
                   $signed(got[4*position +: 4]), $signed(want[4*position +: 4])));
  endfunction

  // Inputs change just after a rising edge and outputs are registered, so
  // every level is sampled at the falling edge and describes the handshake
  // of the coming rising edge.
  always @(negedge core_clk) begin
    int line;
    int round_line;
    int edge_index;
    bit reset_window;
    edge_index = cycle + 1;

    // west acceptance
    for (int k = 0; k < 4; k++) begin
      west_fire[k] = west_valid[k] && west_ready[k];
      if (west_fire[k] && !presenting_junk[k]) begin
        line = link_line[k][west_position[k]];
        if (line < pass_lines) begin
          pass_beats_left = pass_beats_left - 1;
          if (pass_beats_left == 0) begin
            round_open_known = 1'b1;
            last_pass_edge = edge_index;
            round_open_edge = edge_index + 2 * trailing_empty_lines + ROUND_TURNAROUND;
          end
        end else begin
          round_line = line - pass_lines;
          if (round_line < round_line_count)
            round_west_edge[round_line][k] = edge_index;
        end
      end
    end

    // east acceptance and order
    for (int k = 0; k < 4; k++) begin
      if (east_valid[k] === 1'b1) begin
        if (east_position[k] >= east_total[k]) begin
          if (east_ready[k])
            fail($sformatf("east link %0d delivered a beat while none was due", k));
          else
            fail($sformatf("east link %0d raised east_valid while no beat was due", k));
        end else if (east_ready[k]) begin
          round_line = east_line[k][east_position[k]];
          if (east_data[256*k +: 256] !== east_memory[round_line][256*k +: 256])
            report_mismatch(k, round_line, east_data[256*k +: 256], east_memory[round_line][256*k +: 256]);
          round_east_edge[round_line][k] = edge_index;
          east_position[k] = east_position[k] + 1;
        end
      end
      if (east_stalled[k] && !core_reset_episode) begin
        if (east_valid[k] !== 1'b1)
          fail($sformatf("east link %0d dropped east_valid while east_ready was low", k));
        else if (east_data[256*k +: 256] !== east_held[k])
          fail($sformatf("east link %0d changed east_data while east_ready was low", k));
      end
      east_stalled[k] = east_valid[k] && !east_ready[k];
      east_held[k] = east_data[256*k +: 256];
    end

    // core reset window
    if (core_reset_episode) begin
      reset_window = cycle >= core_fall_cycle + 2 && (!core_rise_seen || cycle < core_rise_cycle + 20);
      if (reset_window && west_ready !== 4'b0000)
        fail($sformatf("west_ready %b in core reset (fall after edge %0d, rise after edge %0d)",
                       west_ready, core_fall_cycle, core_rise_seen ? core_rise_cycle : -1));
      if (reset_window && east_valid !== 4'b0000)
        fail($sformatf("east_valid %b in core reset (fall after edge %0d, rise after edge %0d)",
                       east_valid, core_fall_cycle, core_rise_seen ? core_rise_cycle : -1));
      if (core_rise_seen && cycle >= core_rise_cycle + 20) begin
        core_reset_episode = 1'b0;
        core_out_of_reset = 1'b1;
        for (int k = 0; k < 4; k++) begin
          east_total[k] = east_position[k];
          east_stalled[k] = 1'b0;
        end
      end
    end

    // levels after reset
    if (core_out_of_reset && !core_reset_episode) begin
      if ($isunknown({west_ready, east_valid}))
        fail($sformatf("unknown link control: west_ready %b east_valid %b", west_ready, east_valid));
      if (expect_idle && west_ready !== 4'b1111)
        fail($sformatf("west_ready %b while no job runs", west_ready));
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checks_on) begin
      if ($isunknown({irq, ahb_hreadyout, ahb_hresp}))
        fail($sformatf("unknown register port output: irq %b hreadyout %b hresp %b", irq, ahb_hreadyout, ahb_hresp));
      if (irq_must_stay_low && irq !== 1'b0)
        fail("irq raised by a job that ran through a fabric reset");
    end
  end

  // ALARM TIMING
  localparam logic [11:0] ALARM_LIMIT = 12'h800;
  localparam logic [11:0] SENSOR_HOT = 12'hA00;
  localparam logic [11:0] SENSOR_COOL = 12'h200;

  // While hot_driven is set the sensor reads hot from fabric edge hot_first
  // up to edge hot_last.
  bit hot_driven = 1'b0;
  int hot_first = 0;
  int hot_last = 0;

  always @(posedge fabric_clk) begin
    if (hot_driven)
      sensor_stimulus::temperature = (fabric_cycle >= hot_first && fabric_cycle < hot_last) ? SENSOR_HOT : SENSOR_COOL;
  end

  // irq is registered from IRQ_STATUS, so while TEMPERATURE_ALARM is the only
  // enabled bit it rises two edges after the start of the alarm cycle.
  bit irq_seen = 1'b0;
  int irq_rise_count = 0;
  int irq_alarm_cycle = 0;

  always @(negedge fabric_clk) begin
    if (irq === 1'b1 && !irq_seen) begin
      irq_rise_count = irq_rise_count + 1;
      irq_alarm_cycle = fabric_cycle - 2;
    end
    irq_seen = (irq === 1'b1);
  end

  // register port cycles
  int address_cycle = 0;             // last address phase taken
  int wait_state_cycle = 0;
  int error_cycle = 0;               // first cycle of the last ERROR response

  always @(negedge fabric_clk) begin
    if (ahb_hsel && ahb_htrans[1] && ahb_hready === 1'b1)
      address_cycle = fabric_cycle;
    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0)
      wait_state_cycle = fabric_cycle;
    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)
      error_cycle = fabric_cycle;
  end

  // Readings reach the register block at a fixed instant of every sensor
  // period, and the alarm falls in the first fabric cycle that starts after
  // it. Edge n of the fabric clock is taken to lie at n periods, so each
  // alarm seen at irq bounds the instant to one period. The bounds shrink
  // with every alarm noted, until later alarm cycles can be told in advance.
  bit alarm_timing_known = 1'b0;
  int alarm_early_ps = 0;            // bounds of the first noted alarm's instant
  int alarm_late_ps = 0;
  int alarm_rises = 0;

  function automatic int sensor_period_ps();
    return 16 * core_period_ps;
  endfunction

  function automatic int cycle_after(input int instant_ps);
    return instant_ps / FABRIC_PERIOD_PS + 1;
  endfunction

  function automatic void note_alarm(input int alarm_cycle);
    int early;
    int late;
    int readings;
    early = (alarm_cycle - 1) * FABRIC_PERIOD_PS;
    late = alarm_cycle * FABRIC_PERIOD_PS;
    if (!alarm_timing_known) begin
      alarm_early_ps = early;
      alarm_late_ps = late;
      alarm_timing_known = 1'b1;
      return;
    end
    readings = (early - alarm_early_ps + sensor_period_ps() / 2) / sensor_period_ps();
    if (early - readings * sensor_period_ps() > alarm_early_ps)
      alarm_early_ps = early - readings * sensor_period_ps();
    if (late - readings * sensor_period_ps() < alarm_late_ps)
      alarm_late_ps = late - readings * sensor_period_ps();
    if (alarm_early_ps >= alarm_late_ps) begin
      fail($sformatf("alarm in fabric cycle %0d is off the sensor period", alarm_cycle));
      alarm_timing_known = 1'b0;
    end
  endfunction

  // Returns the first alarm cycle at or after earliest that the bounds fix,
  // and makes the sensor read hot for that one reading.
  function automatic int plan_alarm(input int earliest);
    int readings;
    int first;
    int last;
    if (!alarm_timing_known) begin
      fail("alarm planned before its timing was learnt");
      return earliest;
    end
    readings = ((earliest - 1) * FABRIC_PERIOD_PS - alarm_late_ps) / sensor_period_ps();
    for (int i = 0; i < 40; i++) begin
      first = cycle_after(alarm_early_ps + readings * sensor_period_ps());
      last = cycle_after(alarm_late_ps - 1 + readings * sensor_period_ps());
      if (first == last && first >= earliest)
        break;
      readings = readings + 1;
    end
    if (first != last || first < earliest)
      fail($sformatf("no alarm cycle after %0d can be told in advance", earliest));
    hot_first = cycle_after(alarm_late_ps - 1 + (readings - 1) * sensor_period_ps());
    hot_last = first;
    hot_driven = 1'b1;
    alarm_rises = irq_rise_count;
    return first;
  endfunction

  task automatic wait_fabric_cycle(input int index);
    while (fabric_cycle < index)
      @(negedge fabric_clk);
  endtask

  // A transfer asked for now has its address phase in the next cycle.
  task automatic wait_address_cycle(input int index, input string what);
    if (fabric_cycle >= index)
      fail($sformatf("%s: address phase planned for fabric cycle %0d, now %0d", what, index, fabric_cycle));
    wait_fabric_cycle(index - 1);
  endtask

  // The planned alarm must be the one rise of irq since it was planned.
  task automatic check_alarm(input int alarm_cycle, input string what);
    wait_fabric_cycle(alarm_cycle + 3);
    if (irq_rise_count != alarm_rises + 1 || irq_alarm_cycle != alarm_cycle)
      fail($sformatf("%s: alarm planned for fabric cycle %0d, irq shows %0d alarms, the last in cycle %0d", what,
                     alarm_cycle, irq_rise_count - alarm_rises, irq_alarm_cycle));
    else
      note_alarm(alarm_cycle);
  endtask

  function automatic int round_sets_taken();
    int sets;
    int count;
    sets = round_line_count;
    for (int k = 0; k < 4; k++)
      if (round_links[k]) begin
        count = 0;
        while (count < round_line_count && round_west_edge[count][k] >= 0)
          count = count + 1;
        if (count < sets)
          sets = count;
      end
    return sets;
  endfunction

  // WATCHDOG
  real watchdog_ns = 120000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        finish_bench();
      end
    end
  end

  // AHB-LITE MASTER
  // One process owns the register port. A request starts at the next rising
  // fabric edge with its address phase and completes in the last cycle of its
  // data phase, so the next address phase follows without an idle cycle.
  // A request may carry a second transfer, whose address phase is placed
  // beside the first one's data phase and held through its wait state.
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_EITHER = 2;

  bit bus_pending = 1'b0;
  bit bus_write = 1'b0;
  logic [11:0] bus_address = '0;
  logic [31:0] bus_data = '0;
  logic [2:0] bus_size = 3'd2;
  int bus_response = RESPONSE_OKAY;
  bit bus_compare = 1'b0;
  logic [31:0] bus_expected = '0;
  string bus_name = "";
  bit bus_follow = 1'b0;             // second transfer in the first one's data phase
  bit bus_follow_write = 1'b0;
  logic [11:0] bus_follow_address = '0;
  logic [31:0] bus_follow_data = '0;
  int bus_follow_response = RESPONSE_OKAY;
  bit bus_follow_compare = 1'b0;
  logic [31:0] bus_follow_expected = '0;
  logic [31:0] bus_read_data = '0;
  bit bus_error = 1'b0;

  function automatic string bus_describe(input bit write, input logic [11:0] address, input logic [2:0] size);
    string text;
    if (write)
      text = $sformatf("write 0x%03h", address);
    else
      text = $sformatf("read 0x%03h", address);
    if (size != 3'd2)
      text = $sformatf("%s hsize %0d", text, size);
    return text;
  endfunction

  // Exactly one wait state for a word write to CONTROL, none for anything else.
  task automatic bus_data_phase(input string what, input bit control_write);
    int waits;
    waits = 0;
    @(negedge fabric_clk);
    while (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0 && waits < 16) begin
      waits = waits + 1;
      @(negedge fabric_clk);
    end
    if (waits != int'(control_write))
      fail($sformatf("%s took %0d wait states, %0d expected", what, waits, int'(control_write)));

    bus_read_data = ahb_hrdata;
    if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
      bus_error = 1'b0;
    end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      bus_error = 1'b1;
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      @(negedge fabric_clk);
      if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
        fail($sformatf("ERROR response to %s not completed in its second cycle (hreadyout %b hresp %b)",
                       what, ahb_hreadyout, ahb_hresp));
    end else begin
      fail($sformatf("malformed response to %s: hreadyout %b hresp %b", what, ahb_hreadyout, ahb_hresp));
      for (int i = 0; i < 16 && ahb_hreadyout !== 1'b1; i++)
        @(negedge fabric_clk);
      bus_error = 1'b1;
    end
  endtask

  task automatic bus_check(input string what, input int response, input bit compare, input logic [31:0] expected);
    if (response == RESPONSE_OKAY && bus_error)
      fail($sformatf("%s got ERROR", what));
    if (response == RESPONSE_ERROR && !bus_error)
      fail($sformatf("%s got OKAY, ERROR expected", what));
    if (compare && !bus_error && bus_read_data !== expected)
      fail($sformatf("%s returned 0x%08h, expected 0x%08h", what, bus_read_data, expected));
  endtask

  initial begin
    string what;
    string follow_what;
    forever begin
      wait (bus_pending);
      what = bus_describe(bus_write, bus_address, bus_size);
      if (bus_name != "")
        what = {bus_name, " (", what, ")"};
      follow_what = {bus_describe(bus_follow_write, bus_follow_address, 3'd2), " after ", what};

      // address phase
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = bus_address;
      ahb_hwrite = bus_write;
      ahb_hsize = bus_size;
      if (release_fabric_reset) begin
        fabric_rst_n = 1'b1;
        release_fabric_reset = 1'b0;
      end
      @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("hreadyout low in the address phase of %s", what));

      // data phase
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
      if (bus_write)
        ahb_hwdata = bus_data;
      if (bus_follow) begin
        ahb_haddr = bus_follow_address;
        ahb_hwrite = bus_follow_write;
        ahb_hsize = 3'd2;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      bus_data_phase(what, bus_write && bus_address == REG_CONTROL && bus_size == 3'd2);
      bus_check(what, bus_response, bus_compare, bus_expected);

      // overlapped transfer
      if (bus_follow) begin
        if (bus_error) begin
          fail($sformatf("%s cancelled by an ERROR", follow_what));
        end else begin
          @(posedge fabric_clk);
          #(DRIVE_DELAY_NS);
          if (bus_follow_write)
            ahb_hwdata = bus_follow_data;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          bus_data_phase(follow_what, bus_follow_write && bus_follow_address == REG_CONTROL);
          bus_check(follow_what, bus_follow_response, bus_follow_compare, bus_follow_expected);
        end
      end
      bus_pending = 1'b0;
    end
  end

  // MASTER HOLD
  // The bench checks its own side of the port. While hready is low the write
  // data stays, and in a wait state so does the address phase beside it.
  bit write_data_phase = 1'b0;
  bit hold_data = 1'b0;
  bit hold_address = 1'b0;
  logic [31:0] held_data = '0;
  logic [18:0] held_address = '0;

  always @(negedge fabric_clk) begin
    if (fabric_checks_on && hold_data && ahb_hwdata !== held_data)
      fail($sformatf("write data changed from 0x%08h to 0x%08h while hready was low", held_data, ahb_hwdata));
    if (fabric_checks_on && hold_address && {ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_haddr} !== held_address)
      fail("address phase changed during a wait state");
    hold_data = (ahb_hready === 1'b0) && write_data_phase;
    hold_address = (ahb_hready === 1'b0) && (ahb_hresp === 1'b0) && ahb_hsel && ahb_htrans[1];
    held_data = ahb_hwdata;
    held_address = {ahb_hsel, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_haddr};
    if (ahb_hready === 1'b1)
      write_data_phase = ahb_hsel && ahb_htrans[1] && ahb_hwrite;
  end

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input int response, input bit compare,
                              input logic [31:0] expected, input string name);
    bus_write = write;
    bus_address = address;
    bus_data = data;
    bus_size = size;
    bus_response = response;
    bus_compare = compare;
    bus_expected = expected;
    bus_name = name;
    bus_follow = 1'b0;
    bus_pending = 1'b1;
    wait (!bus_pending);
  endtask

  // A word write whose data phase carries the address phase of a second
  // transfer. bus_read_data is left from the second one.
  task automatic bus_overlap(input logic [11:0] address, input logic [31:0] data, input bit follow_write,
                             input logic [11:0] follow_address, input logic [31:0] follow_data,
                             input int follow_response, input bit follow_compare,
                             input logic [31:0] follow_expected, input string name);
    bus_write = 1'b1;
    bus_address = address;
    bus_data = data;
    bus_size = 3'd2;
    bus_response = RESPONSE_OKAY;
    bus_compare = 1'b0;
    bus_name = name;
    bus_follow = 1'b1;
    bus_follow_write = follow_write;
    bus_follow_address = follow_address;
    bus_follow_data = follow_data;
    bus_follow_response = follow_response;
    bus_follow_compare = follow_compare;
    bus_follow_expected = follow_expected;
    bus_pending = 1'b1;
    wait (!bus_pending);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bus_transfer(1'b0, address, 32'h0, 3'd2, RESPONSE_OKAY, 1'b0, 32'h0, "");
    data = bus_read_data;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    bus_transfer(1'b1, address, data, 3'd2, RESPONSE_OKAY, 1'b0, 32'h0, "");
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [2:0] size);
    bus_transfer(write, address, data, size, RESPONSE_ERROR, 1'b0, 32'h0, "");
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    bus_transfer(1'b0, address, 32'h0, 3'd2, RESPONSE_OKAY, 1'b1, expected, name);
  endtask

  task automatic write_then_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                                 input string name);
    bus_overlap(address, data, 1'b0, address, 32'h0, RESPONSE_OKAY, 1'b1, data & mask, name);
  endtask

  task automatic serve_check_irq();
    logic [31:0] status;
    logic [31:0] enable;
    ahb_read(REG_IRQ_STATUS, status);
    ahb_read(REG_IRQ_ENABLE, enable);
    @(negedge fabric_clk);
    if (irq !== |(status & enable & IRQ_ALL))
      fail($sformatf("irq %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", irq, status, enable));
  endtask

  // RESETS
  task automatic fabric_reset(input int cycles);
    @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    fabric_rst_n = 1'b0;
    repeat (cycles - 1) @(posedge fabric_clk);
    @(negedge fabric_clk);
    release_fabric_reset = 1'b1;
  endtask

  // Called at a falling core edge. The fraction places the fall inside the
  // core cycle and avoids 0.5, which is the rising edge.
  task automatic core_reset_pulse(input real fraction, input real width_ns);
    #(fraction * core_period_ns);
    core_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic bench_reset();
    logic [31:0] data;
    repeat (4) @(posedge fabric_clk);
    @(negedge fabric_clk);
    release_fabric_reset = 1'b1;
    ahb_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h in the first cycle after the fabric reset", data));
    fabric_checks_on = 1'b1;
    #(3.37);
    core_rst_n = 1'b1;
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 200, "CORE_READY after reset", data);
    if (data !== STATUS_CORE_READY)
      fail($sformatf("STATUS reads 0x%08h after reset", data));
    expect_idle = 1'b1;
  endtask

  task automatic serve_wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                                   input string what, output logic [31:0] status);
    for (int i = 0; i < limit; i++) begin
      ahb_read(REG_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("timeout waiting for %s, STATUS 0x%08h", what, status));
  endtask

  // CASES
  task automatic serve_load_case(input string name);
    string base;
    logic [3:0] mask;
    base = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < 10; i++)
      case_config[i] = 32'hFFFF_FFFF;
    $readmemh({base, ".config.hex"}, case_config);
    case_members = case_config[0];
    case_mask = case_config[1];
    case_base = case_config[2];
    case_stride = case_config[3];
    case_rounds = case_config[4];
    case_offset = case_config[5];
    case_passes = case_config[6];
    case_failing = case_config[7];
    west_line_count = case_config[8];
    round_line_count = case_config[9];
    pass_lines = case_passes * BEATS;
    round_links = 4'((1 << case_failing) - 1);

    if (case_members < 1 || case_members > 32 || case_passes != (case_members + 3) / 4
        || case_failing != $countones(case_mask) || case_rounds < 1
        || west_line_count != pass_lines + case_rounds * BEATS || round_line_count != case_rounds * BEATS
        || west_line_count + BEATS > MAX_WEST_LINES || round_line_count > MAX_ROUND_LINES) begin
      fail($sformatf("case %s is missing or inconsistent", name));
      finish_bench();
    end

    west_memory[west_line_count - 1] = '1;
    east_memory[round_line_count - 1] = '1;
    $readmemh({base, ".west.hex"}, west_memory);
    $readmemh({base, ".east.hex"}, east_memory);
    if (&west_memory[west_line_count - 1] || &east_memory[round_line_count - 1]) begin
      fail($sformatf("case %s has short beat files", name));
      finish_bench();
    end

    for (int line = pass_lines; line < west_line_count; line++) begin
      mask = west_memory[line][1283:1280];
      if (mask != round_links || east_memory[line - pass_lines][1027:1024] != round_links) begin
        fail($sformatf("case %s round line %0d has link mask %b", name, line - pass_lines, mask));
        finish_bench();
      end
    end
    line_limit = MAX_WEST_LINES;
    east_line_limit = MAX_ROUND_LINES;
  endtask

  // Decoders send one more round after the job's last beat set.
  function automatic void append_discard_round();
    for (int beat = 0; beat < BEATS; beat++)
      west_memory[west_line_count + beat] = west_memory[west_line_count - BEATS + beat];
    west_line_count = west_line_count + BEATS;
  endfunction

  task automatic serve_program_case();
    ahb_write(REG_MEMBER_COUNT, case_members);
    ahb_write(REG_FAILING_MASK, case_mask);
    ahb_write(REG_SCRAMBLER_BASE, case_base);
    ahb_write(REG_SCRAMBLER_STRIDE, case_stride);
    ahb_write(REG_ROUND_LIMIT, case_rounds);
    ahb_write(REG_OFFSET, case_offset);
  endtask

  task automatic serve_check_case_registers(input string when);
    check_register(REG_MEMBER_COUNT, case_members, {"MEMBER_COUNT ", when});
    check_register(REG_FAILING_MASK, case_mask, {"FAILING_MASK ", when});
    check_register(REG_SCRAMBLER_BASE, case_base, {"SCRAMBLER_BASE ", when});
    check_register(REG_SCRAMBLER_STRIDE, case_stride, {"SCRAMBLER_STRIDE ", when});
    check_register(REG_ROUND_LIMIT, case_rounds, {"ROUND_LIMIT ", when});
    check_register(REG_OFFSET, case_offset, {"OFFSET ", when});
  endtask

  // JOBS
  function automatic void arm_traffic();
    logic [3:0] mask;
    int offset;
    if (core_reset_episode)
      fail("traffic armed while the core is in reset");
    for (int k = 0; k < 4; k++) begin
      link_total[k] = 0;
      west_position[k] = 0;
      east_total[k] = 0;
      east_position[k] = 0;
      east_stalled[k] = 1'b0;
    end
    pass_beats_left = 0;
    trailing_empty_lines = 0;
    for (int line = 0; line < west_line_count; line++) begin
      mask = west_memory[line][1283:1280];
      for (int k = 0; k < 4; k++)
        if (mask[k]) begin
          link_line[k][link_total[k]] = line;
          link_total[k] = link_total[k] + 1;
          if (line < pass_lines)
            pass_beats_left = pass_beats_left + 1;
        end
      if (line < pass_lines)
        trailing_empty_lines = (mask == 4'b0000) ? trailing_empty_lines + 1 : 0;
    end
    for (int round_line = 0; round_line < round_line_count; round_line++) begin
      for (int k = 0; k < 4; k++) begin
        round_west_edge[round_line][k] = -1;
        round_east_edge[round_line][k] = -1;
        if (round_links[k] && round_line < east_line_limit) begin
          east_line[k][east_total[k]] = round_line;
          east_total[k] = east_total[k] + 1;
        end
      end
    end
    offset = 0;
    for (int round_line = 0; round_line < round_line_count; round_line++) begin
      schedule_offset[round_line] = offset;
      offset = offset + 1;
      if (schedule_gap_percent > 0 && test_draw(100) < schedule_gap_percent)
        offset = offset + 1 + test_draw(3);
    end
    round_open_known = (pass_beats_left == 0);
    round_open_edge = cycle + 1 + 2 * trailing_empty_lines + ROUND_TURNAROUND;
    last_pass_edge = cycle + 1;
    release_count = 0;
    release_edge = 0;
    for (int k = 0; k < 4; k++) begin
      west_open_edge[k] = 0;
      plan_next_beat(k);
    end
    traffic_on = 1'b1;
  endfunction

  function automatic bit west_finished();
    for (int k = 0; k < 4; k++)
      if (west_position[k] < link_total[k] && link_line[k][west_position[k]] < line_limit)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit east_finished();
    for (int k = 0; k < 4; k++)
      if (east_position[k] < east_total[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit job_lines_sent();
    for (int k = 0; k < 4; k++)
      if (west_position[k] < link_total[k] && link_line[k][west_position[k]] < pass_lines + round_line_count
          && link_line[k][west_position[k]] < line_limit)
        return 1'b0;
    return 1'b1;
  endfunction

  // START sets BUSY at the end of its wait state, so the transfer overlapped
  // with it already sees BUSY. With config_behind that transfer is a refused
  // MEMBER_COUNT write, otherwise a STATUS read.
  task automatic serve_start_job(input bit config_behind);
    logic [31:0] status;
    expect_idle = 1'b0;
    if (config_behind) begin
      bus_overlap(REG_CONTROL, CONTROL_START, 1'b1, REG_MEMBER_COUNT, case_members ^ 32'h1, RESPONSE_ERROR, 1'b0,
                  32'h0, "START");
      ahb_read(REG_STATUS, status);
    end else begin
      bus_overlap(REG_CONTROL, CONTROL_START, 1'b0, REG_STATUS, 32'h0, RESPONSE_OKAY, 1'b0, 32'h0, "START");
      status = bus_read_data;
    end

    for (int i = 0; i < 100; i++) begin
      if (status !== (STATUS_CORE_READY | STATUS_BUSY) && status !== (STATUS_CORE_READY | STATUS_BUSY | STATUS_RUNNING))
        fail($sformatf("STATUS 0x%08h while job %s starts", status, case_name));
      if (status[1])
        break;
      ahb_read(REG_STATUS, status);
    end
    if (!status[1])
      fail($sformatf("RUNNING not set for job %s", case_name));
    arm_traffic();
  endtask

  // Polls STATUS until BUSY clears, allowing only the values of a running
  // and an ending job.
  task automatic serve_wait_job_end(input bit stopped, input int rounds, input bit all_delivered);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] ending;
    ending = STATUS_CORE_READY | STATUS_DONE | (stopped ? STATUS_STOPPED : 32'h0) | status_extra;
    status = '0;
    for (int i = 0; i < 40000; i++) begin
      ahb_read(REG_STATUS, status);
      if (status !== (STATUS_CORE_READY | STATUS_BUSY | STATUS_RUNNING | status_extra)
          && status !== (ending | STATUS_BUSY | STATUS_RUNNING)
          && status !== (ending | STATUS_BUSY) && status !== ending)
        fail($sformatf("STATUS 0x%08h during job %s", status, case_name));
      if (!status[0])
        break;
    end
    if (status !== ending)
      fail($sformatf("STATUS 0x%08h at the end of job %s, expected 0x%08h", status, case_name, ending));
    if (all_delivered && !east_finished())
      fail($sformatf("job %s ended with extrinsics outstanding: %0d/%0d %0d/%0d %0d/%0d %0d/%0d", case_name,
                     east_position[0], east_total[0], east_position[1], east_total[1],
                     east_position[2], east_total[2], east_position[3], east_total[3]));
    if (all_delivered && !job_lines_sent())
      fail($sformatf("job %s ended with west beats not taken", case_name));
    if (rounds >= 0)
      check_register(REG_ROUND_COUNT, rounds, "ROUND_COUNT");
    ahb_read(REG_IRQ_STATUS, data);
    if ((data & 32'h0F) !== IRQ_DONE)
      fail($sformatf("IRQ_STATUS 0x%08h at the end of job %s", data, case_name));
    serve_check_irq();
    ahb_write(REG_IRQ_STATUS, IRQ_DONE);
    serve_check_irq();
    expect_idle = 1'b1;
  endtask

  task automatic serve_wait_west_finished(input int limit);
    for (int i = 0; i < limit && !west_finished(); i++)
      @(negedge core_clk);
    if (!west_finished())
      fail($sformatf("west beats of %s not all taken: %0d/%0d %0d/%0d %0d/%0d %0d/%0d", case_name,
                     west_position[0], link_total[0], west_position[1], link_total[1],
                     west_position[2], link_total[2], west_position[3], link_total[3]));
    traffic_on = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // A stopped job delivers every beat set that entered before the stop.
  // Of the beat sets taken before it, only those still in the ingress slots
  // may be missing.
  task automatic serve_wait_stopped_job(input int taken);
    int delivered;
    serve_wait_job_end(1'b1, -1, 1'b0);
    delivered = east_position[0];
    for (int k = 1; k < 4; k++)
      if (round_links[k] && east_position[k] != delivered)
        fail($sformatf("after a stop link %0d delivered %0d extrinsics, link 0 %0d", k, east_position[k], delivered));
    if (delivered >= round_line_count)
      fail($sformatf("stop did not end job %s early", case_name));
    if (taken >= 0 && delivered + INGRESS_SLOTS < taken)
      fail($sformatf("job %s delivered %0d beat sets after a stop, %0d were taken before it", case_name, delivered,
                     taken));
    check_register(REG_ROUND_COUNT, delivered / BEATS, "ROUND_COUNT after a stop");
    for (int k = 0; k < 4; k++)
      east_total[k] = east_position[k];
    serve_wait_west_finished(2000);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    program_case();
    start_job();
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);
  endtask

  task automatic serve_send_junk(input int beats);
    for (int k = 0; k < 4; k++) begin
      junk_sent[k] = 0;
      junk_target[k] = beats;
      west_open_edge[k] = 0;
    end
    junk_on = 1'b1;
    for (int i = 0; i < 20 * beats; i++) begin
      @(negedge core_clk);
      if (junk_sent[0] >= beats && junk_sent[1] >= beats && junk_sent[2] >= beats && junk_sent[3] >= beats)
        break;
    end
    if (junk_sent[0] < beats || junk_sent[1] < beats || junk_sent[2] < beats || junk_sent[3] < beats)
      fail($sformatf("beats outside a job not taken: %0d %0d %0d %0d of %0d",
                     junk_sent[0], junk_sent[1], junk_sent[2], junk_sent[3], beats));
    junk_on = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // MEASUREMENT
  task automatic measure(output int latency, output int round_cycles);
    int first;
    int last;
    latency = 0;
    round_cycles = 0;
    for (int round_line = 0; round_line < round_line_count; round_line++)
      for (int k = 0; k < 4; k++)
        if (round_links[k]) begin
          if (round_west_edge[round_line][k] < 0 || round_east_edge[round_line][k] < 0)
            fail($sformatf("round line %0d of link %0d has no timing", round_line, k));
          else if (round_east_edge[round_line][k] - round_west_edge[round_line][k] > latency)
            latency = round_east_edge[round_line][k] - round_west_edge[round_line][k];
        end
    for (int round_index = 0; round_index < case_rounds; round_index++) begin
      first = 32'h7FFF_FFFF;
      last = 0;
      for (int beat = 0; beat < BEATS; beat++)
        for (int k = 0; k < 4; k++)
          if (round_links[k]) begin
            if (round_west_edge[round_index * BEATS + beat][k] < first)
              first = round_west_edge[round_index * BEATS + beat][k];
            if (round_east_edge[round_index * BEATS + beat][k] > last)
              last = round_east_edge[round_index * BEATS + beat][k];
          end
      if (last - first + 1 > round_cycles)
        round_cycles = last - first + 1;
    end
  endtask

  // STEP SERVICE
  // The longer steps run in this one process at the request of the tests,
  // so the simulator keeps a single copy of each instead of one per call.
  localparam int STEP_CHECK_IRQ = 0;
  localparam int STEP_WAIT_STATUS = 1;
  localparam int STEP_LOAD_CASE = 2;
  localparam int STEP_PROGRAM_CASE = 3;
  localparam int STEP_START_JOB = 4;
  localparam int STEP_WAIT_JOB_END = 5;
  localparam int STEP_WAIT_WEST = 6;
  localparam int STEP_SEND_JUNK = 7;
  localparam int STEP_CASE_REGISTERS = 8;
  localparam int STEP_WAIT_STOPPED = 9;

  bit step_pending = 1'b0;
  int step_kind = 0;
  int step_first = 0;
  int step_second = 0;
  int step_third = 0;
  logic [31:0] step_mask = '0;
  logic [31:0] step_value = '0;
  logic [31:0] step_result = '0;
  string step_text = "";

  initial begin
    forever begin
      wait (step_pending);
      case (step_kind)
        STEP_CHECK_IRQ: serve_check_irq();
        STEP_WAIT_STATUS: serve_wait_status(step_mask, step_value, step_first, step_text, step_result);
        STEP_LOAD_CASE: serve_load_case(step_text);
        STEP_PROGRAM_CASE: serve_program_case();
        STEP_START_JOB: serve_start_job(step_first != 0);
        STEP_WAIT_JOB_END: serve_wait_job_end(step_first != 0, step_second, step_third != 0);
        STEP_WAIT_WEST: serve_wait_west_finished(step_first);
        STEP_SEND_JUNK: serve_send_junk(step_first);
        STEP_WAIT_STOPPED: serve_wait_stopped_job(step_first);
        default: serve_check_case_registers(step_text);
      endcase
      step_pending = 1'b0;
    end
  end

  task automatic request_step(input int kind, input int first, input int second, input int third, input string text);
    step_kind = kind;
    step_first = first;
    step_second = second;
    step_third = third;
    step_text = text;
    step_pending = 1'b1;
    wait (!step_pending);
  endtask

  task automatic check_irq();
    request_step(STEP_CHECK_IRQ, 0, 0, 0, "");
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what,
                             output logic [31:0] status);
    step_mask = mask;
    step_value = value;
    request_step(STEP_WAIT_STATUS, limit, 0, 0, what);
    status = step_result;
  endtask

  task automatic load_case(input string name);
    request_step(STEP_LOAD_CASE, 0, 0, 0, name);
  endtask

  task automatic program_case();
    request_step(STEP_PROGRAM_CASE, 0, 0, 0, "");
  endtask

  task automatic start_job();
    request_step(STEP_START_JOB, 0, 0, 0, "");
  endtask

  task automatic start_job_config_behind();
    request_step(STEP_START_JOB, 1, 0, 0, "");
  endtask

  task automatic wait_job_end(input bit stopped, input int rounds, input bit all_delivered);
    request_step(STEP_WAIT_JOB_END, stopped, rounds, all_delivered, "");
  endtask

  task automatic wait_west_finished(input int limit);
    request_step(STEP_WAIT_WEST, limit, 0, 0, "");
  endtask

  task automatic send_junk(input int beats);
    request_step(STEP_SEND_JUNK, beats, 0, 0, "");
  endtask

  task automatic check_case_registers(input string when);
    request_step(STEP_CASE_REGISTERS, 0, 0, 0, when);
  endtask

  task automatic wait_stopped_job(input int taken);
    request_step(STEP_WAIT_STOPPED, taken, 0, 0, "");
  endtask

  // TESTS
  task automatic test_workload();
    int latency;
    int round_cycles;
    bit reported;
    load_case("workload");
    gate_mode = GATE_SCHEDULED;
    program_case();
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
    start_job();
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);

    measure(latency, round_cycles);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE round_cycles %0d", round_cycles);
    if (latency > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles exceeds %0d", latency, LATENCY_BOUND));
    if (round_cycles > ROUND_BOUND)
      fail($sformatf("round %0d cycles exceeds %0d", round_cycles, ROUND_BOUND));
    if (round_cycles - latency > ROUND_STREAM_BOUND)
      fail($sformatf("round streams %0d cycles beyond latency, %0d allowed", round_cycles - latency,
                     ROUND_STREAM_BOUND));

    // rounds stream one beat per cycle on every link
    for (int k = 0; k < 4; k++) begin
      reported = 1'b0;
      if (round_links[k])
        for (int round_line = 1; round_line < round_line_count && !reported; round_line++)
          if (round_west_edge[round_line][k] != round_west_edge[round_line - 1][k] + 1) begin
            fail($sformatf("link %0d: round line %0d taken %0d cycles after the previous one",
                           k, round_line, round_west_edge[round_line][k] - round_west_edge[round_line - 1][k]));
            reported = 1'b1;
          end
    end
  endtask

  function automatic bit round_links_ready();
    return round_open_known && cycle + 1 > last_pass_edge && (west_ready & round_links) === round_links;
  endfunction

  task automatic test_stalls();
    int window;
    int first_line;
    int release_at;
    load_case("workload");
    gate_mode = GATE_MANUAL;
    pass_bubble_percent = 10;
    program_case();
    start_job();

    // The engine takes round beats only once the accumulation's last beat set
    // has entered, some cycles after the last pass beat. The bursts wait for
    // west_ready on every round link, so each one can be taken at once.
    for (int i = 0; i < 20000 && !round_links_ready(); i++)
      @(negedge core_clk);
    if (!round_links_ready())
      fail("west_ready never rose on the round links after the accumulation");

    // isolated bursts, with a stall starting every cycle from 0 to 12 after the first beat
    window = 0;
    for (int length = 1; length <= 8; length++)
      for (int offset = 0; offset <= 12; offset++) begin
        @(negedge core_clk);
        first_line = release_count;
        release_at = cycle + 2;
        release_edge = release_at;
        release_count = release_count + 1 + window % 4;
        stall_mask = (window % 3 == 0) ? 4'b1111 : 4'(1 << (window % 4));
        stall_start_edge = release_at + offset;
        stall_end_edge = release_at + offset + length;
        repeat (40) @(negedge core_clk);
        if (round_west_edge[first_line][0] != release_at)
          fail($sformatf("round line %0d taken at edge %0d, offered for edge %0d", first_line,
                         round_west_edge[first_line][0], release_at));
        window = window + 1;
      end

    // the rest streams under random back-pressure
    stall_mask = '0;
    east_low_percent = 20;
    east_longest = 8;
    @(negedge core_clk);
    release_edge = cycle + 2;
    release_count = round_line_count;
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);
  endtask

  task automatic test_skew();
    int latency;
    int round_cycles;
    load_case("workload");
    gate_mode = GATE_SCHEDULED;
    skew_largest = 2;
    skew_random_percent = 25;
    schedule_gap_percent = 4;
    pass_bubble_percent = 20;
    program_case();
    start_job();
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);
    measure(latency, round_cycles);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles with west skew exceeds %0d", latency, LATENCY_BOUND));
  endtask

  task automatic test_pages();
    pass_bubble_percent = 10;
    round_bubble_percent = 5;
    east_low_percent = 10;
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
    run_case("pages2");
    run_case("pages3");
    run_case("app16");
    run_case("members2");
    run_case("members3");
    run_case("members7");
  endtask

  task automatic test_accum();
    pass_bubble_percent = 30;
    bubble_longest = 3;
    round_bubble_percent = 10;
    east_low_percent = 15;
    run_case("accum32");
  endtask

  // one core reset in a running job, then the restart
  task automatic core_reset_point(input int kind, input int place, input real fraction, input real width_ns);
    logic [31:0] status;
    logic [31:0] data;
    bit started;
    int limit;

    for (limit = 0; limit < 20000; limit++) begin
      if (kind == 0 && west_position[0] >= place)
        break;
      if (kind == 1 && round_west_edge[place][0] >= 0)
        break;
      if (kind == 2 && job_lines_sent())
        break;
      @(negedge core_clk);
    end
    if (kind == 2)
      repeat (place) @(negedge core_clk);
    if (limit >= 20000)
      fail("core reset point not reached");
    if (east_finished())
      fail("core reset point reached after the job's last extrinsic");

    core_reset_pulse(fraction, width_ns);

    // a register access in the first fabric cycle after the reset
    ahb_read(REG_STATUS, status);
    if (width_ns > 8.0 && (status & (STATUS_CORE_READY | STATUS_ABORTED)) !== STATUS_ABORTED)
      fail($sformatf("STATUS 0x%08h right after a core reset of %0.1f ns", status, width_ns));
    ahb_expect_error(1'b1, REG_CONTROL, CONTROL_START, 3'd2);

    wait_status(STATUS_ABORTED | STATUS_BUSY | STATUS_RUNNING | STATUS_DONE, STATUS_ABORTED, 100,
                "ABORTED after a core reset", status);
    ahb_read(REG_IRQ_STATUS, data);
    if ((data & 32'h0F) !== IRQ_ABORTED)
      fail($sformatf("IRQ_STATUS 0x%08h after a core reset in a job", data));
    check_irq();
    ahb_write(REG_IRQ_STATUS, IRQ_ABORTED);
    check_irq();
    expect_idle = 1'b1;

    // the new job starts as soon as START is taken
    started = 1'b0;
    for (int i = 0; i < 100 && !started; i++) begin
      bus_transfer(1'b1, REG_CONTROL, CONTROL_START, 3'd2, RESPONSE_EITHER, 1'b0, 32'h0, "restart");
      started = !bus_error;
    end
    expect_idle = 1'b0;
    if (!started)
      fail("START refused after the core reset ended");
    for (int i = 0; i < 100; i++) begin
      ahb_read(REG_STATUS, status);
      if (status[1])
        break;
    end
    if (status !== (STATUS_CORE_READY | STATUS_BUSY | STATUS_RUNNING))
      fail($sformatf("STATUS 0x%08h after a restart", status));
    arm_traffic();
  endtask

  // Kind 0 falls after a pass beat of link 0, kind 1 after a round beat and
  // kind 2 a number of cycles after the last west beat of the job. A width
  // below 1 is a fraction of the core period.
  localparam int RESET_POINTS = 14;
  localparam int RESET_KIND [RESET_POINTS] = '{0, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2, 1, 0};
  localparam int RESET_PLACE [RESET_POINTS] = '{100, 30, 90, 150, 0, 1, 2, 3, 4, 5, 6, 7, 60, 200};
  localparam real RESET_FRACTION [RESET_POINTS] = '{0.3, 0.1, 0.6, 0.85, 0.2, 0.43, 0.66, 0.89, 0.2, 0.43, 0.66,
                                                    0.89, 0.6, 0.35};
  localparam real RESET_WIDTH [RESET_POINTS] = '{10.0, 10.0, 10.0, 12.0, 10.0, 10.0, 10.0, 10.0, 10.0, 10.0, 10.0,
                                                 10.0, 0.3, 0.4};

  task automatic test_core_reset();
    load_case("short");
    east_low_percent = 10;
    program_case();
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    start_job();

    for (int index = 0; index < RESET_POINTS; index++) begin
      core_reset_point(RESET_KIND[index], RESET_PLACE[index], RESET_FRACTION[index],
                       RESET_WIDTH[index] < 1.0 ? RESET_WIDTH[index] * core_period_ns : RESET_WIDTH[index]);
      if (index == 0)
        check_case_registers("after a core reset");
    end

    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);

    check_end_core_resets();
  endtask

  task automatic test_fabric_reset();
    logic [31:0] status;
    logic [31:0] data;
    int limit;

    // fabric reset in round 3 of a running job
    load_case("workload");
    east_low_percent = 10;
    program_case();
    ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
    start_job();
    for (limit = 0; limit < 20000 && east_position[0] < 3 * BEATS + 40; limit++)
      @(negedge core_clk);
    fabric_reset(4);
    irq_must_stay_low = 1'b1;
    ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
    check_register(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE after the fabric reset");
    check_register(REG_MEMBER_COUNT, 32'h0, "MEMBER_COUNT after the fabric reset");
    check_register(REG_ROUND_LIMIT, 32'h0, "ROUND_LIMIT after the fabric reset");
    check_register(REG_ROUND_COUNT, 32'h0, "ROUND_COUNT after the fabric reset");
    for (limit = 0; limit < 20000 && !east_finished(); limit++) begin
      ahb_read(REG_STATUS, status);
      if (!east_finished() && (status & (STATUS_BUSY | STATUS_DONE)) !== STATUS_BUSY)
        fail($sformatf("STATUS 0x%08h while a job runs through a fabric reset", status));
    end
    wait_status(STATUS_BUSY, 32'h0, 50, "BUSY to clear after a silent job", status);
    if (status !== STATUS_CORE_READY)
      fail($sformatf("STATUS 0x%08h after a silent job", status));
    check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a silent job");
    wait_west_finished(100);

    // START taken at the last fabric edge before the fabric reset
    load_case("short");
    program_case();
    expect_idle = 1'b0;
    fork
      ahb_write(REG_CONTROL, CONTROL_START);
      begin
        do
          @(negedge fabric_clk);
        while (!(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0));
        fabric_reset(3);
      end
    join
    ahb_read(REG_STATUS, status);
    wait_status(STATUS_BUSY, STATUS_BUSY, 50, "the core to take a START cut by a fabric reset", status);
    arm_traffic();
    for (limit = 0; limit < 20000 && !east_finished(); limit++)
      ahb_read(REG_STATUS, status);
    wait_status(STATUS_BUSY, 32'h0, 50, "BUSY to clear after a silent job", status);
    if (status !== STATUS_CORE_READY)
      fail($sformatf("STATUS 0x%08h after a silent job", status));
    check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a silent job");
    check_register(REG_MEMBER_COUNT, 32'h0, "MEMBER_COUNT after a silent job");
    wait_west_finished(100);
    expect_idle = 1'b1;
    irq_must_stay_low = 1'b0;

    // the engine then runs a normal job
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
    run_case("short");

    check_start_fabric_resets();
  endtask

  localparam int REGISTER_COUNT = 17;
  localparam logic [11:0] REGISTER_ADDRESS [REGISTER_COUNT] = '{
    REG_ID, REG_CONTROL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_MEMBER_COUNT, REG_FAILING_MASK,
    REG_SCRAMBLER_BASE, REG_SCRAMBLER_STRIDE, REG_ROUND_LIMIT, REG_OFFSET, REG_ROUND_COUNT, REG_TEMPERATURE,
    REG_DROOP, REG_TEMPERATURE_LIMIT, REG_DROOP_LIMIT, REG_SENSOR_CONTROL};
  localparam logic [31:0] REGISTER_RESET [REGISTER_COUNT] = '{
    ID_VALUE, 32'h0, STATUS_CORE_READY, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'hFFF, 32'h3FF, 32'h0};

  task automatic check_reset_values();
    for (int index = 0; index < REGISTER_COUNT; index++)
      check_register(REGISTER_ADDRESS[index], REGISTER_RESET[index], "reset value");
  endtask

  localparam int WRITABLE_COUNT = 9;
  localparam logic [11:0] WRITABLE_ADDRESS [WRITABLE_COUNT] = '{
    REG_IRQ_ENABLE, REG_MEMBER_COUNT, REG_FAILING_MASK, REG_SCRAMBLER_BASE, REG_SCRAMBLER_STRIDE, REG_ROUND_LIMIT,
    REG_OFFSET, REG_TEMPERATURE_LIMIT, REG_DROOP_LIMIT};
  localparam logic [31:0] WRITABLE_MASK [WRITABLE_COUNT] = '{
    IRQ_ALL, 32'h3F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hF, 32'h8000_0FFF, 32'h3FF};

  localparam int LIMIT_PATTERNS = 6;
  localparam logic [31:0] LIMIT_PATTERN [LIMIT_PATTERNS] = '{
    32'h8000_0000, 32'h8000_0FFF, 32'h7FFF_F5A5, 32'hC000_1A5A, 32'h0000_0800, 32'h8000_0001};

  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask, input string name);
    write_then_read(address, 32'hFFFF_FFFF, mask, name);
    write_then_read(address, 32'hA5C3_5A3C, mask, name);
    write_then_read(address, 32'h5A3C_A5C3, mask, name);
    write_then_read(address, 32'h0, mask, name);
  endtask

  task automatic check_busy_refusals();
    logic [31:0] status;
    ahb_expect_error(1'b1, REG_MEMBER_COUNT, 32'd7, 3'd2);
    ahb_expect_error(1'b1, REG_FAILING_MASK, 32'h3, 3'd2);
    ahb_expect_error(1'b1, REG_SCRAMBLER_BASE, 32'h1, 3'd2);
    ahb_expect_error(1'b1, REG_SCRAMBLER_STRIDE, 32'h1, 3'd2);
    ahb_expect_error(1'b1, REG_ROUND_LIMIT, 32'd9, 3'd2);
    ahb_expect_error(1'b1, REG_OFFSET, 32'd9, 3'd2);
    ahb_expect_error(1'b1, REG_CONTROL, CONTROL_START, 3'd2);
    ahb_expect_error(1'b1, REG_CONTROL, CONTROL_START | CONTROL_STOP, 3'd2);
    check_case_registers("after writes refused while busy");
    ahb_read(REG_STATUS, status);
    if (status !== (STATUS_CORE_READY | STATUS_BUSY | STATUS_RUNNING))
      fail($sformatf("STATUS 0x%08h after writes refused while busy", status));
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] status_before;
    logic [31:0] data;
    int limit;

    check_reset_values();

    // read and write
    for (int index = 0; index < WRITABLE_COUNT; index++)
      check_read_write(WRITABLE_ADDRESS[index], WRITABLE_MASK[index], "read and write");
    ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
    ahb_write(REG_DROOP_LIMIT, 32'h3FF);
    write_then_read(REG_CONTROL, 32'h0, 32'h0, "CONTROL");

    // STOP_ON_ALARM beside various limits
    for (int index = 0; index < LIMIT_PATTERNS; index++)
      write_then_read(REG_TEMPERATURE_LIMIT, LIMIT_PATTERN[index], 32'h8000_0FFF, "TEMPERATURE_LIMIT");
    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | 32'h123);
    ahb_write(REG_DROOP_LIMIT, 32'hFFFF_FFFF);
    ahb_expect_error(1'b1, REG_TEMPERATURE_LIMIT, 32'h0, 3'd1);
    ahb_expect_error(1'b1, REG_TEMPERATURE_LIMIT + 12'h2, 32'h0, 3'd2);
    check_register(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | 32'h123, "TEMPERATURE_LIMIT after refused writes");
    check_register(REG_DROOP_LIMIT, 32'h3FF, "DROOP_LIMIT written with bit 31");
    ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
    write_then_read(REG_CONTROL, 32'hFFFF_FFFC, 32'h0, "CONTROL");

    // read-only registers
    ahb_expect_error(1'b1, REG_ID, 32'h0, 3'd2);
    ahb_expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF, 3'd2);
    ahb_expect_error(1'b1, REG_ROUND_COUNT, 32'hFFFF_FFFF, 3'd2);
    ahb_expect_error(1'b1, REG_TEMPERATURE, 32'hFFFF_FFFF, 3'd2);
    ahb_expect_error(1'b1, REG_DROOP, 32'hFFFF_FFFF, 3'd2);
    check_register(REG_ID, ID_VALUE, "ID after a refused write");
    check_register(REG_STATUS, STATUS_CORE_READY, "STATUS after a refused write");
    check_register(REG_ROUND_COUNT, 32'h0, "ROUND_COUNT after a refused write");
    check_register(REG_TEMPERATURE, 32'h0, "TEMPERATURE after a refused write");
    check_register(REG_DROOP, 32'h0, "DROOP after a refused write");

    // size, alignment and map
    ahb_write(REG_OFFSET, 32'h5);
    ahb_expect_error(1'b1, REG_OFFSET, 32'h9, 3'd0);
    ahb_expect_error(1'b1, REG_OFFSET, 32'h9, 3'd1);
    ahb_expect_error(1'b1, REG_OFFSET, 32'h9, 3'd3);
    ahb_expect_error(1'b0, REG_OFFSET, 32'h0, 3'd0);
    ahb_expect_error(1'b0, REG_OFFSET, 32'h0, 3'd1);
    ahb_expect_error(1'b1, REG_OFFSET + 12'h1, 32'h9, 3'd2);
    ahb_expect_error(1'b1, REG_OFFSET + 12'h2, 32'h9, 3'd2);
    ahb_expect_error(1'b1, REG_OFFSET + 12'h3, 32'h9, 3'd2);
    ahb_expect_error(1'b0, REG_OFFSET + 12'h2, 32'h0, 3'd2);
    ahb_expect_error(1'b1, REG_OFFSET, 32'h9, 3'd2 | 3'd4);
    check_register(REG_OFFSET, 32'h5, "OFFSET after refused writes");
    ahb_expect_error(1'b0, 12'h044, 32'h0, 3'd2);
    ahb_expect_error(1'b1, 12'h044, 32'h1, 3'd2);
    ahb_expect_error(1'b0, 12'h080, 32'h0, 3'd2);
    ahb_expect_error(1'b1, 12'h0FC, 32'h1, 3'd2);
    ahb_expect_error(1'b0, 12'h400, 32'h0, 3'd2);
    ahb_expect_error(1'b1, 12'hFFC, 32'h1, 3'd2);
    ahb_write(REG_OFFSET, 32'h0);

    // illegal configurations, each followed by a legal job
    load_case("short");
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_CONFIG_ERROR);
    for (int index = 0; index < 7; index++) begin
      program_case();
      case (index)
        0: ahb_write(REG_MEMBER_COUNT, 32'd0);
        1: ahb_write(REG_MEMBER_COUNT, 32'd33);
        2: ahb_write(REG_FAILING_MASK, 32'h0);
        3: ahb_write(REG_FAILING_MASK, 32'h1);
        4: begin
          ahb_write(REG_MEMBER_COUNT, 32'd8);
          ahb_write(REG_FAILING_MASK, 32'h1F);
        end
        5: ahb_write(REG_FAILING_MASK, 32'h9);
        default: ahb_write(REG_ROUND_LIMIT, 32'd0);
      endcase
      ahb_read(REG_STATUS, status_before);
      bus_overlap(REG_CONTROL, CONTROL_START, 1'b0, REG_STATUS, 32'h0, RESPONSE_OKAY, 1'b0, 32'h0, "illegal START");
      status = bus_read_data;
      if (status !== (status_before | STATUS_CONFIG_ERROR))
        fail($sformatf("STATUS 0x%08h after illegal configuration %0d, 0x%08h before", status, index, status_before));
      check_register(REG_IRQ_STATUS, IRQ_CONFIG_ERROR, "IRQ_STATUS after an illegal configuration");
      check_irq();
      if (index == 0) begin
        // irq follows the enable, and IRQ_STATUS clears only where 1 is written
        ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
        check_irq();
        ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_CONFIG_ERROR);
        check_irq();
        ahb_write(REG_IRQ_STATUS, 32'h0);
        check_register(REG_IRQ_STATUS, IRQ_CONFIG_ERROR, "IRQ_STATUS after writing 0");
        ahb_write(REG_IRQ_STATUS, ~IRQ_CONFIG_ERROR);
        check_register(REG_IRQ_STATUS, IRQ_CONFIG_ERROR, "IRQ_STATUS after writing 1 to other bits");
        check_irq();
      end
      ahb_write(REG_IRQ_STATUS, IRQ_CONFIG_ERROR);
      check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing CONFIG_ERROR");
      check_irq();

      program_case();
      if (index == 0)
        start_job_config_behind();
      else
        start_job();
      if (index == 0) begin
        for (limit = 0; limit < 20000 && east_position[0] < 40; limit++)
          @(negedge core_clk);
        check_busy_refusals();
        write_then_read(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | 32'h5A5, 32'h8000_0FFF, "TEMPERATURE_LIMIT while busy");
        ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
        ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_CONFIG_ERROR);
      end
      wait_job_end(1'b0, case_rounds, 1'b1);
      wait_west_finished(100);
    end

    // sensor control last, since enabling it starts conversions
    write_then_read(REG_SENSOR_CONTROL, 32'hFFFF_FFFF, 32'h1, "SENSOR_CONTROL");
    write_then_read(REG_SENSOR_CONTROL, 32'h0, 32'h1, "SENSOR_CONTROL");

    check_alarm_resets();
  endtask

  // STOP_ON_ALARM is cleared by a fabric reset and kept by a core reset.
  task automatic check_alarm_resets();
    logic [31:0] status;
    logic [31:0] data;
    int limit;
    int delivered;

    // fabric reset in round 1 with the bit set
    load_case("workload");
    east_low_percent = 10;
    program_case();
    ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
    sensor_stimulus::temperature = SENSOR_COOL;
    ahb_write(REG_SENSOR_CONTROL, 32'h1);
    start_job();
    for (limit = 0; limit < 20000 && east_position[0] < BEATS + 40; limit++)
      @(negedge core_clk);
    fabric_reset(4);
    irq_must_stay_low = 1'b1;
    check_register(REG_TEMPERATURE_LIMIT, 32'hFFF, "TEMPERATURE_LIMIT in the first cycle after a fabric reset");
    ahb_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_TEMPERATURE_ALARM);
    check_register(REG_SENSOR_CONTROL, 32'h0, "SENSOR_CONTROL after a fabric reset");

    // an alarm at the reset limit leaves the job running
    sensor_stimulus::temperature = 12'hFFF;
    ahb_write(REG_SENSOR_CONTROL, 32'h1);
    for (limit = 0; limit < 60; limit++) begin
      ahb_read(REG_IRQ_STATUS, data);
      if (data[4])
        break;
    end
    if (data !== IRQ_TEMPERATURE_ALARM)
      fail($sformatf("IRQ_STATUS 0x%08h after an alarm in a job cut off by a fabric reset", data));
    delivered = east_position[0];
    repeat (120) @(negedge core_clk);
    if (east_position[0] < delivered + 60)
      fail($sformatf("%0d extrinsics in 120 cycles after an alarm with STOP_ON_ALARM cleared by the fabric reset",
                     east_position[0] - delivered));
    ahb_read(REG_STATUS, status);
    if ((status & (STATUS_BUSY | STATUS_DONE | STATUS_STOPPED)) !== STATUS_BUSY)
      fail($sformatf("STATUS 0x%08h after an alarm with STOP_ON_ALARM cleared by the fabric reset", status));

    // set again, the next alarm ends the job early and silently
    ahb_write(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM);
    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
    for (limit = 0; limit < 2000; limit++) begin
      ahb_read(REG_STATUS, status);
      if (!status[0])
        break;
      if ((status & (STATUS_DONE | STATUS_STOPPED)) !== 32'h0)
        fail($sformatf("STATUS 0x%08h while an alarm stops a job cut off by a fabric reset", status));
    end
    for (int k = 0; k < 4; k++)
      east_total[k] = east_position[k];
    if (status !== STATUS_CORE_READY)
      fail($sformatf("STATUS 0x%08h after an alarm stopped a job cut off by a fabric reset", status));
    delivered = east_position[0];
    for (int k = 1; k < 4; k++)
      if (round_links[k] && east_position[k] != delivered)
        fail($sformatf("after the alarm link %0d delivered %0d extrinsics, link 0 %0d", k, east_position[k],
                       delivered));
    if (delivered >= round_line_count)
      fail("alarm did not end the job cut off by the fabric reset early");
    check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS after a silent job stopped by an alarm");
    check_register(REG_ROUND_COUNT, 32'h0, "ROUND_COUNT after a silent job stopped by an alarm");
    wait_west_finished(2000);
    expect_idle = 1'b1;
    irq_must_stay_low = 1'b0;
    sensor_stimulus::temperature = SENSOR_COOL;
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
    run_case("short");

    // core reset in a job with the bit set
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
    start_job();
    for (limit = 0; limit < 20000 && east_position[0] < 40; limit++)
      @(negedge core_clk);
    core_reset_pulse(0.3, 10.0);
    check_register(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT,
                   "TEMPERATURE_LIMIT in the first cycle after a core reset");
    wait_status(STATUS_ABORTED | STATUS_BUSY | STATUS_RUNNING | STATUS_DONE, STATUS_ABORTED, 100,
                "ABORTED after a core reset", status);
    ahb_read(REG_IRQ_STATUS, data);
    if ((data & 32'h0F) !== IRQ_ABORTED)
      fail($sformatf("IRQ_STATUS 0x%08h after a core reset in a job", data));
    check_irq();
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    expect_idle = 1'b1;
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 200, "CORE_READY after a core reset", status);
    check_register(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT, "TEMPERATURE_LIMIT after a core reset");

    // the kept bit stops the next job
    start_job();
    for (limit = 0; limit < 20000 && east_position[0] < 60; limit++)
      @(negedge core_clk);
    sensor_stimulus::temperature = SENSOR_HOT;
    wait_stopped_job(round_sets_taken());
    sensor_stimulus::temperature = SENSOR_COOL;
    check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS after an alarm stop");
    ahb_write(REG_SENSOR_CONTROL, 32'h0);
    ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic test_jobs();
    logic [31:0] status;
    int limit;
    int delivered;

    // STOP with no job does nothing
    bus_overlap(REG_CONTROL, CONTROL_STOP, 1'b0, REG_STATUS, 32'h0, RESPONSE_OKAY, 1'b1, STATUS_CORE_READY,
                "STOP with no job");

    // back-to-back jobs on different stripes
    east_low_percent = 5;
    load_case("backtoback_a");
    program_case();
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
    start_job();
    for (limit = 0; limit < 20000 && east_position[0] < 100; limit++)
      @(negedge core_clk);
    ahb_expect_error(1'b1, REG_CONTROL, CONTROL_START | CONTROL_STOP, 3'd2);
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);
    run_case("backtoback_b");

    // decoders stop after round 1, then STOP ends the job
    load_case("workload");
    line_limit = pass_lines + 2 * BEATS;
    east_line_limit = 2 * BEATS;
    program_case();
    start_job();
    for (limit = 0; limit < 20000 && !east_finished(); limit++)
      @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    check_register(REG_STATUS, STATUS_CORE_READY | STATUS_BUSY | STATUS_RUNNING, "STATUS while waiting for round 2");
    ahb_write(REG_CONTROL, CONTROL_STOP);
    wait_job_end(1'b1, 2, 1'b1);
    wait_west_finished(100);

    // STOP in the middle of round 2 while the decoders keep sending
    line_limit = MAX_WEST_LINES;
    east_line_limit = MAX_ROUND_LINES;
    east_low_percent = 10;
    start_job();
    for (limit = 0; limit < 20000 && east_position[0] < 2 * BEATS + 60; limit++)
      @(negedge core_clk);
    ahb_write(REG_CONTROL, CONTROL_STOP);
    wait_job_end(1'b1, -1, 1'b0);
    delivered = east_position[0];
    for (int k = 1; k < 4; k++)
      if (east_position[k] != delivered)
        fail($sformatf("after STOP link %0d delivered %0d extrinsics, link 0 %0d", k, east_position[k], delivered));
    if (delivered >= round_line_count)
      fail("STOP did not end the job early");
    check_register(REG_ROUND_COUNT, delivered / BEATS, "ROUND_COUNT after STOP");
    for (int k = 0; k < 4; k++)
      east_total[k] = east_position[k];
    wait_west_finished(2000);

    run_case("short");
  endtask

  // FAULT INJECTION
  // The lockstep check guards against a hardware fault, which no port can
  // cause. This bench also runs on netlists that keep no internal names, so
  // the lockstep run asks the top lockstep_fault_tb, which instantiates this
  // bench, to force one page channel's beat tag out of step. The tag goes to
  // the check alone, so every extrinsic stays exact.
  localparam int FAULT_NONE = 0;
  localparam int FAULT_BEAT_INDEX = 1;   // page channel 1, in a round
  localparam int FAULT_BEAT_VALID = 2;   // page channel 0, in a pass

  int fault_request = FAULT_NONE;        // cleared by the injecting top when done

  task automatic inject_fault(input int kind, input string what);
    fault_request = kind;
    for (int i = 0; i < 20 && fault_request != FAULT_NONE; i++)
      @(negedge core_clk);
    if (fault_request != FAULT_NONE) begin
      fail({"nothing injected ", what, ", the lockstep run needs the top lockstep_fault_tb"});
      fault_request = FAULT_NONE;
    end
  endtask

  // Waits for LOCKSTEP_ERROR in a running job, then checks its interrupt and
  // that clearing the interrupt leaves the status bit set.
  task automatic check_lockstep_raised(input string what);
    logic [31:0] status;
    logic [31:0] data;
    wait_status(STATUS_LOCKSTEP_ERROR, STATUS_LOCKSTEP_ERROR, 50, {"LOCKSTEP_ERROR after ", what}, status);
    if (status !== (STATUS_CORE_READY | STATUS_BUSY | STATUS_RUNNING | STATUS_LOCKSTEP_ERROR))
      fail($sformatf("STATUS 0x%08h after %s", status, what));
    status_extra = STATUS_LOCKSTEP_ERROR;
    ahb_read(REG_IRQ_STATUS, data);
    if (data !== IRQ_LOCKSTEP_ERROR)
      fail($sformatf("IRQ_STATUS 0x%08h after %s", data, what));
    @(negedge fabric_clk);
    if (irq !== 1'b1)
      fail($sformatf("irq %b after %s with LOCKSTEP_ERROR enabled", irq, what));
    check_irq();
    ahb_write(REG_IRQ_STATUS, IRQ_LOCKSTEP_ERROR);
    check_register(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS after clearing LOCKSTEP_ERROR, ", what});
    check_irq();
    check_register(REG_STATUS, STATUS_CORE_READY | STATUS_BUSY | STATUS_RUNNING | STATUS_LOCKSTEP_ERROR,
                   {"STATUS after clearing the interrupt, ", what});
  endtask

  task automatic test_lockstep();
    int limit;
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_LOCKSTEP_ERROR);

    // beat index of page channel 1 out of step in the round
    load_case("short");
    program_case();
    start_job();
    for (limit = 0; limit < 20000 && round_west_edge[60][1] < 0; limit++)
      @(negedge core_clk);
    check_register(REG_STATUS, STATUS_CORE_READY | STATUS_BUSY | STATUS_RUNNING, "STATUS before the fault");
    inject_fault(FAULT_BEAT_INDEX, "a wrong beat index");
    check_lockstep_raised("a wrong beat index");
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);
    status_extra = '0;

    // valid bit of page channel 0 dropped in the pass; START clears the status bit
    program_case();
    start_job();
    for (limit = 0; limit < 20000 && west_position[0] < 100; limit++)
      @(negedge core_clk);
    inject_fault(FAULT_BEAT_VALID, "a dropped beat valid");
    check_lockstep_raised("a dropped beat valid");
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);
    status_extra = '0;

    // the next job has no fault and reports none
    run_case("short");
  endtask

  task automatic test_discard();
    send_junk(64);

    load_case("workload");
    append_discard_round();
    pass_bubble_percent = 10;
    program_case();
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
    start_job();
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(1000);

    send_junk(64);
    run_case("short");
    send_junk(16);
  endtask

  task automatic wait_reading(input logic [11:0] temperature, input logic [9:0] droop);
    logic [31:0] data;
    logic [31:0] other;
    for (int i = 0; i < 100; i++) begin
      ahb_read(REG_TEMPERATURE, data);
      ahb_read(REG_DROOP, other);
      if (data === {1'b1, 19'h0, temperature} && other === {1'b1, 21'h0, droop})
        return;
    end
    fail($sformatf("readings 0x%08h 0x%08h, expected temperature 0x%03h and droop 0x%03h", data, other,
                   temperature, droop));
  endtask

  task automatic test_sensor();
    logic [31:0] data;
    logic [31:0] other;

    // readings follow the sensor once enabled
    sensor_stimulus::temperature = 12'h5A3;
    sensor_stimulus::droop = 10'h0C6;
    ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
    ahb_write(REG_IRQ_ENABLE, IRQ_TEMPERATURE_ALARM | IRQ_DROOP_ALARM);
    repeat (30) @(posedge fabric_clk);
    check_register(REG_TEMPERATURE, 32'h0, "TEMPERATURE with the sensor off");
    ahb_write(REG_SENSOR_CONTROL, 32'h1);
    wait_reading(12'h5A3, 10'h0C6);
    sensor_stimulus::temperature = 12'h3C1;
    sensor_stimulus::droop = 10'h2F0;
    wait_reading(12'h3C1, 10'h2F0);
    check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS below the limits");

    // alarms at and above the limits only
    ahb_write(REG_TEMPERATURE_LIMIT, 32'h3C2);
    ahb_write(REG_DROOP_LIMIT, 32'h2F1);
    repeat (40) @(posedge fabric_clk);
    check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS one code below the limits");
    check_irq();
    ahb_write(REG_TEMPERATURE_LIMIT, 32'h3C1);
    repeat (40) @(posedge fabric_clk);
    check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS at the temperature limit");
    check_irq();
    ahb_write(REG_DROOP_LIMIT, 32'h100);
    repeat (40) @(posedge fabric_clk);
    check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM | IRQ_DROOP_ALARM, "IRQ_STATUS above the droop limit");
    check_irq();

    // an alarm whose cause persists comes back after it is cleared
    ahb_write(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM);
    ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
    ahb_write(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM);
    repeat (40) @(posedge fabric_clk);
    check_register(REG_IRQ_STATUS, IRQ_DROOP_ALARM, "IRQ_STATUS after clearing the temperature alarm");
    ahb_write(REG_IRQ_STATUS, IRQ_DROOP_ALARM);
    repeat (40) @(posedge fabric_clk);
    check_register(REG_IRQ_STATUS, IRQ_DROOP_ALARM, "IRQ_STATUS with the droop cause still present");
    ahb_write(REG_IRQ_ENABLE, IRQ_TEMPERATURE_ALARM);
    check_irq();
    ahb_write(REG_IRQ_ENABLE, IRQ_TEMPERATURE_ALARM | IRQ_DROOP_ALARM);
    check_irq();
    ahb_write(REG_DROOP_LIMIT, 32'h3FF);
    ahb_write(REG_IRQ_STATUS, IRQ_DROOP_ALARM);
    repeat (40) @(posedge fabric_clk);
    check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with both causes gone");
    check_irq();

    // a disabled sensor leaves the last reading
    ahb_write(REG_SENSOR_CONTROL, 32'h0);
    repeat (40) @(posedge fabric_clk);
    sensor_stimulus::temperature = 12'h111;
    sensor_stimulus::droop = 10'h222;
    repeat (60) @(posedge fabric_clk);
    ahb_read(REG_TEMPERATURE, data);
    ahb_read(REG_DROOP, other);
    if (data !== 32'h8000_03C1 || other !== 32'h8000_02F0)
      fail($sformatf("readings 0x%08h 0x%08h after the sensor was disabled", data, other));

    // the sensor works while a job runs
    ahb_write(REG_SENSOR_CONTROL, 32'h1);
    load_case("short");
    program_case();
    start_job();
    wait_reading(12'h111, 10'h222);
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);

    check_alarm_stops();
    check_sensor_core_resets();
  endtask

  // Every reading alarms while the loop keeps clearing TEMPERATURE_ALARM, so
  // irq rises once for each reading.
  task automatic learn_alarm_timing();
    int rises;
    alarm_timing_known = 1'b0;
    hot_first = 0;
    hot_last = 0;
    hot_driven = 1'b1;
    ahb_write(REG_TEMPERATURE_LIMIT, ALARM_LIMIT);
    ahb_write(REG_IRQ_ENABLE, IRQ_TEMPERATURE_ALARM);
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    rises = irq_rise_count;
    hot_last = 32'h7FFF_FFFF;
    for (int i = 0; i < 80; i++) begin
      ahb_write(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM);
      if (irq_rise_count != rises) begin
        rises = irq_rise_count;
        note_alarm(irq_alarm_cycle);
      end
    end
    hot_last = 0;
    $display("alarm instant within %0d ps", alarm_late_ps - alarm_early_ps);
    repeat (20) @(posedge fabric_clk);
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic check_alarm_stops();
    logic [31:0] status;
    int limit;
    int alarm_cycle;
    int taken;
    int stall_cycle;

    learn_alarm_timing();

    // alarm stop in round 2 with beats in flight
    load_case("workload");
    east_low_percent = 10;
    program_case();
    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
    start_job();
    for (limit = 0; limit < 20000 && east_position[0] < 2 * BEATS + 60; limit++)
      @(negedge core_clk);
    alarm_cycle = plan_alarm(fabric_cycle + 12);
    wait_fabric_cycle(alarm_cycle);
    taken = round_sets_taken();
    check_alarm(alarm_cycle, "alarm in round 2");
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
    wait_stopped_job(taken);
    check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS after an alarm stop");
    check_irq();
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_TEMPERATURE_ALARM);
    check_irq();
    ahb_write(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM);
    check_irq();
    ahb_write(REG_IRQ_ENABLE, IRQ_TEMPERATURE_ALARM);

    // alarm with STOP_ON_ALARM clear
    load_case("short");
    program_case();
    ahb_write(REG_TEMPERATURE_LIMIT, ALARM_LIMIT);
    start_job();
    for (limit = 0; limit < 20000 && east_position[0] < 60; limit++)
      @(negedge core_clk);
    alarm_cycle = plan_alarm(fabric_cycle + 12);
    check_alarm(alarm_cycle, "alarm with STOP_ON_ALARM clear");
    if (east_finished())
      fail("job ended before its alarm");
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);
    check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS after an alarm with STOP_ON_ALARM clear");
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);

    // alarm and a STOP write in one cycle
    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
    start_job();
    for (limit = 0; limit < 20000 && east_position[0] < 60; limit++)
      @(negedge core_clk);
    alarm_cycle = plan_alarm(fabric_cycle + 12);
    wait_address_cycle(alarm_cycle - 1, "STOP beside an alarm");
    taken = round_sets_taken();
    ahb_write(REG_CONTROL, CONTROL_STOP);
    if (wait_state_cycle != alarm_cycle)
      fail($sformatf("STOP took effect in fabric cycle %0d, the alarm came in %0d", wait_state_cycle, alarm_cycle));
    check_alarm(alarm_cycle, "alarm beside STOP");
    wait_stopped_job(taken);
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);

    // alarms while idle, one cycle before START and in its wait cycle
    for (int place = 1; place >= 0; place--) begin
      alarm_cycle = plan_alarm(fabric_cycle + 12);
      wait_address_cycle(alarm_cycle - 1 + place, "START after an alarm");
      start_job();
      if (wait_state_cycle != alarm_cycle + place)
        fail($sformatf("START took effect in fabric cycle %0d, the alarm came in %0d", wait_state_cycle,
                       alarm_cycle));
      check_alarm(alarm_cycle, "alarm while idle");
      wait_job_end(1'b0, case_rounds, 1'b1);
      wait_west_finished(100);
      check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS after an alarm while idle");
      ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    end

    // alarm in the wait cycle and in either ERROR cycle of a refused START
    for (int place = 1; place <= 3; place++) begin
      start_job();
      for (limit = 0; limit < 20000 && east_position[0] < 60; limit++)
        @(negedge core_clk);
      alarm_cycle = plan_alarm(fabric_cycle + 12);
      wait_address_cycle(alarm_cycle - place, "refused START beside an alarm");
      taken = round_sets_taken();
      ahb_expect_error(1'b1, REG_CONTROL, CONTROL_START, 3'd2);
      if (wait_state_cycle != alarm_cycle - place + 1 || error_cycle != alarm_cycle - place + 2)
        fail($sformatf("refused START waited in fabric cycle %0d and gave ERROR from %0d, the alarm came in %0d",
                       wait_state_cycle, error_cycle, alarm_cycle));
      check_alarm(alarm_cycle, "alarm beside a refused START");
      check_case_registers("after a refused START beside an alarm");
      wait_stopped_job(taken);
      ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    end

    // alarm while BUSY is set and RUNNING still clear
    alarm_cycle = plan_alarm(fabric_cycle + 12);
    wait_address_cycle(alarm_cycle - 2, "START before an alarm");
    expect_idle = 1'b0;
    bus_overlap(REG_CONTROL, CONTROL_START, 1'b0, REG_STATUS, 32'h0, RESPONSE_OKAY, 1'b1,
                STATUS_CORE_READY | STATUS_BUSY, "START with an alarm before its job is taken");
    if (wait_state_cycle != alarm_cycle - 1)
      fail($sformatf("START took effect in fabric cycle %0d, the alarm came in %0d", wait_state_cycle, alarm_cycle));
    check_alarm(alarm_cycle, "alarm before the job is taken");
    wait_status(STATUS_BUSY, 32'h0, 100, "BUSY to clear after an alarm before the job was taken", status);
    if (status !== (STATUS_CORE_READY | STATUS_DONE | STATUS_STOPPED))
      fail($sformatf("STATUS 0x%08h after an alarm before the job was taken", status));
    check_register(REG_ROUND_COUNT, 32'h0, "ROUND_COUNT after an alarm before the job was taken");
    check_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_TEMPERATURE_ALARM,
                   "IRQ_STATUS after an alarm before the job was taken");
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    expect_idle = 1'b1;

    // TEMPERATURE_LIMIT written in the cycle of an alarm, the bit set and then clear before it
    for (int place = 0; place < 2; place++) begin
      ahb_write(REG_TEMPERATURE_LIMIT, place == 0 ? (STOP_ON_ALARM | ALARM_LIMIT) : 32'(ALARM_LIMIT));
      start_job();
      for (limit = 0; limit < 20000 && east_position[0] < 60; limit++)
        @(negedge core_clk);
      alarm_cycle = plan_alarm(fabric_cycle + 12);
      wait_address_cycle(alarm_cycle - 1, "TEMPERATURE_LIMIT write beside an alarm");
      taken = round_sets_taken();
      ahb_write(REG_TEMPERATURE_LIMIT, place == 0 ? 32'hFFF : (STOP_ON_ALARM | 32'hFFF));
      if (address_cycle != alarm_cycle - 1)
        fail($sformatf("TEMPERATURE_LIMIT written in fabric cycle %0d, the alarm came in %0d", address_cycle + 1,
                       alarm_cycle));
      check_alarm(alarm_cycle, "alarm beside a TEMPERATURE_LIMIT write");
      if (place == 0) begin
        wait_stopped_job(taken);
      end else begin
        wait_job_end(1'b0, case_rounds, 1'b1);
        wait_west_finished(100);
      end
      ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    end

    // alarms after the last beat set has entered, while east_ready holds its extrinsics
    east_low_percent = 0;
    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
    start_job();
    for (limit = 0; limit < 20000 && !job_lines_sent(); limit++)
      @(negedge core_clk);
    repeat (3) @(negedge core_clk);
    stall_mask = round_links;
    stall_start_edge = cycle + 2;
    stall_end_edge = cycle + 162;
    alarm_rises = irq_rise_count;
    hot_first = 0;
    hot_last = 32'h7FFF_FFFF;
    while (cycle + 1 < stall_end_edge)
      @(negedge core_clk);
    stall_cycle = fabric_cycle;
    hot_last = 0;
    if (irq_rise_count == alarm_rises || irq_alarm_cycle + 8 > stall_cycle)
      fail("no alarm while the job's last extrinsics were held");
    wait_job_end(1'b0, case_rounds, 1'b1);
    wait_west_finished(100);
    stall_mask = '0;
    hot_driven = 1'b0;
    ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  // CORE RESET WITH THE SENSOR IDLE
  localparam int SENSOR_RESET_TRIALS = 16;

  // At a limit of 0 every reading alarms, and each alarm is cleared within
  // two fabric cycles, so irq rises once for every reading.
  task automatic clear_alarms_until(input int last_cycle);
    while (fabric_cycle < last_cycle)
      ahb_write(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM);
  endtask

  task automatic sensor_reset_trial(input int trial, input bit fabric_reset_first, output int readings);
    logic [31:0] status;
    logic [31:0] status_before;
    logic [31:0] data;
    logic [31:0] temperature;
    logic [31:0] droop;
    int enable_cycles;
    real width_ns;
    int rises;
    int first;
    string what;

    enable_cycles = 20 + 4 * trial;
    width_ns = fabric_reset_first ? 35.0 - 2.0 * trial : 5.0 + 2.0 * trial;
    sensor_stimulus::temperature = 12'h5A0 + 12'(trial);
    sensor_stimulus::droop = 10'h1C0 + 10'(trial);

    // readings for a set number of fabric cycles, counted by their alarms
    ahb_write(REG_TEMPERATURE_LIMIT, 32'h0);
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    ahb_write(REG_IRQ_ENABLE, IRQ_TEMPERATURE_ALARM);
    wait_fabric_cycle(fabric_cycle + 2);
    if (irq !== 1'b0)
      fail("irq high before the sensor was enabled");
    rises = irq_rise_count;
    ahb_write(REG_SENSOR_CONTROL, 32'h1);
    first = fabric_cycle;
    clear_alarms_until(first + enable_cycles);
    ahb_write(REG_SENSOR_CONTROL, 32'h0);
    first = fabric_cycle;
    clear_alarms_until(first + 20);
    wait_fabric_cycle(first + 100);
    readings = irq_rise_count - rises;
    what = $sformatf("a core reset of %0.1f ns after %0d readings", width_ns, readings);

    temperature = {1'b1, 19'h0, sensor_stimulus::temperature};
    droop = {1'b1, 21'h0, sensor_stimulus::droop};
    if (fabric_reset_first) begin
      fabric_reset(4);
      temperature = 32'h0;
      droop = 32'h0;
      what = {what, " and a fabric reset"};
    end

    // limits at 0 and no alarm pending
    ahb_write(REG_TEMPERATURE_LIMIT, 32'h0);
    ahb_write(REG_DROOP_LIMIT, 32'h0);
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    first = fabric_cycle;
    while (fabric_cycle < first + 40) begin
      ahb_read(REG_IRQ_STATUS, data);
      if (data !== 32'h0) begin
        fail($sformatf("IRQ_STATUS 0x%08h with the sensor off, before %s", data, what));
        break;
      end
    end
    check_register(REG_TEMPERATURE, temperature, {"TEMPERATURE before ", what});
    check_register(REG_DROOP, droop, {"DROOP before ", what});
    ahb_read(REG_STATUS, status_before);

    // the core reset alone
    sensor_stimulus::temperature = 12'hFFF;
    sensor_stimulus::droop = 10'h3FF;
    @(negedge core_clk);
    core_reset_pulse(0.3, width_ns);
    wait_status(STATUS_CORE_READY, 32'h0, 10, {"CORE_READY to clear in ", what}, status);
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 100, {"CORE_READY after ", what}, status);
    wait_fabric_cycle(fabric_cycle + 40);
    check_register(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS after ", what});
    check_register(REG_TEMPERATURE, temperature, {"TEMPERATURE after ", what});
    check_register(REG_DROOP, droop, {"DROOP after ", what});
    check_register(REG_STATUS, status_before, {"STATUS after ", what});
  endtask

  task automatic check_sensor_core_resets();
    logic [31:0] status;
    int readings;
    int odd;
    int even;

    // Earlier steps leave an unknown number of readings since the last core
    // reset. The sensor is turned off and the core reset once, so that the
    // count of every trial starts from a cleared reading toggle.
    ahb_write(REG_SENSOR_CONTROL, 32'h0);
    wait_fabric_cycle(fabric_cycle + 100);
    @(negedge core_clk);
    core_reset_pulse(0.3, 10.0);
    wait_status(STATUS_CORE_READY, 32'h0, 10, "CORE_READY to clear in a core reset", status);
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 100, "CORE_READY after a core reset", status);

    for (int variant = 0; variant < 2; variant++) begin
      odd = 0;
      even = 0;
      for (int trial = 0; trial < SENSOR_RESET_TRIALS; trial++) begin
        sensor_reset_trial(trial, variant == 1, readings);
        if (readings % 2 == 1)
          odd = odd + 1;
        else
          even = even + 1;
      end
      $display("%s: %0d trials with an odd number of readings, %0d with an even number",
               variant == 1 ? "with a fabric reset" : "core reset alone", odd, even);
      if (odd == 0 || even == 0)
        fail("the trials did not take both odd and even numbers of readings");
    end

    // readings go on after the resets
    sensor_stimulus::temperature = 12'h3C1;
    sensor_stimulus::droop = 10'h2F0;
    ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
    ahb_write(REG_DROOP_LIMIT, 32'h3FF);
    ahb_write(REG_SENSOR_CONTROL, 32'h1);
    wait_reading(12'h3C1, 10'h2F0);
    ahb_write(REG_SENSOR_CONTROL, 32'h0);
  endtask

  // FABRIC RESET AFTER START
  // Time from the last rising core edge to rising fabric edge fabric_edge,
  // from the clock generators' first edges.
  function automatic int core_phase_ps(input int fabric_edge);
    longint edge_ps;
    longint core_first_ps;
    edge_ps = longint'(FABRIC_FIRST_EDGE_PS) + longint'(FABRIC_PERIOD_PS) * longint'(fabric_edge - 1);
    core_first_ps = longint'(core_period_ps - core_period_ps / 2);
    return int'((edge_ps - core_first_ps) % longint'(core_period_ps));
  endfunction

  // START takes effect at edge S, and fabric_rst_n is low at the edges from
  // S + delay for length edges. A START asked for now takes effect three
  // edges on, so the wait picks the fifth of the core period in which S lies.
  task automatic start_reset_trial(input int delay, input int length, input int fifth);
    logic [31:0] status;
    int limit;
    int start_edge;
    int release_cycle;
    string what;

    program_case();
    for (limit = 0; limit < 20 && core_phase_ps(fabric_cycle + 3) * 5 / core_period_ps != fifth; limit++)
      @(negedge fabric_clk);
    start_edge = fabric_cycle + 3;
    if (length == 1)
      what = $sformatf("a fabric reset at edge S+%0d", delay);
    else
      what = $sformatf("a fabric reset at edges S+%0d to S+%0d", delay, delay + length - 1);
    what = $sformatf("%s, with S %0d ps after a core edge", what, core_phase_ps(start_edge));
    if (limit >= 20)
      fail($sformatf("no START edge found in fifth %0d of the core period", fifth));

    expect_idle = 1'b0;
    fork
      ahb_write(REG_CONTROL, CONTROL_START);
      begin
        do
          @(negedge fabric_clk);
        while (!(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0));
        repeat (delay - 1) @(posedge fabric_clk);
        fabric_reset(length);
      end
    join
    if (wait_state_cycle + 1 != start_edge)
      fail($sformatf("START took effect at fabric edge %0d, planned for %0d", wait_state_cycle + 1, start_edge));
    release_cycle = fabric_cycle + 1;

    // the read in the first cycle after the release
    ahb_read(REG_STATUS, status);
    if (status !== (STATUS_CORE_READY | STATUS_BUSY))
      fail($sformatf("STATUS 0x%08h in the first cycle after %s, expected 0x%08h", status, what,
                     STATUS_CORE_READY | STATUS_BUSY));
    irq_must_stay_low = 1'b1;
    ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
    wait_fabric_cycle(release_cycle + 4);
    arm_traffic();

    // BUSY alone until the job has finished silently
    for (limit = 0; limit < 20000 && !east_finished(); limit++) begin
      ahb_read(REG_STATUS, status);
      if (!east_finished() && status !== (STATUS_CORE_READY | STATUS_BUSY)) begin
        fail($sformatf("STATUS 0x%08h in the job after %s", status, what));
        break;
      end
    end
    wait_status(STATUS_BUSY, 32'h0, 50, "BUSY to clear after a silent job", status);
    if (status !== STATUS_CORE_READY)
      fail($sformatf("STATUS 0x%08h after the silent job of %s", status, what));
    check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a silent job");
    wait_west_finished(100);
    expect_idle = 1'b1;
    irq_must_stay_low = 1'b0;
  endtask

  task automatic check_start_fabric_resets();
    load_case("members3");

    // one edge at S+1, twice in every fifth of the core period
    for (int trial = 0; trial < 10; trial++)
      start_reset_trial(1, 1, trial % 5);

    // one edge, later
    for (int delay = 2; delay <= 6; delay++)
      start_reset_trial(delay, 1, delay % 5);

    // two edges from S+1
    for (int fifth = 0; fifth < 5; fifth++)
      start_reset_trial(1, 2, fifth);

    ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
    run_case("members3");
  endtask

  // CORE RESET AT THE END OF A JOB
  localparam real END_RESET_WIDTH_NS = 3.0;

  int reported_rounds = 0;           // ROUND_COUNT of the last job that reported DONE
  int end_done_count = 0;
  int end_abort_count = 0;

  task automatic end_reset_pulse(input real offset_ns);
    #(offset_ns);
    core_rst_n = 1'b0;
    #(END_RESET_WIDTH_NS);
    core_rst_n = 1'b1;
  endtask

  // A job of one round ends with a core reset offset_ns after its last
  // extrinsic is taken. A stopped job, of two rounds sent against a limit of
  // three, gets the reset offset_ns after the edge at which STOP takes effect.
  task automatic end_reset_trial(input bit stop_written, input real offset_ns);
    logic [31:0] status;
    logic [31:0] rounds;
    logic [31:0] data;
    logic [31:0] done_status;
    int limit;
    int delivered;
    string what;
    string expected;

    // a whole two-round job leaves ROUND_COUNT at 2
    if (reported_rounds != 2) begin
      load_case("members2");
      program_case();
      start_job();
      wait_job_end(1'b0, 2, 1'b1);
      wait_west_finished(100);
      reported_rounds = 2;
    end

    if (stop_written) begin
      load_case("members2");
      program_case();
      ahb_write(REG_ROUND_LIMIT, 32'd3);
      what = $sformatf("a core reset %0.1f ns after a STOP in round 1", offset_ns);
    end else begin
      load_case("members3");
      program_case();
      what = $sformatf("a core reset %0.1f ns after the last extrinsic", offset_ns);
    end
    start_job();

    if (stop_written) begin
      for (limit = 0; limit < 20000 && east_position[0] < BEATS + 100; limit++)
        @(negedge core_clk);
      if (limit >= 20000)
        fail($sformatf("round 1 not reached before %s", what));
      fork
        ahb_write(REG_CONTROL, CONTROL_STOP);
        begin
          do
            @(negedge fabric_clk);
          while (!(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0));
          @(posedge fabric_clk);
          end_reset_pulse(offset_ns);
        end
      join
    end else begin
      for (limit = 0; limit < 20000 && !east_finished(); limit++)
        @(posedge core_clk);
      if (!east_finished())
        fail($sformatf("extrinsics outstanding before %s", what));
      end_reset_pulse(offset_ns);
    end

    // the job's own report or an abort, once the reset has passed
    wait_status(STATUS_CORE_READY, 32'h0, 10, {"CORE_READY to clear in ", what}, status);
    wait_status(STATUS_CORE_READY | STATUS_BUSY, STATUS_CORE_READY, 200, {"the engine to be idle after ", what},
                status);
    ahb_read(REG_ROUND_COUNT, rounds);
    ahb_read(REG_IRQ_STATUS, data);
    done_status = STATUS_CORE_READY | STATUS_DONE | (stop_written ? STATUS_STOPPED : 32'h0);
    if (status === done_status && rounds === 32'd1 && (data & 32'h0F) === IRQ_DONE) begin
      end_done_count = end_done_count + 1;
      reported_rounds = 1;
      delivered = east_position[0];
      for (int k = 1; k < 4; k++)
        if (round_links[k] && east_position[k] != delivered)
          fail($sformatf("link %0d delivered %0d extrinsics, link 0 %0d, in a job that reported DONE before %s", k,
                         east_position[k], delivered, what));
      if (delivered / BEATS != 1)
        fail($sformatf("%0d extrinsics on link 0 in a job that reported DONE before %s", delivered, what));
    end else if (status === (STATUS_CORE_READY | STATUS_ABORTED) && rounds === 32'(reported_rounds)
                 && (data & 32'h0F) === IRQ_ABORTED) begin
      end_abort_count = end_abort_count + 1;
    end else begin
      expected = $sformatf("STATUS 0x%08h with ROUND_COUNT 1, or 0x%08h with %0d", done_status,
                           STATUS_CORE_READY | STATUS_ABORTED, reported_rounds);
      fail($sformatf("STATUS 0x%08h, ROUND_COUNT %0d and IRQ_STATUS 0x%08h after %s, expected %s", status, rounds,
                     data, what, expected));
      reported_rounds = 0;
    end
    check_irq();
    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
    expect_idle = 1'b1;
  endtask

  task automatic check_end_core_resets();
    east_low_percent = 0;
    reported_rounds = 0;
    ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);

    // 1.2 to 5.4 ns after the last extrinsic of a one-round job
    for (int step = 0; step <= 14; step++)
      end_reset_trial(1'b0, 1.2 + 0.3 * step);
    $display("after the last extrinsic: %0d reported DONE, %0d ABORTED", end_done_count, end_abort_count);

    // 13 to 17 ns after a STOP in round 1
    end_done_count = 0;
    end_abort_count = 0;
    for (int step = 0; step <= 10; step++)
      end_reset_trial(1'b1, 13.0 + 0.4 * step);
    $display("after a STOP: %0d reported DONE, %0d ABORTED", end_done_count, end_abort_count);

    run_case("members2");
  endtask

  // MAIN
  initial begin
    string test_name;
    int seed;
    $timeformat(-9, 3, " ns", 0);
    read_period();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      west_random = west_random ^ seed;
      east_random = east_random ^ (seed * 7);
      test_random = test_random ^ (seed * 13);
    end
    $display("test %s, core clock %0d ps", test_name, core_period_ps);

    bench_reset();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "skew": test_skew();
      "pages": test_pages();
      "accum": test_accum();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "registers": test_registers();
      "jobs": test_jobs();
      "discard": test_discard();
      "sensor": test_sensor();
      "lockstep": test_lockstep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge core_clk);
    finish_bench();
  end

endmodule
