// Core reset synchronizer, stretch counter and pipelined distribution.
module core_reset (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic partition_reset,
  output logic local_reset,
  output logic reading_reset,   // one cycle, eight cycles into the stretch
  output logic reset_active     // high from the moment reset_n falls
);

  // SYNCHRONIZER
  logic synchronized_reset;
  logic source_reset;

  reset_synchronizer u_reset_synchronizer (
    .clk     (clk),
    .reset_n (reset_n),
    .reset   (synchronized_reset)
  );

  // Scan controls the reset straight from the port.
  assign source_reset = test_mode ? !reset_n : synchronized_reset;
  assign reset_active = source_reset;

  // STRETCH
  logic [4:0] stretch_count;    // bit 4 set after 16 cycles out of reset

  always_ff @(posedge clk) begin
    if (source_reset) begin
      stretch_count <= '0;
    end else if (!stretch_count[4]) begin
      stretch_count <= stretch_count + 5'd1;
    end
  end

  // DISTRIBUTION
  always_ff @(posedge clk) begin
    partition_reset <= source_reset || !stretch_count[4];
    local_reset <= partition_reset;
  end

  // READING TOGGLE CLEAR
  // The sensor's reading toggle is cleared in the middle of the stretch, at
  // least nine core cycles after core_ready has fallen and nine before it
  // rises. The fabric takes a toggle change only while it sees core_ready
  // high, so the clear never arrives as a reading.
  always_ff @(posedge clk) begin
    reading_reset <= (stretch_count == 5'd8);
  end

endmodule
