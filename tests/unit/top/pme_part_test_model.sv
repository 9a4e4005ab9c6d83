// Test model of pme_part for the top's unit tests. It stands in for the
// partition until the real one is ready and is never part of the design.
//
// Every accepted pixel with pix_eot (and no pix_sot) gives one block in the
// next cycle, whose energy is {previous pixel[3:0], this pixel}. A pixel with
// both pix_sot and pix_eot gives a framing error. The first block after a
// pixel with pix_sot has blk_sot, which, as in the partition, holds between
// blocks. pix_ready is registered and is low for a random share of cycles
// given by +part_stall=PERCENT.
module pme_part (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [9:0]  pix_data,
  input  logic        pix_sot,
  input  logic        pix_eot,
  output logic        pix_ready,
  output logic        blk_valid,
  output logic [13:0] blk_energy,
  output logic        blk_sot,
  input  logic [15:0] cfg_norm_const,
  output logic        sts_frame_err,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  int unsigned stall_percent;
  logic [9:0] previous;
  logic       accept;
  logic       tile_start;

  initial begin
    stall_percent = 0;
    void'($value$plusargs("part_stall=%d", stall_percent));
  end

  assign accept = pix_valid & pix_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
      blk_valid <= 1'b0;
      blk_energy <= 14'd0;
      blk_sot <= 1'b0;
      tile_start <= 1'b0;
      sts_frame_err <= 1'b0;
    end else begin
      pix_ready <= ($urandom_range(99) >= stall_percent);
      blk_valid <= accept & pix_eot & ~pix_sot;
      if (accept & pix_eot & ~pix_sot) begin
        blk_energy <= {previous[3:0], pix_data};
        blk_sot <= tile_start;
      end
      if (accept) begin
        tile_start <= pix_sot | (tile_start & ~pix_eot);
      end
      sts_frame_err <= accept & pix_eot & pix_sot;
    end
    if (accept) begin
      previous <= pix_data;
    end
  end

  always_ff @(posedge clk) begin
    scan_out <= scan_en ? scan_in : 2'b00;
  end

endmodule
