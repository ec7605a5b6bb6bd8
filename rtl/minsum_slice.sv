// Offset min-sum box-plus of one bit position across the four pages.
module minsum_slice (
  input  logic            minimum_clk,   // gated, stage 5
  input  logic            result_clk,    // gated, stage 6
  input  logic [3:0][4:0] intrinsic,     // stage 4
  input  logic [3:0]      active_out,    // pages of the round, stage 5
  input  logic [3:0]      offset,
  input  logic            correction,    // correction bit, read at edge 5
  output logic [3:0][4:0] result
);

  // MAGNITUDES AND SIGNS
  // An inactive page arrives as +15 from the input registers.
  logic [3:0][3:0] magnitude;
  logic [3:0]      sign;

  for (genvar page = 0; page < 4; page++) begin : g_magnitude
    logic [3:0] negated;

    assign negated = 4'(-intrinsic[page]);
    assign sign[page] = intrinsic[page][4];
    assign magnitude[page] = intrinsic[page][4] ? negated : intrinsic[page][3:0];
  end

  // PAIR MINIMA
  logic [1:0][3:0] pair_low;
  logic [1:0][3:0] pair_high;
  logic [1:0]      pair_page;     // odd page of the pair is lower

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign pair_page[pair] = magnitude[2 * pair + 1] < magnitude[2 * pair];
    assign pair_low[pair] = pair_page[pair] ? magnitude[2 * pair + 1] : magnitude[2 * pair];
    assign pair_high[pair] = pair_page[pair] ? magnitude[2 * pair] : magnitude[2 * pair + 1];
  end

  // FIRST AND SECOND MINIMUM
  logic       upper_pair;
  logic [3:0] minimum_next;
  logic [3:0] second_next;
  logic [1:0] minimum_page_next;

  assign upper_pair = pair_low[1] < pair_low[0];
  assign minimum_next = upper_pair ? pair_low[1] : pair_low[0];
  assign minimum_page_next = upper_pair ? {1'b1, pair_page[1]} : {1'b0, pair_page[0]};

  always_comb begin
    if (upper_pair) begin
      second_next = (pair_high[1] < pair_low[0]) ? pair_high[1] : pair_low[0];
    end else begin
      second_next = (pair_high[0] < pair_low[1]) ? pair_high[0] : pair_low[1];
    end
  end

  // STAGE 5 REGISTERS
  logic [3:0] minimum;
  logic [3:0] second_minimum;
  logic [1:0] minimum_page;
  logic       sign_product;
  logic [3:0] signs;

  always_ff @(posedge minimum_clk) begin
    minimum <= minimum_next;
    second_minimum <= second_next;
    minimum_page <= minimum_page_next;
    sign_product <= ^sign;
    signs <= sign;
  end

  // OFFSET
  logic [3:0] reduced_minimum;
  logic [3:0] reduced_second;

  assign reduced_minimum = (minimum > offset) ? minimum - offset : 4'd0;
  assign reduced_second = (second_minimum > offset) ? second_minimum - offset : 4'd0;

  // SIGNED RESULT
  logic [3:0][4:0] result_next;

  for (genvar page = 0; page < 4; page++) begin : g_result
    logic [4:0] magnitude_out;
    logic [4:0] negated;
    logic       negative;

    assign magnitude_out = {1'b0, (minimum_page == 2'(page)) ? reduced_second : reduced_minimum};
    assign negated = -magnitude_out;
    assign negative = sign_product ^ signs[page] ^ correction;
    assign result_next[page] = active_out[page] ? (negative ? negated : magnitude_out) : 5'd0;
  end

  // STAGE 6 REGISTERS
  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
