// Xorshift32 scrambler of one member slot, two steps per beat set.
module scrambler (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        idle,           // no job runs
  input  logic [31:0] first_seed,     // seed of this slot in pass 0
  input  logic [31:0] seed_step,      // seed distance from one pass to the next
  input  logic        enable,         // a pass beat set enters stage 4
  input  logic        restart,        // it is beat 0 of its pass
  output logic [63:0] word            // scrambler word of the beat set at stage 4
);

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // SEED
  logic        seed_clk;
  logic [31:0] seed;              // seed of the next pass

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (idle || (enable && restart)),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (idle) begin
      seed <= first_seed;
    end else begin
      seed <= seed + seed_step;
    end
  end

  // WORD
  logic        word_clk;
  logic [31:0] state;
  logic [31:0] low_word;

  assign state = restart ? seed : word[63:32];
  assign low_word = xorshift(state);

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= {xorshift(low_word), low_word};
  end

endmodule
