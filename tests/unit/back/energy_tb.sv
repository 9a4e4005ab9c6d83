// Unit testbench of pme_energy: the L0 instance and the coarse instance against the model's E and N
// bands at the columns that the combine stores
`timescale 1ns/1ps
module energy_tb #(
  parameter int ENERGY_WIN
);
  localparam int HALF = (ENERGY_WIN - 1) / 2;
  localparam int HISTORY_BITS = 8 * (ENERGY_WIN - 1);
  localparam int MAX_VALUES = 512 * 288;

  logic clk = 1'b0;
  always #0.4715 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        step = 1'b0;
  logic [1:0]  phase = 2'd0;
  logic [15:0] norm_const;

  // L0 instance and A
  logic        l0_valid = 1'b0;
  logic [8:0]  l0_col = '0;
  logic [7:0]  l0_mag = '0;
  logic        l0_first = 1'b0;
  logic [7:0]  l0_tag = '0;
  logic        a_read;
  logic [7:0]  a_read_address;
  logic [127:0] a_read_data;
  logic        a_write;
  logic [7:0]  a_write_address;
  logic [127:0] a_write_data;
  logic        n0_valid;
  logic [8:0]  n0_col;
  logic [7:0]  n0_value;
  logic [7:0]  n0_tag;

  pme_energy #(.ENERGY_WIN(ENERGY_WIN), .COARSE(1'b0), .TAG_BITS(8)) u_l0 (
    .clk(clk), .rst_n(rst_n), .step(step), .phase(phase), .norm_const(norm_const),
    .in_valid(l0_valid), .in_col(l0_col), .in_mag(l0_mag), .in_first(l0_first), .in_tag(l0_tag),
    .in_history('0),
    .hist_read(a_read), .hist_read_address(a_read_address), .hist_read_data(a_read_data),
    .hist_write(a_write), .hist_write_address(a_write_address), .hist_write_data(a_write_data),
    .n_valid(n0_valid), .n_col(n0_col), .n_value(n0_value), .n_tag(n0_tag)
  );

  pme_sram_256x128 u_sram_a (
    .clk(clk), .read_enable(a_read), .read_address(a_read_address), .write_enable(a_write),
    .write_address(a_write_address), .write_data(a_write_data), .read_data(a_read_data)
  );

  // coarse instance and B
  logic        lc_valid = 1'b0;
  logic [8:0]  lc_col = '0;
  logic [7:0]  lc_mag = '0;
  logic        lc_first = 1'b0;
  logic [4:0]  lc_tag = '0;
  logic [HISTORY_BITS-1:0] lc_history = '0;
  logic        b_read;
  logic [7:0]  b_read_address;
  logic [127:0] b_read_data;
  logic        b_write;
  logic [7:0]  b_write_address;
  logic [127:0] b_write_data;
  logic        cn_valid;
  logic [8:0]  cn_col;
  logic [7:0]  cn_value;
  logic [4:0]  cn_tag;

  pme_energy #(.ENERGY_WIN(ENERGY_WIN), .COARSE(1'b1), .TAG_BITS(5)) u_coarse (
    .clk(clk), .rst_n(rst_n), .step(step), .phase(phase), .norm_const(norm_const),
    .in_valid(lc_valid), .in_col(lc_col), .in_mag(lc_mag), .in_first(lc_first), .in_tag(lc_tag),
    .in_history(lc_history),
    .hist_read(b_read), .hist_read_address(b_read_address), .hist_read_data(b_read_data),
    .hist_write(b_write), .hist_write_address(b_write_address), .hist_write_data(b_write_data),
    .n_valid(cn_valid), .n_col(cn_col), .n_value(cn_value), .n_tag(cn_tag)
  );

  pme_sram_256x128 u_sram_b (
    .clk(clk), .read_enable(b_read), .read_address(b_read_address), .write_enable(b_write),
    .write_address(b_write_address), .write_data(b_write_data), .read_data(b_read_data)
  );

  // case data
  logic [15:0] meta [64];
  logic [7:0]  magnitude0 [MAX_VALUES];
  logic [7:0]  magnitude1 [MAX_VALUES];
  logic [7:0]  magnitude2 [MAX_VALUES];
  logic [7:0]  magnitude3 [MAX_VALUES];
  logic [7:0]  expected0 [MAX_VALUES];
  logic [7:0]  expected1 [MAX_VALUES];
  logic [7:0]  expected2 [MAX_VALUES];
  logic [7:0]  expected3 [MAX_VALUES];
  logic [15:0] energy0 [MAX_VALUES];
  logic [15:0] energy1 [MAX_VALUES];
  logic [15:0] energy2 [MAX_VALUES];
  logic [15:0] energy3 [MAX_VALUES];
  int          tiles;
  int          tile_rows [16];
  int          tile_base [4][16];

  string       data_dir;
  int          stall_percent = 0;
  int          row_gap_max = 2;
  int          seed = 1;
  int          errors = 0;
  longint      cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  function automatic int columns(int band);
    return 288 >> band;
  endfunction

  function automatic int value_index(int band, int tile, int row, int col);
    return tile_base[band][tile] + row * columns(band) + col;
  endfunction

  function automatic logic [7:0] magnitude(int band, int index);
    case (band)
      0: return magnitude0[index];
      1: return magnitude1[index];
      2: return magnitude2[index];
      default: return magnitude3[index];
    endcase
  endfunction

  function automatic logic [7:0] expected(int band, int index);
    case (band)
      0: return expected0[index];
      1: return expected1[index];
      2: return expected2[index];
      default: return expected3[index];
    endcase
  endfunction

  function automatic int energy(int band, int index);
    case (band)
      0: return int'(energy0[index]);
      1: return int'(energy1[index]);
      2: return int'(energy2[index]);
      default: return int'(energy3[index]);
    endcase
  endfunction

  // The combine stores columns 16 >> band to the same distance from the row's end, and every
  // other result is discarded, so only these are compared.
  function automatic bit stored(int band, int col);
    return col >= (16 >> band) && col < columns(band) - (16 >> band);
  endfunction

  // first and last stored column of a row, and rows inside the row clamp
  function automatic bit at_edge(int band, int col);
    return col == (16 >> band) || col == columns(band) - 1 - (16 >> band);
  endfunction

  // expected outputs, in stream order
  typedef struct {
    int tag;
    int col;
    int value;
    int energy;
    int band;
    int row;
  } result_t;

  result_t l0_expected [$];
  result_t coarse_expected [$];
  result_t l0_energies [$];
  result_t coarse_energies [$];
  int      l0_checked = 0;
  int      coarse_checked = 0;
  int      skipped = 0;
  int      edges_checked [4] = '{0, 0, 0, 0};
  int      clamp_checked [4] = '{0, 0, 0, 0};
  bit      l0_done = 1'b0;
  bit      coarse_done = 1'b0;

  initial begin
    if (!$value$plusargs("data=%s", data_dir))
      data_dir = "build/back/data/b2b_w5";
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", row_gap_max));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({data_dir, "/meta.hex"}, meta);
    $readmemh({data_dir, "/a0.hex"}, magnitude0);
    $readmemh({data_dir, "/a1.hex"}, magnitude1);
    $readmemh({data_dir, "/a2.hex"}, magnitude2);
    $readmemh({data_dir, "/a3.hex"}, magnitude3);
    $readmemh({data_dir, "/n0.hex"}, expected0);
    $readmemh({data_dir, "/n1.hex"}, expected1);
    $readmemh({data_dir, "/n2.hex"}, expected2);
    $readmemh({data_dir, "/n3.hex"}, expected3);
    $readmemh({data_dir, "/e0.hex"}, energy0);
    $readmemh({data_dir, "/e1.hex"}, energy1);
    $readmemh({data_dir, "/e2.hex"}, energy2);
    $readmemh({data_dir, "/e3.hex"}, energy3);
    tiles = int'(meta[0]);
    norm_const = meta[1];
    for (int band = 0; band < 4; band++) begin
      int base;
      base = 0;
      for (int tile = 0; tile < tiles; tile++) begin
        tile_base[band][tile] = base;
        base += (int'(meta[2 + tile]) >> band) * columns(band);
      end
    end
    for (int tile = 0; tile < tiles; tile++)
      tile_rows[tile] = int'(meta[2 + tile]);
    if (^norm_const === 1'bx || tiles == 0) begin
      $display("FAIL no case data in %s", data_dir);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Steps change at the falling edge, so the drivers see the step the design takes.
  always @(negedge clk)
    step <= rst_n && ($urandom_range(99) >= stall_percent);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (step)
      phase <= phase + 2'd1;
  end

  // The port phases are the ones the combine gives the coarse instance.
  always @(posedge clk) begin
    if (b_read && phase != 2'd0)
      fail("coarse history read outside phase 0");
    if (b_write && phase != 2'd1)
      fail("coarse history write outside phase 1");
  end

  // Inputs change at the falling edge after a step.
  task automatic wait_step();
    do @(posedge clk); while (!step);
    @(negedge clk);
  endtask

  // L0 stream: one row after another, a few empty rows between tiles
  initial begin
    int row_id;
    row_id = 0;
    wait (rst_n);
    @(negedge clk);
    for (int tile = 0; tile < tiles; tile++) begin
      for (int row = 0; row < tile_rows[tile]; row++) begin
        for (int col = 0; col < 288; col++) begin
          l0_valid <= 1'b1;
          l0_col <= 9'(col);
          l0_mag <= magnitude(0, value_index(0, tile, row, col));
          l0_first <= row == 0;
          l0_tag <= 8'(row_id);
          l0_expected.push_back('{row_id & 255, col, int'(expected(0, value_index(0, tile, row, col))),
                                  energy(0, value_index(0, tile, row, col)), 0, row});
          l0_energies.push_back(l0_expected[$]);
          wait_step();
        end
        row_id++;
      end
      for (int gap = $urandom_range(row_gap_max); gap > 0; gap--) begin
        l0_valid <= 1'b0;
        for (int col = 0; col < 288; col++)
          wait_step();
        row_id++;
      end
    end
    l0_valid <= 1'b0;
    l0_done = 1'b1;
  end

  // coarse stream: rows in the order of their octave slots, samples two or more steps apart
  initial begin
    wait (rst_n);
    @(negedge clk);
    for (int tile = 0; tile < tiles; tile++) begin
      int rows;
      int order_band [$];
      int order_row [$];
      rows = tile_rows[tile];
      order_band.delete();
      order_row.delete();
      for (int slot = 0; slot < 8 * rows; slot++) begin
        if (slot % 2 == 0 && slot >= 10 && (slot - 10) / 2 < rows / 2) begin
          order_band.push_back(1);
          order_row.push_back((slot - 10) / 2);
        end
        if (slot % 4 == 3 && slot >= 23 && (slot - 23) / 4 < rows / 4) begin
          order_band.push_back(2);
          order_row.push_back((slot - 23) / 4);
        end
        if (slot % 8 == 7 && slot >= 15 && (slot - 15) / 8 < rows / 8) begin
          order_band.push_back(3);
          order_row.push_back((slot - 15) / 8);
        end
      end
      foreach (order_band[k]) begin
        int band;
        int row;
        band = order_band[k];
        row = order_row[k];
        for (int col = 0; col < columns(band); col++) begin
          int spacing;
          lc_valid <= 1'b1;
          lc_col <= 9'(col);
          lc_mag <= magnitude(band, value_index(band, tile, row, col));
          lc_first <= row == 0;
          lc_tag <= {2'(band), 3'(row)};
          for (int older = 0; older < ENERGY_WIN - 1; older++)
            lc_history[8*older +: 8] <= magnitude(band, value_index(band, tile, row - 1 - older < 0 ? 0 : row - 1 - older, col));
          coarse_expected.push_back('{band * 8 + (row & 7), col, int'(expected(band, value_index(band, tile, row, col))),
                                      energy(band, value_index(band, tile, row, col)), band, row});
          coarse_energies.push_back(coarse_expected[$]);
          wait_step();
          lc_valid <= 1'b0;
          spacing = $urandom_range(99) < 70 ? 2 : $urandom_range(4, 2);
          if (col == columns(band) - 1 && $urandom_range(3) == 0)
            spacing += $urandom_range(40);
          for (int idle = 1; idle < spacing; idle++)
            wait_step();
        end
      end
    end
    coarse_done = 1'b1;
  end

  // checks
  function automatic void count(result_t want);
    if (!stored(want.band, want.col)) begin
      skipped++;
      return;
    end
    if (at_edge(want.band, want.col))
      edges_checked[want.band]++;
    if (want.row < ENERGY_WIN - 1)
      clamp_checked[want.band]++;
  endfunction

  // Window energies at the divider input, in the same order as the results
  always @(posedge clk) begin
    if (rst_n && step && u_l0.valid6) begin
      if (l0_energies.size() == 0) begin
        fail("L0 energy with nothing expected");
      end else begin
        result_t want;
        want = l0_energies.pop_front();
        if (stored(0, want.col) && int'(u_l0.energy6) != want.energy)
          fail($sformatf("E0 row %0d col %0d: energy %0d, want %0d", want.row, want.col, u_l0.energy6, want.energy));
      end
    end
    if (rst_n && step && u_coarse.valid6) begin
      if (coarse_energies.size() == 0) begin
        fail("coarse energy with nothing expected");
      end else begin
        result_t want;
        want = coarse_energies.pop_front();
        if (stored(want.band, want.col) && int'(u_coarse.energy6) != want.energy)
          fail($sformatf("E%0d row %0d col %0d: energy %0d, want %0d", want.band, want.row, want.col,
                         u_coarse.energy6, want.energy));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && step && n0_valid) begin
      if (l0_expected.size() == 0) begin
        fail("L0 result with nothing expected");
      end else begin
        result_t want;
        want = l0_expected.pop_front();
        if (int'(n0_tag) != want.tag || int'(n0_col) != want.col ||
            (stored(0, want.col) && int'(n0_value) != want.value))
          fail($sformatf("N0 row %0d col %0d: got row %0d col %0d value %0d, want %0d",
                         want.tag, want.col, n0_tag, n0_col, n0_value, want.value));
        count(want);
        l0_checked++;
      end
    end
    if (rst_n && step && cn_valid) begin
      if (coarse_expected.size() == 0) begin
        fail("coarse result with nothing expected");
      end else begin
        result_t want;
        want = coarse_expected.pop_front();
        if (int'(cn_tag) != want.tag || int'(cn_col) != want.col ||
            (stored(want.band, want.col) && int'(cn_value) != want.value))
          fail($sformatf("N%0d ring %0d col %0d: got tag %0d col %0d value %0d, want %0d",
                         want.tag / 8, want.tag % 8, want.col, cn_tag, cn_col, cn_value, want.value));
        count(want);
        coarse_checked++;
      end
    end
  end

  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    wait (l0_done && coarse_done);
    repeat (200) @(posedge clk);

    // The last L0 row keeps its h right-edge results until a next row pushes them out.
    if (l0_expected.size() != HALF)
      fail($sformatf("%0d L0 results missing", l0_expected.size() - HALF));
    if (coarse_expected.size() != 0)
      fail($sformatf("%0d coarse results missing", coarse_expected.size()));
    for (int band = 0; band < 4; band++)
      if (edges_checked[band] == 0 || clamp_checked[band] == 0)
        fail($sformatf("band %0d: %0d edge and %0d row-clamp results checked", band, edges_checked[band],
                       clamp_checked[band]));
    $display("checked %0d N0 and %0d N1-N3 results (%0d unstored ones not compared), edges %0d %0d %0d %0d, row clamp %0d %0d %0d %0d, window %0d, stall %0d%%",
             l0_checked, coarse_checked, skipped, edges_checked[0], edges_checked[1], edges_checked[2],
             edges_checked[3], clamp_checked[0], clamp_checked[1], clamp_checked[2], clamp_checked[3],
             ENERGY_WIN, stall_percent);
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
