// Egress buffer of the extrinsic link: slots used in turn behind the east output register.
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
  output logic [2:0]                 occupancy          // beats held after the last edge
);

  localparam int SLOTS = EGRESS_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SLOTS);

  function automatic logic [POINTER_BITS-1:0] next_slot(input logic [POINTER_BITS-1:0] slot);
    return (slot == POINTER_BITS'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // CONTROL
  // The raw east_ready reaches only the read pointer, the count and the output
  // register's load, never a clock gate.
  logic                    pop;
  logic                    head_free;
  logic                    slots_empty;
  logic                    bypass;
  logic                    head_load;
  logic                    slot_take;
  logic                    slot_push;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [2:0]              slot_count;

  assign pop = head_valid & sink_ready;
  assign head_free = !head_valid | pop;
  assign slots_empty = (slot_count == 3'd0);
  assign bypass = push & head_free & slots_empty;
  assign head_load = head_free & (push | !slots_empty);
  assign slot_take = head_free & !slots_empty;
  assign slot_push = push & !bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      slot_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (slot_push) begin
        write_pointer <= next_slot(write_pointer);
      end
      if (slot_take) begin
        read_pointer <= next_slot(read_pointer);
      end
      slot_count <= slot_count + 3'(slot_push) - 3'(slot_take);
      head_valid <= head_load | (head_valid & !pop);
    end
  end

  assign occupancy = slot_count + 3'(head_valid);

  // SLOTS
  // A push always writes the slot at the write pointer. When it goes straight
  // to the output register that slot is free and the pointer stays.
  logic [SLOTS-1:0][EXTRINSIC_WIDTH-1:0] slot_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data[slot] <= push_data;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= slots_empty ? push_data : slot_data[read_pointer];
    end
  end

  // CHECKS
  // The pointers mean nothing before the first reset, so the check waits for it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      push_only_when_free: assert (!(slot_push && slot_count == 3'(SLOTS)));
    end
  end

endmodule
