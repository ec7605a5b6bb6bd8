--- a/tb/stripe_recovery_tb.sv
+++ b/tb/stripe_recovery_tb.sv
@@ -10,6 +10,7 @@
   localparam int ROUND_BOUND = 270;
   localparam int ROUND_STREAM_BOUND = 256;
   localparam real FABRIC_PERIOD_NS = 2.0;
+  localparam int FABRIC_PERIOD_PS = 2000;
 
   // Register port inputs change shortly after the fabric edge, so they never
   // race the edge that samples them.
@@ -19,6 +20,8 @@
   // taken. Zero streams straight on, which the latency bound must survive.
   localparam int ROUND_TURNAROUND = 0;
 
+  localparam int INGRESS_SLOTS = 3;
+
   // REGISTER MAP
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CONTROL = 12'h004;
@@ -43,6 +46,8 @@
   localparam logic [31:0] CONTROL_START = 32'h1;
   localparam logic [31:0] CONTROL_STOP = 32'h2;
 
+  localparam logic [31:0] STOP_ON_ALARM = 32'h8000_0000;
+
   localparam logic [31:0] STATUS_BUSY = 32'h01;
   localparam logic [31:0] STATUS_RUNNING = 32'h02;
   localparam logic [31:0] STATUS_DONE = 32'h04;
@@ -150,6 +155,7 @@
   real core_period_ns = 0.909;
   int core_period_ps = 909;
   int cycle = 0;                     // index of the last rising core edge
+  int fabric_cycle = 0;              // index of the last rising fabric edge
 
   function automatic void read_period();
     if (!$value$plusargs("period_ns=%f", core_period_ns))
@@ -175,6 +181,7 @@
   initial begin
     #0.25;
     forever begin
+      fabric_cycle = fabric_cycle + 1;
       fabric_clk = 1'b1;
       #(FABRIC_PERIOD_NS / 2.0);
       fabric_clk = 1'b0;
@@ -551,6 +558,155 @@
     end
   end
 
+  // ALARM TIMING
+  localparam logic [11:0] ALARM_LIMIT = 12'h800;
+  localparam logic [11:0] SENSOR_HOT = 12'hA00;
+  localparam logic [11:0] SENSOR_COOL = 12'h200;
+
+  // While hot_driven is set the sensor reads hot from fabric edge hot_first
+  // up to edge hot_last.
+  bit hot_driven = 1'b0;
+  int hot_first = 0;
+  int hot_last = 0;
+
+  always @(posedge fabric_clk) begin
+    if (hot_driven)
+      sensor_stimulus::temperature = (fabric_cycle >= hot_first && fabric_cycle < hot_last) ? SENSOR_HOT : SENSOR_COOL;
+  end
+
+  // irq is registered from IRQ_STATUS, so while TEMPERATURE_ALARM is the only
+  // enabled bit it rises two edges after the start of the alarm cycle.
+  bit irq_seen = 1'b0;
+  int irq_rise_count = 0;
+  int irq_alarm_cycle = 0;
+
+  always @(negedge fabric_clk) begin
+    if (irq === 1'b1 && !irq_seen) begin
+      irq_rise_count = irq_rise_count + 1;
+      irq_alarm_cycle = fabric_cycle - 2;
+    end
+    irq_seen = (irq === 1'b1);
+  end
+
+  // register port cycles
+  int address_cycle = 0;             // last address phase taken
+  int wait_state_cycle = 0;
+  int error_cycle = 0;               // first cycle of the last ERROR response
+
+  always @(negedge fabric_clk) begin
+    if (ahb_hsel && ahb_htrans[1] && ahb_hready === 1'b1)
+      address_cycle = fabric_cycle;
+    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0)
+      wait_state_cycle = fabric_cycle;
+    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)
+      error_cycle = fabric_cycle;
+  end
+
+  // Readings reach the register block at a fixed instant of every sensor
+  // period, and the alarm falls in the first fabric cycle that starts after
+  // it. Edge n of the fabric clock is taken to lie at n periods, so each
+  // alarm seen at irq bounds the instant to one period. The bounds shrink
+  // with every alarm noted, until later alarm cycles can be told in advance.
+  bit alarm_timing_known = 1'b0;
+  int alarm_early_ps = 0;            // bounds of the first noted alarm's instant
+  int alarm_late_ps = 0;
+  int alarm_rises = 0;
+
+  function automatic int sensor_period_ps();
+    return 16 * core_period_ps;
+  endfunction
+
+  function automatic int cycle_after(input int instant_ps);
+    return instant_ps / FABRIC_PERIOD_PS + 1;
+  endfunction
+
+  function automatic void note_alarm(input int alarm_cycle);
+    int early;
+    int late;
+    int readings;
+    early = (alarm_cycle - 1) * FABRIC_PERIOD_PS;
+    late = alarm_cycle * FABRIC_PERIOD_PS;
+    if (!alarm_timing_known) begin
+      alarm_early_ps = early;
+      alarm_late_ps = late;
+      alarm_timing_known = 1'b1;
+      return;
+    end
+    readings = (early - alarm_early_ps + sensor_period_ps() / 2) / sensor_period_ps();
+    if (early - readings * sensor_period_ps() > alarm_early_ps)
+      alarm_early_ps = early - readings * sensor_period_ps();
+    if (late - readings * sensor_period_ps() < alarm_late_ps)
+      alarm_late_ps = late - readings * sensor_period_ps();
+    if (alarm_early_ps >= alarm_late_ps) begin
+      fail($sformatf("alarm in fabric cycle %0d is off the sensor period", alarm_cycle));
+      alarm_timing_known = 1'b0;
+    end
+  endfunction
+
+  // Returns the first alarm cycle at or after earliest that the bounds fix,
+  // and makes the sensor read hot for that one reading.
+  function automatic int plan_alarm(input int earliest);
+    int readings;
+    int first;
+    int last;
+    if (!alarm_timing_known) begin
+      fail("alarm planned before its timing was learnt");
+      return earliest;
+    end
+    readings = ((earliest - 1) * FABRIC_PERIOD_PS - alarm_late_ps) / sensor_period_ps();
+    for (int i = 0; i < 40; i++) begin
+      first = cycle_after(alarm_early_ps + readings * sensor_period_ps());
+      last = cycle_after(alarm_late_ps - 1 + readings * sensor_period_ps());
+      if (first == last && first >= earliest)
+        break;
+      readings = readings + 1;
+    end
+    if (first != last || first < earliest)
+      fail($sformatf("no alarm cycle after %0d can be told in advance", earliest));
+    hot_first = cycle_after(alarm_late_ps - 1 + (readings - 1) * sensor_period_ps());
+    hot_last = first;
+    hot_driven = 1'b1;
+    alarm_rises = irq_rise_count;
+    return first;
+  endfunction
+
+  task automatic wait_fabric_cycle(input int index);
+    while (fabric_cycle < index)
+      @(negedge fabric_clk);
+  endtask
+
+  // A transfer asked for now has its address phase in the next cycle.
+  task automatic wait_address_cycle(input int index, input string what);
+    if (fabric_cycle >= index)
+      fail($sformatf("%s: address phase planned for fabric cycle %0d, now %0d", what, index, fabric_cycle));
+    wait_fabric_cycle(index - 1);
+  endtask
+
+  // The planned alarm must be the one rise of irq since it was planned.
+  task automatic check_alarm(input int alarm_cycle, input string what);
+    wait_fabric_cycle(alarm_cycle + 3);
+    if (irq_rise_count != alarm_rises + 1 || irq_alarm_cycle != alarm_cycle)
+      fail($sformatf("%s: alarm planned for fabric cycle %0d, irq shows %0d alarms, the last in cycle %0d", what,
+                     alarm_cycle, irq_rise_count - alarm_rises, irq_alarm_cycle));
+    else
+      note_alarm(alarm_cycle);
+  endtask
+
+  function automatic int round_sets_taken();
+    int sets;
+    int count;
+    sets = round_line_count;
+    for (int k = 0; k < 4; k++)
+      if (round_links[k]) begin
+        count = 0;
+        while (count < round_line_count && round_west_edge[count][k] >= 0)
+          count = count + 1;
+        if (count < sets)
+          sets = count;
+      end
+    return sets;
+  endfunction
+
   // WATCHDOG
   real watchdog_ns = 120000.0;
 
@@ -1076,6 +1232,27 @@
     @(negedge core_clk);
   endtask
 
+  // A stopped job delivers every beat set that entered before the stop.
+  // Of the beat sets taken before it, only those still in the ingress slots
+  // may be missing.
+  task automatic serve_wait_stopped_job(input int taken);
+    int delivered;
+    serve_wait_job_end(1'b1, -1, 1'b0);
+    delivered = east_position[0];
+    for (int k = 1; k < 4; k++)
+      if (round_links[k] && east_position[k] != delivered)
+        fail($sformatf("after a stop link %0d delivered %0d extrinsics, link 0 %0d", k, east_position[k], delivered));
+    if (delivered >= round_line_count)
+      fail($sformatf("stop did not end job %s early", case_name));
+    if (taken >= 0 && delivered + INGRESS_SLOTS < taken)
+      fail($sformatf("job %s delivered %0d beat sets after a stop, %0d were taken before it", case_name, delivered,
+                     taken));
+    check_register(REG_ROUND_COUNT, delivered / BEATS, "ROUND_COUNT after a stop");
+    for (int k = 0; k < 4; k++)
+      east_total[k] = east_position[k];
+    serve_wait_west_finished(2000);
+  endtask
+
   task automatic run_case(input string name);
     load_case(name);
     program_case();
@@ -1146,6 +1323,7 @@
   localparam int STEP_WAIT_WEST = 6;
   localparam int STEP_SEND_JUNK = 7;
   localparam int STEP_CASE_REGISTERS = 8;
+  localparam int STEP_WAIT_STOPPED = 9;
 
   bit step_pending = 1'b0;
   int step_kind = 0;
@@ -1169,6 +1347,7 @@
         STEP_WAIT_JOB_END: serve_wait_job_end(step_first != 0, step_second, step_third != 0);
         STEP_WAIT_WEST: serve_wait_west_finished(step_first);
         STEP_SEND_JUNK: serve_send_junk(step_first);
+        STEP_WAIT_STOPPED: serve_wait_stopped_job(step_first);
         default: serve_check_case_registers(step_text);
       endcase
       step_pending = 1'b0;
@@ -1229,6 +1408,10 @@
     request_step(STEP_CASE_REGISTERS, 0, 0, 0, when);
   endtask
 
+  task automatic wait_stopped_job(input int taken);
+    request_step(STEP_WAIT_STOPPED, taken, 0, 0, "");
+  endtask
+
   // TESTS
   task automatic test_workload();
     int latency;
@@ -1529,7 +1712,11 @@
     REG_IRQ_ENABLE, REG_MEMBER_COUNT, REG_FAILING_MASK, REG_SCRAMBLER_BASE, REG_SCRAMBLER_STRIDE, REG_ROUND_LIMIT,
     REG_OFFSET, REG_TEMPERATURE_LIMIT, REG_DROOP_LIMIT};
   localparam logic [31:0] WRITABLE_MASK [WRITABLE_COUNT] = '{
-    IRQ_ALL, 32'h3F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hF, 32'hFFF, 32'h3FF};
+    IRQ_ALL, 32'h3F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hF, 32'h8000_0FFF, 32'h3FF};
+
+  localparam int LIMIT_PATTERNS = 6;
+  localparam logic [31:0] LIMIT_PATTERN [LIMIT_PATTERNS] = '{
+    32'h8000_0000, 32'h8000_0FFF, 32'h7FFF_F5A5, 32'hC000_1A5A, 32'h0000_0800, 32'h8000_0001};
 
   task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask, input string name);
     write_then_read(address, 32'hFFFF_FFFF, mask, name);
@@ -1568,6 +1755,17 @@
     ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
     ahb_write(REG_DROOP_LIMIT, 32'h3FF);
     write_then_read(REG_CONTROL, 32'h0, 32'h0, "CONTROL");
+
+    // STOP_ON_ALARM beside various limits
+    for (int index = 0; index < LIMIT_PATTERNS; index++)
+      write_then_read(REG_TEMPERATURE_LIMIT, LIMIT_PATTERN[index], 32'h8000_0FFF, "TEMPERATURE_LIMIT");
+    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | 32'h123);
+    ahb_write(REG_DROOP_LIMIT, 32'hFFFF_FFFF);
+    ahb_expect_error(1'b1, REG_TEMPERATURE_LIMIT, 32'h0, 3'd1);
+    ahb_expect_error(1'b1, REG_TEMPERATURE_LIMIT + 12'h2, 32'h0, 3'd2);
+    check_register(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | 32'h123, "TEMPERATURE_LIMIT after refused writes");
+    check_register(REG_DROOP_LIMIT, 32'h3FF, "DROOP_LIMIT written with bit 31");
+    ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
     write_then_read(REG_CONTROL, 32'hFFFF_FFFC, 32'h0, "CONTROL");
 
     // read-only registers
@@ -1652,6 +1850,8 @@
         for (limit = 0; limit < 20000 && east_position[0] < 40; limit++)
           @(negedge core_clk);
         check_busy_refusals();
+        write_then_read(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | 32'h5A5, 32'h8000_0FFF, "TEMPERATURE_LIMIT while busy");
+        ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
         ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_CONFIG_ERROR);
       end
       wait_job_end(1'b0, case_rounds, 1'b1);
@@ -1661,6 +1861,115 @@
     // sensor control last, since enabling it starts conversions
     write_then_read(REG_SENSOR_CONTROL, 32'hFFFF_FFFF, 32'h1, "SENSOR_CONTROL");
     write_then_read(REG_SENSOR_CONTROL, 32'h0, 32'h1, "SENSOR_CONTROL");
+
+    check_alarm_resets();
+  endtask
+
+  // STOP_ON_ALARM is cleared by a fabric reset and kept by a core reset.
+  task automatic check_alarm_resets();
+    logic [31:0] status;
+    logic [31:0] data;
+    int limit;
+    int delivered;
+
+    // fabric reset in round 1 with the bit set
+    load_case("workload");
+    east_low_percent = 10;
+    program_case();
+    ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
+    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
+    sensor_stimulus::temperature = SENSOR_COOL;
+    ahb_write(REG_SENSOR_CONTROL, 32'h1);
+    start_job();
+    for (limit = 0; limit < 20000 && east_position[0] < BEATS + 40; limit++)
+      @(negedge core_clk);
+    fabric_reset(4);
+    irq_must_stay_low = 1'b1;
+    check_register(REG_TEMPERATURE_LIMIT, 32'hFFF, "TEMPERATURE_LIMIT in the first cycle after a fabric reset");
+    ahb_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_TEMPERATURE_ALARM);
+    check_register(REG_SENSOR_CONTROL, 32'h0, "SENSOR_CONTROL after a fabric reset");
+
+    // an alarm at the reset limit leaves the job running
+    sensor_stimulus::temperature = 12'hFFF;
+    ahb_write(REG_SENSOR_CONTROL, 32'h1);
+    for (limit = 0; limit < 60; limit++) begin
+      ahb_read(REG_IRQ_STATUS, data);
+      if (data[4])
+        break;
+    end
+    if (data !== IRQ_TEMPERATURE_ALARM)
+      fail($sformatf("IRQ_STATUS 0x%08h after an alarm in a job cut off by a fabric reset", data));
+    delivered = east_position[0];
+    repeat (120) @(negedge core_clk);
+    if (east_position[0] < delivered + 60)
+      fail($sformatf("%0d extrinsics in 120 cycles after an alarm with STOP_ON_ALARM cleared by the fabric reset",
+                     east_position[0] - delivered));
+    ahb_read(REG_STATUS, status);
+    if ((status & (STATUS_BUSY | STATUS_DONE | STATUS_STOPPED)) !== STATUS_BUSY)
+      fail($sformatf("STATUS 0x%08h after an alarm with STOP_ON_ALARM cleared by the fabric reset", status));
+
+    // set again, the next alarm ends the job early and silently
+    ahb_write(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM);
+    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
+    for (limit = 0; limit < 2000; limit++) begin
+      ahb_read(REG_STATUS, status);
+      if (!status[0])
+        break;
+      if ((status & (STATUS_DONE | STATUS_STOPPED)) !== 32'h0)
+        fail($sformatf("STATUS 0x%08h while an alarm stops a job cut off by a fabric reset", status));
+    end
+    for (int k = 0; k < 4; k++)
+      east_total[k] = east_position[k];
+    if (status !== STATUS_CORE_READY)
+      fail($sformatf("STATUS 0x%08h after an alarm stopped a job cut off by a fabric reset", status));
+    delivered = east_position[0];
+    for (int k = 1; k < 4; k++)
+      if (round_links[k] && east_position[k] != delivered)
+        fail($sformatf("after the alarm link %0d delivered %0d extrinsics, link 0 %0d", k, east_position[k],
+                       delivered));
+    if (delivered >= round_line_count)
+      fail("alarm did not end the job cut off by the fabric reset early");
+    check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS after a silent job stopped by an alarm");
+    check_register(REG_ROUND_COUNT, 32'h0, "ROUND_COUNT after a silent job stopped by an alarm");
+    wait_west_finished(2000);
+    expect_idle = 1'b1;
+    irq_must_stay_low = 1'b0;
+    sensor_stimulus::temperature = SENSOR_COOL;
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+    ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
+    run_case("short");
+
+    // core reset in a job with the bit set
+    ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
+    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
+    start_job();
+    for (limit = 0; limit < 20000 && east_position[0] < 40; limit++)
+      @(negedge core_clk);
+    core_reset_pulse(0.3, 10.0);
+    check_register(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT,
+                   "TEMPERATURE_LIMIT in the first cycle after a core reset");
+    wait_status(STATUS_ABORTED | STATUS_BUSY | STATUS_RUNNING | STATUS_DONE, STATUS_ABORTED, 100,
+                "ABORTED after a core reset", status);
+    ahb_read(REG_IRQ_STATUS, data);
+    if ((data & 32'h0F) !== IRQ_ABORTED)
+      fail($sformatf("IRQ_STATUS 0x%08h after a core reset in a job", data));
+    check_irq();
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+    expect_idle = 1'b1;
+    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 200, "CORE_READY after a core reset", status);
+    check_register(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT, "TEMPERATURE_LIMIT after a core reset");
+
+    // the kept bit stops the next job
+    start_job();
+    for (limit = 0; limit < 20000 && east_position[0] < 60; limit++)
+      @(negedge core_clk);
+    sensor_stimulus::temperature = SENSOR_HOT;
+    wait_stopped_job(round_sets_taken());
+    sensor_stimulus::temperature = SENSOR_COOL;
+    check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS after an alarm stop");
+    ahb_write(REG_SENSOR_CONTROL, 32'h0);
+    ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
   endtask
 
   task automatic test_jobs();
@@ -1900,6 +2209,198 @@
     wait_reading(12'h111, 10'h222);
     wait_job_end(1'b0, case_rounds, 1'b1);
     wait_west_finished(100);
+
+    check_alarm_stops();
+  endtask
+
+  // Every reading alarms while the loop keeps clearing TEMPERATURE_ALARM, so
+  // irq rises once for each reading.
+  task automatic learn_alarm_timing();
+    int rises;
+    alarm_timing_known = 1'b0;
+    hot_first = 0;
+    hot_last = 0;
+    hot_driven = 1'b1;
+    ahb_write(REG_TEMPERATURE_LIMIT, ALARM_LIMIT);
+    ahb_write(REG_IRQ_ENABLE, IRQ_TEMPERATURE_ALARM);
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+    rises = irq_rise_count;
+    hot_last = 32'h7FFF_FFFF;
+    for (int i = 0; i < 80; i++) begin
+      ahb_write(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM);
+      if (irq_rise_count != rises) begin
+        rises = irq_rise_count;
+        note_alarm(irq_alarm_cycle);
+      end
+    end
+    hot_last = 0;
+    $display("alarm instant within %0d ps", alarm_late_ps - alarm_early_ps);
+    repeat (20) @(posedge fabric_clk);
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+  endtask
+
+  task automatic check_alarm_stops();
+    logic [31:0] status;
+    int limit;
+    int alarm_cycle;
+    int taken;
+    int stall_cycle;
+
+    learn_alarm_timing();
+
+    // alarm stop in round 2 with beats in flight
+    load_case("workload");
+    east_low_percent = 10;
+    program_case();
+    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
+    start_job();
+    for (limit = 0; limit < 20000 && east_position[0] < 2 * BEATS + 60; limit++)
+      @(negedge core_clk);
+    alarm_cycle = plan_alarm(fabric_cycle + 12);
+    wait_fabric_cycle(alarm_cycle);
+    taken = round_sets_taken();
+    check_alarm(alarm_cycle, "alarm in round 2");
+    ahb_write(REG_IRQ_ENABLE, IRQ_DONE);
+    wait_stopped_job(taken);
+    check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS after an alarm stop");
+    check_irq();
+    ahb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_TEMPERATURE_ALARM);
+    check_irq();
+    ahb_write(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM);
+    check_irq();
+    ahb_write(REG_IRQ_ENABLE, IRQ_TEMPERATURE_ALARM);
+
+    // alarm with STOP_ON_ALARM clear
+    load_case("short");
+    program_case();
+    ahb_write(REG_TEMPERATURE_LIMIT, ALARM_LIMIT);
+    start_job();
+    for (limit = 0; limit < 20000 && east_position[0] < 60; limit++)
+      @(negedge core_clk);
+    alarm_cycle = plan_alarm(fabric_cycle + 12);
+    check_alarm(alarm_cycle, "alarm with STOP_ON_ALARM clear");
+    if (east_finished())
+      fail("job ended before its alarm");
+    wait_job_end(1'b0, case_rounds, 1'b1);
+    wait_west_finished(100);
+    check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS after an alarm with STOP_ON_ALARM clear");
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+
+    // alarm and a STOP write in one cycle
+    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
+    start_job();
+    for (limit = 0; limit < 20000 && east_position[0] < 60; limit++)
+      @(negedge core_clk);
+    alarm_cycle = plan_alarm(fabric_cycle + 12);
+    wait_address_cycle(alarm_cycle - 1, "STOP beside an alarm");
+    taken = round_sets_taken();
+    ahb_write(REG_CONTROL, CONTROL_STOP);
+    if (wait_state_cycle != alarm_cycle)
+      fail($sformatf("STOP took effect in fabric cycle %0d, the alarm came in %0d", wait_state_cycle, alarm_cycle));
+    check_alarm(alarm_cycle, "alarm beside STOP");
+    wait_stopped_job(taken);
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+
+    // alarms while idle, one cycle before START and in its wait cycle
+    for (int place = 1; place >= 0; place--) begin
+      alarm_cycle = plan_alarm(fabric_cycle + 12);
+      wait_address_cycle(alarm_cycle - 1 + place, "START after an alarm");
+      start_job();
+      if (wait_state_cycle != alarm_cycle + place)
+        fail($sformatf("START took effect in fabric cycle %0d, the alarm came in %0d", wait_state_cycle,
+                       alarm_cycle));
+      check_alarm(alarm_cycle, "alarm while idle");
+      wait_job_end(1'b0, case_rounds, 1'b1);
+      wait_west_finished(100);
+      check_register(REG_IRQ_STATUS, IRQ_TEMPERATURE_ALARM, "IRQ_STATUS after an alarm while idle");
+      ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+    end
+
+    // alarm in the wait cycle and in either ERROR cycle of a refused START
+    for (int place = 1; place <= 3; place++) begin
+      start_job();
+      for (limit = 0; limit < 20000 && east_position[0] < 60; limit++)
+        @(negedge core_clk);
+      alarm_cycle = plan_alarm(fabric_cycle + 12);
+      wait_address_cycle(alarm_cycle - place, "refused START beside an alarm");
+      taken = round_sets_taken();
+      ahb_expect_error(1'b1, REG_CONTROL, CONTROL_START, 3'd2);
+      if (wait_state_cycle != alarm_cycle - place + 1 || error_cycle != alarm_cycle - place + 2)
+        fail($sformatf("refused START waited in fabric cycle %0d and gave ERROR from %0d, the alarm came in %0d",
+                       wait_state_cycle, error_cycle, alarm_cycle));
+      check_alarm(alarm_cycle, "alarm beside a refused START");
+      check_case_registers("after a refused START beside an alarm");
+      wait_stopped_job(taken);
+      ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+    end
+
+    // alarm while BUSY is set and RUNNING still clear
+    alarm_cycle = plan_alarm(fabric_cycle + 12);
+    wait_address_cycle(alarm_cycle - 2, "START before an alarm");
+    expect_idle = 1'b0;
+    bus_overlap(REG_CONTROL, CONTROL_START, 1'b0, REG_STATUS, 32'h0, RESPONSE_OKAY, 1'b1,
+                STATUS_CORE_READY | STATUS_BUSY, "START with an alarm before its job is taken");
+    if (wait_state_cycle != alarm_cycle - 1)
+      fail($sformatf("START took effect in fabric cycle %0d, the alarm came in %0d", wait_state_cycle, alarm_cycle));
+    check_alarm(alarm_cycle, "alarm before the job is taken");
+    wait_status(STATUS_BUSY, 32'h0, 100, "BUSY to clear after an alarm before the job was taken", status);
+    if (status !== (STATUS_CORE_READY | STATUS_DONE | STATUS_STOPPED))
+      fail($sformatf("STATUS 0x%08h after an alarm before the job was taken", status));
+    check_register(REG_ROUND_COUNT, 32'h0, "ROUND_COUNT after an alarm before the job was taken");
+    check_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_TEMPERATURE_ALARM,
+                   "IRQ_STATUS after an alarm before the job was taken");
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+    expect_idle = 1'b1;
+
+    // TEMPERATURE_LIMIT written in the cycle of an alarm, the bit set and then clear before it
+    for (int place = 0; place < 2; place++) begin
+      ahb_write(REG_TEMPERATURE_LIMIT, place == 0 ? (STOP_ON_ALARM | ALARM_LIMIT) : 32'(ALARM_LIMIT));
+      start_job();
+      for (limit = 0; limit < 20000 && east_position[0] < 60; limit++)
+        @(negedge core_clk);
+      alarm_cycle = plan_alarm(fabric_cycle + 12);
+      wait_address_cycle(alarm_cycle - 1, "TEMPERATURE_LIMIT write beside an alarm");
+      taken = round_sets_taken();
+      ahb_write(REG_TEMPERATURE_LIMIT, place == 0 ? 32'hFFF : (STOP_ON_ALARM | 32'hFFF));
+      if (address_cycle != alarm_cycle - 1)
+        fail($sformatf("TEMPERATURE_LIMIT written in fabric cycle %0d, the alarm came in %0d", address_cycle + 1,
+                       alarm_cycle));
+      check_alarm(alarm_cycle, "alarm beside a TEMPERATURE_LIMIT write");
+      if (place == 0) begin
+        wait_stopped_job(taken);
+      end else begin
+        wait_job_end(1'b0, case_rounds, 1'b1);
+        wait_west_finished(100);
+      end
+      ahb_write(REG_IRQ_STATUS, IRQ_ALL);
+    end
+
+    // alarms after the last beat set has entered, while east_ready holds its extrinsics
+    east_low_percent = 0;
+    ahb_write(REG_TEMPERATURE_LIMIT, STOP_ON_ALARM | ALARM_LIMIT);
+    start_job();
+    for (limit = 0; limit < 20000 && !job_lines_sent(); limit++)
+      @(negedge core_clk);
+    repeat (3) @(negedge core_clk);
+    stall_mask = round_links;
+    stall_start_edge = cycle + 2;
+    stall_end_edge = cycle + 162;
+    alarm_rises = irq_rise_count;
+    hot_first = 0;
+    hot_last = 32'h7FFF_FFFF;
+    while (cycle + 1 < stall_end_edge)
+      @(negedge core_clk);
+    stall_cycle = fabric_cycle;
+    hot_last = 0;
+    if (irq_rise_count == alarm_rises || irq_alarm_cycle + 8 > stall_cycle)
+      fail("no alarm while the job's last extrinsics were held");
+    wait_job_end(1'b0, case_rounds, 1'b1);
+    wait_west_finished(100);
+    stall_mask = '0;
+    hot_driven = 1'b0;
+    ahb_write(REG_TEMPERATURE_LIMIT, 32'hFFF);
+    ahb_write(REG_IRQ_STATUS, IRQ_ALL);
   endtask
 
   // MAIN
