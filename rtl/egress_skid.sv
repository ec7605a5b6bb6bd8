// Egress skid buffer of the extrinsic link, whose first entry is the east output register.
module egress_skid
  import sre_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [EXTRINSIC_WIDTH-1:0] push_data,
  input  logic                       sink_ready,        // raw east_ready of this link
  output logic [EXTRINSIC_WIDTH-1:0] head_data,
  output logic                       head_valid,
  output logic [EGRESS_DEPTH-1:0]    occupied           // filled from entry 0 upward
);

  logic                  pop;
  logic [EGRESS_DEPTH:0] occupied_behind;    // bit e: entry e + 1 is occupied
  logic [EGRESS_DEPTH:0] occupied_ahead;     // bit e: entry e - 1 is occupied, or e is the head

  assign pop = occupied[0] & sink_ready;
  assign occupied_behind = {2'b00, occupied[EGRESS_DEPTH-1:1]};
  assign occupied_ahead = {occupied, 1'b1};

  // ENTRY CONTROL
  // A pop moves every entry one place toward the head, and a push fills the
  // first entry that is free after the pop.
  logic [EGRESS_DEPTH-1:0] shift;
  logic [EGRESS_DEPTH-1:0] fill;

  always_comb begin
    for (int entry = 0; entry < EGRESS_DEPTH; entry++) begin
      shift[entry] = pop & occupied_behind[entry];
      if (pop) begin
        fill[entry] = push & occupied[entry] & ~occupied_behind[entry];
      end else begin
        fill[entry] = push & ~occupied[entry] & occupied_ahead[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else if (push && !pop) begin
      occupied <= {occupied[EGRESS_DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      occupied <= {1'b0, occupied[EGRESS_DEPTH-1:1]};
    end
  end

  // ENTRIES
  // The data select depends only on the occupancy, so the raw east_ready reaches
  // nothing but the entry clock gates and the occupancy.
  logic [EGRESS_DEPTH-1:0][EXTRINSIC_WIDTH-1:0] entry_data;

  for (genvar entry = 0; entry < EGRESS_DEPTH; entry++) begin : gen_entry
    logic                       entry_clk;
    logic [EXTRINSIC_WIDTH-1:0] entry_next;

    if (entry == EGRESS_DEPTH - 1) begin : gen_last
      assign entry_next = push_data;
    end else begin : gen_inner
      assign entry_next = occupied[entry + 1] ? entry_data[entry + 1] : push_data;
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (shift[entry] | fill[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[entry] <= entry_next;
    end
  end

  assign head_data = entry_data[0];
  assign head_valid = occupied[0];

  // CHECKS
  // The entries mean nothing before the first reset, so the check waits for it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      push_only_when_free: assert (!(push && occupied[EGRESS_DEPTH-1]));
    end
  end

endmodule
