// Coarse octaves: line words of G1 and G2, the band-3 history, and the L1 to L3 bands
//
// One datapath serves octaves 1 and 2 in sweeps over the coarse line store K, one word every
// two steps: octave 1 over the G1 words in every even slot, octave 2 over the G2 words from
// column 18 of slots 3 and 7 of every eight. Each word is read, filtered with the live sample
// and written back three steps later. The next octave's samples queue until their own sweep,
// and its two stored rows ride in the words four columns ahead for the expand. Octave 3 reads
// the band-3 history words from column 180 of slot 7.
module pme_coarse #(
  parameter int ENERGY_WIN
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        step,
  input  logic [8:0]                  step_col,
  input  logic [7:0]                  slot_count,
  input  logic                        slot_real,
  input  logic                        slot_first,
  input  logic [9:0]                  g1_data,
  output logic                        lc_valid,
  output logic [1:0]                  lc_band,
  output logic [7:0]                  lc_col,
  output logic [7:0]                  lc_mag,
  output logic                        lc_first,
  output logic [2:0]                  lc_ring,
  output logic [8*(ENERGY_WIN-1)-1:0] lc_history
);
  localparam int HISTORY_BITS = 8 * (ENERGY_WIN - 1);
  localparam int HISTORY_DEPTH = 23;
  localparam int FINE_DELAY = 7;
  localparam int G2_QUEUE = 72;
  localparam int G3_QUEUE = 36;

  // Sweep lengths count the virtual columns that finish the filter and the expand at the
  // right edge; the last read words (K 252 to 255) carry the rows for the last two columns.
  localparam logic [7:0] OCTAVE1_LAST = 8'd149;
  localparam logic [7:0] OCTAVE2_LAST = 8'd77;
  localparam logic [7:0] OCTAVE3_LAST = 8'd35;

  logic tick;
  logic odd_step;

  // slot tags, index 0 the current slot
  logic [HISTORY_DEPTH:1] real_history;
  logic [HISTORY_DEPTH:1] first_history;
  logic [HISTORY_DEPTH:0] real_tag;
  logic [HISTORY_DEPTH:0] first_tag;
  logic [HISTORY_DEPTH:1] last_tag;

  // sweep contexts
  logic       made1;
  logic       filter_top1;
  logic       filter_bottom1;
  logic       expand_top1;
  logic       expand_bottom1;
  logic       valid1;
  logic       first1;
  logic [2:0] ring1;
  logic       made2;
  logic       filter_top2;
  logic       filter_bottom2;
  logic       expand_top2;
  logic       expand_bottom2;
  logic       valid2;
  logic       first2;
  logic       ring2;
  logic       valid3;
  logic       first3;
  logic [1:0] ring3;

  // sweep and read requests
  logic [1:0] sweep_octave;
  logic [7:0] sweep_index;
  logic       sweep_done;
  logic       read1;
  logic       read2;
  logic [7:0] address1;
  logic [7:0] address2;
  logic [7:0] address3;
  logic       request1;
  logic       request2;
  logic       request3;
  logic [7:0] request1_address;
  logic [7:0] request2_address;
  logic [7:0] request3_address;
  logic       read_enable;
  logic [7:0] read_address;

  // stage tags: a at the read data, b two steps on, c four steps on
  logic [1:0] octave_a;
  logic [7:0] index_a;
  logic       read_a;
  logic [7:0] address_a;
  logic [1:0] octave_b;
  logic [7:0] index_b;
  logic       read_b;
  logic [7:0] address_b;
  logic [1:0] octave_c;
  logic [7:0] index_c;
  logic       left_edge;
  logic       right_edge;
  logic       expand_left;
  logic       expand_right;

  logic        write_enable;
  logic [63:0] write_word;
  logic [63:0] word;
  logic [9:0]  live;
  logic        made_a;
  logic        filter_top_a;
  logic        filter_bottom_a;
  logic        expand_top_a;
  logic        expand_bottom_a;
  logic [9:0]  fine_delay [FINE_DELAY];

  logic [9:0]  tap_above_2;
  logic [9:0]  tap_above_1;
  logic [9:0]  tap_below_2;
  logic [10:0] vertical_outer;
  logic [11:0] vertical_inner;
  logic [9:0]  vertical_center;
  logic [13:0] vertical [5];

  logic [13:0] tap_left_2;
  logic [13:0] tap_left_1;
  logic [13:0] tap_right_2;
  logic [14:0] horizontal_outer;
  logic [15:0] horizontal_inner;
  logic [13:0] horizontal_center;
  logic [17:0] horizontal_sum;
  logic [9:0]  next_sample;
  logic [7:0]  next_magnitude;

  logic [G2_QUEUE-1:0][9:0] g2_queue;
  logic [G3_QUEUE-1:0][7:0] g3_queue;
  logic        g2_push;
  logic        g2_pop;
  logic        g3_push;
  logic        g3_pop;
  logic        g2_push_next;
  logic        g2_pop_next;
  logic        g3_push_next;
  logic        g3_pop_next;

  logic [7:0]              expand_mag;
  logic                    band_sample;
  logic [7:0]              l3_mag;
  logic [HISTORY_BITS-1:0] stored_history;
  logic [HISTORY_BITS-1:0] repeated_history;
  logic [HISTORY_BITS-1:0] shifted_history;

  assign tick = step && !step_col[0];
  assign odd_step = step && step_col[0];

  // slot tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_history <= '0;
      first_history <= '0;
    end else if (step && step_col == 9'd287) begin
      real_history <= {real_history[HISTORY_DEPTH-1:1], slot_real};
      first_history <= {first_history[HISTORY_DEPTH-1:1], slot_first};
    end
  end

  assign real_tag = {real_history, slot_real};
  assign first_tag = {first_history, slot_first};

  always_comb begin
    for (int i = 1; i <= HISTORY_DEPTH; i++)
      last_tag[i] = real_tag[i] && (!real_tag[i - 1] || first_tag[i - 1]);
  end

  // Contexts are taken at the first read of each sweep and hold until the same octave's next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else if (tick) begin
      if (step_col == 9'd6 && !slot_count[0]) begin
        made1 <= slot_count[1];
        filter_top1 <= first_tag[6];
        filter_bottom1 <= last_tag[3];
        expand_top1 <= first_tag[10];
        expand_bottom1 <= slot_count[1] ? last_tag[7] : last_tag[9];
        valid1 <= real_tag[10];
        first1 <= first_tag[10];
        ring1 <= slot_count[3:1];
      end
      if (step_col == 9'd18 && slot_count[1:0] == 2'd3) begin
        made2 <= slot_count[2];
        filter_top2 <= first_tag[15];
        filter_bottom2 <= last_tag[8];
        expand_top2 <= first_tag[23];
        expand_bottom2 <= slot_count[2] ? last_tag[16] : last_tag[20];
        valid2 <= real_tag[23];
        first2 <= first_tag[23];
        ring2 <= slot_count[2];
      end
      if (step_col == 9'd180 && slot_count[2:0] == 3'd7) begin
        valid3 <= real_tag[15];
        first3 <= first_tag[15];
        ring3 <= slot_count[4:3];
      end
    end
  end

  // sweeps, one index every two steps
  assign sweep_done = (sweep_octave == 2'd1 && sweep_index == OCTAVE1_LAST)
                   || (sweep_octave == 2'd2 && sweep_index == OCTAVE2_LAST)
                   || (sweep_octave == 2'd3 && sweep_index == OCTAVE3_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_octave <= 2'd0;
      sweep_index <= 8'd0;
    end else if (tick) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_done)
        sweep_octave <= 2'd0;
      if (step_col == 9'd4 && !slot_count[0]) begin
        sweep_octave <= 2'd1;
        sweep_index <= 8'd0;
      end
      if (step_col == 9'd16 && slot_count[1:0] == 2'd3) begin
        sweep_octave <= 2'd2;
        sweep_index <= 8'd0;
      end
      if (step_col == 9'd178 && slot_count[2:0] == 3'd7) begin
        sweep_octave <= 2'd3;
        sweep_index <= 8'd0;
      end
    end
  end

  // read requests for the next even step
  assign read1 = sweep_octave == 2'd1 && (sweep_index <= 8'd144 || sweep_index == 8'd146);
  assign read2 = sweep_octave == 2'd2 && (sweep_index <= 8'd72 || sweep_index == 8'd74);
  assign address1 = sweep_index <= 8'd143 ? sweep_index : {7'b1111110, sweep_index[1]};
  assign address2 = sweep_index <= 8'd71 ? 8'd144 + sweep_index : {7'b1111111, sweep_index[1]};
  assign address3 = 8'd216 + sweep_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request1 <= 1'b0;
      request2 <= 1'b0;
      request3 <= 1'b0;
    end else if (step) begin
      request1 <= step_col[0] && read1;
      request2 <= step_col[0] && read2;
      request3 <= step_col[0] && sweep_octave == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_step) begin
      request1_address <= address1;
      request2_address <= address2;
      request3_address <= address3;
    end
  end

  pme_oct_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .step           (step),
    .octave1_request(request1),
    .octave1_address(request1_address),
    .octave2_request(request2),
    .octave2_address(request2_address),
    .octave3_request(request3),
    .octave3_address(request3_address),
    .read_enable    (read_enable),
    .read_address   (read_address)
  );

  // Stage tags, with the edge selects of stage b decoded from stage a.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      octave_a <= 2'd0;
      read_a <= 1'b0;
      octave_b <= 2'd0;
      read_b <= 1'b0;
      octave_c <= 2'd0;
    end else if (tick) begin
      octave_a <= sweep_octave;
      read_a <= read_enable;
      octave_b <= octave_a;
      read_b <= read_a;
      octave_c <= octave_b;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      index_a <= sweep_index;
      address_a <= read_address;
      index_b <= index_a;
      address_b <= address_a;
      index_c <= index_b;
      left_edge <= index_a == 8'd2;
      right_edge <= octave_a[1] ? index_a == 8'd72 : index_a == 8'd144;
      expand_left <= index_a == 8'd6;
      expand_right <= octave_a[1] ? index_a >= 8'd76 : index_a >= 8'd148;
    end
  end

  // line store
  assign write_enable = odd_step && read_b;

  pme_sram_256x64 u_lines (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable),
    .read_address (read_address),
    .write_enable (write_enable),
    .write_address(address_b),
    .write_data   (write_word),
    .read_data    (word)
  );

  // octave of the word at the read data
  assign live = octave_a[1] ? g2_queue[G2_QUEUE - 1] : g1_data;
  assign made_a = octave_a[1] ? made2 : made1;
  assign filter_top_a = octave_a[1] ? filter_top2 : filter_top1;
  assign filter_bottom_a = octave_a[1] ? filter_bottom2 : filter_bottom1;
  assign expand_top_a = octave_a[1] ? expand_top2 : expand_top1;
  assign expand_bottom_a = octave_a[1] ? expand_bottom2 : expand_bottom1;

  always_ff @(posedge clk) begin
    if (tick) begin
      fine_delay[0] <= word[9:0];
      for (int i = 1; i < FINE_DELAY; i++)
        fine_delay[i] <= fine_delay[i - 1];
    end
  end

  // band-3 history, newest magnitude in the low byte
  assign l3_mag = g3_queue[G3_QUEUE - 1];
  assign stored_history = word[HISTORY_BITS-1:0];
  assign repeated_history = {(ENERGY_WIN - 1){l3_mag}};
  assign shifted_history = {stored_history[HISTORY_BITS-9:0], l3_mag};

  // write-back
  always_ff @(posedge clk) begin
    if (tick) begin
      if (octave_a == 2'd3) begin
        write_word <= 64'(first3 ? repeated_history : shifted_history);
      end else begin
        write_word[39:0] <= {live, word[39:10]};
        write_word[59:40] <= made_a ? {next_sample, word[59:50]} : word[59:40];
      end
    end
  end

  // vertical filter
  assign tap_above_2 = filter_top_a ? word[39:30] : word[9:0];
  assign tap_above_1 = filter_top_a ? word[29:20] : word[19:10];
  assign tap_below_2 = filter_bottom_a ? word[39:30] : live;

  always_ff @(posedge clk) begin
    if (tick) begin
      vertical_outer <= 11'(tap_above_2) + 11'(tap_below_2);
      vertical_inner <= 12'(tap_above_1) + 12'(word[29:20]) + 12'(word[39:30]);
      vertical_center <= word[29:20];
    end
  end

  always_ff @(posedge clk) begin
    if (odd_step) begin
      vertical[0] <= 14'(vertical_outer) + {vertical_inner, 2'b00} + {3'd0, vertical_center, 1'b0};
      for (int i = 1; i < 5; i++)
        vertical[i] <= vertical[i - 1];
    end
  end

  // horizontal filter, one sample every second word
  assign tap_left_2 = left_edge ? vertical[1] : vertical[4];
  assign tap_left_1 = left_edge ? vertical[2] : vertical[3];
  assign tap_right_2 = right_edge ? vertical[1] : vertical[0];

  always_ff @(posedge clk) begin
    if (tick) begin
      horizontal_outer <= 15'(tap_left_2) + 15'(tap_right_2);
      horizontal_inner <= 16'(tap_left_1) + 16'(vertical[2]) + 16'(vertical[1]);
      horizontal_center <= vertical[2];
    end
  end

  assign horizontal_sum = 18'(horizontal_outer) + {horizontal_inner, 2'b00} + {3'd0, horizontal_center, 1'b0} + 18'd128;

  always_ff @(posedge clk) begin
    if (odd_step)
      next_sample <= horizontal_sum[17:8];
  end

  assign next_magnitude = next_sample[9:8] != 2'd0 ? 8'd255 : next_sample[7:0];

  // Queues of the next octave's row. The stage tags hold still from an odd step to the next
  // even one, so the shift of each queue is decided in the odd step and only gated by step,
  // because its enable reaches hundreds of flops.
  assign g2_push_next = octave_c == 2'd1 && made1 && !index_c[0] && index_c >= 8'd2 && index_c <= 8'd144;
  assign g2_pop_next = octave_a == 2'd2 && index_a < 8'(G2_QUEUE);
  assign g3_push_next = octave_c == 2'd2 && made2 && !index_c[0] && index_c >= 8'd2 && index_c <= 8'd72;
  assign g3_pop_next = octave_a == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g2_push <= 1'b0;
      g2_pop <= 1'b0;
      g3_push <= 1'b0;
      g3_pop <= 1'b0;
    end else if (step) begin
      g2_push <= step_col[0] && g2_push_next;
      g2_pop <= step_col[0] && g2_pop_next;
      g3_push <= step_col[0] && g3_push_next;
      g3_pop <= step_col[0] && g3_pop_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step && (g2_push || g2_pop)) begin
      g2_queue[0] <= next_sample;
      for (int i = 1; i < G2_QUEUE; i++)
        g2_queue[i] <= g2_queue[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (step && (g3_push || g3_pop)) begin
      g3_queue[0] <= next_magnitude;
      for (int i = 1; i < G3_QUEUE; i++)
        g3_queue[i] <= g3_queue[i - 1];
    end
  end

  // Checks start at the first reset, as every register starts at random.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  // A queue is filled by one sweep and emptied by a later one, never both in one step.
  always_ff @(posedge clk)
    if (checking && rst_n) begin
      assert (g2_push !== 1'b1 || g2_pop !== 1'b1);
      assert (g3_push !== 1'b1 || g3_pop !== 1'b1);
    end

  // L1 and L2 expand
  pme_expand u_expand (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (step),
    .y_load   (!step_col[0] && !index_a[0]),
    .y_older  (word[49:40]),
    .y_newer  (word[59:50]),
    .y_live   (next_sample),
    .y_row_odd(!made_a),
    .y_top    (expand_top_a),
    .y_bottom (expand_bottom_a),
    .x_load   (!step_col[0]),
    .x_odd    (index_b[0]),
    .x_left   (expand_left),
    .x_right  (expand_right),
    .x_fine   (fine_delay[FINE_DELAY - 1]),
    .mag      (expand_mag)
  );

  // coarse stream, at most one sample every two steps
  assign band_sample = (octave_c == 2'd1 || octave_c == 2'd2)
                    && index_c >= 8'd6
                    && index_c <= (octave_c[1] ? OCTAVE2_LAST : OCTAVE1_LAST);

  always_ff @(posedge clk)
    if (checking && rst_n)
      assert (tick !== 1'b1 || octave_a !== 2'd3 || band_sample !== 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lc_valid <= 1'b0;
    end else if (odd_step) begin
      lc_valid <= 1'b0;
    end else if (tick) begin
      if (octave_a == 2'd3)
        lc_valid <= valid3;
      else if (band_sample)
        lc_valid <= octave_c[1] ? valid2 : valid1;
      else
        lc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tick && octave_a == 2'd3) begin
      lc_band <= 2'd3;
      lc_col <= index_a;
      lc_mag <= l3_mag;
      lc_first <= first3;
      lc_ring <= {1'b0, ring3};
      lc_history <= first3 ? repeated_history : stored_history;
    end else if (tick && band_sample) begin
      lc_band <= octave_c;
      lc_col <= index_c - 8'd6;
      lc_mag <= expand_mag;
      lc_first <= octave_c[1] ? first2 : first1;
      lc_ring <= octave_c[1] ? {2'd0, ring2} : ring1;
    end
  end
endmodule
