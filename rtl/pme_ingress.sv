// Pixel ingress: skid buffer, tile framing, and the steps and slots of the partition
//
// Pixels enter a two-entry skid buffer behind a registered pix_ready. Each pixel that the
// pipeline takes becomes a step, numbered by column and slot (one tile row). Tiles start on
// slots of phase 0. A framing error pads the tile with zero steps up to a legal row count.
// After a tile we start a waiting tile at each phase-0 slot, or else run eight bubble slots,
// and after 24 slots without a tile we stop stepping.
module pme_ingress (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pix_valid,
  input  logic [9:0] pix_data,
  input  logic       pix_sot,
  input  logic       pix_eot,
  output logic       pix_ready,
  output logic       step,
  output logic [8:0] step_col,
  output logic [9:0] step_pixel,
  output logic [7:0] slot_count,
  output logic       slot_real,
  output logic       slot_first,
  output logic       sts_frame_err
);
  localparam int LAST_COLUMN = 287;
  localparam int LAST_SLOT = 159;

  // skid buffer
  logic [9:0] entry_data [2];
  logic       entry_sot  [2];
  logic       entry_eot  [2];
  logic [1:0] entry_count;

  // position of the next step
  logic [8:0] next_col;
  logic [7:0] next_slot;

  // tile state
  logic       in_tile;
  logic       padding;
  logic       bubble;
  logic       first_row;
  logic [2:0] row_groups;
  logic [1:0] flush_groups;

  logic       push;
  logic       pop;
  logic       head_valid;
  logic       row_start;
  logic       row_end;
  logic       group_end;
  logic       legal_row_end;
  logic       legal_boundary;
  logic       start;
  logic       sot_error;
  logic       take;
  logic       pad_step;
  logic       bubble_step;
  logic       bubble_start;
  logic       drop;
  logic       issue;
  logic       tile_end;
  logic       error;
  logic       padding_next;
  logic       bubble_next;
  logic [1:0] count_next;

  assign head_valid = entry_count != 2'd0;
  assign row_start = next_col == 9'd0;
  assign row_end = next_col == 9'(LAST_COLUMN);
  assign group_end = row_end && next_slot[2:0] == 3'd7;

  // Rows 24 to 31 of a tile see three finished groups, so a phase-7 row there ends a legal tile.
  assign legal_row_end = group_end && row_groups >= 3'd3;
  assign legal_boundary = in_tile && row_start && row_groups == 3'd4 && next_slot[2:0] == 3'd0;

  // A sot at the end of a legal tile closes it and starts the next one.
  assign start = head_valid && entry_sot[0] && !padding && !bubble
              && (!in_tile || (legal_boundary && !entry_eot[0]));
  assign sot_error = in_tile && !padding && !start && head_valid && entry_sot[0] && !entry_eot[0];
  assign take = start || (in_tile && !padding && head_valid && !sot_error);
  assign pad_step = in_tile && (padding || sot_error);

  // outside a tile
  // Only a pixel with sot is a tile held in the skid buffer; a stray pixel at the head is
  // dropped in the same cycle and does not hold back the bubble slots.
  assign drop = !in_tile && head_valid && !entry_sot[0];
  assign bubble_start = !in_tile && !bubble && !(head_valid && entry_sot[0]) && flush_groups != 2'd0;
  assign bubble_step = bubble || bubble_start;

  assign issue = take || pad_step || bubble_step;
  assign pop = take || drop;
  assign push = pix_valid && pix_ready;

  assign tile_end = legal_row_end && (pad_step || (take && entry_eot[0]));
  assign error = drop
              || sot_error
              || (start && in_tile)
              || (take && entry_eot[0] && (entry_sot[0] || !legal_row_end));

  always_comb begin
    padding_next = padding;
    if (take && entry_eot[0] && !legal_row_end)
      padding_next = 1'b1;
    if (sot_error)
      padding_next = 1'b1;
    if (issue && tile_end)
      padding_next = 1'b0;
  end

  always_comb begin
    bubble_next = bubble;
    if (bubble_start)
      bubble_next = 1'b1;
    if (bubble_step && group_end)
      bubble_next = 1'b0;
  end

  assign count_next = entry_count + 2'(push) - 2'(pop);

  // skid buffer
  always_ff @(posedge clk) begin
    if (pop) begin
      entry_data[0] <= entry_data[1];
      entry_sot[0] <= entry_sot[1];
      entry_eot[0] <= entry_eot[1];
    end
    if (push && count_next == 2'd1) begin
      entry_data[0] <= pix_data;
      entry_sot[0] <= pix_sot;
      entry_eot[0] <= pix_eot;
    end
    if (push && count_next == 2'd2) begin
      entry_data[1] <= pix_data;
      entry_sot[1] <= pix_sot;
      entry_eot[1] <= pix_eot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      pix_ready <= 1'b0;
    end else begin
      entry_count <= count_next;
      pix_ready <= !padding_next && !bubble_next && count_next <= 2'd1;
    end
  end

  // position and tile state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_col <= 9'd0;
      next_slot <= 8'd0;
      in_tile <= 1'b0;
      padding <= 1'b0;
      bubble <= 1'b0;
      first_row <= 1'b0;
      row_groups <= 3'd0;
      flush_groups <= 2'd0;
    end else begin
      padding <= padding_next;
      bubble <= bubble_next;

      if (start) begin
        in_tile <= 1'b1;
        first_row <= 1'b1;
        row_groups <= 3'd0;
      end

      if (bubble_start)
        flush_groups <= flush_groups - 2'd1;

      if (issue) begin
        next_col <= row_end ? 9'd0 : next_col + 9'd1;
        if (row_end)
          next_slot <= next_slot == 8'(LAST_SLOT) ? 8'd0 : next_slot + 8'd1;
      end

      // row end inside a tile
      if (issue && row_end && (in_tile || start)) begin
        first_row <= 1'b0;
        if (group_end && row_groups != 3'd4)
          row_groups <= row_groups + 3'd1;
        if (tile_end) begin
          in_tile <= 1'b0;
          flush_groups <= 2'd3;
        end
      end
    end
  end

  // step outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      slot_real <= 1'b0;
      slot_first <= 1'b0;
      sts_frame_err <= 1'b0;
    end else begin
      step <= issue;
      sts_frame_err <= error;
      if (issue) begin
        slot_real <= in_tile || start;
        slot_first <= start || (in_tile && first_row);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      step_col <= next_col;
      slot_count <= next_slot;
      step_pixel <= take ? entry_data[0] : 10'd0;
    end
  end
endmodule
