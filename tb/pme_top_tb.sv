`timescale 1ns / 1ps

// Self-checking bench of the masking engine top
module pme_top_tb;
  import pme_tb_pkg::*;

  localparam int PIPES = 8;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MSK_CTRL = 8'h01;
  localparam logic [7:0] ADDR_NORM_CONST = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_QP_TABLE = 8'h40;
  localparam logic [31:0] ID_VALUE = 32'h504D4531;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CSR_RESET_CYCLES = 6;

  // Edges of the receiving clock after a reset falls before its port must
  // show it: two synchronizer stages and the output register
  localparam int RESET_SEEN_EDGES = 4;

  // Cycles after a disabling write is acknowledged, or after rst_n falls,
  // until which blocks already past the clamps may still leave as offsets
  localparam int CUT_GRACE_CYCLES = 16;

  // clk cycles over which the reset trials move the reset, enough to pass
  // the end of a four-phase transfer
  localparam int RESET_SWEEP_CYCLES = 56;

  // clocks
  real period_ns = 0.943;
  real csr_period_ns = 5.0;
  logic clk = 1'b0;
  logic csr_clk = 1'b0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(csr_period_ns / 2.0) csr_clk = 1'b1;
      #(csr_period_ns / 2.0) csr_clk = 1'b0;
    end
  end

  // device under test
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  logic [7:0] pix_valid = '0;
  logic [79:0] pix_data = '0;
  logic [7:0] pix_sot = '0;
  logic [7:0] pix_eot = '0;
  logic [7:0] pix_ready;
  logic [7:0] qp_valid;
  logic [47:0] qp_offset;
  logic [7:0] qp_sot;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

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

  // run state
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int errors = 0;

  string step = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d (%0.3f ns) %s: %s", cycle, $realtime, step, message);
  endfunction

  // registers as software sees them
  logic [5:0] qp_table[64] = '{default: '0};
  logic [5:0] qp_table_old[64] = '{default: '0};
  longint table_old_until = -1;
  logic [1:0] msk_ctrl = 2'b11;
  logic [15:0] norm_const = 16'(NORM_CONST_RESET);

  // pipe drivers
  int pipe_queue[PIPES][$];
  int pipe_segment[PIPES] = '{default: -1};
  int pipe_index[PIPES] = '{default: 0};
  int pipe_gap[PIPES] = '{default: 0};
  bit pipe_run[PIPES] = '{default: 0};
  bit pipe_refill[PIPES] = '{default: 0};
  int pipe_refill_next[PIPES] = '{default: 0};
  int gap_percent[PIPES] = '{default: 0};
  int gap_max[PIPES] = '{default: 1};
  longint pipe_pixels[PIPES] = '{default: 0};
  longint pipe_first_accept[PIPES] = '{default: -1};
  longint pipe_last_accept[PIPES] = '{default: -1};
  realtime first_accept_time = 0;
  realtime last_accept_time = 0;
  int pipe_frame_errors[PIPES] = '{default: 0};
  int stray_pixels[PIPES] = '{default: 0};
  int expect_as[PIPES] = '{default: -1};
  int tile_pause[PIPES] = '{default: 0};
  bit ready_always = 0;
  bit ports_off = 0;

  // staggered starts and the last cycles seen at the pins
  bit hold_start[PIPES] = '{default: 0};
  int start_delay[PIPES] = '{default: 0};
  longint ready_cycle[PIPES] = '{default: -1};
  longint offset_cycle[PIPES] = '{default: -1};

  // expected offsets
  // The pipe's view: every offset belongs to the tile that the last qp_sot
  // began. A tile that was cut may stop early, and its offsets may leave only
  // until its cut deadline; the next qp_sot closes it.
  int expect_block[PIPES][$];
  longint expect_start[PIPES][$];
  bit expect_last[PIPES][$];
  bit expect_first[PIPES][$];
  int expect_tile[PIPES][$];
  int tile_serial = 0;
  longint cut_deadline[int];
  int live_blocks = 0;
  int offsets_checked[PIPES] = '{default: 0};
  int tiles_checked[PIPES] = '{default: 0};
  int tile_offsets[PIPES] = '{default: 0};
  int realigned[PIPES] = '{default: 0};
  int first_offsets[PIPES] = '{default: 0};
  bit record_latency = 0;
  int latency[PIPES][$];

  // resets as the bench drives them
  longint core_fall_cycle = 0;
  int core_fall_csr_edges = 0;
  int csr_fall_csr_edges = 0;

  function automatic logic [5:0] expected_offset(int block, output logic [5:0] old_offset);
    int index;
    index = qp_index(block_energy[block]);
    old_offset = cycle <= table_old_until ? qp_table_old[index] : qp_table[index];
    return qp_table[index];
  endfunction

  function automatic bit head_cut(int pipe);
    return expect_block[pipe].size() > 0 && cut_deadline.exists(expect_tile[pipe][0]);
  endfunction

  function automatic void drop_head(int pipe);
    if (!head_cut(pipe))
      live_blocks--;
    void'(expect_block[pipe].pop_front());
    void'(expect_start[pipe].pop_front());
    void'(expect_last[pipe].pop_front());
    void'(expect_first[pipe].pop_front());
    void'(expect_tile[pipe].pop_front());
  endfunction

  function automatic void check_offset(int pipe, logic [5:0] offset, logic sot);
    int block;
    int tile;
    logic [5:0] expected;
    logic [5:0] old_expected;

    if (sot !== 1'b0 && sot !== 1'b1) begin
      fail($sformatf("pipe %0d: qp_sot is unknown", pipe));
      return;
    end

    // realign on qp_sot
    if (sot) begin
      if (expect_block[pipe].size() > 0 && !expect_first[pipe][0]) begin
        if (!head_cut(pipe))
          fail($sformatf("pipe %0d: qp_sot after %0d offsets of a tile that was not cut", pipe, tile_offsets[pipe]));
        realigned[pipe]++;
      end
      while (expect_block[pipe].size() > 0 && !expect_first[pipe][0])
        drop_head(pipe);
      tile_offsets[pipe] = 0;
      first_offsets[pipe]++;
    end

    // cut tiles that gave nothing before their deadline
    while (head_cut(pipe) && expect_first[pipe][0] && cycle > cut_deadline[expect_tile[pipe][0]]) begin
      tile = expect_tile[pipe][0];
      drop_head(pipe);
      while (expect_block[pipe].size() > 0 && !expect_first[pipe][0] && expect_tile[pipe][0] == tile)
        drop_head(pipe);
    end

    if (expect_block[pipe].size() == 0) begin
      fail($sformatf("pipe %0d: qp_valid with offset %0d (qp_sot %b) but no block expected", pipe, $signed(offset),
                     sot));
      return;
    end
    if (head_cut(pipe) && cycle > cut_deadline[expect_tile[pipe][0]])
      fail($sformatf("pipe %0d: offset of a cut tile %0d cycles after its deadline", pipe,
                     cycle - cut_deadline[expect_tile[pipe][0]]));
    if (sot != expect_first[pipe][0])
      fail($sformatf("pipe %0d: qp_sot %b on offset %0d of a tile, expected %b", pipe, sot, tile_offsets[pipe],
                     expect_first[pipe][0]));

    block = expect_block[pipe][0];
    expected = expected_offset(block, old_expected);
    if (offset !== expected && offset !== old_expected)
      fail($sformatf("pipe %0d: offset %0d for block energy %0d, expected %0d", pipe, $signed(offset),
                     block_energy[block], $signed(expected)));
    if (record_latency)
      latency[pipe].push_back(int'(cycle - expect_start[pipe][0]));
    if (expect_last[pipe][0])
      tiles_checked[pipe]++;
    drop_head(pipe);
    tile_offsets[pipe]++;
    offsets_checked[pipe]++;
  endfunction

  // expect_as gives a tile whose blocks stand for the one sent, where only
  // the normalization constant tells them apart.
  function automatic void begin_segment(int pipe, int segment);
    if (expect_as[pipe] >= 0) begin
      segment = expect_as[pipe];
      expect_as[pipe] = -1;
    end
    pipe_frame_errors[pipe] += segment_errors[segment];
    tile_serial++;
    for (int i = 0; i < segment_blocks[segment]; i++) begin
      expect_block[pipe].push_back(segment_first_block[segment] + i);
      expect_start[pipe].push_back(cycle);
      expect_last[pipe].push_back(i == segment_blocks[segment] - 1);
      expect_first[pipe].push_back(block_sot[segment_first_block[segment] + i]);
      expect_tile[pipe].push_back(tile_serial);
      live_blocks++;
    end
  endfunction

  // Drops the tile in flight on every pipe, so that each restarts with a new
  // tile. A tile that has not begun is kept.
  function automatic void cut_tiles();
    for (int k = 0; k < PIPES; k++) begin
      if (pipe_segment[k] >= 0 && pipe_index[k] > 0)
        pipe_segment[k] = -1;
      pipe_gap[k] = 0;
    end
  endfunction

  // Every tile begun so far is cut: offsets of blocks that were still inside
  // the partitions are lost from the given cycle on.
  function automatic void lose_blocks(longint from_cycle);
    for (int k = 0; k < PIPES; k++)
      foreach (expect_tile[k][i])
        if (!cut_deadline.exists(expect_tile[k][i]))
          cut_deadline[expect_tile[k][i]] = from_cycle;
    live_blocks = 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    for (int k = 0; k < PIPES; k++) begin
      bit accepted;
      accepted = pix_valid[k] && pix_ready[k];

      // Offsets are not judged during a core reset, since it cuts every
      // tile and the first edges may come before the reset has acted.
      if ((qp_valid[k] || qp_sot[k]) && !rst_n && cycle - core_fall_cycle >= RESET_SEEN_EDGES)
        fail($sformatf("pipe %0d: qp_valid or qp_sot during the core reset", k));
      if (qp_sot[k] && !qp_valid[k] && rst_n)
        fail($sformatf("pipe %0d: qp_sot without qp_valid", k));
      if (qp_valid[k] && rst_n) begin
        check_offset(k, qp_offset[6 * k +: 6], qp_sot[k]);
        offset_cycle[k] = cycle;
      end
      if (pix_ready[k])
        ready_cycle[k] = cycle;

      // ready
      if (ports_off && pix_ready[k])
        fail($sformatf("pipe %0d: pix_ready high while its port is off", k));
      if (!rst_n && cycle - core_fall_cycle >= RESET_SEEN_EDGES && pix_ready[k])
        fail($sformatf("pipe %0d: pix_ready high during the core reset", k));
      if (ready_always && pipe_first_accept[k] >= 0 && cycle > pipe_first_accept[k] &&
          (pipe_segment[k] >= 0 || pipe_queue[k].size() > 0) && !pix_ready[k])
        fail($sformatf("pipe %0d: pix_ready low while tiles stream back to back", k));

      // pixel taken
      if (accepted && stray_pixels[k] > 0) begin
        stray_pixels[k]--;
      end else if (accepted && pipe_segment[k] >= 0) begin
        if (pipe_index[k] == 0) begin
          begin_segment(k, pipe_segment[k]);
        end
        if (pipe_first_accept[k] < 0)
          pipe_first_accept[k] = cycle;
        if (first_accept_time == 0)
          first_accept_time = $realtime;
        pipe_last_accept[k] = cycle;
        last_accept_time = $realtime;
        pipe_pixels[k]++;
        pipe_index[k]++;
        if (gap_percent[k] > 0 && random_below(random_state, 100) < gap_percent[k])
          pipe_gap[k] = 1 + random_below(random_state, gap_max[k]);
        if (pipe_index[k] == segment_pixels[pipe_segment[k]]) begin
          pipe_segment[k] = -1;
          if (tile_pause[k] > 0)
            pipe_gap[k] = tile_pause[k];
        end
      end else if (pipe_gap[k] > 0) begin
        pipe_gap[k]--;
      end

      // next tile
      if (pipe_segment[k] < 0 && pipe_run[k]) begin
        if (pipe_queue[k].size() == 0 && pipe_refill[k]) begin
          pipe_queue[k].push_back(pipe_refill_next[k]);
          pipe_refill_next[k] = (pipe_refill_next[k] + 1) % 4;
        end
        if (pipe_queue[k].size() > 0) begin
          pipe_segment[k] = pipe_queue[k].pop_front();
          pipe_index[k] = 0;
        end
      end

      // A held pipe starts its tile start_delay cycles after its port opens.
      if (hold_start[k] && pix_ready[k]) begin
        hold_start[k] = 0;
        pipe_gap[k] = start_delay[k];
      end

      // pins
      if (stray_pixels[k] > 0) begin
        pix_valid[k] <= 1'b1;
        pix_data[10 * k +: 10] <= 10'(random_below(random_state, 1024));
        pix_sot[k] <= 1'b0;
        pix_eot[k] <= 1'b0;
      end else if (pipe_segment[k] >= 0 && pipe_gap[k] == 0 && !hold_start[k]) begin
        int unsigned word;
        word = pixel_word[segment_first_pixel[pipe_segment[k]] + pipe_index[k]];
        pix_valid[k] <= 1'b1;
        pix_data[10 * k +: 10] <= word[9:0];
        pix_eot[k] <= word[10];
        pix_sot[k] <= word[11];
      end else begin
        pix_valid[k] <= 1'b0;
        pix_data[10 * k +: 10] <= '0;
        pix_eot[k] <= 1'b0;
        pix_sot[k] <= 1'b0;
      end
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  // register port checks
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  realtime csr_rise_time = 0;
  logic [31:0] rdata_before = '0;

  always @(posedge csr_clk) begin
    if (!rst_n)
      core_fall_csr_edges++;
    if (!csr_rst_n)
      csr_fall_csr_edges++;
    if (csr_ack && (!rst_n && core_fall_csr_edges >= RESET_SEEN_EDGES))
      fail("csr_ack high during the core reset");
    if (csr_ack && (!csr_rst_n && csr_fall_csr_edges >= RESET_SEEN_EDGES))
      fail("csr_ack high during the register port reset");
    if (csr_ack && !ack_before && !req_before && rst_n && csr_rst_n)
      fail("csr_ack rose without a request");
    if (csr_ack && ack_before && !csr_we && csr_rdata !== rdata_before)
      fail("csr_rdata changed while csr_ack was high");
    ack_before = csr_ack;
    req_before = csr_req;
    csr_rise_time = $realtime;
    rdata_before = csr_rdata;
  end

  // The register port master samples at the rising edge of csr_clk and drives at the
  // falling one.
  task automatic csr_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge csr_clk);
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    @(negedge csr_clk);
    csr_req = 1'b1;
    do
      @(posedge csr_clk);
    while (!csr_ack);
    read_data = csr_rdata;
    @(negedge csr_clk);
    csr_req = 1'b0;
    do
      @(posedge csr_clk);
    while (csr_ack);
  endtask

  // Raises the request as soon as a reset ends, so that the port sees it at
  // its first rising edge after the reset
  task automatic request_now();
    #(0.05);
    if ($realtime > csr_rise_time + csr_period_ns - 0.2)
      @(negedge csr_clk);
    csr_req = 1'b1;
  endtask

  task automatic csr_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
    if (address == ADDR_MSK_CTRL)
      msk_ctrl = data[1:0];
    if (address == ADDR_NORM_CONST)
      norm_const = data[15:0];
    if (address >= ADDR_QP_TABLE && address < ADDR_QP_TABLE + 64)
      qp_table[address - ADDR_QP_TABLE] = data[5:0];
  endtask

  task automatic csr_read(logic [7:0] address, output logic [31:0] data);
    csr_access(1'b0, address, '0, data);
  endtask

  task automatic csr_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // port control
  function automatic void run_pipes(bit run);
    for (int k = 0; k < PIPES; k++)
      pipe_run[k] = run;
  endfunction

  // Starts the pipes on new tiles behind an MSK_CTRL write of 0.
  task automatic open_ports();
    cut_tiles();
    ports_off = 0;
    run_pipes(1);
    csr_write(ADDR_MSK_CTRL, 0);
  endtask

  // Stops the ports with a write of ISO and PART_RST values. Every offset
  // still to come is lost a little after the acknowledge.
  task automatic close_ports(logic [1:0] value);
    run_pipes(0);
    csr_write(ADDR_MSK_CTRL, 32'(value));
    @(posedge clk);
    ports_off = 1;
    lose_blocks(cycle + CUT_GRACE_CYCLES);
  endtask

  // sequencing helpers
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit pipes_done();
    for (int k = 0; k < PIPES; k++)
      if (pipe_segment[k] >= 0 || pipe_queue[k].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic int offsets_pending();
    return live_blocks;
  endfunction

  task automatic drain(int limit, string what);
    longint start;
    while (!pipes_done())
      @(negedge clk);
    start = cycle;
    while (offsets_pending() > 0 && cycle - start < limit)
      @(negedge clk);
    if (offsets_pending() > 0)
      fail($sformatf("%s: %0d offsets still missing %0d cycles after the last pixel", what, offsets_pending(),
                     limit));
    idle(2000);
  endtask

  function automatic int tile_of(string name, int number);
    int seen;
    seen = 0;
    foreach (segment_case[i])
      if (segment_case[i] == name) begin
        if (seen == number)
          return i;
        seen++;
      end
    fail($sformatf("case %s has no tile %0d", name, number));
    return 0;
  endfunction

  function automatic void queue_case(int pipe, string name);
    foreach (segment_case[i])
      if (segment_case[i] == name)
        pipe_queue[pipe].push_back(i);
  endfunction

  realtime core_rise_time = 0;

  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    core_fall_csr_edges = 0;
    #(cycles * period_ns);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    ports_off = 1;
  endtask

  task automatic csr_port_reset(int cycles);
    csr_rst_n = 1'b0;
    csr_fall_csr_edges = 0;
    #(cycles * csr_period_ns);
    csr_rst_n = 1'b1;
  endtask

  // Power-up: both resets, then the ports opened as the interface page
  // describes.
  task automatic power_up();
    fork
      core_reset(CORE_RESET_CYCLES);
      csr_port_reset(CSR_RESET_CYCLES);
    join
    idle(8);
    csr_write(ADDR_MSK_CTRL, 1);
    idle(CORE_RESET_CYCLES);
  endtask

  // A new tile on every pipe after a partition reset, checked to its last
  // offset
  task automatic final_tiles(string what);
    for (int k = 0; k < PIPES; k++) begin
      pipe_refill[k] = 0;
      gap_percent[k] = 0;
    end
    if (norm_const != NORM_CONST_RESET)
      csr_write(ADDR_NORM_CONST, NORM_CONST_RESET);
    close_ports(2'b11);
    for (int k = 0; k < PIPES; k++)
      pipe_queue[k].push_back(tile_of("noise", k % 4));
    open_ports();
    drain(17000, what);
  endtask

  task automatic finish_bench();
    int total;
    total = 0;
    for (int k = 0; k < PIPES; k++)
      total += offsets_checked[k];
    $display("test %s: %0d offsets checked, %0d tiles complete on pipe 0, %0d tiles begun on qp_sot, %0d cut tiles closed by qp_sot",
             test_name, total, tiles_checked[0], first_offsets.sum(), realigned.sum());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // tests
  task automatic test_workload();
    real slowest;

    watchdog_cycles = 70000;
    power_up();
    open_ports();
    ready_always = 1;

    // the pipes start one cycle apart
    for (int k = 0; k < PIPES; k++) begin
      for (int t = 0; t < 4; t++)
        pipe_queue[k].push_back(tile_of("noise", (k + t) % 4));
      @(negedge clk);
    end
    while (!pipes_done())
      @(negedge clk);
    ready_always = 0;

    slowest = 1.0e9;
    for (int k = 0; k < PIPES; k++) begin
      real mpixels;
      longint span;
      span = pipe_last_accept[k] - pipe_first_accept[k] + 1;
      mpixels = real'(pipe_pixels[k]) * NEW_COLUMNS / TILE_COLUMNS / (real'(span) * period_ns) * 1000.0;
      $display("pipe %0d: %0d pixels in %0d cycles, %0.1f Mpixel/s", k, pipe_pixels[k], span, mpixels);
      if (mpixels < slowest)
        slowest = mpixels;
    end
    $display("FIGURE pipe_mpixels_per_s %0.1f", slowest);
    $display("FIGURE stream_start_ns %0.1f", first_accept_time);
    $display("FIGURE stream_end_ns %0.1f", last_accept_time);
    drain(17000, "workload");
  endtask

  function automatic longint slowest_pipe_pixels();
    longint least;
    least = pipe_pixels[0];
    for (int k = 1; k < PIPES; k++)
      if (pipe_pixels[k] < least)
        least = pipe_pixels[k];
    return least;
  endfunction

  // ISO and PART_RST set and cleared at many points of a row, in both
  // release orders
  task automatic test_isolation();
    logic [31:0] status;

    watchdog_cycles = 600000;
    power_up();
    for (int k = 0; k < PIPES; k++) begin
      pipe_refill[k] = 1;
      pipe_refill_next[k] = k % 4;
      gap_percent[k] = k == 3 ? 10 : 0;
      gap_max[k] = 2;
    end
    open_ports();

    for (int trial = 0; trial < 24; trial++) begin
      int column;
      int done_before[PIPES];
      longint target;

      // Odd trials let the first tile after the restart finish on every
      // pipe, so that it is checked whole; even ones cut it in its first
      // rows.
      foreach (done_before[k])
        done_before[k] = tiles_checked[k];
      column = (trial * 37 + random_below(random_state, 37)) % TILE_COLUMNS;
      if (trial % 2 == 1)
        while (slowest_pipe_pixels() < 56 * TILE_COLUMNS)
          @(negedge clk);
      target = (pipe_pixels[0] / TILE_COLUMNS + 1 + random_below(random_state, 2)) * TILE_COLUMNS + column;
      while (pipe_pixels[0] < target)
        @(negedge clk);

      case (trial % 4)
        0: begin
          close_ports(2'b10);
          idle(random_below(random_state, 200));
        end
        1: begin
          close_ports(2'b11);
          csr_write(ADDR_MSK_CTRL, 1);
          idle(CORE_RESET_CYCLES);
        end
        2: begin
          close_ports(2'b11);
          csr_write(ADDR_MSK_CTRL, 2);
          idle(random_below(random_state, 100));
        end
        default: begin
          close_ports(2'b01);
          csr_write(ADDR_MSK_CTRL, 3);
          idle(random_below(random_state, 100));
          csr_write(ADDR_MSK_CTRL, trial % 8 == 3 ? 1 : 2);
          idle(CORE_RESET_CYCLES);
        end
      endcase
      $display("trial %0d: MSK_CTRL sequence %0d written from pixel %0d of a row on", trial, trial % 4, column);
      if (trial % 2 == 1)
        for (int k = 0; k < PIPES; k++)
          if (tiles_checked[k] == done_before[k])
            fail($sformatf("pipe %0d: no tile finished between the restarts of trial %0d", k, trial));
      open_ports();
      for (int k = 0; k < PIPES; k++)
        pipe_pixels[k] = 0;
    end

    final_tiles("isolation");
    csr_read(ADDR_STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS 0x%02h after the restarts: a cut tile reached a partition", status));
  endtask

  // ISO alone set and cleared mid-tile, with PART_RST left clear. ISO holds
  // the partitions in reset, so each restarts clean: no framing error, and
  // the next tile's offsets are exact.
  task automatic test_iso_alone();
    logic [31:0] status;
    int trials;

    trials = 10;
    watchdog_cycles = cycle + 420000;
    power_up();
    for (int k = 0; k < PIPES; k++) begin
      pipe_refill[k] = 1;
      pipe_refill_next[k] = (k + 2) % 4;
      gap_percent[k] = k == 5 ? 10 : 0;
      gap_max[k] = 3;
    end
    open_ports();

    for (int trial = 0; trial < trials; trial++) begin
      int column;
      int hold;
      int done_before[PIPES];
      longint target;

      // Odd trials cut the second tile after the restart, while the first
      // one's offsets leave, and require that first one whole.
      foreach (done_before[k])
        done_before[k] = tiles_checked[k];
      column = (trial * 53 + random_below(random_state, 53)) % TILE_COLUMNS;
      if (trial % 2 == 1)
        while (slowest_pipe_pixels() < 60 * TILE_COLUMNS)
          @(negedge clk);
      target = (pipe_pixels[0] / TILE_COLUMNS + 1 + random_below(random_state, 3)) * TILE_COLUMNS + column;
      while (pipe_pixels[0] < target)
        @(negedge clk);

      hold = trial % 3 == 0 ? 0 : (trial % 3 == 1 ? CORE_RESET_CYCLES : random_below(random_state, 400));
      close_ports(2'b01);
      idle(hold);
      $display("iso_alone trial %0d: ISO alone from pixel %0d of a row, held %0d cycles past the write", trial, column,
               hold);
      if (trial % 2 == 1)
        for (int k = 0; k < PIPES; k++)
          if (tiles_checked[k] == done_before[k])
            fail($sformatf("pipe %0d: no tile finished between the restarts of ISO trial %0d", k, trial));
      open_ports();
      for (int k = 0; k < PIPES; k++)
        pipe_pixels[k] = 0;
    end

    // one last ISO cut, then a tile of another case on every pipe, checked whole
    while (slowest_pipe_pixels() < 3 * TILE_COLUMNS + 17)
      @(negedge clk);
    for (int k = 0; k < PIPES; k++) begin
      pipe_refill[k] = 0;
      gap_percent[k] = 0;
    end
    close_ports(2'b01);
    for (int k = 0; k < PIPES; k++)
      pipe_queue[k].push_back(k % 2 == 0 ? tile_of("tall", 0) : tile_of("edge", 0));
    open_ports();
    drain(17000, "ISO alone");
    csr_read(ADDR_STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS 0x%02h after ISO alone: a partition kept a cut tile", status));
  endtask

  // ISO cuts timed against the block rows. The pipes start one cycle apart,
  // so no block waits at the mapper and each offset leaves exactly QP_CYCLES
  // after its blk_valid. The clamps act within two cycles of the write, by
  // the cycle in which pix_ready falls, so no offset may leave QP_CYCLES or
  // more cycles after that. The trials go on until every pipe has had a
  // block fall due in one of the first two clamped cycles.
  task automatic test_clamp_edge();
    bit [PIPES-1:0] probed;
    int lead;
    int trial;
    int target;
    longint chosen_cycle;
    longint port_off;

    probed = '0;
    lead = 0;
    watchdog_cycles = cycle + 160000;
    power_up();
    for (trial = 0; trial < 12 && probed != '1; trial++) begin
      int firsts_before;
      int pause;

      // new tiles, one cycle apart
      firsts_before = first_offsets[0];
      for (int k = 0; k < PIPES; k++) begin
        pipe_queue[k].push_back(tile_of("noise", (k + trial) % 4));
        hold_start[k] = 1;
        start_delay[k] = k;
      end
      open_ports();
      while (first_offsets[0] == firsts_before || tile_offsets[0] < 3)
        @(negedge clk);

      // Every pipe pauses so that the next block of the first pipe not yet
      // probed falls due in the second clamped cycle, as predicted from the
      // longest lead seen. A lead one cycle shorter puts it in the first.
      run_pipes(0);
      @(negedge csr_clk);
      chosen_cycle = cycle;
      target = -1;
      for (int k = PIPES - 1; k >= 0; k--)
        if (!probed[k] && lead > 0)
          target = k;
      if (target >= 0) begin
        pause = int'((chosen_cycle + lead - offset_cycle[target] + 7) % 8);
        for (int k = 0; k < PIPES; k++)
          pipe_gap[k] = pause;
      end
      step = $sformatf("clamp trial %0d", trial);
      csr_write(ADDR_MSK_CTRL, trial % 2 == 0 ? 32'h1 : 32'h3);
      @(posedge clk);
      ports_off = 1;

      // the cycle in which pix_ready fell on every pipe
      port_off = 0;
      for (int k = 0; k < PIPES; k++)
        if (ready_cycle[k] + 1 > port_off)
          port_off = ready_cycle[k] + 1;
      for (int k = 0; k < PIPES; k++)
        if (ready_cycle[k] != port_off - 1)
          fail($sformatf("pipe %0d: pix_ready low %0d cycles before the port closed", k,
                         port_off - 1 - ready_cycle[k]));
      if (port_off - chosen_cycle > lead)
        lead = int'(port_off - chosen_cycle);

      for (int k = 0; k < PIPES; k++) begin
        if (offset_cycle[k] >= port_off + QP_CYCLES)
          fail($sformatf("pipe %0d: offset %0d cycles after pix_ready fell, past the clamp", k,
                         offset_cycle[k] - port_off));
        if ((offset_cycle[k] == port_off - 1 || offset_cycle[k] == port_off) &&
            tile_offsets[k] % BLOCKS_PER_ROW != 0)
          probed[k] = 1;
      end
      lose_blocks(port_off + QP_CYCLES - 1);
      cut_tiles();
      $display("clamp trial %0d: MSK_CTRL 0x%0h aimed at pipe %0d, pix_ready fell %0d cycles after the edge, probed %b",
               trial, trial % 2 == 0 ? 1 : 3, target, port_off - chosen_cycle, probed);
      idle(random_below(random_state, 40));
    end
    step = "";
    if (probed != '1)
      fail($sformatf("clamp trials probed only pipes %b", probed));
    drain(17000, "clamp edge");
    csr_expect(ADDR_STATUS, 0, "STATUS after the clamp trials");
  endtask

  // Tiles cut while their offsets leave, by ISO, PART_RST, both and the core
  // reset. The pipe model closes the cut tile on the next qp_sot, and the new
  // tile of another case must then come out whole and exact.
  task automatic test_qp_realign();
    string kinds[4] = '{"ISO", "PART_RST", "ISO and PART_RST", "rst_n"};
    string restart_cases[4] = '{"tall", "edge", "flat", "min"};
    int partial_cuts;

    partial_cuts = 0;
    record_latency = 0;
    foreach (restart_cases[i])
      if (segment_norm[tile_of(restart_cases[i], 0)] != NORM_CONST_RESET)
        fail($sformatf("case %s needs another NORM_CONST", restart_cases[i]));
    watchdog_cycles = cycle + 520000;
    power_up();
    open_ports();

    for (int trial = 0; trial < 8; trial++) begin
      int kind;
      int cut_after;
      int firsts_before;
      int realigned_before[PIPES];
      int done_before[PIPES];

      kind = trial % 4;
      cut_after = trial < 4 ? 1 + 13 * trial : 60 + 17 * (trial - 4);
      firsts_before = first_offsets[0];
      foreach (realigned_before[k]) begin
        realigned_before[k] = realigned[k];
        done_before[k] = tiles_checked[k];
      end

      // two back-to-back tiles, cut while the first one's offsets leave
      for (int k = 0; k < PIPES; k++) begin
        pipe_queue[k].push_back(tile_of("noise", (k + trial) % 4));
        pipe_queue[k].push_back(tile_of("noise", (k + trial + 1) % 4));
      end
      while (first_offsets[0] == firsts_before || tile_offsets[0] < cut_after)
        @(negedge clk);
      step = $sformatf("realign trial %0d: %s after %0d offsets", trial, kinds[kind], tile_offsets[0]);
      case (kind)
        0: close_ports(2'b01);
        1: close_ports(2'b10);
        2: close_ports(2'b11);
        default: begin
          run_pipes(0);
          lose_blocks(cycle + RESET_SEEN_EDGES + 2);
          core_reset(CORE_RESET_CYCLES);
          idle(8);
          csr_write(ADDR_MSK_CTRL, 1);
        end
      endcase
      idle(random_below(random_state, 60));

      for (int k = 0; k < PIPES; k++)
        pipe_queue[k].push_back(tile_of(restart_cases[(k + trial) % 4], 0));
      open_ports();
      drain(17000, step);

      if (realigned[0] == realigned_before[0])
        fail("pipe 0 saw no cut tile closed by qp_sot");
      for (int k = 0; k < PIPES; k++) begin
        partial_cuts += realigned[k] - realigned_before[k];
        if (tiles_checked[k] == done_before[k])
          fail($sformatf("pipe %0d: no tile finished after the restart", k));
      end
      $display("%s: %0d pipes realigned on qp_sot", step, partial_cuts);
      partial_cuts = 0;
    end
    step = "";
  endtask

  // rst_n, csr_rst_n or both, at each clk cycle across a write and a read
  task automatic test_reset(bit core, bit port);
    real phases[3] = '{0.1, 0.45, 0.8};

    watchdog_cycles = 600000;
    power_up();
    for (int k = 0; k < PIPES; k++) begin
      pipe_refill[k] = 1;
      pipe_refill_next[k] = (k + 1) % 4;
      gap_percent[k] = 5 + 5 * k;
      gap_max[k] = 4;
    end
    open_ports();

    foreach (phases[p])
      for (int write = 1; write >= 0; write--)
        for (int offset = 0; offset <= RESET_SWEEP_CYCLES; offset++)
          reset_trial(core, port, write, offset, phases[p], !core && offset % 2 == 1);
    step = "";
    $display("resets before the request: %0d, during the transfer: %0d, after it: %0d", resets_before_request,
             resets_in_transfer, resets_after_transfer);
    if (resets_before_request == 0 || resets_in_transfer == 0 || resets_after_transfer == 0)
      fail("the reset sweep does not cover the whole transfer");
    final_tiles("reset");
  endtask

  // trial state shared by the master and the reset
  bit trial_released = 0;
  bit trial_acked = 0;
  bit trial_dropped = 0;
  realtime trial_core_rise = 0;
  realtime trial_ack_time = 0;
  realtime trial_request_time = 0;
  realtime trial_done_time = 0;
  realtime trial_fall_time = 0;
  int resets_before_request = 0;
  int resets_in_transfer = 0;
  int resets_after_transfer = 0;
  logic [31:0] trial_first_data = '0;
  logic [31:0] trial_next_data = '0;

  // The access starts one csr_clk cycle after an anchor edge, and the reset
  // falls offset clk cycles plus a phase after that edge. A request still
  // high when the reset ends is served after it; otherwise the master reads
  // NORM_CONST in the first cycle after the reset.
  task automatic reset_trial(bit core, bit port, bit write, int offset, real phase, bit drop_in_reset);
    logic [15:0] prior;
    logic [15:0] value;
    bit after;
    string reset_name;
    string access_name;

    reset_name = core ? "rst_n" : "csr_rst_n";
    if (core && port)
      reset_name = "both resets";
    access_name = write ? "write" : "read";
    step = $sformatf("trial of %s across a %s at offset %0d, phase %0.2f", reset_name, access_name, offset, phase);
    if (drop_in_reset)
      step = {step, ", request dropped"};
    if (msk_ctrl != 0)
      open_ports();
    prior = norm_const;
    if (!write) begin
      prior = 16'(1 + random_below(random_state, 'hFFFE));
      if (prior == NORM_CONST_RESET)
        prior++;
      csr_write(ADDR_NORM_CONST, 32'(prior));
    end
    value = 16'(random_below(random_state, 'h10000));
    if (value == prior || value == NORM_CONST_RESET)
      value = prior ^ 16'h8001;
    idle(random_below(random_state, 120));

    @(negedge csr_clk);
    csr_we = write;
    csr_addr = ADDR_NORM_CONST;
    csr_wdata = 32'(value);
    trial_released = 0;
    trial_acked = 0;
    trial_dropped = 0;
    trial_core_rise = 0;
    trial_ack_time = 0;
    fork
      begin
        #(phase * period_ns + offset * period_ns);
        trial_fall_time = $realtime;
        if (core) begin
          run_pipes(0);
          lose_blocks(cycle + RESET_SEEN_EDGES + 2);
        end
        fork
          if (core)
            core_reset(CORE_RESET_CYCLES);
          if (port)
            csr_port_reset(CSR_RESET_CYCLES);
        join
        trial_core_rise = core_rise_time;
        trial_released = 1;
      end
      begin
        @(negedge csr_clk);
        csr_req = 1'b1;
        trial_request_time = $realtime;
        forever begin
          @(posedge csr_clk);
          if (csr_ack) begin
            trial_acked = 1;
            trial_ack_time = $realtime;
            trial_first_data = csr_rdata;
            break;
          end
          if (drop_in_reset && !csr_rst_n) begin
            trial_dropped = 1;
            break;
          end
        end
        @(negedge csr_clk);
        csr_req = 1'b0;
        if (trial_acked)
          do
            @(posedge csr_clk);
          while (csr_ack);
        trial_done_time = $realtime;

        // next access
        @(negedge csr_clk);
        csr_we = 1'b0;
        csr_addr = ADDR_NORM_CONST;
        if (trial_released) begin
          csr_req = 1'b1;
        end else begin
          wait (trial_released);
          request_now();
        end
        do
          @(posedge csr_clk);
        while (!csr_ack);
        trial_next_data = csr_rdata;
        @(negedge csr_clk);
        csr_req = 1'b0;
        do
          @(posedge csr_clk);
        while (csr_ack);
      end
    join

    if (trial_fall_time < trial_request_time)
      resets_before_request++;
    else if (trial_dropped || !trial_acked || trial_done_time > trial_fall_time)
      resets_in_transfer++;
    else
      resets_after_transfer++;

    if (trial_dropped) begin
      if (trial_next_data[15:0] !== prior && trial_next_data[15:0] !== value)
        fail($sformatf("write cut by the register port reset left 0x%08h, expected 0x%04h or 0x%04h",
                       trial_next_data, prior, value));
      norm_const = trial_next_data[15:0];
    end else if (core) begin
      after = trial_ack_time > trial_core_rise;
      if (!write && trial_first_data !== 32'(after ? NORM_CONST_RESET : prior))
        fail($sformatf("read across a core reset at offset %0d: 0x%08h, expected 0x%08h", offset,
                       trial_first_data, after ? NORM_CONST_RESET : prior));
      norm_const = write && after ? value : 16'(NORM_CONST_RESET);
      msk_ctrl = 2'b11;
    end else begin
      if (!write && trial_first_data !== 32'(prior))
        fail($sformatf("read across a register port reset at offset %0d: 0x%08h, expected 0x%08h", offset,
                       trial_first_data, prior));
      if (write)
        norm_const = value;
    end
    if (trial_next_data !== 32'(norm_const))
      fail($sformatf("NORM_CONST reads 0x%08h after a reset at offset %0d of a %s, expected 0x%08h",
                     trial_next_data, offset, write ? "write" : "read", norm_const));
    csr_expect(ADDR_MSK_CTRL, 32'(msk_ctrl), "MSK_CTRL after the reset");
  endtask

  // A write acknowledged just before one reset pin falls, its request held a
  // number of csr_clk cycles past the acknowledge, then a write and a read of
  // NORM_CONST. The port may run the held write once more after the reset,
  // but the next requests must each get an access of their own.
  localparam int HELD_ENTRY = 14;
  localparam int HOLD_MAX_CYCLES = 24;

  // The master cannot see csr_ack for a new request before its sixth rising
  // edge: the request passes the port's input and request registers, and the
  // acknowledge two synchronizer stages and the csr_ack register.
  localparam int ACK_MIN_EDGES = 6;

  int held_repeats = 0;
  int held_dropped = 0;

  task automatic held_request_trial(bit core, int hold, real delay, int gap);
    logic [5:0] entry;
    logic [5:0] entry_expected;
    logic [15:0] value;
    logic [31:0] data;
    int edges;
    bit first_dropped;
    bit held_after;

    step = $sformatf("%s %0.1f ns after the csr_ack of a write, csr_req held %0d cycles, next request %0d cycles later",
                     core ? "rst_n" : "csr_rst_n", delay, hold, gap);
    entry = 6'(random_below(random_state, 64));
    while (entry == qp_table[HELD_ENTRY] || entry == reset_qp_entry(HELD_ENTRY))
      entry = 6'(random_below(random_state, 64));
    value = 16'(random_below(random_state, 'h10000));
    while (value == norm_const || value == NORM_CONST_RESET)
      value = 16'(random_below(random_state, 'h10000));

    // write of the table entry, then the reset just after its acknowledge
    @(negedge csr_clk);
    csr_we = 1'b1;
    csr_addr = ADDR_QP_TABLE + 8'(HELD_ENTRY);
    csr_wdata = 32'(entry);
    @(negedge csr_clk);
    csr_req = 1'b1;
    first_dropped = 0;
    held_after = 0;
    fork
      begin
        @(posedge csr_ack);
        #(delay);
        if (core)
          core_reset(CORE_RESET_CYCLES);
        else
          csr_port_reset(CSR_RESET_CYCLES);
        @(posedge csr_clk);
        @(posedge csr_clk);
        held_after = !first_dropped;
      end
      begin
        do
          @(posedge csr_clk);
        while (!csr_ack);
        repeat (hold)
          @(posedge csr_clk);
        @(negedge csr_clk);
        csr_req = 1'b0;
        first_dropped = 1;
        do
          @(posedge csr_clk);
        while (csr_ack);

        // next write, address and data in the first cycle after the drop
        @(negedge csr_clk);
        csr_addr = ADDR_NORM_CONST;
        csr_wdata = 32'(value);
        repeat (gap - 1)
          @(negedge csr_clk);
        csr_req = 1'b1;
        edges = 0;
        do begin
          @(posedge csr_clk);
          edges++;
        end while (!csr_ack);
        if (edges < ACK_MIN_EDGES)
          fail($sformatf("csr_ack seen %0d csr_clk edges after the NORM_CONST write was requested, at least %0d expected",
                         edges, ACK_MIN_EDGES));
        @(negedge csr_clk);
        csr_req = 1'b0;
        do
          @(posedge csr_clk);
        while (csr_ack);
      end
    join

    // The held write runs again only if its request was still high at the
    // second edge after the reset. The register port reset keeps the table.
    if (held_after)
      held_repeats++;
    else
      held_dropped++;
    entry_expected = core && !held_after ? reset_qp_entry(HELD_ENTRY) : entry;
    norm_const = value;
    qp_table[HELD_ENTRY] = entry_expected;
    if (core)
      msk_ctrl = 2'b11;

    csr_read(ADDR_NORM_CONST, data);
    if (data !== 32'(value))
      fail($sformatf("NORM_CONST reads 0x%08h after its acknowledged write of 0x%04h", data, value));
    csr_read(ADDR_QP_TABLE + 8'(HELD_ENTRY), data);
    if (data !== 32'(entry_expected))
      fail($sformatf("QP_TABLE[%0d] reads 0x%08h, expected 0x%02h (request %s at the second edge after the reset)",
                     HELD_ENTRY, data, entry_expected, held_after ? "high" : "low"));
  endtask

  // Each reset alone at its minimum length, for every hold from 0 to
  // HOLD_MAX_CYCLES. The first pass falls 0.7 ns after csr_ack and requests
  // three cycles after the drop; the second falls later in the cycle and
  // requests with the new address in the same cycle.
  task automatic test_reset_held();
    watchdog_cycles = 80000;
    power_up();
    for (int pass = 0; pass < 2; pass++)
      for (int hold = 0; hold <= HOLD_MAX_CYCLES; hold++) begin
        held_request_trial(1, hold, pass == 0 ? 0.7 : 2.9, pass == 0 ? 3 : 1);
        held_request_trial(0, hold, pass == 0 ? 0.7 : 2.9, pass == 0 ? 3 : 1);
      end
    step = "";
    $display("held requests: %0d ran again after the reset, %0d had fallen by then", held_repeats, held_dropped);
    if (held_repeats == 0 || held_dropped == 0)
      fail("the holds do not reach both sides of the end of the reset");
    csr_expect(ADDR_MSK_CTRL, 32'(msk_ctrl), "MSK_CTRL after the held requests");
  endtask

  // every register, and the table through the offsets
  task automatic test_registers();
    logic [31:0] words[64];
    int constants[7] = '{7, 56, 512, 426, 4096, 57344, 65535};

    watchdog_cycles = 340000;
    fork
      core_reset(CORE_RESET_CYCLES);
      csr_port_reset(CSR_RESET_CYCLES);
    join

    // reset values
    csr_expect(ADDR_ID, ID_VALUE, "ID");
    csr_expect(ADDR_MSK_CTRL, 32'h3, "MSK_CTRL reset value");
    csr_expect(ADDR_NORM_CONST, 32'h40, "NORM_CONST reset value");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    for (int n = 0; n < 64; n++)
      csr_expect(ADDR_QP_TABLE + 8'(n), 32'(reset_qp_entry(n)), "QP_TABLE reset value");
    for (int a = 4; a < 256; a++)
      if (a < 'h40 || a >= 'h80)
        csr_expect(8'(a), 0, "unused address");

    // read-write fields, read-only and unused addresses
    csr_write(ADDR_ID, 32'hFFFFFFFF);
    csr_expect(ADDR_ID, ID_VALUE, "ID after a write");
    csr_write(ADDR_NORM_CONST, 32'hFFFFFFFF);
    csr_expect(ADDR_NORM_CONST, 32'h0000FFFF, "NORM_CONST");
    csr_write(ADDR_NORM_CONST, 32'h12345678);
    csr_expect(ADDR_NORM_CONST, 32'h00005678, "NORM_CONST");
    csr_write(ADDR_MSK_CTRL, 32'hFFFFFFFE);
    csr_expect(ADDR_MSK_CTRL, 32'h2, "MSK_CTRL");
    csr_write(ADDR_MSK_CTRL, 32'h3);
    csr_expect(ADDR_MSK_CTRL, 32'h3, "MSK_CTRL");
    for (int a = 4; a < 256; a += 13)
      if (a < 'h40 || a >= 'h80) begin
        csr_write(8'(a), 32'hFFFFFFFF);
        csr_expect(8'(a), 0, "unused address after a write");
      end
    csr_expect(ADDR_ID, ID_VALUE, "ID after writes to unused addresses");
    csr_expect(ADDR_NORM_CONST, 32'h00005678, "NORM_CONST after writes to unused addresses");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after writes to unused addresses");
    for (int n = 0; n < 64; n++) begin
      words[n] = next_random(random_state);
      csr_write(ADDR_QP_TABLE + 8'(n), words[n]);
    end
    for (int n = 0; n < 64; n++)
      csr_expect(ADDR_QP_TABLE + 8'(n), words[n] & 32'h3F, "QP_TABLE entry");

    // NORM_CONST reaches the partitions only through a reset: the even pipes
    // send the noise tile that norm_c4000 repeats and must get its C = 64
    // blocks.
    csr_write(ADDR_NORM_CONST, 32'h40);
    csr_write(ADDR_MSK_CTRL, 1);
    idle(CORE_RESET_CYCLES);
    csr_write(ADDR_NORM_CONST, 4000);
    for (int k = 0; k < PIPES; k++) begin
      pipe_queue[k].push_back(tile_of(k % 2 == 0 ? "norm_c4000" : "min", 0));
      if (k % 2 == 0)
        expect_as[k] = tile_of("noise", 0);
    end
    open_ports();

    // part of the table rewritten while offsets leave
    while (offsets_checked[0] < 40)
      @(negedge clk);
    qp_table_old = qp_table;
    for (int n = 20; n < 48; n++)
      qp_table[n] = 6'(n ^ 'h15);
    table_old_until = 1 << 40;
    for (int n = 20; n < 48; n++)
      csr_write(ADDR_QP_TABLE + 8'(n), 32'(n ^ 'h15));
    @(negedge clk);
    table_old_until = cycle + 12;
    drain(17000, "table rewrite and NORM_CONST held");

    // the new constant after a partition reset; the odd pipes send the same
    // tile as norm_c1
    close_ports(2'b10);
    for (int k = 0; k < PIPES; k++) begin
      pipe_queue[k].push_back(tile_of(k % 2 == 0 ? "norm_c4000" : "norm_c1", 0));
      if (k % 2 == 1)
        expect_as[k] = tile_of("norm_c4000", 0);
    end
    open_ports();
    drain(17000, "NORM_CONST after a partition reset");

    // the extremes of the divisor: C = 0, with empty and clamped bands, and
    // C = 1
    csr_write(ADDR_NORM_CONST, 0);
    close_ports(2'b10);
    for (int k = 0; k < PIPES; k++) begin
      queue_case(k, "sparse");
      queue_case(k, "norm_c0");
    end
    open_ports();
    drain(17000, "NORM_CONST of 0");
    csr_write(ADDR_NORM_CONST, 1);
    close_ports(2'b10);
    for (int k = 0; k < PIPES; k++)
      queue_case(k, "norm_c1");
    open_ports();
    drain(17000, "NORM_CONST of 1");

    // Constants under which every bit of NORM_CONST, lost or stuck at 1,
    // moves offsets: 7, 56 and 512 on a sparse tile for the low bits, the
    // others on a noise tile.
    foreach (constants[i]) begin
      csr_write(ADDR_NORM_CONST, 32'(constants[i]));
      close_ports(2'b10);
      for (int k = 0; k < PIPES; k++)
        queue_case(k, $sformatf("norm_c%0d", constants[i]));
      open_ports();
      drain(17000, $sformatf("NORM_CONST of %0d", constants[i]));
    end

    // STATUS: pixels without pix_sot outside a tile are framing errors
    stray_pixels[2] = 3;
    stray_pixels[5] = 1;
    idle(40);
    csr_expect(ADDR_STATUS, 32'h24, "STATUS after stray pixels on pipes 2 and 5");
    csr_write(ADDR_STATUS, 32'h04);
    csr_expect(ADDR_STATUS, 32'h20, "STATUS after clearing bit 2");
    csr_write(ADDR_STATUS, 32'h00);
    csr_expect(ADDR_STATUS, 32'h20, "STATUS after writing 0");

    // an error in the cycle of the clearing write leaves the bit set
    stray_pixels[7] = 1 << 30;
    idle(20);
    csr_write(ADDR_STATUS, 32'hFF);
    csr_expect(ADDR_STATUS, 32'h80, "STATUS cleared under a stream of errors on pipe 7");
    stray_pixels[7] = 0;
    idle(20);
    csr_write(ADDR_STATUS, 32'h80);
    csr_expect(ADDR_STATUS, 32'h00, "STATUS after the errors stop");
  endtask

  // Offsets leave exactly QP_CYCLES after blk_valid when no pipe contends,
  // and contention delays them by at most seven cycles without losing any.
  task automatic test_qp_latency();
    int uncontended;
    int tile;
    int base[$];

    watchdog_cycles = 60000;
    tile = tile_of("min", 0);
    uncontended = part_first_block_cycles() + PORT_CYCLES + QP_CYCLES;
    power_up();
    open_ports();
    record_latency = 1;

    // The pipes start one cycle apart, so that their blocks reach the
    // mapper in different cycles.
    for (int k = 0; k < PIPES; k++) begin
      pipe_queue[k].push_back(tile);
      @(negedge clk);
    end
    drain(17000, "staggered pipes");
    for (int k = 0; k < PIPES; k++) begin
      if (latency[k].size() != segment_blocks[tile]) begin
        fail($sformatf("pipe %0d: %0d offsets, expected %0d", k, latency[k].size(), segment_blocks[tile]));
        continue;
      end
      if (latency[k][0] != uncontended)
        fail($sformatf("pipe %0d: first offset %0d cycles after the first pixel, expected %0d", k,
                       latency[k][0], uncontended));
      for (int i = 1; i < latency[k].size(); i++)
        if (latency[k][i] != latency[0][i])
          fail($sformatf("pipe %0d: offset %0d after %0d cycles, on pipe 0 after %0d", k, i, latency[k][i],
                         latency[0][i]));
    end
    $display("uncontended: first offset %0d cycles after the first pixel, last %0d", latency[0][0],
             latency[0][latency[0].size() - 1]);

    // every pipe in the same cycle
    base = latency[0];
    for (int k = 0; k < PIPES; k++)
      latency[k].delete();
    for (int k = 0; k < PIPES; k++)
      pipe_queue[k].push_back(tile);
    drain(17000, "contending pipes");
    for (int i = 0; i < segment_blocks[tile]; i++) begin
      bit [7:0] seen;
      seen = '0;
      for (int k = 0; k < PIPES; k++) begin
        int extra;
        if (latency[k].size() <= i)
          continue;
        extra = latency[k][i] - base[i];
        if (extra < 0 || extra > 7)
          fail($sformatf("pipe %0d: offset %0d delayed %0d cycles by contention", k, i, extra));
        else if (seen[extra])
          fail($sformatf("offset %0d: two pipes in one cycle", i));
        else
          seen[extra] = 1'b1;
      end
    end
  endtask

  // framing errors on two pipes, clean tiles on the others
  task automatic test_frame_err();
    logic [31:0] status;
    logic [31:0] expected;

    int clean[$];

    watchdog_cycles = 190000;
    power_up();

    // A rejected sot with an eot right behind it, on every pipe
    for (int k = 0; k < PIPES; k++)
      queue_case(k, "frame_eot");
    open_ports();
    drain(30000, "frame_eot");
    csr_expect(ADDR_STATUS, 32'hFF, "STATUS after a sot and eot in a row on every pipe");
    csr_write(ADDR_STATUS, 32'hFF);
    csr_expect(ADDR_STATUS, 0, "STATUS after clearing");
    for (int k = 0; k < PIPES; k++)
      pipe_frame_errors[k] = 0;

    // The clean pipes pause between tiles, so that their partitions stop
    // them for bubble slots with pixels already in the ports.
    close_ports(2'b10);
    foreach (segment_case[i])
      if (segment_errors[i] == 0 && segment_norm[i] == NORM_CONST_RESET)
        clean.push_back(i);
    for (int k = 0; k < PIPES; k++)
      if (k == 1 || k == 6) begin
        queue_case(k, "frame_err");
      end else begin
        for (int t = 0; t < 6; t++)
          pipe_queue[k].push_back(clean[(2 * k + t) % clean.size()]);
        tile_pause[k] = 1 + (k * 977) % 3000;
      end
    open_ports();
    drain(17000, "frame_err");
    expected = '0;
    for (int k = 0; k < PIPES; k++)
      expected[k] = pipe_frame_errors[k] > 0;
    csr_read(ADDR_STATUS, status);
    if (status !== expected)
      fail($sformatf("STATUS 0x%08h after framing errors on pipes 1 and 6, expected 0x%08h", status, expected));
    csr_write(ADDR_STATUS, status);
    csr_expect(ADDR_STATUS, 0, "STATUS after clearing");
  endtask

  initial begin
    string cases[19] = '{"noise", "flat", "edge", "min", "tall", "b2b", "frame_err", "norm_c1", "norm_c4000",
                         "norm_c0", "norm_c65535", "sparse", "norm_c7", "norm_c56", "norm_c512", "norm_c426",
                         "norm_c4096", "norm_c57344", "frame_eot"};

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    $display("test %s, seed %0d, clock %0.3f ns, register clock %0.3f ns", test_name, seed, period_ns,
             csr_period_ns);

    for (int n = 0; n < 64; n++)
      qp_table[n] = reset_qp_entry(n);

    foreach (cases[i])
      if (load_case(cases[i]) < 0) begin
        fail(load_error);
        finish_bench();
      end
    foreach (block_qp[i])
      if (6'(block_qp[i]) !== qp_table[qp_index(block_energy[i])])
        fail($sformatf("QP file and reset table disagree at block %0d", i));

    case (test_name)
      "workload": test_workload();
      "isolation": begin
        test_isolation();
        test_iso_alone();
        test_clamp_edge();
      end
      "clamp_edge": test_clamp_edge();
      "iso_alone": test_iso_alone();
      "qp_realign": test_qp_realign();
      "reset_core": test_reset(1, 0);
      "reset_port": test_reset(0, 1);
      "reset_both": test_reset(1, 1);
      "reset_held": test_reset_held();
      "registers": test_registers();
      "qp_latency": begin
        test_qp_latency();
        test_qp_realign();
      end
      "frame_err": test_frame_err();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
