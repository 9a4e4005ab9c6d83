// Octave-0 reduce: tile line words, G1 samples and the L0 band
//
// Even columns live in line store E and odd columns in O, four G0 rows a word. Each step reads
// the arriving column's word, filters it vertically with the arriving pixel and writes the
// shifted word back three steps later, so a store is read at its own column parity and written
// at the other. The horizontal pass makes G1 column j at column 2j + 8 of the slot. E also keeps
// two G1 rows for the L0 expand, three columns behind its own column, because the new G1
// sample is only ready then.
module pme_reduce0 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  input  logic [8:0] step_col,
  input  logic [9:0] step_pixel,
  input  logic [7:0] slot_count,
  input  logic       slot_real,
  input  logic       slot_first,
  output logic [9:0] g1_data,
  output logic       l0_valid,
  output logic [8:0] l0_col,
  output logic [7:0] l0_mag,
  output logic       l0_first
);
  localparam int FINE_DELAY = 10;

  // slot tags of the last four slots
  logic [4:1] real_history;
  logic [4:1] first_history;
  logic       last_1;
  logic       last_3;
  logic       last_4;

  // row contexts of the vertical filter, the G1 lane and the L0 lane
  logic       filter_top;
  logic       filter_bottom;
  logic       expand_even;
  logic       expand_top;
  logic       expand_bottom;
  logic       band_real;
  logic       band_first;

  logic        even_read;
  logic        odd_read;
  logic        even_write;
  logic        odd_write;
  logic [1:0]  primed;
  logic [7:0]  write_address;
  logic [59:0] write_word;
  logic [63:0] even_word;
  logic [63:0] odd_word;
  logic [39:0] rows;
  logic [9:0]  pair_older;
  logic [9:0]  pair_newer;
  logic [9:0]  pixel_delay [2];
  logic [9:0]  fine_delay [FINE_DELAY];

  logic [9:0]  tap_above_2;
  logic [9:0]  tap_above_1;
  logic [9:0]  tap_below_2;
  logic [10:0] vertical_outer;
  logic [11:0] vertical_inner;
  logic [9:0]  vertical_center;
  logic [13:0] vertical [5];

  logic        left_edge;
  logic        right_edge;
  logic        expand_left;
  logic        expand_right;
  logic [13:0] tap_left_2;
  logic [13:0] tap_left_1;
  logic [13:0] tap_right_2;
  logic [14:0] horizontal_outer;
  logic [15:0] horizontal_inner;
  logic [13:0] horizontal_center;
  logic [17:0] horizontal_sum;

  logic [7:0]  expand_mag;

  // slot tags
  assign last_1 = real_history[1] && (!slot_real || slot_first);
  assign last_3 = real_history[3] && (!real_history[2] || first_history[2]);
  assign last_4 = real_history[4] && (!real_history[3] || first_history[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_history <= '0;
      first_history <= '0;
    end else if (step && step_col == 9'd287) begin
      real_history <= {real_history[3:1], slot_real};
      first_history <= {first_history[3:1], slot_first};
    end
  end

  // Each lane takes the context of its slot at the step where the slot's column 0 reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_top <= 1'b0;
      filter_bottom <= 1'b0;
      expand_even <= 1'b0;
      expand_top <= 1'b0;
      expand_bottom <= 1'b0;
      band_real <= 1'b0;
      band_first <= 1'b0;
    end else if (step) begin
      if (step_col == 9'd1) begin
        filter_top <= first_history[2];
        filter_bottom <= last_1;
      end
      if (step_col == 9'd7) begin
        expand_even <= !slot_count[0];
        expand_top <= first_history[4];
        expand_bottom <= slot_count[0] ? last_4 : last_3;
      end
      if (step_col == 9'd13) begin
        band_real <= real_history[4];
        band_first <= first_history[4];
      end
    end
  end

  // line stores
  assign even_read = step && !step_col[0];
  assign odd_read = step && step_col[0];
  assign even_write = step && step_col[0] && primed == 2'd3;
  assign odd_write = step && !step_col[0] && primed == 2'd3;

  pme_sram_256x64 u_even (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (even_read),
    .read_address (step_col[8:1]),
    .write_enable (even_write),
    .write_address(write_address),
    .write_data   ({4'd0, write_word}),
    .read_data    (even_word)
  );

  pme_sram_256x64 u_odd (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (odd_read),
    .read_address (step_col[8:1]),
    .write_enable (odd_write),
    .write_address(write_address),
    .write_data   ({24'd0, write_word[39:0]}),
    .read_data    (odd_word)
  );

  // The first three steps after reset have no word to write back.
  always_ff @(posedge clk) begin
    if (!rst_n)
      primed <= 2'd0;
    else if (step && primed != 2'd3)
      primed <= primed + 2'd1;
  end

  // word of the column read two steps back
  assign rows = step_col[0] ? odd_word[39:0] : even_word[39:0];
  assign pair_older = even_word[49:40];
  assign pair_newer = even_word[59:50];

  always_ff @(posedge clk) begin
    if (step) begin
      pixel_delay[0] <= step_pixel;
      pixel_delay[1] <= pixel_delay[0];
      fine_delay[0] <= rows[9:0];
      for (int i = 1; i < FINE_DELAY; i++)
        fine_delay[i] <= fine_delay[i - 1];
    end
  end

  // write-back
  always_ff @(posedge clk) begin
    if (step) begin
      write_word[39:0] <= {pixel_delay[1], rows[39:10]};
      write_word[59:40] <= expand_even ? {g1_data, pair_newer} : {pair_newer, pair_older};
      write_address <= step_col[8:1] == 8'd0 ? 8'd143 : step_col[8:1] - 8'd1;
    end
  end

  // vertical filter, mirrored at the first and last tile rows
  assign tap_above_2 = filter_top ? rows[39:30] : rows[9:0];
  assign tap_above_1 = filter_top ? rows[29:20] : rows[19:10];
  assign tap_below_2 = filter_bottom ? rows[39:30] : pixel_delay[1];

  always_ff @(posedge clk) begin
    if (step) begin
      vertical_outer <= 11'(tap_above_2) + 11'(tap_below_2);
      vertical_inner <= 12'(tap_above_1) + 12'(rows[29:20]) + 12'(rows[39:30]);
      vertical_center <= rows[29:20];
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      vertical[0] <= 14'(vertical_outer) + {vertical_inner, 2'b00} + {3'd0, vertical_center, 1'b0};
      for (int i = 1; i < 5; i++)
        vertical[i] <= vertical[i - 1];
    end
  end

  // Edge selects are decoded a step early so that a flop drives each mirror select.
  always_ff @(posedge clk) begin
    if (step) begin
      left_edge <= step_col == 9'd5;
      right_edge <= step_col == 9'd3;
      expand_left <= step_col == 9'd11;
      expand_right <= step_col == 9'd9 || step_col == 9'd10;
    end
  end

  // horizontal filter on even steps, mirrored at columns 0 and 287
  assign tap_left_2 = left_edge ? vertical[1] : vertical[4];
  assign tap_left_1 = left_edge ? vertical[2] : vertical[3];
  assign tap_right_2 = right_edge ? vertical[1] : vertical[0];

  always_ff @(posedge clk) begin
    if (step && !step_col[0]) begin
      horizontal_outer <= 15'(tap_left_2) + 15'(tap_right_2);
      horizontal_inner <= 16'(tap_left_1) + 16'(vertical[2]) + 16'(vertical[1]);
      horizontal_center <= vertical[2];
    end
  end

  assign horizontal_sum = 18'(horizontal_outer) + {horizontal_inner, 2'b00} + {3'd0, horizontal_center, 1'b0} + 18'd128;

  always_ff @(posedge clk) begin
    if (step && step_col[0])
      g1_data <= horizontal_sum[17:8];
  end

  // L0 expand
  pme_expand u_expand (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (step),
    .y_load   (!step_col[0]),
    .y_older  (pair_older),
    .y_newer  (pair_newer),
    .y_live   (g1_data),
    .y_row_odd(!expand_even),
    .y_top    (expand_top),
    .y_bottom (expand_bottom),
    .x_load   (1'b1),
    .x_odd    (step_col[0]),
    .x_left   (expand_left),
    .x_right  (expand_right),
    .x_fine   (fine_delay[FINE_DELAY - 1]),
    .mag      (expand_mag)
  );

  // L0 stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_valid <= 1'b0;
    end else if (step) begin
      l0_valid <= band_real;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      l0_mag <= expand_mag;
      l0_first <= band_first;
      l0_col <= step_col >= 9'd14 ? step_col - 9'd14 : step_col + 9'd274;
    end
  end
endmodule
