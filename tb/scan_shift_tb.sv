`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam real PERIOD_NS = 10.0;
  localparam int CHECKED_BITS = 64;           // bits compared after each chain is flushed

  logic clk = 1'b0;
  logic scan_enable = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = !clk;

  scan_shift_dut dut (
    .clk         (clk),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN TABLE
  // One line per chain from the netlist trace: index, flops, 1 if the chain inverts.
  int length [WIDTH];
  bit inverting [WIDTH];
  int checked [WIDTH];
  int mismatches [WIDTH];

  task automatic read_table();
    string path;
    int file;
    int index;
    int flops;
    int inverts;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot read %s", path);
    for (int chain = 0; chain < WIDTH; chain++) length[chain] = 0;
    while ($fscanf(file, "%d %d %d", index, flops, inverts) == 3) begin
      length[index] = flops;
      inverting[index] = inverts[0];
    end
    $fclose(file);
  endtask

  // 0011 repeating, at a phase that differs between neighbouring chains.
  function automatic logic pattern(int chain, int cycle);
    return logic'(((cycle + chain) >> 1) & 1);
  endfunction

  // SHIFT
  int longest;
  int failures;
  string sense;

  initial begin
    read_table();
    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (length[chain] == 0) $fatal(1, "scan_shift: chain %0d missing from the table", chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int chain = 0; chain < WIDTH; chain++) scan_in[chain] = pattern(chain, cycle);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (cycle >= length[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain] + 1) ^ inverting[chain])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      sense = inverting[chain] ? "inverting" : "not inverting";
      $display("scan_shift: chain %0d, %0d flops, %0s, %0d bits checked, %0d wrong", chain, length[chain],
               sense, checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < CHECKED_BITS) failures++;
    end
    $display("scan_shift: %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
