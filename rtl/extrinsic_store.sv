// Extrinsic store of one page: eight 128 x 64 register files, four lanes by two banks.
module extrinsic_store
  import sre_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic                       read_enable,
  input  logic [7:0]                 read_beat,
  output logic [EXTRINSIC_WIDTH-1:0] read_data,    // zero when no read was made for the APP stage
  input  logic                       write_enable,
  input  logic [7:0]                 write_beat,
  input  logic [EXTRINSIC_WIDTH-1:0] write_data
);

  // BANK SELECT
  // Beats 0 to 127 go to bank 0 and beats 128 to 255 to bank 1.
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] write_mask;

  assign bank_read[0] = read_enable & ~read_beat[7];
  assign bank_read[1] = read_enable & read_beat[7];
  assign bank_write[0] = write_enable & ~write_beat[7];
  assign bank_write[1] = write_enable & write_beat[7];
  assign read_address = read_beat[6:0];
  assign write_address = write_beat[6:0];
  assign write_mask = '1;

  // MACROS
  logic [1:0][EXTRINSIC_WIDTH-1:0] bank_data;

  fakeregfile_128x64 u_bank0_lane0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[0]),
    .wen_in    (bank_write[0]),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  (write_mask),
    .rdata_out (bank_data[0][63:0])
  );

  fakeregfile_128x64 u_bank0_lane1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[0]),
    .wen_in    (bank_write[0]),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  (write_mask),
    .rdata_out (bank_data[0][127:64])
  );

  fakeregfile_128x64 u_bank0_lane2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[0]),
    .wen_in    (bank_write[0]),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[191:128]),
    .wmask_in  (write_mask),
    .rdata_out (bank_data[0][191:128])
  );

  fakeregfile_128x64 u_bank0_lane3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[0]),
    .wen_in    (bank_write[0]),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[255:192]),
    .wmask_in  (write_mask),
    .rdata_out (bank_data[0][255:192])
  );

  fakeregfile_128x64 u_bank1_lane0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[1]),
    .wen_in    (bank_write[1]),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  (write_mask),
    .rdata_out (bank_data[1][63:0])
  );

  fakeregfile_128x64 u_bank1_lane1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[1]),
    .wen_in    (bank_write[1]),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  (write_mask),
    .rdata_out (bank_data[1][127:64])
  );

  fakeregfile_128x64 u_bank1_lane2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[1]),
    .wen_in    (bank_write[1]),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[191:128]),
    .wmask_in  (write_mask),
    .rdata_out (bank_data[1][191:128])
  );

  fakeregfile_128x64 u_bank1_lane3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read[1]),
    .wen_in    (bank_write[1]),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[255:192]),
    .wmask_in  (write_mask),
    .rdata_out (bank_data[1][255:192])
  );

  // READ WORD
  // The macros give X after an edge with the read disabled, so a stall that keeps the
  // word in the APP stage copies it into the hold register at its first frozen edge.
  // The three selects are flop outputs and at most one is high, which keeps the
  // macro-to-intrinsic path at one AND-OR level.
  logic [1:0]                 bank_live;    // bank read at the last edge
  logic                       hold_live;
  logic                       hold_load;
  logic                       hold_clk;
  logic [EXTRINSIC_WIDTH-1:0] hold_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_live <= '0;
      hold_live <= 1'b0;
    end else begin
      bank_live <= bank_read;
      hold_live <= ~advance & (hold_live | (|bank_live));
    end
  end

  assign hold_load = ~advance & (|bank_live);

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= read_data;
  end

  assign read_data = ({EXTRINSIC_WIDTH{hold_live}} & hold_word)
                   | ({EXTRINSIC_WIDTH{bank_live[0]}} & bank_data[0])
                   | ({EXTRINSIC_WIDTH{bank_live[1]}} & bank_data[1]);

  // CHECKS
  // A beat is written seven beat sets after its read, and its address is read again a round later.
  // The enables mean nothing before the first reset, so the checks wait for it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      read_write_apart: assert (!(read_enable && write_enable && read_beat == write_beat));
      read_only_on_advance: assert (!(read_enable && !advance));
    end
  end

endmodule
