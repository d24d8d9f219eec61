module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 1ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam int CORE_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        desc_ready;
  logic [3:0]  free_valid;
  logic [3:0][13:0] free_handle;
  logic [3:0]  copy_valid;
  logic [3:0][61:0] copy_data;
  logic [3:0]  txd_ready;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [19:0] scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // the ring clock is asynchronous, so its edges fall between core edges
  initial begin
    #3.3ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Every data input is unknown and every valid low, so an unknown control
  // output can only come from state that the resets leave unknown or from
  // data that leaks into control.
  erc_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (1'b0),
    .desc_data      ('x),
    .desc_ready     (desc_ready),
    .free0_valid    (free_valid[0]),
    .free0_handle   (free_handle[0]),
    .free1_valid    (free_valid[1]),
    .free1_handle   (free_handle[1]),
    .free2_valid    (free_valid[2]),
    .free2_handle   (free_handle[2]),
    .free3_valid    (free_valid[3]),
    .free3_handle   (free_handle[3]),
    .copy0_valid    (copy_valid[0]),
    .copy0_data     (copy_data[0]),
    .copy0_credit   (1'b0),
    .copy1_valid    (copy_valid[1]),
    .copy1_data     (copy_data[1]),
    .copy1_credit   (1'b0),
    .copy2_valid    (copy_valid[2]),
    .copy2_data     (copy_data[2]),
    .copy2_credit   (1'b0),
    .copy3_valid    (copy_valid[3]),
    .copy3_data     (copy_data[3]),
    .copy3_credit   (1'b0),
    .txd0_valid     (1'b0),
    .txd0_handle    ('x),
    .txd0_ready     (txd_ready[0]),
    .txd1_valid     (1'b0),
    .txd1_handle    ('x),
    .txd1_ready     (txd_ready[1]),
    .txd2_valid     (1'b0),
    .txd2_handle    ('x),
    .txd2_ready     (txd_ready[2]),
    .txd3_valid     (1'b0),
    .txd3_handle    ('x),
    .txd3_ready     (txd_ready[3]),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('x),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  int core_checks;
  int ring_checks;
  int errors;
  bit checking;

  // core outputs, once a cycle from the end of reset
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({desc_ready, txd_ready, copy_valid, free_valid})) begin
        if (errors < 10) begin
          $display("%t: desc_ready %b txd_ready %b copy_valid %b free_valid %b",
                   $realtime, desc_ready, txd_ready, copy_valid, free_valid);
        end
        errors++;
      end
    end
  end

  // ring output, once a ring cycle
  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        if (errors < 10) begin
          $display("%t: ring_out_valid %b", $realtime, ring_out_valid);
        end
        errors++;
      end
    end
  end

  // both resets together, for the specification's minimum length
  initial begin
    #RESET_LENGTH;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CORE_CYCLES) @(posedge clk);
    if (errors != 0 || ring_checks == 0) begin
      $error("XPROP FAIL: %0d unknown control outputs in %0d core and %0d ring cycles",
             errors, core_checks, ring_checks);
    end else begin
      $display("XPROP PASS: control outputs known in %0d core and %0d ring cycles after reset",
               core_checks, ring_checks);
    end
    $finish;
  end

endmodule
