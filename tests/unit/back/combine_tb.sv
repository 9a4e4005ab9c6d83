// Unit testbench of pme_combine: N streams on the plan's schedule, block energies against the model
`timescale 1ns/1ps
module combine_tb #(
  parameter int ENERGY_WIN
);
  localparam int MAX_VALUES = 512 * 288;
  localparam int MAX_STEPS = 400 * 288;

  logic clk = 1'b0;
  always #0.4715 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         step = 1'b0;
  logic [8:0]   step_col = '0;
  logic [7:0]   slot_count = '0;
  logic         slot_real = 1'b0;
  logic         slot_first = 1'b0;
  logic         n0_valid = 1'b0;
  logic [8:0]   n0_col = '0;
  logic [7:0]   n0_value = '0;
  logic [7:0]   n0_tag = '0;
  logic         cn_valid = 1'b0;
  logic [8:0]   cn_col = '0;
  logic [7:0]   cn_value = '0;
  logic [4:0]   cn_tag = '0;
  logic [1:0]   phase;
  logic         hist_read;
  logic [7:0]   hist_read_address = 8'd128;
  logic         hist_write;
  logic [7:0]   hist_write_address = 8'd128;
  logic [127:0] hist_write_data = '0;
  logic [127:0] hist_read_data;
  logic         blk_valid;
  logic [13:0]  blk_energy;
  logic         blk_sot;
  logic         hist_read_wanted = 1'b0;
  logic         hist_write_wanted = 1'b0;

  pme_combine dut (.*);

  // Coarse history traffic in its own phases, on the history words only.
  assign hist_read = step && phase == 2'd0 && hist_read_wanted;
  assign hist_write = step && phase == 2'd1 && hist_write_wanted;

  // case data
  logic [15:0] meta [64];
  logic [7:0]  normalized0 [MAX_VALUES];
  logic [7:0]  normalized1 [MAX_VALUES];
  logic [7:0]  normalized2 [MAX_VALUES];
  logic [7:0]  normalized3 [MAX_VALUES];
  logic [15:0] blocks [MAX_VALUES / 64];
  int          tiles;
  int          tile_rows [16];
  int          tile_slot [16];
  int          tile_base [4][16];
  int          block_count;

  // schedule
  int          slot_tile [MAX_STEPS / 288];
  int          slot_row [MAX_STEPS / 288];
  int          coarse_at [MAX_STEPS];
  int          total_slots;

  string       data_dir;
  int          stall_percent = 0;
  int          lag = 30;
  int          seed = 1;
  int          errors = 0;
  longint      cycle = 0;
  int          step_index = 0;
  bit          running = 1'b0;
  int          blocks_seen = 0;
  longint      last_block_cycle = -100;
  int          coarse_driven = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  function automatic int columns(int band);
    return 288 >> band;
  endfunction

  function automatic int normalized(int band, int tile, int row, int col);
    int index;
    index = tile_base[band][tile] + row * columns(band) + col;
    case (band)
      0: return int'(normalized0[index]);
      1: return int'(normalized1[index]);
      2: return int'(normalized2[index]);
      default: return int'(normalized3[index]);
    endcase
  endfunction

  // A coarse row waits for the previous one, then gives a sample every two steps.
  typedef struct {
    int start;
    int band;
    int tile;
    int row;
    int ring;
  } coarse_row_t;

  coarse_row_t coarse_rows [$];

  task automatic plan_row(int band, int tile, int row, int slot, int ring, int offset);
    coarse_rows.push_back('{slot * 288 + offset, band, tile, row, ring});
  endtask

  task automatic place_rows();
    int next_free;
    next_free = 0;
    coarse_rows.sort() with (item.start);
    foreach (coarse_rows[k]) begin
      int start;
      start = coarse_rows[k].start < next_free ? next_free : coarse_rows[k].start;
      for (int col = 0; col < columns(coarse_rows[k].band); col++)
        coarse_at[start + 2 * col] = (coarse_rows[k].band << 28) | (coarse_rows[k].ring << 24) | (col << 16)
          | normalized(coarse_rows[k].band, coarse_rows[k].tile, coarse_rows[k].row, col);
      next_free = start + 2 * columns(coarse_rows[k].band) + 1;
    end
  endtask

  initial begin
    int slot;
    if (!$value$plusargs("data=%s", data_dir))
      data_dir = "build/back/unit/data/b2b_w5";
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("lag=%d", lag));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({data_dir, "/meta.hex"}, meta);
    $readmemh({data_dir, "/n0.hex"}, normalized0);
    $readmemh({data_dir, "/n1.hex"}, normalized1);
    $readmemh({data_dir, "/n2.hex"}, normalized2);
    $readmemh({data_dir, "/n3.hex"}, normalized3);
    $readmemh({data_dir, "/blocks.hex"}, blocks);
    tiles = int'(meta[0]);
    if (tiles == 0 || ^meta[0] === 1'bx) begin
      $display("FAIL no case data in %s", data_dir);
      $display("BENCH FAIL");
      $finish;
    end

    // Tiles follow back to back or after a group of bubble slots; 24 flush slots end the run.
    block_count = 0;
    slot = 8 * $urandom_range(2);
    for (int band = 0; band < 4; band++) begin
      int base;
      base = 0;
      for (int tile = 0; tile < tiles; tile++) begin
        tile_base[band][tile] = base;
        base += (int'(meta[2 + tile]) >> band) * columns(band);
      end
    end
    for (int index = 0; index < MAX_STEPS / 288; index++)
      slot_tile[index] = -1;
    for (int index = 0; index < MAX_STEPS; index++)
      coarse_at[index] = -1;
    for (int tile = 0; tile < tiles; tile++) begin
      tile_rows[tile] = int'(meta[2 + tile]);
      tile_slot[tile] = slot;
      block_count += 32 * tile_rows[tile] / 8;
      for (int row = 0; row < tile_rows[tile]; row++) begin
        slot_tile[slot + row] = tile;
        slot_row[slot + row] = row;
      end
      slot += tile_rows[tile];
      if ($urandom_range(2) == 0)
        slot += 8;
    end
    total_slots = slot + 24;

    // coarse rows on their octave slots (N1 2m+10, N2 4n+23, N3 8p+15 or 8p+17)
    for (int tile = 0; tile < tiles; tile++) begin
      int rows;
      int first;
      rows = tile_rows[tile];
      first = tile_slot[tile];
      for (int t = 0; t < 8 * rows; t++) begin
        int global;
        global = first + t;
        if (t % 2 == 0 && t >= 10 && (t - 10) / 2 < rows / 2)
          plan_row(1, tile, (t - 10) / 2, global, (global % 160 >> 1) & 7, 20 + $urandom_range(8));
        if (t % 4 == 3 && t >= 23 && (t - 23) / 4 < rows / 4)
          plan_row(2, tile, (t - 23) / 4, global, (global % 160 >> 2) & 1, 40);
        if (t % 8 == 7 && t >= 15 && (t - 15) / 8 < rows / 8) begin
          if ($urandom_range(1) == 0 || t + 2 >= 8 * rows)
            plan_row(3, tile, (t - 15) / 8, global, (global % 160 >> 3) & 3, 200);
          else
            plan_row(3, tile, (t - 15) / 8, global + 2, (global % 160 >> 3) & 3, 40);
        end
      end
    end
    place_rows();
  end

  // Steps and every stream change at the falling edge, for the step about to be taken.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (step)
      step_index <= step_index + 1;
  end

  always @(negedge clk) begin
    int slot;
    int col;
    int source;
    int entry;
    step <= running && step_index < total_slots * 288 && $urandom_range(99) >= stall_percent;
    slot = step_index / 288;
    col = step_index % 288;
    step_col <= 9'(col);
    slot_count <= 8'(slot % 160);
    slot_real <= slot_tile[slot] >= 0;
    slot_first <= slot_tile[slot] >= 0 && slot_row[slot] == 0;

    // N0 of row i leaves in slot i + 4, 'lag' steps behind its column
    source = step_index - lag - 4 * 288;
    n0_valid <= 1'b0;
    if (source >= 0 && slot_tile[source / 288] >= 0) begin
      n0_valid <= 1'b1;
      n0_col <= 9'(source % 288);
      n0_value <= 8'(normalized(0, slot_tile[source / 288], slot_row[source / 288], source % 288));
      if (source % 288 == 0)
        n0_tag <= 8'(slot % 160);
    end

    entry = coarse_at[step_index];
    cn_valid <= entry >= 0;
    if (entry >= 0) begin
      cn_col <= 9'((entry >> 16) & 255);
      cn_value <= 8'(entry & 255);
      cn_tag <= 5'(((entry >> 28) << 3) | ((entry >> 24) & 7));
    end

    hist_read_wanted <= $urandom_range(3) == 0;
    hist_write_wanted <= $urandom_range(3) == 0;
    hist_read_address <= 8'($urandom_range(235, 128));
    hist_write_address <= 8'($urandom_range(235, 128));
    hist_write_data <= {4{$urandom()}};
  end

  always @(posedge clk)
    if (step && cn_valid)
      coarse_driven++;

  function automatic bit tile_start(int block);
    int first;
    first = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      if (block == first)
        return 1;
      first += 32 * tile_rows[tile] / 8;
    end
    return 0;
  endfunction

  // block energies
  always @(posedge clk) begin
    if (rst_n && blk_valid) begin
      if (cycle - last_block_cycle < 8)
        fail($sformatf("blocks %0d cycles apart", cycle - last_block_cycle));
      last_block_cycle = cycle;
      if (blocks_seen >= block_count)
        fail("block beyond the expected count");
      else if (int'(blk_energy) != int'(blocks[blocks_seen]))
        fail($sformatf("block %0d: got %0d, want %0d", blocks_seen, blk_energy, blocks[blocks_seen]));
      if (blk_sot !== tile_start(blocks_seen))
        fail($sformatf("block %0d: blk_sot %b", blocks_seen, blk_sot));
      blocks_seen++;
    end
  end

  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    running = 1'b1;

    // Every block must be out within the 24 flush slots, since steps stop after them.
    wait (step_index == total_slots * 288);
    repeat (100) @(posedge clk);
    if (blocks_seen != block_count)
      fail($sformatf("%0d of %0d blocks", blocks_seen, block_count));
    $display("checked %0d blocks of %0d tiles, %0d coarse samples, lag %0d, stall %0d%%",
             blocks_seen, tiles, coarse_driven, lag, stall_percent);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end
endmodule
