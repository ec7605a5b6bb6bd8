// Beat index check of the links in use at the combiner input.
module lockstep_check (
  input  logic            clk,
  input  logic            reset,
  input  logic            advance,
  input  logic            check,          // a beat set is at stage 4
  input  logic [3:0]      links,          // links of that beat set
  input  logic [7:0]      expected_beat,
  input  logic [3:0]      beat_valid,
  input  logic [3:0][7:0] beat,
  output logic            lockstep_error
);

  logic [3:0] mismatch;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      mismatch[link] = links[link] && !(beat_valid[link] && beat[link] == expected_beat);
    end
  end

  // A frozen beat set is judged once, as it leaves the stage
  always_ff @(posedge clk) begin
    if (reset) begin
      lockstep_error <= 1'b0;
    end else begin
      lockstep_error <= advance && check && |mismatch;
    end
  end

endmodule
