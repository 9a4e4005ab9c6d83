// Window energy and divisive normalization of one band stream
//
// A sample reads the W-1 older magnitudes of its column from a history word (two columns a
// word, read at the even column and written back after the odd one) and forms the vertical
// sum of the window. The vertical sums run through a line of 2h+1 entries, read with mirroring
// at the band edges where a stored column needs it, and a restoring divider then gives
// min(255, a*256 / (C + E)) a bit a step.
// The coarse instance holds its samples in a two-entry queue so that even columns reach the
// history port in phase 0 and odd columns in phase 2, and it shifts empty entries into the line
// to finish a row whose successor is late.
module pme_energy #(
  parameter int ENERGY_WIN,
  parameter bit COARSE = 1'b0,
  parameter int TAG_BITS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        step,
  input  logic [1:0]                  phase,
  input  logic [15:0]                 norm_const,
  input  logic                        in_valid,
  input  logic [8:0]                  in_col,
  input  logic [7:0]                  in_mag,
  input  logic                        in_first,
  input  logic [TAG_BITS-1:0]         in_tag,
  input  logic [8*(ENERGY_WIN-1)-1:0] in_history,
  output logic                        hist_read,
  output logic [7:0]                  hist_read_address,
  input  logic [127:0]                hist_read_data,
  output logic                        hist_write,
  output logic [7:0]                  hist_write_address,
  output logic [127:0]                hist_write_data,
  output logic                        n_valid,
  output logic [8:0]                  n_col,
  output logic [7:0]                  n_value,
  output logic [TAG_BITS-1:0]         n_tag
);
  localparam int HALF = (ENERGY_WIN - 1) / 2;
  localparam int TAPS = 2 * HALF + 1;
  localparam int HISTORY_BITS = 8 * (ENERGY_WIN - 1);
  localparam int BITS = 8;

  // first stored column of the band with the fewest columns
  localparam int LEAST_STORED = COARSE ? 2 : 16;

  // The coarse tag is {band, ring}; the band picks the row length and the history words.
  function automatic logic [8:0] last_column(input logic [1:0] band);
    if (!COARSE)
      return 9'd287;
    case (band)
      2'd1:    return 9'd143;
      2'd2:    return 9'd71;
      default: return 9'd35;
    endcase
  endfunction

  function automatic logic [7:0] history_address(input logic [1:0] band, input logic [8:0] col);
    if (!COARSE)
      return col[8:1];
    if (band == 2'd1)
      return {1'b1, col[7:1]};
    return 8'd200 + 8'(col[7:1]);
  endfunction

  function automatic logic [1:0] tag_band(input logic [TAG_BITS-1:0] tag);
    if (!COARSE)
      return 2'd0;
    return tag[TAG_BITS-1 -: 2];
  endfunction

  // sample stages 0 to 3
  logic                    valid0;
  logic [8:0]              col0;
  logic [7:0]              mag0;
  logic                    first0;
  logic [1:0]              band0;
  logic                    valid1;
  logic [8:0]              col1;
  logic [7:0]              mag1;
  logic                    first1;
  logic [1:0]              band1;
  logic                    valid2;
  logic [8:0]              col2;
  logic [7:0]              mag2;
  logic                    first2;
  logic [1:0]              band2;
  logic                    valid3;
  logic [8:0]              col3;
  logic [7:0]              mag3;
  logic                    first3;
  logic [1:0]              band3;
  logic [10:0]             older_sum3;
  logic [TAG_BITS-1:0]     row_tag;

  // column histories
  logic [HISTORY_BITS-1:0] held_history;
  logic [HISTORY_BITS-1:0] even_history;
  logic [HISTORY_BITS-1:0] odd_history;
  logic [HISTORY_BITS-1:0] older;
  logic [HISTORY_BITS-1:0] newer;
  logic                    from_port;
  logic [10:0]             older_sum;

  // line of vertical sums
  logic [10:0]             vertical;
  logic [10:0]             line_sum [TAPS];
  logic [7:0]              line_mag [HALF+1];
  logic                    dummy;
  logic                    event_step;
  logic [8:0]              centre_col;
  logic [1:0]              centre_band;
  logic [TAG_BITS-1:0]     centre_tag;
  logic                    centre_live;
  logic                    row_closed;
  logic                    fresh;
  logic [10:0]             term [TAPS];
  logic [13:0]             low_sum;
  logic [13:0]             high_sum;

  // window sum and divider
  logic                    valid5;
  logic                    start5;
  logic [13:0]             low5;
  logic [13:0]             high5;
  logic [7:0]              mag5;
  logic [TAG_BITS-1:0]     start_tag;
  logic                    valid6;
  logic                    start6;
  logic [13:0]             energy6;
  logic [7:0]              mag6;
  logic [16:0]             divisor;
  logic                    divisor_zero;
  logic [BITS-1:0]         stage_valid;
  logic [BITS-1:0]         stage_start;
  logic [BITS-1:0][15:0]   stage_rest;
  logic [BITS-1:0][15:0]   stage_divisor;
  logic [BITS-1:0][BITS-1:0] stage_quotient;

  // Checks start at the first reset, as every register starts at random.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  // input
  generate
    if (COARSE) begin : g_queue
      logic                    entry_valid [2];
      logic [8:0]              entry_col [2];
      logic [7:0]              entry_mag [2];
      logic                    entry_first [2];
      logic [TAG_BITS-1:0]     entry_tag [2];
      logic [HISTORY_BITS-1:0] entry_history [2];
      logic [HISTORY_BITS-1:0] history0;
      logic                    issue;
      logic                    push_head;
      logic                    push_second;

      // Even columns enter stage 0 in phase 0, odd ones in phase 2.
      assign issue = entry_valid[0] && (entry_col[0][0] ? phase == 2'd1 : phase == 2'd3);
      assign push_head = in_valid && (!entry_valid[0] || (issue && !entry_valid[1]));
      assign push_second = in_valid && !push_head;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid[0] <= 1'b0;
          entry_valid[1] <= 1'b0;
          valid0 <= 1'b0;
        end else if (step) begin
          valid0 <= issue;
          entry_valid[0] <= push_head || (entry_valid[0] && !issue) || (issue && entry_valid[1]);
          entry_valid[1] <= push_second || (entry_valid[1] && !issue);
        end
      end

      always_ff @(posedge clk) begin
        if (step) begin
          if (issue) begin
            entry_col[0] <= entry_col[1];
            entry_mag[0] <= entry_mag[1];
            entry_first[0] <= entry_first[1];
            entry_tag[0] <= entry_tag[1];
            entry_history[0] <= entry_history[1];
          end
          if (push_head) begin
            entry_col[0] <= in_col;
            entry_mag[0] <= in_mag;
            entry_first[0] <= in_first;
            entry_tag[0] <= in_tag;
            entry_history[0] <= in_history;
          end
          if (push_second) begin
            entry_col[1] <= in_col;
            entry_mag[1] <= in_mag;
            entry_first[1] <= in_first;
            entry_tag[1] <= in_tag;
            entry_history[1] <= in_history;
          end
          if (issue) begin
            col0 <= entry_col[0];
            mag0 <= entry_mag[0];
            first0 <= entry_first[0];
            band0 <= tag_band(entry_tag[0]);
            history0 <= entry_history[0];
            if (entry_col[0] == 9'd0)
              row_tag <= entry_tag[0];
          end
        end
      end

      // Band 3 brings its history along. It moves to the held word from stage 1, since the
      // next sample, issued two steps later, would overwrite it before stage 2.
      always_ff @(posedge clk) begin
        if (step && valid2 && from_port) begin
          even_history <= newer;
          held_history <= hist_read_data[64 +: HISTORY_BITS];
        end else if (step && valid1 && band1 == 2'd3) begin
          held_history <= history0;
        end
      end

      // Samples arrive at least two steps apart, so two entries never overflow.
      always_ff @(posedge clk)
        if (checking && rst_n && step && in_valid)
          assert (!(entry_valid[1] && !issue));
    end else begin : g_direct
      always_ff @(posedge clk) begin
        if (!rst_n)
          valid0 <= 1'b0;
        else if (step)
          valid0 <= in_valid;
      end

      always_ff @(posedge clk) begin
        if (step && valid2 && from_port) begin
          even_history <= newer;
          held_history <= hist_read_data[64 +: HISTORY_BITS];
        end
      end

      always_ff @(posedge clk) begin
        if (step) begin
          col0 <= in_col;
          mag0 <= in_mag;
          first0 <= in_first;
          band0 <= 2'd0;
          if (in_valid && in_col == 9'd0)
            row_tag <= in_tag;
        end
      end
    end
  endgenerate

  // history read at the even column
  assign hist_read = step && valid0 && !col0[0] && !first0 && band0 != 2'd3;
  assign hist_read_address = history_address(band0, col0);

  // stages 1 and 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else if (step) begin
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      col1 <= col0;
      mag1 <= mag0;
      first1 <= first0;
      band1 <= band0;
      col2 <= col1;
      mag2 <= mag1;
      first2 <= first1;
      band2 <= band1;
    end
  end

  // older magnitudes of the column, newest in the low byte
  assign from_port = !col2[0] && band2 != 2'd3;
  assign older = from_port ? hist_read_data[HISTORY_BITS-1:0] : held_history;

  always_comb begin
    older_sum = '0;
    for (int k = 0; k < ENERGY_WIN - 1; k++)
      older_sum = older_sum + 11'(older[8*k +: 8]);
  end

  // A tile's first row fills the history with its own magnitude (row clamp).
  always_comb begin
    if (first2)
      newer = {(ENERGY_WIN - 1){mag2}};
    else
      newer = {older[HISTORY_BITS-9:0], mag2};
  end

  always_ff @(posedge clk) begin
    if (step) begin
      col3 <= col2;
      mag3 <= mag2;
      first3 <= first2;
      band3 <= band2;
      older_sum3 <= older_sum;
    end
  end

  // history write after the odd column
  generate
    if (COARSE) begin : g_write_late
      // Written from stage 3 in phase 1, the one step no port read can use.
      always_ff @(posedge clk)
        if (step && valid2 && col2[0] && band2 != 2'd3)
          odd_history <= newer;

      assign hist_write = step && valid3 && col3[0] && band3 != 2'd3;
      assign hist_write_address = history_address(band3, col3);
    end else begin : g_write_now
      assign odd_history = newer;
      assign hist_write = step && valid2 && col2[0];
      assign hist_write_address = history_address(band2, col2);
    end
  endgenerate

  always_comb begin
    hist_write_data = '0;
    hist_write_data[HISTORY_BITS-1:0] = even_history;
    hist_write_data[64 +: HISTORY_BITS] = odd_history;
  end

  // vertical sum and the line
  assign vertical = first3 ? 11'(ENERGY_WIN) * 11'(mag3) : older_sum3 + 11'(mag3);

  generate
    if (COARSE) begin : g_dummy
      assign dummy = !valid3 && row_closed && centre_live && centre_col != last_column(centre_band);

      always_ff @(posedge clk) begin
        if (!rst_n)
          row_closed <= 1'b0;
        else if (step && valid3)
          row_closed <= col3 == last_column(band3);
      end
    end else begin : g_no_dummy
      assign dummy = 1'b0;
    end
  endgenerate

  assign event_step = valid3 || dummy;

  always_ff @(posedge clk) begin
    if (step && event_step) begin
      line_sum[0] <= valid3 ? vertical : 11'd0;
      line_mag[0] <= mag3;
      for (int k = 1; k < TAPS; k++)
        line_sum[k] <= line_sum[k-1];
      for (int k = 1; k <= HALF; k++)
        line_mag[k] <= line_mag[k-1];
    end
  end

  // The centre column trails the newest one by h. Samples of the next row, or empty entries,
  // carry the centre through the end of its row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_live <= 1'b0;
      fresh <= 1'b0;
    end else if (step) begin
      fresh <= 1'b0;
      if (event_step) begin
        if (valid3 && col3 >= 9'(HALF)) begin
          centre_live <= 1'b1;
          fresh <= 1'b1;
        end else if (centre_live && centre_col != last_column(centre_band)) begin
          fresh <= 1'b1;
        end else begin
          centre_live <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && event_step) begin
      if (valid3 && col3 >= 9'(HALF)) begin
        centre_col <= col3 - 9'(HALF);
        centre_band <= band3;
        if (col3 == 9'(HALF))
          centre_tag <= row_tag;
      end else begin
        centre_col <= centre_col + 9'd1;
      end
    end
  end

  // Mirrored window terms
  // The combine stores columns 16 >> band to last_column - (16 >> band) of each band (N0 16 to
  // 271, N1 8 to 135, N2 4 to 67, N3 2 to 33) and discards the others, so we build the mirror
  // terms of stored columns only. Within the accepted widths that leaves octave 3 at a window
  // of 7 (columns 2 and 33), and every other build has none.
  generate
    if (HALF > LEAST_STORED) begin : g_mirror
      logic [HALF-1:0] head;
      logic [HALF-1:0] tail;

      always_comb begin
        head = '0;
        tail = '0;
        for (int k = LEAST_STORED; k < HALF; k++) begin
          head[k] = centre_col == 9'(k) && k >= (16 >> centre_band);
          tail[k] = centre_col == last_column(centre_band) - 9'(k) && k >= (16 >> centre_band);
        end
      end

      always_comb begin
        for (int v = -HALF; v <= HALF; v++) begin
          term[v + HALF] = line_sum[HALF - v];
          for (int j = LEAST_STORED; j < HALF; j++)
            if (j + v < 0 && head[j])
              term[v + HALF] = line_sum[2 * j + HALF + 1 + v];
          for (int t = LEAST_STORED; t < HALF; t++)
            if (v > t && tail[t])
              term[v + HALF] = line_sum[HALF + v - 1 - 2 * t];
        end
      end
    end else begin : g_no_mirror
      always_comb
        for (int v = -HALF; v <= HALF; v++)
          term[v + HALF] = line_sum[HALF - v];
    end
  endgenerate

  always_comb begin
    low_sum = '0;
    high_sum = '0;
    for (int k = 0; k <= HALF; k++)
      low_sum = low_sum + 14'(term[k]);
    for (int k = HALF + 1; k < TAPS; k++)
      high_sum = high_sum + 14'(term[k]);
  end

  // window sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else if (step) begin
      valid5 <= fresh;
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      start5 <= centre_col == 9'd0;
      low5 <= low_sum;
      high5 <= high_sum;
      mag5 <= line_mag[HALF];
      if (fresh && centre_col == 9'd0)
        start_tag <= centre_tag;
      start6 <= start5;
      energy6 <= low5 + high5;
      mag6 <= mag5;
    end
  end

  // divider
  // A divisor of 2^16 or more gives 0, since a*256 < 2^16. D = 0 only when a = 0. The one
  // saturating case, a = D, gives a quotient of 255 by itself.
  assign divisor = 17'(norm_const) + 17'(energy6);
  assign divisor_zero = norm_const == 16'd0 && energy6 == 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BITS; k++)
        stage_valid[k] <= 1'b0;
    end else if (step) begin
      stage_valid[0] <= valid6;
      for (int k = 1; k < BITS; k++)
        stage_valid[k] <= stage_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      stage_start[0] <= start6;
      stage_rest[0] <= divisor[16] ? 16'd0 : 16'(mag6);
      stage_divisor[0] <= divisor[16] || divisor_zero ? 16'hFFFF : divisor[15:0];
      stage_quotient[0] <= '0;
    end
  end

  generate
    for (genvar k = 1; k < BITS; k++) begin : g_bit
      logic [16:0] doubled;
      logic [17:0] difference;
      logic        fits;

      assign doubled = {stage_rest[k-1], 1'b0};
      assign difference = {1'b0, doubled} - {2'b00, stage_divisor[k-1]};
      assign fits = !difference[17];

      always_ff @(posedge clk) begin
        if (step) begin
          stage_start[k] <= stage_start[k-1];
          stage_rest[k] <= fits ? difference[15:0] : doubled[15:0];
          stage_divisor[k] <= stage_divisor[k-1];
          stage_quotient[k] <= {stage_quotient[k-1][BITS-2:0], fits};
        end
      end
    end
  endgenerate

  // last quotient bit and the result
  logic [16:0] last_doubled;
  logic [17:0] last_difference;

  assign last_doubled = {stage_rest[BITS-1], 1'b0};
  assign last_difference = {1'b0, last_doubled} - {2'b00, stage_divisor[BITS-1]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      n_valid <= 1'b0;
    else if (step)
      n_valid <= stage_valid[BITS-1];
  end

  always_ff @(posedge clk) begin
    if (step) begin
      n_value <= {stage_quotient[BITS-1][BITS-2:0], !last_difference[17]};
      if (stage_valid[BITS-1]) begin
        n_col <= stage_start[BITS-1] ? 9'd0 : n_col + 9'd1;
        if (stage_start[BITS-1])
          n_tag <= start_tag;
      end
    end
  end
endmodule
