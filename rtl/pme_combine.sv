// Result rings, per-pixel thresholds and 8x8 block pooling
//
// The N0 results of each L0 row are stored as ring row (slot mod 20) in C (rows 0-15) or B
// (rows 16-19), and the coarse results in their rings in B. While the row of slot s is written,
// we read the pixel row of slot s - 24 back from all four rings, take the largest band value at
// each new column and add it into 32 block sums, which leave on the block row's eighth row.
// B is shared by step phase: coarse history reads in phase 0 and writes in phase 1, ring reads
// in phase 2 and ring writes in phase 3.
module pme_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         step,
  input  logic [8:0]   step_col,
  input  logic [7:0]   slot_count,
  input  logic         slot_real,
  input  logic         slot_first,
  input  logic         n0_valid,
  input  logic [8:0]   n0_col,
  input  logic [7:0]   n0_value,
  input  logic [7:0]   n0_tag,
  input  logic         cn_valid,
  input  logic [8:0]   cn_col,
  input  logic [7:0]   cn_value,
  input  logic [4:0]   cn_tag,
  output logic [1:0]   phase,
  input  logic         hist_read,
  input  logic [7:0]   hist_read_address,
  input  logic         hist_write,
  input  logic [7:0]   hist_write_address,
  input  logic [127:0] hist_write_data,
  output logic [127:0] hist_read_data,
  output logic         blk_valid,
  output logic [13:0]  blk_energy,
  output logic         blk_sot
);
  // B map: N0 ring rows 16-19 at 0, N1 ring at 64, L1 history at 128, L2 history at 200,
  // N2 ring at 240, N3 ring at 248.
  function automatic logic [4:0] ring_row(input logic [7:0] slot);
    logic [4:0] base;
    logic [5:0] sum;
    case (slot[7:4])
      4'd0, 4'd5: base = 5'd0;
      4'd1, 4'd6: base = 5'd16;
      4'd2, 4'd7: base = 5'd12;
      4'd3, 4'd8: base = 5'd8;
      default:    base = 5'd4;
    endcase
    sum = 6'(base) + 6'(slot[3:0]);
    return sum >= 6'd20 ? 5'(sum - 6'd20) : 5'(sum);
  endfunction

  function automatic logic [7:0] pick(input logic [127:0] word, input logic [3:0] index);
    return word[8*index +: 8];
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return a > b ? a : b;
  endfunction

  // combine column
  logic [1:0]   lag;
  logic [8:0]   lagged_col;
  logic [8:0]   column;

  // row of the current slot
  logic [4:0]   read_row;
  logic [2:0]   position1;
  logic         position2;
  logic [1:0]   position3;
  logic [2:0]   row_phase;
  logic [3:0]   real_groups;
  logic [3:0]   first_groups;
  logic [7:0]   offset1;
  logic [7:0]   offset2;
  logic [7:0]   offset3;

  // ring reads
  logic         below_256;
  logic         read3;
  logic         read2;
  logic         read1;
  logic         read0;
  logic         load3;
  logic         load2;
  logic         load1;
  logic         load0;
  logic         ring_read;
  logic [7:0]   ring_read_address;
  logic [127:0] word3;
  logic [127:0] word2;
  logic [127:0] word1;
  logic [127:0] word0;

  // thresholds
  logic [8:0]   index3;
  logic [8:0]   index2;
  logic [8:0]   index1;
  logic [8:0]   index0;
  logic [7:0]   chain3 [4];
  logic [7:0]   chain2 [4];
  logic [7:0]   chain1 [4];
  logic [7:0]   threshold;

  // block sums
  logic         pooling;
  logic         block_start;
  logic         block_end;
  logic [13:0]  block_base;
  logic [13:0]  block_sum;
  logic [13:0]  current;
  logic [31:0][13:0] blocks;
  logic         emit;
  logic         emit_first;

  // N0 words
  logic [4:0]   write_row;
  logic [119:0] gather0;
  logic         n0_new;
  logic         n0_word;
  logic [3:0]   n0_index;
  logic         c_write;
  logic         b_write0;

  // coarse words
  logic [1:0]   coarse_band;
  logic [2:0]   coarse_ring;
  logic [7:0]   coarse_offset;
  logic         coarse_new;
  logic [7:0]   coarse_rel;
  logic [119:0] gather1;
  logic [127:0] pending_word;
  logic [7:0]   pending_address;
  logic         pending;
  logic         pending_write;

  // SRAM ports
  logic         b_read;
  logic [7:0]   b_read_address;
  logic         b_write;
  logic [7:0]   b_write_address;
  logic [127:0] b_write_data;
  logic [127:0] b_read_data;
  logic         c_read;
  logic [7:0]   c_read_address;
  logic [7:0]   c_write_address;
  logic [127:0] c_read_data;

  // The column runs 0 to 3 steps behind step_col, so that every N0 word is complete in
  // phase 3. The lag follows the N0 stream, which is a fixed number of steps behind.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lag <= 2'd0;
    else if (step && n0_valid)
      lag <= step_col[1:0] - n0_col[1:0];
  end

  // Registered one step ahead, to keep the SRAM requests off the step_col path.
  assign lagged_col = step_col >= 9'(lag) ? step_col - 9'(lag) : step_col + 9'd288 - 9'(lag);

  always_ff @(posedge clk) begin
    if (!rst_n)
      column <= 9'd0;
    else if (step)
      column <= lagged_col == 9'd287 ? 9'd0 : lagged_col + 9'd1;
  end

  assign phase = column[1:0];

  // row of the current slot, pixel row of slot - 24
  assign offset1 = slot_count - 8'd14 - 8'(slot_count[0]);
  assign offset2 = slot_count - 8'd1 - 8'(slot_count[1:0]);
  assign offset3 = slot_count - 8'd9 - 8'(slot_count[2:0]);

  always_ff @(posedge clk) begin
    if (step && column == 9'd0) begin
      read_row <= ring_row(slot_count);
      position1 <= offset1[3:1];
      position2 <= offset2[2];
      position3 <= offset3[4:3];
      row_phase <= slot_count[2:0];
    end
  end

  // Tiles and bubbles come in groups of eight slots, so one tag a group is enough.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_groups <= '0;
      first_groups <= '0;
    end else if (step && column == 9'd0 && slot_count[2:0] == 3'd0) begin
      real_groups <= {real_groups[2:0], slot_real};
      first_groups <= {first_groups[2:0], slot_first};
    end
  end

  // ring reads, two steps before each word is needed
  assign below_256 = !column[8];
  assign read3 = below_256 && column[6:0] == 7'd2;
  assign read2 = below_256 && column[5:0] == 6'd6;
  assign read1 = below_256 && column[4:0] == 5'd10;
  assign read0 = below_256 && column[3:0] == 4'd14;
  assign load3 = below_256 && column[6:0] == 7'd4;
  assign load2 = below_256 && column[5:0] == 6'd8;
  assign load1 = below_256 && column[4:0] == 5'd12;
  assign load0 = column[3:0] == 4'd0 && column >= 9'd16 && column <= 9'd256;

  assign ring_read = step && (read3 || read2 || read1 || (read0 && read_row >= 5'd16));
  assign c_read = step && read0 && read_row < 5'd16;
  assign c_read_address = {read_row[3:0], column[7:4]};

  always_comb begin
    if (read3)
      ring_read_address = {5'b11111, position3, column[7]};
    else if (read2)
      ring_read_address = {5'b11110, position2, column[7:6]};
    else if (read1)
      ring_read_address = {2'b01, position1, column[7:5]};
    else
      ring_read_address = {2'b00, read_row[1:0], column[7:4]};
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (load3)
        word3 <= b_read_data;
      if (load2)
        word2 <= b_read_data;
      if (load1)
        word1 <= b_read_data;
      if (load0)
        word0 <= read_row >= 5'd16 ? b_read_data : c_read_data;
    end
  end

  // Bands are picked 4 steps apart (N3 first), so that the four word loads fall on
  // different phase-0 steps; the running maximum catches up through 4-step delays.
  assign index3 = column - 9'd5;
  assign index2 = column - 9'd9;
  assign index1 = column - 9'd13;
  assign index0 = column - 9'd17;

  always_ff @(posedge clk) begin
    if (step) begin
      chain3[0] <= pick(word3, index3[6:3]);
      chain2[0] <= larger(chain3[3], pick(word2, index2[5:2]));
      chain1[0] <= larger(chain2[3], pick(word1, index1[4:1]));
      threshold <= larger(chain1[3], pick(word0, index0[3:0]));
      for (int k = 1; k < 4; k++) begin
        chain3[k] <= chain3[k-1];
        chain2[k] <= chain2[k-1];
        chain1[k] <= chain1[k-1];
      end
    end
  end

  // block sums; the threshold of column c is added at column c + 2
  assign pooling = column >= 9'd18 && column <= 9'd273;
  assign block_start = column[2:0] == 3'd2;
  assign block_end = column[2:0] == 3'd1;
  assign block_base = row_phase == 3'd0 ? 14'd0 : blocks[0];
  assign block_sum = (block_start ? block_base : current) + 14'(threshold);
  assign emit = step && pooling && block_end && row_phase == 3'd7 && real_groups[3];
  assign emit_first = first_groups[3] && column == 9'd25;

  always_ff @(posedge clk) begin
    if (step && pooling) begin
      current <= block_sum;
      if (block_end) begin
        for (int k = 0; k < 31; k++)
          blocks[k] <= blocks[k+1];
        blocks[31] <= block_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_energy <= '0;
      blk_sot <= 1'b0;
    end else begin
      blk_valid <= emit;
      if (emit) begin
        blk_energy <= block_sum;
        blk_sot <= emit_first;
      end
    end
  end

  // N0 words
  assign n0_new = n0_col >= 9'd16 && n0_col <= 9'd271;
  assign n0_word = step && n0_valid && n0_new && n0_col[3:0] == 4'd15;
  assign n0_index = 4'(n0_col[8:4] - 5'd1);
  assign c_write = n0_word && write_row < 5'd16;
  assign b_write0 = n0_word && write_row >= 5'd16;
  assign c_write_address = {write_row[3:0], n0_index};

  always_ff @(posedge clk) begin
    if (step && n0_valid) begin
      if (n0_col == 9'd0)
        write_row <= ring_row(n0_tag);
      if (n0_new && n0_col[3:0] != 4'd15)
        gather0 <= {n0_value, gather0[119:8]};
    end
  end

  // coarse words wait in a buffer for a free phase-3 step
  assign coarse_band = cn_tag[4:3];
  assign coarse_ring = cn_tag[2:0];
  assign coarse_offset = coarse_band == 2'd1 ? 8'd8 : coarse_band == 2'd2 ? 8'd4 : 8'd2;
  assign coarse_rel = cn_col[7:0] - coarse_offset;
  assign coarse_new = cn_col[7:0] >= coarse_offset && coarse_rel < (8'd128 >> (coarse_band - 2'd1));
  assign pending_write = step && pending && phase == 2'd3 && !b_write0;

  always_ff @(posedge clk) begin
    if (step && cn_valid && coarse_new) begin
      if (coarse_rel[3:0] != 4'd15) begin
        gather1 <= {cn_value, gather1[119:8]};
      end else begin
        pending_word <= {cn_value, gather1};
        case (coarse_band)
          2'd1:    pending_address <= {2'b01, coarse_ring, coarse_rel[6:4]};
          2'd2:    pending_address <= {5'b11110, coarse_ring[0], coarse_rel[5:4]};
          default: pending_address <= {5'b11111, coarse_ring[1:0], coarse_rel[4]};
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (step && cn_valid && coarse_new && coarse_rel[3:0] == 4'd15)
      pending <= 1'b1;
    else if (pending_write)
      pending <= 1'b0;
  end

  // B port
  assign b_read = hist_read || ring_read;
  assign b_read_address = hist_read ? hist_read_address : ring_read_address;
  assign b_write = hist_write || b_write0 || pending_write;

  always_comb begin
    if (hist_write) begin
      b_write_address = hist_write_address;
      b_write_data = hist_write_data;
    end else if (b_write0) begin
      b_write_address = {2'b00, write_row[1:0], n0_index};
      b_write_data = {n0_value, gather0};
    end else begin
      b_write_address = pending_address;
      b_write_data = pending_word;
    end
  end

  assign hist_read_data = b_read_data;

  pme_sram_256x128 u_sram_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (b_read),
    .read_address (b_read_address),
    .write_enable (b_write),
    .write_address(b_write_address),
    .write_data   (b_write_data),
    .read_data    (b_read_data)
  );

  pme_sram_256x128 u_sram_c (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (c_read),
    .read_address (c_read_address),
    .write_enable (c_write),
    .write_address(c_write_address),
    .write_data   ({n0_value, gather0}),
    .read_data    (c_read_data)
  );

  // Checks start at the first reset, as every register starts at random.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  // port phases
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!hist_read || phase == 2'd0);
      assert (!hist_write || phase == 2'd1);
      assert (!n0_word || phase == 2'd3);
      assert (!(step && cn_valid && coarse_new && coarse_rel[3:0] == 4'd15 && pending && !pending_write));
    end
  end
endmodule
