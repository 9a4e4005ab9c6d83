// Four-state isolated simulation of the top netlist with the partitions as RTL
`timescale 1ns/1ps
module pme_top_iso_tb;

  localparam int PIPES = 8;
  localparam real CLK_PERIOD = 0.943;
  localparam real CSR_PERIOD = 5.0;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MSK_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h504D4531;
  localparam int ISOLATED_CYCLES = 2000;
  localparam int MAX_PIXELS = 65536;
  localparam int MAX_BLOCKS = 4096;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int STAGGER_CYCLES = 288;

  logic         clk = 1'b0;
  logic         csr_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic [7:0]   pix_valid = '0;
  logic [79:0]  pix_data = '0;
  logic [7:0]   pix_sot = '0;
  logic [7:0]   pix_eot = '0;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  wire  [7:0]   pix_ready;
  wire  [7:0]   qp_valid;
  wire  [47:0]  qp_offset;
  wire  [7:0]   qp_sot;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire  [17:0]  scan_out;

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
`ifdef TOP_QP_SOT
    .qp_sot    (qp_sot),
`endif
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

`ifndef TOP_QP_SOT
  assign qp_sot = '0;
`endif

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CSR_PERIOD / 2) csr_clk = ~csr_clk;

  // Every partition output reads unknown while the domain is off.
  bit domain_off = 1'b0;

  task automatic power_off();
    domain_off = 1'b1;
  endtask

  task automatic power_on();
    domain_off = 1'b0;
  endtask

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns: %s", $realtime, message);
  endtask

  // register port
  task automatic csr_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int wait_cycles;
    @(negedge csr_clk);
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    @(negedge csr_clk);
    csr_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge csr_clk);
      wait_cycles++;
    end while (csr_ack !== 1'b1 && wait_cycles < 100);
    if (csr_ack !== 1'b1)
      fail($sformatf("no acknowledge for address %h", address));
    read_data = csr_rdata;
    @(negedge csr_clk);
    csr_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge csr_clk);
      wait_cycles++;
    end while (csr_ack !== 1'b0 && wait_cycles < 100);
  endtask

  task automatic csr_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_expect(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    csr_access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // X on the block outputs
  // Control outputs must always be known. A data bit that was unknown before
  // the domain went off (a holding register without reset) is left out of the
  // check until it first becomes known.
  bit watching = 1'b0;
  logic [7:0] iso_ready_seen = '0;
  logic [47:0] offset_known = '0;
  logic [31:0] rdata_known = '0;
  int isolated_samples = 0;

  always @(negedge clk) begin
    if (watching) begin
      if ((^{pix_ready, qp_valid, qp_sot, csr_ack, scan_out}) === 1'bx)
        fail($sformatf("unknown control output: pix_ready %b qp_valid %b qp_sot %b csr_ack %b scan_out %b",
                       pix_ready, qp_valid, qp_sot, csr_ack, scan_out));
      for (int b = 0; b < 48; b++) begin
        if (offset_known[b] && qp_offset[b] === 1'bx)
          fail($sformatf("qp_offset[%0d] unknown", b));
        if (qp_offset[b] !== 1'bx)
          offset_known[b] = 1'b1;
      end
      for (int b = 0; b < 32; b++) begin
        if (rdata_known[b] && csr_rdata[b] === 1'bx)
          fail($sformatf("csr_rdata[%0d] unknown", b));
        if (csr_rdata[b] !== 1'bx)
          rdata_known[b] = 1'b1;
      end
    end
  end

  // traffic after restore
  logic [11:0] pixels [MAX_PIXELS];
  logic [7:0]  expected_qp [MAX_BLOCKS];
  logic [15:0] expected_energy [MAX_BLOCKS];
  int pixel_count;
  int block_count;
  bit streaming = 1'b0;
  bit noise = 1'b0;
  longint stream_start = 0;
  int taken [PIPES];
  int received [PIPES];
  longint cycle = 0;
  longint block_time [PIPES][MAX_BLOCKS];
  int stamps [PIPES];
  int latency_low [PIPES];
  int latency_high [PIPES];

  always @(posedge clk) cycle++;

  task automatic stamp(int pipe);
    if (stamps[pipe] < MAX_BLOCKS)
      block_time[pipe][stamps[pipe]] = cycle;
    stamps[pipe]++;
  endtask

  // Latency from the partition's pooled-energy register to qp_valid. A block
  // row leaves a partition in a burst of 256 cycles once every 2,304, so pipe
  // k starts one tile row (288 cycles) after pipe k-1 and the bursts of the
  // eight pipes never overlap at the mapper.
  always @(negedge clk) begin
    if (streaming) begin
      if (dut.u_part0.core_blk_valid === 1'b1) stamp(0);
      if (dut.u_part1.core_blk_valid === 1'b1) stamp(1);
      if (dut.u_part2.core_blk_valid === 1'b1) stamp(2);
      if (dut.u_part3.core_blk_valid === 1'b1) stamp(3);
      if (dut.u_part4.core_blk_valid === 1'b1) stamp(4);
      if (dut.u_part5.core_blk_valid === 1'b1) stamp(5);
      if (dut.u_part6.core_blk_valid === 1'b1) stamp(6);
      if (dut.u_part7.core_blk_valid === 1'b1) stamp(7);
    end
  end

  for (genvar k = 0; k < PIPES; k++) begin : g_pipe
    initial begin
      bit take;
      taken[k] = 0;
      wait (watching);
      forever begin
        @(negedge clk);
        take = pix_valid[k] === 1'b1 && pix_ready[k] === 1'b1;
        @(posedge clk);
        #(0.1);
        if (take)
          taken[k]++;
        if (streaming && cycle >= stream_start + STAGGER_CYCLES * k && taken[k] < pixel_count) begin
          pix_valid[k] = 1'b1;
          pix_data[10*k +: 10] = pixels[taken[k]][9:0];
          pix_eot[k] = pixels[taken[k]][10];
          pix_sot[k] = pixels[taken[k]][11];
        end else if (noise) begin
          pix_valid[k] = $urandom_range(1);
          pix_data[10*k +: 10] = $urandom_range(1023);
          pix_sot[k] = $urandom_range(15) == 0;
          pix_eot[k] = $urandom_range(15) == 0;
        end else begin
          pix_valid[k] = 1'b0;
          pix_sot[k] = 1'b0;
          pix_eot[k] = 1'b0;
        end
      end
    end

    initial begin
      received[k] = 0;
      stamps[k] = 0;
      latency_low[k] = -1;
      latency_high[k] = -1;
      forever begin
        @(negedge clk);
        if (qp_valid[k] === 1'b1) begin
          if (!streaming)
            fail($sformatf("pipe %0d: qp_valid while isolated", k));
          else if (received[k] >= block_count)
            fail($sformatf("pipe %0d: block %0d beyond the case", k, received[k]));
          else if (qp_offset[6*k +: 6] !== expected_qp[received[k]][5:0])
            fail($sformatf("pipe %0d block %0d: qp_offset %h, expected %h", k, received[k],
                           qp_offset[6*k +: 6], expected_qp[received[k]][5:0]));
          if (streaming) begin
            int delay;
            delay = received[k] < stamps[k] ? int'(cycle - block_time[k][received[k]]) : -1;
            if (received[k] == 0 || delay < latency_low[k]) latency_low[k] = delay;
            if (received[k] == 0 || delay > latency_high[k]) latency_high[k] = delay;
          end
`ifdef TOP_QP_SOT
          if (streaming && qp_sot[k] !== (received[k] == 0))
            fail($sformatf("pipe %0d block %0d: qp_sot %b", k, received[k], qp_sot[k]));
`endif
          received[k]++;
        end
        if (watching && !streaming && pix_ready[k] !== 1'b0)
          iso_ready_seen[k] = 1'b1;
      end
    end
  end

  initial begin
    string name;
    int cycles;
    bit done;

    if (!$value$plusargs("case=%s", name))
      name = "min";
    if (!$value$plusargs("pixels=%d", pixel_count) || !$value$plusargs("blocks=%d", block_count) ||
        pixel_count < 1 || pixel_count > MAX_PIXELS || block_count < 1 || block_count > MAX_BLOCKS) begin
      $display("ISO FAIL: +pixels and +blocks of the case are needed");
      $finish;
    end
    for (int i = 0; i < MAX_PIXELS; i++) pixels[i] = 'x;
    for (int i = 0; i < MAX_BLOCKS; i++) expected_qp[i] = 'x;
    for (int i = 0; i < MAX_BLOCKS; i++) expected_energy[i] = 'x;
    $readmemh({"tests/cases/", name, ".pix.hex"}, pixels, 0, pixel_count - 1);
    $readmemh({"tests/cases/", name, ".qp.hex"}, expected_qp, 0, block_count - 1);
    $readmemh({"tests/cases/", name, ".blk.hex"}, expected_energy, 0, block_count - 1);
    if ((^pixels[pixel_count - 1]) === 1'bx || (^expected_qp[block_count - 1]) === 1'bx ||
        (^expected_energy[block_count - 1]) === 1'bx) begin
      $display("ISO FAIL: case %s could not be read", name);
      $finish;
    end

    // power-up: both rails on, clamps on and partitions in reset
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    csr_expect(ADDR_ID, ID_VALUE);
    csr_expect(ADDR_MSK_CTRL, 32'h3);

    // VDD_MSK off: every partition output unknown, traffic and register
    // accesses at the pins
    power_off();
    watching = 1'b1;
    noise = 1'b1;
    $display("isolated: partition outputs forced unknown, %0d cycles", ISOLATED_CYCLES);
    fork
      repeat (ISOLATED_CYCLES) @(posedge clk);
      begin
        repeat (4) begin
          csr_expect(ADDR_STATUS, 32'h0);
          csr_expect(ADDR_MSK_CTRL, 32'h3);
          csr_expect(ADDR_ID, ID_VALUE);
        end
      end
    join
    if (iso_ready_seen)
      fail($sformatf("pix_ready not low while isolated (pipes %b)", iso_ready_seen));

    // VDD_MSK back: partitions released from reset behind the clamps, then
    // the clamps open
    noise = 1'b0;
    repeat (4) @(negedge clk);
    power_on();
    csr_write(ADDR_MSK_CTRL, 32'h1);
    repeat (32) @(posedge clk);
    csr_write(ADDR_MSK_CTRL, 32'h0);
    csr_expect(ADDR_MSK_CTRL, 32'h0);
    $display("restored: streaming case %s (%0d pixels, %0d blocks) on every pipe", name, pixel_count, block_count);
    stream_start = cycle;
    streaming = 1'b1;

    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      done = 1'b1;
      for (int k = 0; k < PIPES; k++)
        if (received[k] < block_count)
          done = 1'b0;
    end while (!done && cycles < WATCHDOG_CYCLES);
    repeat (200) @(posedge clk);
    csr_expect(ADDR_STATUS, 32'h0);

    for (int k = 0; k < PIPES; k++) begin
      $display("pipe %0d: %0d pixels taken, %0d of %0d offsets, QP latency %0d to %0d cycles", k, taken[k],
               received[k], block_count, latency_low[k], latency_high[k]);
      $display("FIGURE qp_latency_cycles_pipe%0d %0d", k, latency_high[k]);
      if (received[k] != block_count)
        fail($sformatf("pipe %0d: %0d offsets, expected %0d", k, received[k], block_count));
    end
    if (errors)
      $display("ISO FAIL: %0d errors", errors);
    else
      $display("ISO PASS");
    $finish;
  end

endmodule
