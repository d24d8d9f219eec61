module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;
  localparam int CHECKED_BITS = 64;
  localparam realtime SHIFT_PERIOD = 10ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  logic        desc_ready;
  logic [3:0]  free_valid;
  logic [3:0][13:0] free_handle;
  logic [3:0]  copy_valid;
  logic [3:0][61:0] copy_data;
  logic [3:0]  txd_ready;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // both chains' clocks at the shift rate, in phase as on a tester
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;

  erc_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .desc_valid     (1'b0),
    .desc_data      (48'd0),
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
    .txd0_handle    (14'd0),
    .txd0_ready     (txd_ready[0]),
    .txd1_valid     (1'b0),
    .txd1_handle    (14'd0),
    .txd1_ready     (txd_ready[1]),
    .txd2_valid     (1'b0),
    .txd2_handle    (14'd0),
    .txd2_ready     (txd_ready[2]),
    .txd3_valid     (1'b0),
    .txd3_handle    (14'd0),
    .txd3_ready     (txd_ready[3]),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest;
  int failed;

  // A bit driven in cycle j sits in flop m after m rising edges, so in cycle
  // c the chain's output shows bit c - length, inverted once for each
  // inverting stage (the kit's scan flops drive QN).
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int flip;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", k), length[k])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", k), flip)) begin
        $fatal(1, "chain %0d: no length or inversion given", k);
      end
      if (length[k] < 1) begin
        $fatal(1, "chain %0d: length %0d", k, length[k]);
      end
      invert[k] = flip[0];
      if (length[k] > longest) begin
        longest = length[k];
      end
    end

    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = sent[k][cycle - length[k]] ^ invert[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] == 0) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
        sent[k].push_back(1'($urandom));
        scan_in[k] = sent[k][cycle];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", k, length[k], checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] < CHECKED_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
