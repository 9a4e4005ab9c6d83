// Four-state isolated simulation of the top netlist with switched partitions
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
  localparam int RESET_CYCLES = 32;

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

  // Every partition output, and in the netlist every stored bit, reads
  // unknown while the domain is off.
  bit domain_off = 1'b0;
  bit isolated = 1'b0;

  task automatic power_off();
    domain_off = 1'b1;
  endtask

  task automatic power_on();
    domain_off = 1'b0;
  endtask

  int errors = 0;

  // clock edges, and the cycle in which a register request is first seen
  longint cycle = 0;
  realtime clk_rise_time = 0;
  realtime clk_period_sim = CLK_PERIOD;
  bit request_seen = 1'b1;
  longint request_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > 1)
      clk_period_sim = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
    if (csr_req === 1'b1 && !request_seen) begin
      request_seen = 1'b1;
      request_cycle = cycle;
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns: %s", $realtime, message);
      $fflush();
    end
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
    request_seen = 1'b0;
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
  // it was first written (a holding register without reset) is left out of
  // the check until it first becomes known. Each control output reports its
  // first unknown cycle at once, and every unknown cycle is added to the
  // errors at the end, so that it does not crowd out other messages.
  localparam int CONTROLS = 5;

  function automatic string control_name(int index);
    case (index)
      0: return "pix_ready";
      1: return "qp_valid";
      2: return "qp_sot";
      3: return "csr_ack";
      default: return "scan_out";
    endcase
  endfunction

  bit watching = 1'b0;
  logic [7:0] iso_ready_seen = '0;
  logic [47:0] offset_known = '0;
  logic [31:0] rdata_known = '0;
  int unknown_cycles [CONTROLS];
  realtime first_unknown [CONTROLS];

  always @(negedge clk) begin
    if (watching) begin
      logic [CONTROLS-1:0] unknown;
      unknown = {(^scan_out) === 1'bx, (^csr_ack) === 1'bx, (^qp_sot) === 1'bx, (^qp_valid) === 1'bx,
                 (^pix_ready) === 1'bx};
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i]) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $realtime;
            $display("%0.3f ns: %s unknown: pix_ready %b qp_valid %b qp_sot %b csr_ack %b scan_out %b", $realtime,
                     control_name(i), pix_ready, qp_valid, qp_sot, csr_ack, scan_out);
            $fflush();
          end
          unknown_cycles[i]++;
        end
      end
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
  longint block_time [PIPES][MAX_BLOCKS];
  int stamps [PIPES];
  int latency_low [PIPES];
  int latency_high [PIPES];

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
        if (isolated && pix_ready[k] !== 1'b0)
          iso_ready_seen[k] = 1'b1;
      end
    end
  end

  // partition reset release, seen on the falling edge
  longint release_cycle = 0;

  always @(negedge clk)
    if (dut.u_part0.rst_n !== 1'b1)
      release_cycle = cycle + 1;

  // A netlist partition must come back with every flop unknown, and its
  // reset must last exactly RESET_CYCLES cycles.
  task automatic restart_report(int part, int state_cells, int latch_cells, int unknown_at_return,
                                int latches_at_return, int reset_cycles, realtime reset_time, int unknown_at_release);
    int flops;
    int unknown_flops;
    flops = state_cells - latch_cells;
    unknown_flops = unknown_at_return - latches_at_return;
    if (state_cells > 0)
      $display("partition %0d: supply back with %0d of %0d flops and %0d of %0d clock-gate latches unknown", part,
               unknown_flops, flops, latches_at_return, latch_cells);
    $display("partition %0d: reset held %0d cycles (%0.3f ns) after the supply returned, %0d state cells unknown at release",
             part, reset_cycles, reset_time, unknown_at_release);
    if (state_cells > 0 && unknown_flops != flops)
      fail($sformatf("partition %0d: %0d of %0d flops unknown at supply return", part, unknown_flops, flops));
    if (reset_cycles != RESET_CYCLES || reset_time < RESET_CYCLES * CLK_PERIOD)
      fail($sformatf("partition %0d: reset held %0d cycles (%0.3f ns) after the supply returned, %0d needed", part,
                     reset_cycles, reset_time, RESET_CYCLES));
  endtask

  initial begin
    string name;
    int cycles;
    bit done;
    int release_lead;
    realtime write_time;
    realtime request_time;
    realtime request_rise;
    realtime return_time;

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
    watching = 1'b1;
    csr_expect(ADDR_ID, ID_VALUE);
    csr_expect(ADDR_MSK_CTRL, 32'h3);

    // partitions released with both rails on
    // This write also gives the cycles from the first clk edge that sees
    // csr_req to the partition's reset release, used to place the restore.
    csr_write(ADDR_MSK_CTRL, 32'h0);
    repeat (4) @(posedge clk);
    if (dut.u_part0.rst_n !== 1'b1) begin
      $display("ISO FAIL: partition 0 not out of reset after MSK_CTRL = 0");
      $finish;
    end
    release_lead = release_cycle - request_cycle;
    $display("power-up: partitions released %0d cycles after the request reached clk", release_lead);
    repeat (100) @(posedge clk);

    // clamps on and partitions in reset, then VDD_MSK off with traffic and
    // register accesses at the pins
    csr_write(ADDR_MSK_CTRL, 32'h3);
    repeat (4) @(posedge clk);
    isolated = 1'b1;
    @(negedge clk);
    power_off();
    noise = 1'b1;
    $display("isolated: VDD_MSK off for %0d cycles, partition state and outputs unknown", ISOLATED_CYCLES);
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

    // ISO alone holds the partitions in reset from here on
    csr_write(ADDR_MSK_CTRL, 32'h1);
    csr_expect(ADDR_MSK_CTRL, 32'h1);

    // VDD_MSK back exactly RESET_CYCLES cycles (and a quarter) before the
    // write of MSK_CTRL = 0 releases the partitions
    @(negedge csr_clk);
    write_time = $realtime + 8 * CSR_PERIOD;
    request_time = write_time + CSR_PERIOD;
    request_rise = clk_rise_time + $ceil((request_time - clk_rise_time) / clk_period_sim) * clk_period_sim;
    return_time = request_rise + (release_lead - RESET_CYCLES - 0.25) * clk_period_sim;
    if (return_time <= $realtime + 1.0) begin
      $display("ISO FAIL: release lead of %0d cycles leaves no room for the supply return", release_lead);
      $finish;
    end
    #(return_time - $realtime);
    power_on();
    $display("supply back at %0.3f ns", $realtime);
    #(write_time - 1.0 - $realtime);
    noise = 1'b0;
    isolated = 1'b0;
    csr_write(ADDR_MSK_CTRL, 32'h0);
    csr_expect(ADDR_MSK_CTRL, 32'h0);
    if (iso_ready_seen)
      fail($sformatf("pix_ready not low while isolated (pipes %b)", iso_ready_seen));

    // restart of each partition
    restart_report(0, dut.u_part0.STATE_CELLS, dut.u_part0.LATCH_CELLS, dut.u_part0.unknown_at_return,
                   dut.u_part0.latches_at_return, dut.u_part0.reset_cycles, dut.u_part0.reset_time,
                   dut.u_part0.unknown_at_release);
    restart_report(1, dut.u_part1.STATE_CELLS, dut.u_part1.LATCH_CELLS, dut.u_part1.unknown_at_return,
                   dut.u_part1.latches_at_return, dut.u_part1.reset_cycles, dut.u_part1.reset_time,
                   dut.u_part1.unknown_at_release);
    restart_report(2, dut.u_part2.STATE_CELLS, dut.u_part2.LATCH_CELLS, dut.u_part2.unknown_at_return,
                   dut.u_part2.latches_at_return, dut.u_part2.reset_cycles, dut.u_part2.reset_time,
                   dut.u_part2.unknown_at_release);
    restart_report(3, dut.u_part3.STATE_CELLS, dut.u_part3.LATCH_CELLS, dut.u_part3.unknown_at_return,
                   dut.u_part3.latches_at_return, dut.u_part3.reset_cycles, dut.u_part3.reset_time,
                   dut.u_part3.unknown_at_release);
    restart_report(4, dut.u_part4.STATE_CELLS, dut.u_part4.LATCH_CELLS, dut.u_part4.unknown_at_return,
                   dut.u_part4.latches_at_return, dut.u_part4.reset_cycles, dut.u_part4.reset_time,
                   dut.u_part4.unknown_at_release);
    restart_report(5, dut.u_part5.STATE_CELLS, dut.u_part5.LATCH_CELLS, dut.u_part5.unknown_at_return,
                   dut.u_part5.latches_at_return, dut.u_part5.reset_cycles, dut.u_part5.reset_time,
                   dut.u_part5.unknown_at_release);
    restart_report(6, dut.u_part6.STATE_CELLS, dut.u_part6.LATCH_CELLS, dut.u_part6.unknown_at_return,
                   dut.u_part6.latches_at_return, dut.u_part6.reset_cycles, dut.u_part6.reset_time,
                   dut.u_part6.unknown_at_release);
    restart_report(7, dut.u_part7.STATE_CELLS, dut.u_part7.LATCH_CELLS, dut.u_part7.unknown_at_return,
                   dut.u_part7.latches_at_return, dut.u_part7.reset_cycles, dut.u_part7.reset_time,
                   dut.u_part7.unknown_at_release);

    $display("restored: streaming case %s (%0d pixels, %0d blocks) on every pipe", name, pixel_count, block_count);
    $fflush();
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
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] > 0)
        $display("%s unknown in %0d cycles after reset, first at %0.3f ns", control_name(i), unknown_cycles[i],
                 first_unknown[i]);
      else
        $display("%s known in every cycle after reset", control_name(i));
      errors += unknown_cycles[i];
    end
    $display("data bits never known since reset: qp_offset %0d of 48, csr_rdata %0d of 32", 48 - $countones(offset_known),
             32 - $countones(rdata_known));
    if (errors)
      $display("ISO FAIL: %0d errors", errors);
    else
      $display("ISO PASS");
    $finish;
  end

endmodule
