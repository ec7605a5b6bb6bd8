`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;         // core cycles after both resets end

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5352_0001;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD_NS / 2) fabric_clk = !fabric_clk;

  // PORTS
  logic          core_rst_n = 1'b1;
  logic          fabric_rst_n = 1'b1;
  logic [1279:0] west_data = '0;
  logic [3:0]    west_valid = '0;
  logic [3:0]    west_ready;
  logic [1023:0] east_data;
  logic [3:0]    east_valid;
  logic [3:0]    east_ready = '1;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic          irq;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [25:0]   scan_in = '0;
  logic [25:0]   scan_out;

  stripe_recovery dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .west_data     (west_data),
    .west_valid    (west_valid),
    .west_ready    (west_ready),
    .east_data     (east_data),
    .east_valid    (east_valid),
    .east_ready    (east_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKS
  // Outputs are sampled at the falling edge of their own clock, once both
  // resets have ended. The register port is idle until the window closes.
  logic checking = 1'b0;
  logic bus_idle = 1'b1;
  int core_samples = 0;
  int fabric_samples = 0;
  int errors = 0;

  task automatic miss(input string what);
    errors++;
    if (errors <= 20) begin
      $display("reset_xcheck: %0.3f ns %s", $realtime, what);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(west_ready)) miss($sformatf("west_ready %b", west_ready));
      if ($isunknown(east_valid)) miss($sformatf("east_valid %b", east_valid));
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) miss($sformatf("ahb_hreadyout %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) miss($sformatf("ahb_hresp %b", ahb_hresp));
      if ($isunknown(irq)) miss($sformatf("irq %b", irq));
      if (bus_idle && ahb_hrdata !== '0) miss($sformatf("ahb_hrdata %h on an idle bus", ahb_hrdata));
    end
  end

  // REGISTER READ
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
    end
    data = ahb_hrdata;
  endtask

  // SEQUENCE
  logic [31:0] value;

  initial begin
    repeat (5) @(posedge fabric_clk);
    $display("reset_xcheck: west_ready %b before any reset", west_ready);

    if ($test$plusargs("skip_reset")) begin
      $display("reset_xcheck: resets skipped on request");
    end else begin
      // Both resets are asserted, and the fabric reset is released on a
      // fabric edge, as AHB requires. The core reset is released mid-cycle.
      #(DRIVE_DELAY_NS);
      fabric_rst_n = 1'b0;
      #(0.37);
      core_rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      #(0.31);
      core_rst_n = 1'b1;
      repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
      fabric_rst_n = 1'b1;
    end

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);

    bus_idle = 1'b0;
    read_register(REG_ID, value);
    if (value !== ID_VALUE) miss($sformatf("ID read %h, expected %h", value, ID_VALUE));
    read_register(REG_STATUS, value);
    if ($isunknown(value)) miss($sformatf("STATUS read %h", value));
    repeat (4) @(posedge fabric_clk);

    $display("reset_xcheck: %0d core and %0d fabric samples after reset, %0d misses",
             core_samples, fabric_samples, errors);
    if (errors == 0 && core_samples >= CHECK_CYCLES) begin
      $display("reset_xcheck: PASS");
    end else begin
      $display("reset_xcheck: FAIL");
    end
    $finish;
  end

endmodule
