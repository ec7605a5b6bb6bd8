// AHB-Lite register block and job handshake on the fabric clock.
module ahb_registers (
  input  logic        clk,
  input  logic        reset_n,              // released synchronously to clk
  input  logic        test_enable,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,             // SEQ and NONSEQ are served alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // JOB TO THE CORE CLOCK
  output logic        start_request,
  output logic        stop_request,
  output logic [5:0]  transfer_member_count,
  output logic [31:0] transfer_failing_mask,
  output logic [15:0] transfer_round_limit,
  output logic [3:0]  transfer_offset,
  output logic [31:0] transfer_scrambler_base,
  output logic [31:0] transfer_scrambler_stride,

  // STATUS FROM THE CORE CLOCK
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_lockstep_error,
  input  logic [15:0] core_round_count,
  input  logic        core_stopped,

  // SENSOR
  output logic        sensor_enable,
  input  logic        reading_toggle,
  input  logic [11:0] reading_temperature,
  input  logic [9:0]  reading_droop
);

  localparam logic [31:0] ENGINE_ID = 32'h5352_0001;

  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CONTROL = 5'd1;
  localparam logic [4:0] INDEX_STATUS = 5'd2;
  localparam logic [4:0] INDEX_IRQ_STATUS = 5'd3;
  localparam logic [4:0] INDEX_IRQ_ENABLE = 5'd4;
  localparam logic [4:0] INDEX_MEMBER_COUNT = 5'd5;
  localparam logic [4:0] INDEX_FAILING_MASK = 5'd6;
  localparam logic [4:0] INDEX_SCRAMBLER_BASE = 5'd7;
  localparam logic [4:0] INDEX_SCRAMBLER_STRIDE = 5'd8;
  localparam logic [4:0] INDEX_ROUND_LIMIT = 5'd9;
  localparam logic [4:0] INDEX_OFFSET = 5'd10;
  localparam logic [4:0] INDEX_ROUND_COUNT = 5'd11;
  localparam logic [4:0] INDEX_TEMPERATURE = 5'd12;
  localparam logic [4:0] INDEX_DROOP = 5'd13;
  localparam logic [4:0] INDEX_TEMPERATURE_LIMIT = 5'd14;
  localparam logic [4:0] INDEX_DROOP_LIMIT = 5'd15;
  localparam logic [4:0] INDEX_SENSOR_CONTROL = 5'd16;

  // IRQ_STATUS bits
  localparam int IRQ_DONE = 0;
  localparam int IRQ_ABORTED = 1;
  localparam int IRQ_CONFIG_ERROR = 2;
  localparam int IRQ_LOCKSTEP_ERROR = 3;
  localparam int IRQ_TEMPERATURE_ALARM = 4;
  localparam int IRQ_DROOP_ALARM = 5;

  logic reset;

  assign reset = !reset_n;

  // SYNCHRONIZERS
  logic ready_synchronized;
  logic busy_synchronized;
  logic done_synchronized;
  logic lockstep_synchronized;
  logic toggle_synchronized;

  synchronizer #(
    .WIDTH (5)
  ) u_core_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  ({reading_toggle, core_lockstep_error, core_done, core_busy, core_ready}),
    .data_out ({toggle_synchronized, lockstep_synchronized, done_synchronized, busy_synchronized, ready_synchronized})
  );

  // REGISTER STATE
  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_WAIT,
    HANDSHAKE_REQUEST,
    HANDSHAKE_FINISH
  } handshake_t;

  handshake_t  handshake;
  logic        running;
  logic        status_done;
  logic        status_aborted;
  logic        status_config_error;
  logic        status_lockstep_error;
  logic        status_stopped;
  logic        busy;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  member_count;
  logic [31:0] failing_mask;
  logic [31:0] scrambler_base;
  logic [31:0] scrambler_stride;
  logic [15:0] round_limit;
  logic [3:0]  offset;
  logic [15:0] round_count;
  logic        reading_arrived;
  logic [11:0] temperature;
  logic [9:0]  droop;
  logic [11:0] temperature_limit;
  logic        stop_on_alarm;
  logic [9:0]  droop_limit;

  logic        start_withdrawn;

  assign busy = (handshake != HANDSHAKE_IDLE) || busy_synchronized || start_withdrawn;

  // CONFIGURATION CHECK
  logic [5:0] failing_count;
  logic       failing_beyond;
  logic       configuration_legal;

  always_comb begin
    failing_count = '0;
    failing_beyond = 1'b0;
    for (int member = 0; member < 32; member++) begin
      failing_count = failing_count + 6'(failing_mask[member]);
      if (failing_mask[member] && 6'(member) >= member_count) begin
        failing_beyond = 1'b1;
      end
    end
  end

  assign configuration_legal = (member_count >= 6'd1) && (member_count <= 6'd32)
                            && (failing_count >= 6'd2) && (failing_count <= 6'd4)
                            && !failing_beyond && (round_limit != '0);

  // ADDRESS PHASE
  logic       transfer;
  logic [4:0] address_index;
  logic       address_mapped;
  logic       address_aligned;
  logic       address_read_only;
  logic       address_configuration;
  logic       address_error;
  logic       address_start_refusal;
  logic       start_accept;

  assign transfer = hsel && hready && htrans[1];
  assign address_index = haddr[6:2];
  assign address_mapped = (haddr[11:7] == '0) && (address_index <= INDEX_SENSOR_CONTROL);
  assign address_aligned = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign address_read_only = (address_index == INDEX_ID) || (address_index == INDEX_STATUS)
                          || (address_index == INDEX_ROUND_COUNT) || (address_index == INDEX_TEMPERATURE)
                          || (address_index == INDEX_DROOP);
  assign address_configuration = (address_index >= INDEX_MEMBER_COUNT) && (address_index <= INDEX_OFFSET);


  assign address_error = !address_aligned || !address_mapped
                      || (hwrite && address_read_only)
                      || (hwrite && address_configuration && busy);
  assign address_start_refusal = hwrite && (address_index == INDEX_CONTROL) && (busy || !ready_synchronized);

  // DATA PHASE
  logic       phase_valid;
  logic       phase_write;
  logic [4:0] phase_index;
  logic       phase_error;
  logic       phase_start_refusal;
  logic       phase_control;    // CONTROL write, in its wait cycle
  logic       control_error;    // refused START, first error cycle
  logic       error_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_valid <= 1'b0;
      phase_error <= 1'b0;
      phase_start_refusal <= 1'b0;
      phase_control <= 1'b0;
      control_error <= 1'b0;
      error_second <= 1'b0;
    end else begin
      phase_valid <= transfer;
      phase_error <= transfer && address_error;
      phase_start_refusal <= transfer && address_start_refusal;
      phase_control <= transfer && !address_error && hwrite && (address_index == INDEX_CONTROL);
      control_error <= phase_control && phase_start_refusal && hwdata[0];
      error_second <= phase_error || control_error;
    end
  end

  always_ff @(posedge clk) begin
    phase_write <= hwrite;
    phase_index <= address_index;
  end

  // RESPONSE
  // A refused START is only known from the write data, so a CONTROL write takes
  // one wait state and both response outputs come straight from flops. The
  // pins are far from the register block, and 0.9 ns in plus 0.9 ns out leave
  // no time for logic between them.
  assign hreadyout = !(phase_error || phase_control || control_error);
  assign hresp = phase_error || control_error || error_second;

  // WRITE DECODE
  logic        write_strobe;
  logic [16:0] write_select;

  assign write_strobe = phase_valid && phase_write && !phase_error;

  always_comb begin
    for (int index = 0; index <= 16; index++) begin
      write_select[index] = write_strobe && (phase_index == 5'(index));
    end
  end

  logic start_command;
  logic start_illegal;
  logic stop_command;

  assign start_command = write_select[INDEX_CONTROL] && hwdata[0] && !phase_start_refusal;
  assign start_accept = start_command && configuration_legal;
  assign start_illegal = start_command && !configuration_legal;
  assign stop_command = write_select[INDEX_CONTROL] && hwdata[1] && !hwdata[0];

  // HANDSHAKE
  // A request goes up only while the core shows idle. A request cut short by
  // a fabric reset can leave the core busy with a job the register block has
  // lost, and START then waits with BUSY set until that job has ended.
  logic       core_idle;
  logic       abort;
  logic       job_done;
  logic       job_taken;
  handshake_t handshake_next;

  assign core_idle = !busy_synchronized;
  assign abort = ((handshake == HANDSHAKE_WAIT) || (handshake == HANDSHAKE_REQUEST)) && !ready_synchronized;
  assign job_done = (handshake == HANDSHAKE_REQUEST) && ready_synchronized && done_synchronized;
  assign job_taken = (handshake == HANDSHAKE_REQUEST) && ready_synchronized && busy_synchronized;

  always_comb begin
    handshake_next = handshake;
    case (handshake)
      HANDSHAKE_IDLE: begin
        if (start_accept && core_idle) begin
          handshake_next = HANDSHAKE_REQUEST;
        end else if (start_accept) begin
          handshake_next = HANDSHAKE_WAIT;
        end
      end
      HANDSHAKE_WAIT: begin
        if (abort) begin
          handshake_next = HANDSHAKE_FINISH;
        end else if (core_idle) begin
          handshake_next = HANDSHAKE_REQUEST;
        end
      end
      HANDSHAKE_REQUEST: begin
        if (abort || job_done) begin
          handshake_next = HANDSHAKE_FINISH;
        end
      end
      default: begin
        if (!busy_synchronized && !done_synchronized) begin
          handshake_next = HANDSHAKE_IDLE;
        end
      end
    endcase
  end

  // A temperature alarm with STOP_ON_ALARM set acts as a STOP write of its
  // own cycle. It belongs to no transfer, so a refused START beside it does
  // not drop it.
  logic temperature_alarm;
  logic alarm_stop;
  logic stop_set;
  logic stop_clear;

  assign alarm_stop = stop_on_alarm && temperature_alarm;
  assign stop_set = (stop_command || alarm_stop) && busy && (handshake != HANDSHAKE_FINISH);
  assign stop_clear = (handshake == HANDSHAKE_FINISH) || abort || job_done
                   || ((handshake == HANDSHAKE_IDLE) && !busy_synchronized && !start_withdrawn);

  always_ff @(posedge clk) begin
    if (reset) begin
      handshake <= HANDSHAKE_IDLE;
      start_request <= 1'b0;
      stop_request <= 1'b0;
      running <= 1'b0;
    end else begin
      handshake <= handshake_next;
      start_request <= (handshake_next == HANDSHAKE_REQUEST);
      stop_request <= stop_set || (stop_request && !stop_clear);
      running <= (running || job_taken) && (handshake_next == HANDSHAKE_REQUEST);
    end
  end

  // WITHDRAWN START
  // A fabric reset that meets a standing start request cannot take it back
  // from the core, which has seen it for at least two core edges and takes
  // the job. BUSY stays set until the core's busy has crossed back, or until
  // the core is reset.
  always_ff @(posedge clk) begin
    if (reset && start_request) begin
      start_withdrawn <= 1'b1;
    end else if (busy_synchronized || !ready_synchronized) begin
      start_withdrawn <= 1'b0;
    end
  end

  // JOB STATUS
  logic lockstep_previous;
  logic lockstep_event;

  always_ff @(posedge clk) begin
    lockstep_previous <= lockstep_synchronized;
  end

  assign lockstep_event = lockstep_synchronized && !lockstep_previous
                       && ((handshake == HANDSHAKE_REQUEST) || (handshake == HANDSHAKE_FINISH));

  always_ff @(posedge clk) begin
    if (reset || start_accept) begin
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_config_error <= 1'b0;
      status_lockstep_error <= 1'b0;
      status_stopped <= 1'b0;
    end else begin
      if (job_done) begin
        status_done <= 1'b1;
        status_stopped <= core_stopped;
      end
      if (abort) begin
        status_aborted <= 1'b1;
      end
      if (start_illegal) begin
        status_config_error <= 1'b1;
      end
      if (lockstep_event) begin
        status_lockstep_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_count <= '0;
    end else if (job_done) begin
      round_count <= core_round_count;
    end
  end

  // SENSOR READINGS
  // The core reset clears the reading toggle while core_ready is low, more
  // than four fabric cycles after it fell, so a toggle change counts only
  // while the synchronized ready is high or was high in the two cycles
  // before. The two cycles keep a reading taken just before a core reset.
  logic       toggle_previous;
  logic [1:0] ready_history;
  logic       reading_capture;
  logic       droop_alarm;

  always_ff @(posedge clk) begin
    toggle_previous <= toggle_synchronized;
    ready_history <= {ready_history[0], ready_synchronized};
  end

  assign reading_capture = (toggle_synchronized != toggle_previous)
                        && (ready_synchronized || (|ready_history));
  assign temperature_alarm = reading_capture && (reading_temperature >= temperature_limit);
  assign droop_alarm = reading_capture && (reading_droop >= droop_limit);

  logic reading_clock;

  clock_gate u_reading_gate (
    .clk         (clk),
    .enable      (reading_capture || reset),
    .test_enable (test_enable),
    .gated_clk   (reading_clock)
  );

  always_ff @(posedge reading_clock) begin
    if (reset) begin
      reading_arrived <= 1'b0;
      temperature <= '0;
      droop <= '0;
    end else begin
      reading_arrived <= 1'b1;
      temperature <= reading_temperature;
      droop <= reading_droop;
    end
  end

  // INTERRUPT
  logic [5:0] irq_set;

  always_comb begin
    irq_set = '0;
    irq_set[IRQ_DONE] = job_done;
    irq_set[IRQ_ABORTED] = abort;
    irq_set[IRQ_CONFIG_ERROR] = start_illegal;
    irq_set[IRQ_LOCKSTEP_ERROR] = lockstep_event;
    irq_set[IRQ_TEMPERATURE_ALARM] = temperature_alarm;
    irq_set[IRQ_DROOP_ALARM] = droop_alarm;
  end

  // A bit that the hardware sets at the edge of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_select[INDEX_IRQ_STATUS]) begin
        irq_status <= (irq_status & ~hwdata[5:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_enable <= '0;
      member_count <= '0;
      round_limit <= '0;
      offset <= '0;
      temperature_limit <= 12'hFFF;
      stop_on_alarm <= 1'b0;
      droop_limit <= 10'h3FF;
      sensor_enable <= 1'b0;
    end else begin
      if (write_select[INDEX_IRQ_ENABLE]) begin
        irq_enable <= hwdata[5:0];
      end
      if (write_select[INDEX_MEMBER_COUNT]) begin
        member_count <= hwdata[5:0];
      end
      if (write_select[INDEX_ROUND_LIMIT]) begin
        round_limit <= hwdata[15:0];
      end
      if (write_select[INDEX_OFFSET]) begin
        offset <= hwdata[3:0];
      end
      if (write_select[INDEX_TEMPERATURE_LIMIT]) begin
        temperature_limit <= hwdata[11:0];
        stop_on_alarm <= hwdata[31];
      end
      if (write_select[INDEX_DROOP_LIMIT]) begin
        droop_limit <= hwdata[9:0];
      end
      if (write_select[INDEX_SENSOR_CONTROL]) begin
        sensor_enable <= hwdata[0];
      end
    end
  end

  // The wide registers sit behind clock gates. Reset is part of each
  // enable, so the reset value loads with no write pending.
  logic mask_clock;
  logic base_clock;
  logic stride_clock;

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (write_select[INDEX_FAILING_MASK] || reset),
    .test_enable (test_enable),
    .gated_clk   (mask_clock)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (write_select[INDEX_SCRAMBLER_BASE] || reset),
    .test_enable (test_enable),
    .gated_clk   (base_clock)
  );

  clock_gate u_stride_gate (
    .clk         (clk),
    .enable      (write_select[INDEX_SCRAMBLER_STRIDE] || reset),
    .test_enable (test_enable),
    .gated_clk   (stride_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (reset) begin
      failing_mask <= '0;
    end else begin
      failing_mask <= hwdata;
    end
  end

  always_ff @(posedge base_clock) begin
    if (reset) begin
      scrambler_base <= '0;
    end else begin
      scrambler_base <= hwdata;
    end
  end

  always_ff @(posedge stride_clock) begin
    if (reset) begin
      scrambler_stride <= '0;
    end else begin
      scrambler_stride <= hwdata;
    end
  end

  // TRANSFER REGISTERS
  // Loaded only by an accepted START and kept through a fabric reset, so a
  // job that the core has taken keeps a stable source.
  logic transfer_clock;

  clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (test_enable),
    .gated_clk   (transfer_clock)
  );

  always_ff @(posedge transfer_clock) begin
    transfer_member_count <= member_count;
    transfer_failing_mask <= failing_mask;
    transfer_round_limit <= round_limit;
    transfer_offset <= offset;
    transfer_scrambler_base <= scrambler_base;
    transfer_scrambler_stride <= scrambler_stride;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (phase_index)
      INDEX_ID: read_value = ENGINE_ID;
      INDEX_STATUS: read_value = {24'd0, status_stopped, ready_synchronized, status_lockstep_error,
                                  status_config_error, status_aborted, status_done, running, busy};
      INDEX_IRQ_STATUS: read_value[5:0] = irq_status;
      INDEX_IRQ_ENABLE: read_value[5:0] = irq_enable;
      INDEX_MEMBER_COUNT: read_value[5:0] = member_count;
      INDEX_FAILING_MASK: read_value = failing_mask;
      INDEX_SCRAMBLER_BASE: read_value = scrambler_base;
      INDEX_SCRAMBLER_STRIDE: read_value = scrambler_stride;
      INDEX_ROUND_LIMIT: read_value[15:0] = round_limit;
      INDEX_OFFSET: read_value[3:0] = offset;
      INDEX_ROUND_COUNT: read_value[15:0] = round_count;
      INDEX_TEMPERATURE: read_value = {reading_arrived, 19'd0, temperature};
      INDEX_DROOP: read_value = {reading_arrived, 21'd0, droop};
      INDEX_TEMPERATURE_LIMIT: read_value = {stop_on_alarm, 19'd0, temperature_limit};
      INDEX_DROOP_LIMIT: read_value[9:0] = droop_limit;
      INDEX_SENSOR_CONTROL: read_value[0] = sensor_enable;
      default: read_value = '0;
    endcase
  end

  assign hrdata = (phase_valid && !phase_write && !phase_error) ? read_value : '0;

endmodule
