// Unit testbench of pme_top with the partition test model: register port
// across resets, register map, pixel port enable sequence, clamps and QP path
`timescale 1ns/1ps
module top_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        csr_clk = 1'b0;
  logic        csr_rst_n;
  logic [7:0]  pix_valid;
  logic [79:0] pix_data;
  logic [7:0]  pix_sot;
  logic [7:0]  pix_eot;
  logic [7:0]  pix_ready;
  logic [7:0]  qp_valid;
  logic [47:0] qp_offset;
  logic [7:0]  qp_sot;
  logic        csr_req;
  logic        csr_we;
  logic [7:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  pme_top dut (.*);

  localparam real ClkHalf = 0.4715;
  localparam real CsrHalf = 2.5;

  string test;
  int    errors;
  int    csr_phase_ps;

  always #(ClkHalf) clk = ~clk;

  initial begin
    csr_phase_ps = 0;
    void'($value$plusargs("csr_phase_ps=%d", csr_phase_ps));
    #(csr_phase_ps / 1000.0);
    forever #(CsrHalf) csr_clk = ~csr_clk;
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 30) $display("FAIL %0t: %s", $realtime, text);
  endtask

  // Internal views used by the checks
  logic [7:0] port_enable;
  for (genvar k = 0; k < 8; k++) begin : g_view
    assign port_enable[k] = dut.g_pipe[k].u_pix_port.enable;
  end

  // ------------------------------------------------------------------
  // Register port master, synchronous to csr_clk
  // ------------------------------------------------------------------
  realtime req_time;
  realtime ack_time;
  bit      csr_timed_out;

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_value);
    int n;
    @(posedge csr_clk);
    #0.1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    req_time = $realtime;
    n = 0;
    do begin
      @(posedge csr_clk);
      #0.1;
      n++;
    end while (csr_ack !== 1'b1 && n < 400);
    if (n == 400) begin
      fail($sformatf("no acknowledge for address %h", address));
      csr_timed_out = 1;
    end
    ack_time = $realtime;
    read_value = csr_rdata;
    csr_req = 1'b0;
    csr_we = 1'bx;
    csr_addr = 8'hxx;
    csr_wdata = 32'hxxxxxxxx;
    n = 0;
    do begin
      @(posedge csr_clk);
      #0.1;
      n++;
    end while (csr_ack !== 1'b0 && n < 400);
    if (n == 400) fail("acknowledge never fell");
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    csr_access(1'b1, address, data, ignored);
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    csr_access(1'b0, address, 32'd0, value);
    if (value !== expected) fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  // ------------------------------------------------------------------
  // Resets at their minimum lengths
  // ------------------------------------------------------------------
  realtime core_fall;
  realtime core_rise;
  realtime port_fall;
  realtime port_rise;

  task automatic core_reset();
    rst_n = 1'b0;
    core_fall = $realtime;
    #(32 * 2 * ClkHalf);
    rst_n = 1'b1;
    core_rise = $realtime;
  endtask

  task automatic port_reset();
    csr_rst_n = 1'b0;
    port_fall = $realtime;
    #(6 * 2 * CsrHalf);
    csr_rst_n = 1'b1;
    port_rise = $realtime;
  endtask

  // csr_ack must be low from the third csr_clk edge after a reset falls
  // until the second edge after it rises; pix_ready and qp_valid likewise
  // from the third clk edge while the core reset lasts.
  int core_low_edges;
  int core_tail;
  int port_low_edges;
  int port_tail;
  int clk_edges_core;
  int ack_low_checks;

  always @(posedge csr_clk) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_tail <= 3;
    end else begin
      core_low_edges <= 0;
      core_tail <= (core_tail > 0) ? core_tail - 1 : 0;
    end
    if (!csr_rst_n) begin
      port_low_edges <= port_low_edges + 1;
      port_tail <= 3;
    end else begin
      port_low_edges <= 0;
      port_tail <= (port_tail > 0) ? port_tail - 1 : 0;
    end
  end

  always @(negedge csr_clk) begin
    if (core_low_edges >= 3 || (core_low_edges == 0 && core_tail > 0) ||
        port_low_edges >= 3 || (port_low_edges == 0 && port_tail > 0)) begin
      ack_low_checks++;
      if (csr_ack !== 1'b0) fail("csr_ack high while a reset lasts");
    end
  end

  int clk_edges_port;

  always @(posedge clk) begin
    clk_edges_core <= rst_n ? 0 : clk_edges_core + 1;
    clk_edges_port <= csr_rst_n ? 0 : clk_edges_port + 1;
    // a reset in either domain stops register accesses in the core
    if ((clk_edges_core >= 2 || clk_edges_port >= 2) && dut.access) fail("register access made during a reset");
  end

  always @(negedge clk) begin
    if (clk_edges_core >= 3) begin
      if (clk_edges_core >= 4 && pix_ready !== 8'd0) fail("pix_ready high during the core reset");
      if (qp_valid !== 8'd0) fail("qp_valid high during the core reset");
      if (dut.part_rst_n !== 1'b0) fail("partition out of reset during the core reset");
    end
  end

  // ------------------------------------------------------------------
  // Pixel pipes
  // ------------------------------------------------------------------
  int          tile_length [8];
  int          tile_count [8];
  int          pixel_index [8];
  int          tile_number [8];
  bit          restart [8];
  bit          expect_sot [8];
  bit          pipe_on [8];
  bit          valid_gaps;
  int          next_energy [8][$];
  logic [11:0] pin_queue [8][$];
  int          delivered [8];
  int          dropped [8];

  // Pixel i of tile t on pipe k
  function automatic logic [9:0] pixel_word(int k, int t, int i);
    return 10'((t * 37 + i * 5 + k) & 10'h3FF);
  endfunction

  always @(posedge clk) begin
    logic [7:0] taken;
    taken = pix_valid & pix_ready;
    #0.05;
    for (int k = 0; k < 8; k++) begin
      if (taken[k]) begin
        pixel_index[k]++;
        if (pixel_index[k] == tile_length[k]) begin
          pixel_index[k] = 0;
          tile_number[k]++;
          tile_count[k]--;
        end
      end
      if (restart[k]) begin
        restart[k] = 0;
        pixel_index[k] = 0;
        tile_number[k]++;
      end
      if (!pipe_on[k] || tile_count[k] == 0) begin
        pix_valid[k] = 1'b0;
      end else if (!pix_valid[k] || taken[k]) begin
        pix_valid[k] = !valid_gaps || $urandom_range(9) != 0;
      end
      pix_sot[k] = pixel_index[k] == 0;
      pix_eot[k] = pixel_index[k] == tile_length[k] - 1;
      if (pixel_index[k] >= tile_length[k] - 2 && next_energy[k].size() > 0) begin
        // the last two pixels carry the energy of the model's block
        int energy;
        energy = next_energy[k][0];
        pix_data[10*k +: 10] = (pixel_index[k] == tile_length[k] - 2) ? 10'(energy >> 10) : 10'(energy);
      end else begin
        pix_data[10*k +: 10] = pixel_word(k, tile_number[k], pixel_index[k]);
      end
    end
  end

  // Pixels taken at the pins must reach the partition in order unless the
  // port's enable falls, which drops everything in flight.
  bit armed;

  always @(posedge clk) begin
    if (armed) for (int k = 0; k < 8; k++) begin
      if (pix_valid[k] && pix_ready[k]) begin
        pin_queue[k].push_back({pix_eot[k], pix_sot[k], pix_data[10*k +: 10]});
        if (pix_eot[k] && next_energy[k].size() > 0) void'(next_energy[k].pop_front());
      end
      if (dut.part_pix_valid[k] && dut.part_pix_ready[k]) begin
        logic [11:0] got;
        got = {dut.part_pix_eot[k], dut.part_pix_sot[k], dut.part_pix_data[k]};
        delivered[k]++;
        if (pin_queue[k].size() == 0) fail($sformatf("pipe %0d: partition got %h with nothing in flight", k, got));
        else if (pin_queue[k][0] !== got) fail($sformatf("pipe %0d: partition got %h, expected %h", k, got, pin_queue[k][0]));
        else void'(pin_queue[k].pop_front());
        if (expect_sot[k] && !got[10]) fail($sformatf("pipe %0d: first pixel after a restart has no pix_sot", k));
        expect_sot[k] = 0;
      end
      if (!port_enable[k]) begin
        if (pix_ready[k]) fail($sformatf("pipe %0d: pix_ready high with the port disabled", k));
        if (dut.part_pix_valid[k]) fail($sformatf("pipe %0d: pixel offered with the port disabled", k));
        dropped[k] += pin_queue[k].size();
        pin_queue[k].delete();
      end
    end
  end

  // ------------------------------------------------------------------
  // QP offsets: every block after its clamp comes out in order
  // ------------------------------------------------------------------
  logic [5:0] model_table [64];
  int         block_energy [8][$];
  bit         block_first [8][$];
  realtime    block_time [8][$];
  int         first_blocks_out;
  int         blocks_out;
  int         max_latency;
  bit         exact_latency;

  function automatic int energy_index(int energy);
    int p;
    if (energy == 0) return 0;
    p = 13;
    while (((energy >> p) & 1) == 0) p--;
    return 4 * p + (((energy << 2) >> p) & 3) + 1;
  endfunction

  always @(posedge clk) begin
    if (!dut.core_rst_n) begin
      for (int k = 0; k < 8; k++) begin
        block_energy[k].delete();
        block_first[k].delete();
        block_time[k].delete();
      end
    end
    if (armed) for (int k = 0; k < 8; k++) begin
      if (rst_n && dut.blk_valid[k]) begin
        block_energy[k].push_back(int'(dut.blk_energy[k]));
        block_first[k].push_back(dut.blk_sot[k]);
        block_time[k].push_back($realtime);
      end
      if (qp_sot[k] && !qp_valid[k]) fail($sformatf("pipe %0d: qp_sot without qp_valid", k));
      if (qp_valid[k]) begin
        if (block_energy[k].size() == 0) begin
          fail($sformatf("pipe %0d: qp_valid with no block", k));
        end else begin
          int latency;
          logic [5:0] expected;
          latency = int'(($realtime - block_time[k][0]) / (2 * ClkHalf));
          expected = model_table[energy_index(block_energy[k][0])];
          if (qp_offset[6*k +: 6] !== expected) fail($sformatf("pipe %0d: offset %0d, expected %0d", k, qp_offset[6*k +: 6], expected));
          if (qp_sot[k] !== block_first[k][0]) fail($sformatf("pipe %0d: qp_sot %b, expected %b", k, qp_sot[k], block_first[k][0]));
          if (qp_sot[k]) first_blocks_out++;
          if (latency < 7 || latency > 14 || (exact_latency && latency != 7)) fail($sformatf("pipe %0d: latency %0d", k, latency));
          if (latency > max_latency) max_latency = latency;
          blocks_out++;
          void'(block_energy[k].pop_front());
          void'(block_first[k].pop_front());
          void'(block_time[k].pop_front());
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  task automatic settle_after_reset();
    repeat (4) @(posedge csr_clk);
  endtask

  task automatic wait_pipes_idle();
    int n;
    n = 0;
    while (n < 20000) begin
      bit busy;
      busy = 0;
      for (int k = 0; k < 8; k++) if (pipe_on[k] && tile_count[k] != 0) busy = 1;
      if (!busy) break;
      @(posedge clk);
      n++;
    end
    if (n == 20000) fail("pipes never finished their tiles");
    repeat (30) @(posedge clk);
  endtask

  task automatic start_tiles(int k, int length, int count);
    tile_length[k] = length;
    tile_count[k] = count;
    pixel_index[k] = 0;
    pipe_on[k] = 1;
  endtask

  task automatic test_regs();
    logic [31:0] value;
    csr_expect(8'h00, 32'h504D4531, "ID");
    csr_expect(8'h01, 32'h3, "MSK_CTRL reset");
    csr_expect(8'h02, 32'h40, "NORM_CONST reset");
    csr_expect(8'h03, 32'h0, "STATUS reset");
    for (int n = 0; n < 64; n++) csr_expect(8'h40 + 8'(n), {26'd0, 6'((n >> 2) - 8)}, "QP_TABLE reset");
    // unused addresses read 0 and ignore writes
    for (int a = 4; a < 256; a += (a < 8 ? 1 : 29)) begin
      if (a >= 8'h40 && a < 8'h80) continue;
      csr_write(8'(a), 32'hFFFF_FFFF);
      csr_expect(8'(a), 32'h0, "unused address");
    end
    csr_write(8'h00, 32'h0);
    csr_expect(8'h00, 32'h504D4531, "ID after write");
    csr_expect(8'h01, 32'h3, "MSK_CTRL after unused writes");
    csr_expect(8'h02, 32'h40, "NORM_CONST after unused writes");
    // table write and read back
    for (int n = 0; n < 64; n++) begin
      model_table[n] = 6'($urandom);
      csr_write(8'h40 + 8'(n), {$urandom, 6'd0} | 32'(model_table[n]));
    end
    for (int n = 0; n < 64; n++) csr_expect(8'h40 + 8'(n), {26'd0, model_table[n]}, "QP_TABLE");
    // the constant reaches the partitions only while they are in reset
    if (dut.norm_const !== 16'h40) fail("partition constant after reset");
    csr_write(8'h02, 32'hABCD_1234);
    csr_expect(8'h02, 32'h1234, "NORM_CONST");
    if (dut.u_part0.cfg_norm_const !== 16'h1234) fail("constant not copied under PART_RST");
    csr_write(8'h01, 32'h0);
    csr_expect(8'h01, 32'h0, "MSK_CTRL");
    if (dut.u_part5.rst_n !== 1'b1) fail("partition still in reset");
    csr_write(8'h02, 32'h0000_0777);
    csr_expect(8'h02, 32'h777, "NORM_CONST");
    if (dut.u_part5.cfg_norm_const !== 16'h1234) fail("constant changed under a running partition");
    csr_write(8'h01, 32'h2);
    if (dut.u_part5.rst_n !== 1'b0) fail("PART_RST does not reset the partitions");
    if (dut.u_part5.cfg_norm_const !== 16'h0777) fail("constant not copied on PART_RST");
    csr_write(8'h01, 32'h0);
    // ISO alone holds the partitions in reset but does not copy the constant
    csr_write(8'h02, 32'h0000_0999);
    csr_write(8'h01, 32'h1);
    if (dut.u_part5.rst_n !== 1'b0) fail("ISO does not reset the partitions");
    if (dut.u_part5.cfg_norm_const !== 16'h0777) fail("constant copied under ISO alone");
    csr_write(8'h01, 32'h0);
    if (dut.u_part5.rst_n !== 1'b1) fail("partition still in reset after ISO");
    // STATUS: framing errors are sticky and cleared by writing one
    for (int k = 0; k < 8; k += 3) begin
      start_tiles(k, 1, 1);
    end
    // a single pixel with pix_sot and pix_eot is a framing error in the model
    wait_pipes_idle();
    csr_expect(8'h03, 32'h49, "STATUS after errors");
    csr_write(8'h03, 32'h08);
    csr_expect(8'h03, 32'h41, "STATUS after clearing bit 3");
    csr_write(8'h03, 32'hB6);
    csr_expect(8'h03, 32'h41, "STATUS after writing ones to clear bits");
    csr_write(8'h03, 32'hFF);
    csr_expect(8'h03, 32'h00, "STATUS cleared");
  endtask

  task automatic test_qp();
    exact_latency = 1;
    csr_write(8'h01, 32'h0);
    // one pipe at a time: every index, latency exactly 7
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 8; k++) begin
        for (int index = 0; index < 57; index += 4) begin
          int energy;
          int p;
          p = (index + round) == 0 ? -1 : (index + round - 1) / 4;
          energy = (p < 0) ? 0 : ((1 << p) | ((((index + round - 1) % 4) << p) >> 2));
          if (index + round > 56) continue;
          next_energy[k].push_back(energy);
        end
        start_tiles(k, 12, next_energy[k].size());
        wait_pipes_idle();
      end
    end
    // a new table
    for (int n = 0; n < 64; n++) begin
      model_table[n] = 6'($urandom);
      csr_write(8'h40 + 8'(n), 32'(model_table[n]));
    end
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < 20; n++) next_energy[k].push_back($urandom_range(16383) >> $urandom_range(13));
      start_tiles(k, 9, 20);
      wait_pipes_idle();
    end
    // every pipe in step: eight blocks meet every eighth cycle
    exact_latency = 0;
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < 200; n++) next_energy[k].push_back($urandom_range(16383));
    end
    @(posedge clk);
    for (int k = 0; k < 8; k++) start_tiles(k, 8, 200);
    wait_pipes_idle();
    if (max_latency != 14) fail($sformatf("contention latency reached %0d, expected 14", max_latency));
    if (first_blocks_out == 0) fail("no offset came with qp_sot");
  endtask

  task automatic test_enable();
    valid_gaps = 1;
    csr_write(8'h01, 32'h0);
    for (int trial = 0; trial < 48; trial++) begin
      int order;
      for (int k = 0; k < 8; k++) start_tiles(k, 288, 1000);
      // cut at a random point in a row
      repeat ($urandom_range(40, 700)) @(posedge clk);
      order = trial % 6;
      case (order)
        4: begin
          core_reset();
          repeat (6) @(posedge csr_clk);
          csr_expect(8'h01, 32'h3, "MSK_CTRL after a core reset");
        end
        5: begin
          int dropped_before;
          dropped_before = dropped[0] + dropped[1] + dropped[2] + dropped[3] + dropped[4] + dropped[5] + dropped[6] + dropped[7];
          port_reset();
          repeat (6) @(posedge csr_clk);
          csr_expect(8'h01, 32'h0, "MSK_CTRL after a register-port reset");
          if (dropped[0] + dropped[1] + dropped[2] + dropped[3] + dropped[4] + dropped[5] + dropped[6] + dropped[7] != dropped_before) begin
            fail("a register-port reset dropped pixels");
          end
          csr_write(8'h01, 32'h3);
        end
        0: begin
          csr_write(8'h01, 32'h3);
          check_clamps();
          csr_write(8'h01, 32'h1);
          repeat (40) @(posedge clk);
        end
        1: begin
          csr_write(8'h01, 32'h3);
          csr_write(8'h01, 32'h2);
          repeat (40) @(posedge clk);
        end
        2: begin
          csr_write(8'h01, 32'h1);
          check_clamps();
        end
        default: begin
          csr_write(8'h01, 32'h2);
        end
      endcase
      for (int k = 0; k < 8; k++) begin
        if (pin_queue[k].size() != 0) fail($sformatf("pipe %0d: pixels left in the port", k));
        if (pix_ready[k]) fail($sformatf("pipe %0d: pix_ready high while stopped", k));
        restart[k] = 1;
        expect_sot[k] = 1;
      end
      csr_write(8'h01, 32'h0);
      repeat ($urandom_range(100, 600)) @(posedge clk);
      for (int k = 0; k < 8; k++) pipe_on[k] = 0;
      repeat (40) @(posedge clk);
    end
  endtask

  // With the clamps on, whatever the partitions drive must not pass
  task automatic check_clamps();
    int status_before;
    force dut.raw_pix_ready = 8'hFF;
    force dut.raw_blk_valid = 8'hFF;
    force dut.raw_blk_energy = '1;
    force dut.raw_frame_error = 8'hFF;
    force dut.raw_scan_out = '1;
    repeat (20) begin
      @(posedge clk);
      if (dut.blk_valid !== 8'd0 || dut.frame_error !== 8'd0 || dut.part_pix_ready !== 8'd0) fail("clamp open under ISO");
      if (scan_out !== 18'd0) fail("scan_out open under ISO");
      if (qp_valid !== 8'd0) fail("qp_valid under ISO");
    end
    release dut.raw_pix_ready;
    release dut.raw_blk_valid;
    release dut.raw_blk_energy;
    release dut.raw_frame_error;
    // test mode opens the clamps for the scan chains
    test_mode = 1'b1;
    #1;
    if (scan_out[15:0] !== 16'hFFFF) fail("scan_out clamped in test mode");
    test_mode = 1'b0;
    release dut.raw_scan_out;
    csr_expect(8'h03, 32'h0, "STATUS under ISO");
  endtask

  // Register port with resets across a write and a read
  int trials;
  int restarted;
  int cut_in_flight;
  realtime first_access;

  always @(posedge clk) begin
    if (dut.access && first_access < req_time) first_access = $realtime;
  end

  int acked_before;

  task automatic test_csr_reset();
    logic [31:0] value;
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < 48; offset++) begin
          logic [15:0] old_value;
          logic [15:0] new_value;
          logic [31:0] result;
          bit          core_hit;
          bit          after_ack;
          realtime     fall;
          realtime     second_edge;
          old_value = 16'($urandom) | 16'h8000;
          new_value = 16'($urandom) & 16'h7FFF;
          csr_write(8'h02, {16'd0, old_value});
          fork
            csr_access(write[0], 8'h02, {16'hFFFF, new_value}, result);
            begin
              @(posedge csr_req);
              repeat (offset) @(posedge clk);
              #($urandom_range(900) / 1000.0);
              fall = $realtime;
              fork
                if (kind != 1) core_reset();
                if (kind != 0) port_reset();
                begin
                  repeat (2) @(posedge csr_clk);
                  second_edge = $realtime;
                end
              join
            end
          join
          trials++;
          core_hit = kind != 1;
          // An acknowledge already in its synchronizer can still rise at the
          // first two csr_clk edges after the reset falls. It belongs to an
          // access made before the reset; any later one to a new access.
          after_ack = ack_time < second_edge + 1.0;
          if (!after_ack && ack_time < fall + 6 * 2 * CsrHalf) fail($sformatf("acknowledge during the reset, kind %0d write %0d offset %0d", kind, write, offset));
          if (after_ack) acked_before++;
          else restarted++;
          if (!after_ack && first_access > req_time && first_access < fall + 2 * 2 * ClkHalf) cut_in_flight++;
          settle_after_reset();
          if (write) begin
            csr_expect(8'h02, (core_hit && after_ack) ? 32'h40 : {16'd0, new_value}, "NORM_CONST after a write and a reset");
          end else begin
            logic [15:0] expected;
            expected = (core_hit && !after_ack) ? 16'h40 : old_value;
            if (result !== {16'd0, expected}) fail($sformatf("read %h across a reset, expected %h", result, expected));
          end
          if (core_hit) csr_write(8'h01, 32'h0);
        end
      end
      // an access in the first csr_clk cycle after the reset ends
      for (int delay = 0; delay < 4; delay++) begin
        fork
          if (kind != 1) core_reset();
          if (kind != 0) port_reset();
        join
        repeat (delay) @(posedge csr_clk);
        csr_write(8'h02, 32'h1357 + delay);
        csr_expect(8'h02, 32'h1357 + delay, "NORM_CONST written right after a reset");
      end
    end
    if (acked_before == 0 || restarted == 0 || cut_in_flight == 0) fail("the trials never saw every outcome");
    $display("%0d accesses made in clk lost their acknowledge to the reset", cut_in_flight);
  endtask

  initial begin
    errors = 0;
    trials = 0;
    cut_in_flight = 0;
    first_access = 0;
    restarted = 0;
    acked_before = 0;
    blocks_out = 0;
    first_blocks_out = 0;
    max_latency = 0;
    exact_latency = 0;
    ack_low_checks = 0;
    core_low_edges = 0;
    core_tail = 0;
    port_low_edges = 0;
    port_tail = 0;
    clk_edges_core = 0;
    clk_edges_port = 0;
    csr_timed_out = 0;
    valid_gaps = 0;
    armed = 0;
    test = "regs";
    void'($value$plusargs("test=%s", test));
    for (int n = 0; n < 64; n++) model_table[n] = 6'((n >> 2) - 8);
    for (int k = 0; k < 8; k++) begin
      tile_length[k] = 8;
      tile_count[k] = 0;
      pixel_index[k] = 0;
      tile_number[k] = 0;
      restart[k] = 0;
      expect_sot[k] = 0;
      pipe_on[k] = 0;
      delivered[k] = 0;
      dropped[k] = 0;
    end
    pix_valid = 8'd0;
    pix_data = 80'd0;
    pix_sot = 8'd0;
    pix_eot = 8'd0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = 8'd0;
    csr_wdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 18'd0;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    #3.3;
    fork
      core_reset();
      port_reset();
    join
    settle_after_reset();
    armed = 1;
    case (test)
      "regs": test_regs();
      "qp": test_qp();
      "enable": test_enable();
      "csr_reset": test_csr_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (40) @(posedge clk);
    for (int k = 0; k < 8; k++) begin
      if (block_energy[k].size() != 0) fail($sformatf("pipe %0d: %0d blocks never came out", k, block_energy[k].size()));
    end
    $display("top %s: %0d blocks out, max latency %0d, delivered %0d %0d %0d %0d %0d %0d %0d %0d, dropped %0d, reset trials %0d (%0d restarted, %0d acknowledged before), %0d csr_ack checks in resets",
             test, blocks_out, max_latency, delivered[0], delivered[1], delivered[2], delivered[3], delivered[4],
             delivered[5], delivered[6], delivered[7], dropped[0] + dropped[3] + dropped[7], trials, restarted, acked_before, ack_low_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
