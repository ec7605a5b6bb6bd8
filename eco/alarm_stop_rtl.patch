--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -121,6 +121,7 @@
   logic [11:0] temperature;
   logic [9:0]  droop;
   logic [11:0] temperature_limit;
+  logic        stop_on_alarm;
   logic [9:0]  droop_limit;
 
   assign busy = (handshake != HANDSHAKE_IDLE) || busy_synchronized;
@@ -278,10 +279,16 @@
     endcase
   end
 
+  // A temperature alarm with STOP_ON_ALARM set acts as a STOP write of its
+  // own cycle. It belongs to no transfer, so a refused START beside it does
+  // not drop it.
+  logic temperature_alarm;
+  logic alarm_stop;
   logic stop_set;
   logic stop_clear;
 
-  assign stop_set = stop_command && busy && (handshake != HANDSHAKE_FINISH);
+  assign alarm_stop = stop_on_alarm && temperature_alarm;
+  assign stop_set = (stop_command || alarm_stop) && busy && (handshake != HANDSHAKE_FINISH);
   assign stop_clear = (handshake == HANDSHAKE_FINISH) || abort || job_done
                    || ((handshake == HANDSHAKE_IDLE) && !busy_synchronized);
 
@@ -345,7 +352,6 @@
   // SENSOR READINGS
   logic toggle_previous;
   logic reading_capture;
-  logic temperature_alarm;
   logic droop_alarm;
 
   always_ff @(posedge clk) begin
@@ -413,6 +419,7 @@
       round_limit <= '0;
       offset <= '0;
       temperature_limit <= 12'hFFF;
+      stop_on_alarm <= 1'b0;
       droop_limit <= 10'h3FF;
       sensor_enable <= 1'b0;
     end else begin
@@ -430,6 +437,7 @@
       end
       if (write_select[INDEX_TEMPERATURE_LIMIT]) begin
         temperature_limit <= hwdata[11:0];
+        stop_on_alarm <= hwdata[31];
       end
       if (write_select[INDEX_DROOP_LIMIT]) begin
         droop_limit <= hwdata[9:0];
@@ -532,7 +540,7 @@
       INDEX_ROUND_COUNT: read_value[15:0] = round_count;
       INDEX_TEMPERATURE: read_value = {reading_arrived, 19'd0, temperature};
       INDEX_DROOP: read_value = {reading_arrived, 21'd0, droop};
-      INDEX_TEMPERATURE_LIMIT: read_value[11:0] = temperature_limit;
+      INDEX_TEMPERATURE_LIMIT: read_value = {stop_on_alarm, 19'd0, temperature_limit};
       INDEX_DROOP_LIMIT: read_value[9:0] = droop_limit;
       INDEX_SENSOR_CONTROL: read_value[0] = sensor_enable;
       default: read_value = '0;
