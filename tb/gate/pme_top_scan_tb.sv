// Scan shift through every chain of the top netlist with its eight partitions
`timescale 1ns/1ps
module pme_top_scan_tb;

  localparam int CHAINS = 18;
  localparam int EXTRA = 256;
  localparam int LONGEST = 16384;
  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        csr_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        csr_rst_n = 1'b0;
  logic [7:0]  pix_valid = '0;
  logic [79:0] pix_data = '0;
  logic [7:0]  pix_sot = '0;
  logic [7:0]  pix_eot = '0;
  logic        csr_req = 1'b0;
  logic        csr_we = 1'b0;
  logic [7:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire  [7:0]  pix_ready;
  wire  [7:0]  qp_valid;
  wire  [47:0] qp_offset;
  wire  [7:0]  qp_sot;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire  [17:0] scan_out;

  pme_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .csr_clk   (csr_clk),
    .csr_rst_n (csr_rst_n),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .pix_sot   (pix_sot),
    .pix_eot   (pix_eot),
    .pix_ready (pix_ready),
    .qp_valid  (qp_valid),
    .qp_offset (qp_offset),
    .qp_sot    (qp_sot),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clock pins carry the shift clock, in phase.
  always #(PERIOD / 2) begin
    clk = ~clk;
    csr_clk = ~csr_clk;
  end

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
    #1;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      if ((^{pix_ready, qp_valid, qp_sot, csr_ack}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("after reset cycle %0d: pix_ready %b qp_valid %b qp_sot %b csr_ack %b",
                   cycle, pix_ready, qp_valid, qp_sot, csr_ack);
      end
    end
    if (errors) begin
      $display("SCAN FAIL: %0d cycles with an unknown control output after reset", errors);
      $finish;
    end
    $display("reset: control outputs known for 64 cycles");

    // shift, with the clamps open
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < longest + EXTRA; position++)
        pattern[chain][position] = $urandom & 1;
    end
    @(negedge clk);
    test_mode = 1'b1;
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
