// Scan shift through every chain of the partition netlist, and X after reset
`timescale 1ns/1ps
module pme_part_scan_tb;

  localparam int CHAINS = 2;
  localparam int EXTRA = 256;
  localparam int LONGEST = 16384;
  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [9:0]  pix_data = '0;
  logic        pix_sot = 1'b0;
  logic        pix_eot = 1'b0;
  logic [15:0] cfg_norm_const = 16'h0040;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  wire         pix_ready;
  wire         blk_valid;
  wire  [13:0] blk_energy;
  wire         blk_sot;
  wire         sts_frame_err;
  wire  [1:0]  scan_out;

  pme_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sot        (pix_sot),
    .pix_eot        (pix_eot),
    .pix_ready      (pix_ready),
    .blk_valid      (blk_valid),
    .blk_energy     (blk_energy),
`ifdef PART_BLK_SOT
    .blk_sot        (blk_sot),
`endif
    .cfg_norm_const (cfg_norm_const),
    .sts_frame_err  (sts_frame_err),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`ifndef PART_BLK_SOT
  assign blk_sot = 1'b0;
`endif

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int errors = 0;
  int checked [CHAINS];
  bit pattern [CHAINS][LONGEST + EXTRA];

  initial begin
    int longest;
    int seed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      int inverted;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), inverted) ||
          value < 1 || value > LONGEST) begin
        $display("SCAN FAIL: no length or inversion for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = inverted;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;

    // reset, then no unknown on the control outputs
    repeat (8) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      if ((^{pix_ready, blk_valid, blk_sot, sts_frame_err}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("after reset cycle %0d: pix_ready %b blk_valid %b blk_sot %b sts_frame_err %b",
                   cycle, pix_ready, blk_valid, blk_sot, sts_frame_err);
      end
    end
    if (errors) begin
      $display("SCAN FAIL: %0d cycles with an unknown control output after reset", errors);
      $finish;
    end
    $display("reset: control outputs known for 64 cycles");

    // shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < longest + EXTRA; position++)
        pattern[chain][position] = $urandom & 1;
    end
    @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(PERIOD / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked at the output", chain, length[chain], checked[chain]);
    if (errors)
      $display("SCAN FAIL: %0d bits wrong", errors);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
