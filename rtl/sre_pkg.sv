// Shared sizes of the stripe recovery engine.
package sre_pkg;

  localparam int EGRESS_DEPTH = 4;   // egress entries per page channel, 4 to 7
  localparam int INGRESS_SLOTS = 3;  // APP beats held per link

  localparam int LINKS = 4;
  localparam int POSITIONS = 64;
  localparam int APP_BITS = 5;
  localparam int EXTRINSIC_BITS = 4;
  localparam int BEATS = 256;

  localparam int APP_WIDTH = POSITIONS * APP_BITS;               // 320
  localparam int EXTRINSIC_WIDTH = POSITIONS * EXTRINSIC_BITS;   // 256

  // Pipeline stages, numbered by the edge after the beat set enters
  localparam int STAGE_APP = 1;
  localparam int STAGE_INTRINSIC = 2;
  localparam int STAGE_PAGE_OUT = 3;
  localparam int STAGE_COMBINER_IN = 4;
  localparam int STAGE_MINIMUM = 5;
  localparam int STAGE_RESULT = 6;
  localparam int STAGE_PAGE_IN = 7;
  localparam int STAGE_APPLY = 8;
  localparam int STAGE_TRANSPORT = 9;
  localparam int STAGES = 9;

endpackage
