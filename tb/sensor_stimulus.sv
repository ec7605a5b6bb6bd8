`timescale 1ns/1ps

package sensor_stimulus;

  logic [11:0] temperature = 12'h000;  // die temperature code seen by the sensor
  logic [9:0] droop = 10'h000;         // supply droop code seen by the sensor

endpackage
