`timescale 1ns / 1ps

// Self-checking bench of the masking partition
module pme_part_tb;
  import pme_tb_pkg::*;

  // clock
  real period_ns = 0.943;
  logic clk = 1'b0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // device under test
  logic rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic [9:0] pix_data = '0;
  logic pix_sot = 1'b0;
  logic pix_eot = 1'b0;
  logic pix_ready;
  logic blk_valid;
  logic [13:0] blk_energy;
  logic blk_sot;
  logic [15:0] cfg_norm_const = 16'(NORM_CONST_RESET);
  logic sts_frame_err;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  pme_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_sot       (pix_sot),
    .pix_eot       (pix_eot),
    .pix_ready     (pix_ready),
    .blk_valid     (blk_valid),
    .blk_energy    (blk_energy),
    .blk_sot       (blk_sot),
    .cfg_norm_const(cfg_norm_const),
    .sts_frame_err (sts_frame_err),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // pixel driver
  int drive_queue[$];
  int drive_segment = -1;
  int drive_index = 0;
  int drive_gap = 0;
  int gap_percent = 0;
  int gap_max = 1;
  longint pause_at[$];
  int pause_cycles[$];
  longint pixels_accepted = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  realtime first_accept_time = 0;
  realtime last_accept_time = 0;
  longint segment_offer_cycle[int];
  longint segment_start_cycle[int];
  longint segment_flow_cycle[int];
  int segments_started = 0;
  int frame_errors_expected = 0;
  int stray_pixels = 0;
  bit stray_on_pins = 0;

  // output checks
  int expect_block[$];
  int expect_segment[$];
  int stale_block[$];
  int stale_segment[$];
  bit after_reset = 0;
  int blocks_checked = 0;
  int frame_errors_seen = 0;
  longint last_block_cycle = -1;
  bit check_schedule = 0;
  bit check_exact = 0;
  longint row_exit_cycle[$];
  bit ready_always = 0;
  longint first_block_latency = -1;
  int late_block_slack = 0;
  int tiles_marked = 0;
  int reset_edges_ago = -1;
  logic held_sot = 1'b0;
  logic [13:0] held_energy = '0;

  function automatic void check_sot(int index, int segment);
    if (blk_sot !== block_sot[index])
      fail($sformatf("block %0d of %s: blk_sot %b, expected %b", index - segment_first_block[segment],
                     segment_case[segment], blk_sot, block_sot[index]));
    if (block_sot[index])
      tiles_marked++;
  endfunction

  function automatic void check_block();
    int index;
    int segment;
    int row;
    longint earliest;
    longint latest;

    if (expect_block.size() == 0) begin
      fail($sformatf("blk_valid with energy %0d but no block expected", blk_energy));
      return;
    end
    index = expect_block.pop_front();
    segment = expect_segment.pop_front();
    if (blk_energy !== 14'(block_energy[index]))
      fail($sformatf("block %0d of %s: energy %0d, expected %0d", index - segment_first_block[segment],
                     segment_case[segment], blk_energy, block_energy[index]));
    check_sot(index, segment);
    blocks_checked++;

    // block row b leaves in slot 8b + 31 of its tile
    if (segment_rows[segment] == 0 || !segment_start_cycle.exists(segment))
      return;
    row = (index - segment_first_block[segment]) / BLOCKS_PER_ROW;
    earliest = segment_start_cycle[segment] + (8 * row + 31) * TILE_COLUMNS;
    latest = segment_start_cycle[segment] + (8 * row + 32) * TILE_COLUMNS + 8;
    if (cycle < earliest)
      fail($sformatf("block row %0d of %s leaves %0d cycles after the tile started, before its slot",
                     row, segment_case[segment], cycle - segment_start_cycle[segment]));
    if (check_schedule && cycle > latest)
      fail($sformatf("block row %0d of %s leaves %0d cycles after the tile started, after its slot",
                     row, segment_case[segment], cycle - segment_start_cycle[segment]));
    if (check_exact) begin
      int column;
      longint due;
      column = (index - segment_first_block[segment]) % BLOCKS_PER_ROW;
      due = segment_start_cycle[segment] + part_first_block_cycles() + 8 * row * TILE_COLUMNS + 8 * column;
      if (cycle != due)
        fail($sformatf("block %0d of row %0d of %s leaves %0d cycles after the tile started, expected %0d",
                       column, row, segment_case[segment], cycle - segment_start_cycle[segment],
                       due - segment_start_cycle[segment]));
      if (column == 0)
        row_exit_cycle.push_back(cycle - segment_start_cycle[segment]);
    end
    if (cycle - (segment_start_cycle[segment] + (8 * row + 32) * TILE_COLUMNS) > late_block_slack)
      late_block_slack = int'(cycle - (segment_start_cycle[segment] + (8 * row + 32) * TILE_COLUMNS));
    if (first_block_latency < 0)
      first_block_latency = cycle - segment_start_cycle[segment];
  endfunction

  function automatic void check_stale_block();
    int index;
    int segment;
    index = stale_block.pop_front();
    segment = stale_segment.pop_front();
    if (blk_energy !== 14'(block_energy[index]))
      fail($sformatf("block %0d of %s, just after a reset: energy %0d, expected %0d",
                     index - segment_first_block[segment], segment_case[segment], blk_energy, block_energy[index]));
    check_sot(index, segment);
    blocks_checked++;
  endfunction

  function automatic void start_segment(int segment);
    drive_segment = segment;
    drive_index = 0;
    drive_gap = 0;
    segment_offer_cycle[segment] = cycle;
    for (int i = 0; i < segment_blocks[segment]; i++) begin
      expect_block.push_back(segment_first_block[segment] + i);
      expect_segment.push_back(segment);
    end
  endfunction

  always @(posedge clk) begin
    bit accepted;
    bit in_tile;

    cycle <= cycle + 1;
    accepted = pix_valid && pix_ready && rst_n;
    // The skid buffer may take the first pixels of a tile that then waits
    // for bubble slots to end, so ready is held high only from the fourth.
    in_tile = drive_segment >= 0 && drive_index >= 4 && segment_errors[drive_segment] == 0;

    // Outputs at a reset edge are not judged, since the reset cuts the tile
    // anyway and the first edges may come before any reset has acted.
    if (blk_valid && rst_n) begin
      if (last_block_cycle >= 0 && cycle - last_block_cycle < 8)
        fail($sformatf("blk_valid %0d cycles after the previous one", cycle - last_block_cycle));
      last_block_cycle = cycle;
      if (after_reset && stale_block.size() > 0)
        check_stale_block();
      else
        check_block();
    end
    if (sts_frame_err && rst_n) begin
      frame_errors_seen++;
      if (frame_errors_seen == frame_errors_expected + 1)
        fail($sformatf("framing error pulse beyond the %0d of the tiles sent", frame_errors_expected));
    end
    if (rst_n && ready_always && first_accept_cycle >= 0 && cycle > first_accept_cycle && !pix_ready)
      fail("pix_ready low while tiles stream back to back");
    if (rst_n && in_tile && !pix_ready)
      fail($sformatf("pix_ready low inside tile %s at pixel %0d", segment_case[drive_segment], drive_index));

    // The reset is synchronous, so pix_ready falls one cycle after the first
    // edge that sees rst_n low and stays low until the edge that sees it high.
    if (reset_edges_ago == 0 && pix_ready !== 1'b0)
      fail("pix_ready high in reset");

    // Block outputs hold between pulses. The partition resets them one cycle
    // after its pin, so the first two cycles after a reset edge are not judged.
    if (reset_edges_ago >= 2 && !blk_valid && (blk_sot !== held_sot || blk_energy !== held_energy))
      fail($sformatf("block outputs changed without blk_valid: sot %b to %b, energy %0d to %0d", held_sot,
                     blk_sot, held_energy, blk_energy));
    held_sot = blk_sot;
    held_energy = blk_energy;
    if (!rst_n)
      reset_edges_ago = 0;
    else if (reset_edges_ago >= 0 && reset_edges_ago < 2)
      reset_edges_ago++;

    // A reset cuts the tile in flight and every block still to come, though a
    // block of the old tile may leave in the cycle after the reset edge. A
    // tile not yet begun is offered again after the reset.
    after_reset = !rst_n;
    stale_block.delete();
    stale_segment.delete();
    if (!rst_n) begin
      stale_block = expect_block;
      stale_segment = expect_segment;
      expect_block.delete();
      expect_segment.delete();
      if (drive_segment >= 0 && drive_index == 0)
        drive_queue.push_front(drive_segment);
      drive_segment = -1;
      drive_gap = 0;
    end

    // pixel taken
    if (accepted && stray_on_pins) begin
      stray_pixels--;
      frame_errors_expected++;
    end else if (accepted && drive_segment >= 0) begin
      if (drive_index == 0) begin
        segment_start_cycle[drive_segment] = cycle;
        segments_started++;
        frame_errors_expected += segment_errors[drive_segment];
      end
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
        first_accept_time = $realtime;
      end
      if (drive_index == 3)
        segment_flow_cycle[drive_segment] = cycle - 3;
      last_accept_cycle = cycle;
      last_accept_time = $realtime;
      pixels_accepted++;
      drive_index++;
      if (drive_index == segment_pixels[drive_segment]) begin
        drive_segment = -1;
      end
      if (gap_percent > 0 && random_below(random_state, 100) < gap_percent)
        drive_gap = 1 + random_below(random_state, gap_max);
      if (pause_at.size() > 0 && pixels_accepted == pause_at[0]) begin
        void'(pause_at.pop_front());
        drive_gap = pause_cycles.pop_front();
      end
    end else if (drive_gap > 0) begin
      drive_gap--;
    end

    // next tile
    if (drive_segment < 0 && drive_queue.size() > 0)
      start_segment(drive_queue.pop_front());

    // pins
    if (drive_segment >= 0 && drive_gap == 0) begin
      int unsigned word;
      word = pixel_word[segment_first_pixel[drive_segment] + drive_index];
      pix_valid <= 1'b1;
      pix_data <= word[9:0];
      pix_eot <= word[10];
      pix_sot <= word[11];
      stray_on_pins = 0;
    end else if (stray_pixels > 0) begin
      pix_valid <= 1'b1;
      pix_data <= 10'(random_below(random_state, 1024));
      pix_eot <= 1'b0;
      pix_sot <= 1'b0;
      stray_on_pins = 1;
    end else begin
      stray_on_pins = 0;
      pix_valid <= 1'b0;
      pix_data <= '0;
      pix_eot <= 1'b0;
      pix_sot <= 1'b0;
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  // sequencing helpers, all acting at the falling edge
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Called at a falling edge: the reset is sampled at the next rising edge,
  // and the next tile, if any, is offered in the first cycle after it.
  task automatic reset_now(int cycles, int next_segment = -1);
    rst_n = 1'b0;
    if (next_segment >= 0)
      drive_queue.push_back(next_segment);
    idle(cycles);
    rst_n = 1'b1;
  endtask

  task automatic reset_with_norm(int norm);
    rst_n = 1'b0;
    idle(2);
    cfg_norm_const = 16'(norm);
    idle(2);
    rst_n = 1'b1;
  endtask

  function automatic bit stream_idle();
    return drive_queue.size() == 0 && drive_segment < 0;
  endfunction

  task automatic wait_stream_done();
    while (!stream_idle())
      @(negedge clk);
  endtask

  // Waits for every expected block, then checks that nothing more comes out.
  task automatic drain(int limit, string what);
    longint start;
    wait_stream_done();
    start = cycle;
    while (expect_block.size() > 0 && cycle - start < limit)
      @(negedge clk);
    if (expect_block.size() > 0)
      fail($sformatf("%s: %0d blocks still missing %0d cycles later", what, expect_block.size(), limit));
    idle(3000);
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

  function automatic void queue_case(string name);
    foreach (segment_case[i])
      if (segment_case[i] == name)
        drive_queue.push_back(i);
  endfunction

  // Waits until the tile in flight has taken the given number of pixels.
  task automatic wait_pixel(int segment, int index);
    while (!(drive_segment == segment && drive_index >= index))
      @(negedge clk);
  endtask

  task automatic finish_bench();
    if (frame_errors_seen != frame_errors_expected)
      fail($sformatf("%0d framing error pulses, expected %0d", frame_errors_seen, frame_errors_expected));
    $display("test %s: %0d tiles started, %0d pixels taken, %0d blocks checked, %0d tile starts marked, %0d framing errors",
             test_name, segments_started, pixels_accepted, blocks_checked, tiles_marked, frame_errors_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // tests
  task automatic test_workload();
    real mpixels;
    longint span;
    longint released;

    watchdog_cycles = 60000;
    check_schedule = 1;
    ready_always = 1;
    queue_case("noise");
    reset_now(4);
    released = cycle;
    wait_stream_done();
    ready_always = 0;
    if (first_accept_cycle - released > 4)
      fail($sformatf("first pixel taken %0d cycles after the reset", first_accept_cycle - released));

    span = last_accept_cycle - first_accept_cycle + 1;
    mpixels = real'(pixels_accepted) * NEW_COLUMNS / TILE_COLUMNS / (real'(span) * period_ns) * 1000.0;
    $display("workload: %0d pixels in %0d cycles at %0.3f ns", pixels_accepted, span, period_ns);
    if (span != pixels_accepted)
      fail($sformatf("%0d pixels in %0d cycles, not one a cycle", pixels_accepted, span));
    $display("FIGURE pipe_mpixels_per_s %0.1f", mpixels);
    $display("FIGURE stream_start_ns %0.1f", first_accept_time);
    $display("FIGURE stream_end_ns %0.1f", last_accept_time);
    drain(10000, "workload");
    $display("first block %0d cycles after the first pixel at window %0d, blocks at most %0d cycles past their slot",
             first_block_latency, energy_win, late_block_slack);
    if (first_block_latency != part_first_block_cycles())
      fail($sformatf("first block after %0d cycles, the top bench expects %0d", first_block_latency,
                     part_first_block_cycles()));
  endtask

  task automatic test_stalls();
    watchdog_cycles = 160000;
    gap_percent = seed == 1 ? 30 : 65;
    gap_max = seed == 1 ? 3 : 9;

    // long pauses mid-row, at a row start, between tiles and mid-tile
    pause_at = {longint'(3 * 288 + 100 + random_below(random_state, 150)), 20 * 288,
                9216, 9216 + 13 * 288 + 171, 18432 + 30 * 288 + 7};
    pause_cycles = {1500, 700, 2, 3000 + random_below(random_state, 500), 400};
    drive_queue = {tile_of("noise", 0), tile_of("noise", 1), tile_of("b2b", 1)};
    reset_now(4);
    drain(20000, "stalls");
  endtask

  task automatic test_shapes();
    watchdog_cycles = 120000;
    check_schedule = 1;
    queue_case("edge");
    queue_case("flat");
    queue_case("min");
    queue_case("tall");
    queue_case("b2b");
    queue_case("row_clamp");
    reset_now(4);
    drain(10000, "shapes");
  endtask

  task automatic test_norm();
    string names[8] = '{"norm_c1", "norm_c4000", "norm_c0", "norm_c65535", "sparse", "mirror3", "energy_max_c0",
                        "energy_max_c65535"};

    watchdog_cycles = 170000;
    check_schedule = 1;
    foreach (names[i]) begin
      reset_with_norm(segment_norm[tile_of(names[i], 0)]);
      queue_case(names[i]);
      drain(10000, names[i]);
    end
  endtask

  task automatic test_frame_err();
    watchdog_cycles = 100000;
    queue_case("frame_err");
    reset_now(4);
    drain(10000, "frame_err");
  endtask

  // One-cycle resets at chosen points of the traffic, each followed by a new
  // tile offered in the first cycle after the reset
  task automatic test_reset();
    int noise[4];
    int min_tile;
    int cut_index;

    watchdog_cycles = 140000;
    foreach (noise[i])
      noise[i] = tile_of("noise", i);
    min_tile = tile_of("min", 0);
    drive_queue = {noise[0]};
    reset_now(4);

    // early in row 0
    wait_pixel(noise[0], 150);
    reset_now(1, noise[1]);

    // mid-tile
    wait_pixel(noise[1], 13 * 288 + 201);
    reset_now(1, noise[2]);

    // on the last pixel, which must not be taken
    wait_pixel(noise[2], 9215);
    reset_now(1, noise[3]);

    // while the previous tile's blocks leave
    drive_queue.push_back(min_tile);
    wait_pixel(min_tile, 21 * 288 + 55);
    if (blocks_checked == 0)
      fail("no block left before the reset in the next tile");
    reset_now(1, noise[1]);

    // again in the first cycle after a reset
    idle(1);
    reset_now(1, noise[2]);

    // one pixel into a tile
    wait_pixel(noise[2], 1);
    reset_now(1, noise[3]);

    // during the bubble slots after a lone tile
    wait_stream_done();
    idle(3000 + random_below(random_state, 500));
    reset_now(1, min_tile);

    // clean finish: two tiles back to back, then the flush
    idle(2);
    cut_index = blocks_checked;
    drive_queue.push_back(noise[0]);
    drain(20000, "reset");
    if (blocks_checked - cut_index != 256)
      fail($sformatf("%0d blocks after the last reset, expected 256", blocks_checked - cut_index));
  endtask

  // Tiles of 64 rows and more back to back take one pixel a cycle with
  // pix_ready never low, and the last one drains through the flush alone.
  task automatic test_long();
    longint span;

    watchdog_cycles = 80000;
    check_schedule = 1;
    ready_always = 1;
    queue_case("long");
    reset_now(4);
    wait_stream_done();
    ready_always = 0;

    span = last_accept_cycle - first_accept_cycle + 1;
    $display("long tiles: %0d pixels in %0d cycles", pixels_accepted, span);
    if (span != pixels_accepted)
      fail($sformatf("%0d pixels in %0d cycles, not one a cycle", pixels_accepted, span));
    drain(24 * 288 + 2000, "long");
    if (tiles_marked != 3)
      fail($sformatf("blk_sot marked %0d tiles, expected 3", tiles_marked));
  endtask

  // A lone tile flushes through bubble slots, and later tiles arrive on an
  // empty pipeline, one cycle after a tile ends, and mid-flush.
  task automatic test_idle();
    int b2b[3];
    longint wait_cycles;

    watchdog_cycles = 80000;
    foreach (b2b[i])
      b2b[i] = tile_of("b2b", i);
    drive_queue = {tile_of("min", 0)};
    reset_now(4);
    drain(24 * 288 + 2000, "lone tile");

    drive_queue = {b2b[0]};
    wait_stream_done();
    wait_cycles = segment_flow_cycle[b2b[0]] - segment_offer_cycle[b2b[0]];
    if (wait_cycles > 3)
      fail($sformatf("tile on an empty pipeline waited %0d cycles", wait_cycles));

    // one cycle late
    drive_queue = {b2b[1]};
    wait_stream_done();
    wait_cycles = segment_flow_cycle[b2b[1]] - segment_offer_cycle[b2b[1]];
    $display("tile offered one cycle late waited %0d cycles", wait_cycles);
    if (wait_cycles > 8 * 288 + 4)
      fail($sformatf("tile offered one cycle late waited %0d cycles", wait_cycles));

    // mid-flush
    idle(4000 + random_below(random_state, 1000));
    drive_queue = {b2b[2]};
    wait_stream_done();
    wait_cycles = segment_flow_cycle[b2b[2]] - segment_offer_cycle[b2b[2]];
    $display("tile offered mid-flush waited %0d cycles", wait_cycles);
    if (wait_cycles > 8 * 288 + 4)
      fail($sformatf("tile offered mid-flush waited %0d cycles", wait_cycles));
    drain(24 * 288 + 2000, "idle");
  endtask

  // A lone tile followed straight away by pixels without pix_sot. Each one is
  // a framing error and is dropped, and the flush's bubble slots must not
  // wait for them, so every block leaves on its exact cycle.
  task automatic test_stray();
    int counts[3] = '{1, 3, 2000};
    int tile;
    int errors_before;
    string rows_text;

    watchdog_cycles = 70000;
    check_exact = 1;
    tile = tile_of("min", 0);
    foreach (counts[i]) begin
      errors_before = frame_errors_seen;
      row_exit_cycle.delete();
      drive_queue = {tile};
      reset_now(4);
      wait_pixel(tile, 1);
      stray_pixels = counts[i];
      drain(10000, $sformatf("%0d stray pixels", counts[i]));
      if (stray_pixels != 0)
        fail($sformatf("%0d of %0d stray pixels not taken", stray_pixels, counts[i]));
      if (frame_errors_seen - errors_before != counts[i])
        fail($sformatf("%0d framing error pulses for %0d stray pixels", frame_errors_seen - errors_before,
                       counts[i]));
      if (row_exit_cycle.size() != segment_rows[tile] / 8)
        fail($sformatf("%0d block rows seen after %0d stray pixels", row_exit_cycle.size(), counts[i]));
      rows_text = "";
      foreach (row_exit_cycle[r])
        rows_text = {rows_text, $sformatf(" %0d", row_exit_cycle[r])};
      $display("%0d stray pixels: block rows at%s cycles after the first pixel, last block %0d after the last pixel",
               counts[i], rows_text, last_block_cycle - last_accept_cycle);
    end
  endtask

  initial begin
    string cases[17] = '{"noise", "flat", "edge", "min", "tall", "b2b", "frame_err", "norm_c1", "norm_c4000",
                         "norm_c0", "norm_c65535", "sparse", "long", "row_clamp", "mirror3", "energy_max_c0",
                         "energy_max_c65535"};

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    foreach (cases[i])
      if (load_case(cases[i]) < 0) begin
        fail(load_error);
        finish_bench();
      end

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "shapes": test_shapes();
      "norm": test_norm();
      "frame_err": test_frame_err();
      "reset": test_reset();
      "idle": test_idle();
      "long": test_long();
      "stray": test_stray();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
