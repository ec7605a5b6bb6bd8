// Correction word store, one 256 x 64 single-port macro with a read hold register.
module correction_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // MACRO
  logic [63:0] macro_word;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (read_enable || write_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (macro_word)
  );

  // READ HOLD
  // The macro drives X after an edge without a read, so the word of the last
  // read is kept here for a frozen pipeline.
  logic        fresh;             // the last edge was a read
  logic        hold_clk;
  logic [63:0] held_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b0;
    end else begin
      fresh <= read_enable;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (fresh),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_word <= macro_word;
  end

  assign read_data = fresh ? macro_word : held_word;

  // ACCESS CHECK
  // The enables mean nothing before the first reset, so the check waits for it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(read_enable && write_enable));
    end
  end

endmodule
