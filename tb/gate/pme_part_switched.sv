// Partition on the switched supply: the RTL core, with every output unknown
// while pme_top_iso_tb.domain_off is set
module pme_part #(
  parameter int ENERGY_WIN = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [9:0]  pix_data,
  input  logic        pix_sot,
  input  logic        pix_eot,
  output logic        pix_ready,
  output logic        blk_valid,
  output logic [13:0] blk_energy,
`ifdef PART_BLK_SOT
  output logic        blk_sot,
`endif
  input  logic [15:0] cfg_norm_const,
  output logic        sts_frame_err,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic        core_pix_ready;
  logic        core_blk_valid;
  logic [13:0] core_blk_energy;
  logic        core_blk_sot;
  logic        core_frame_err;
  logic [1:0]  core_scan_out;

  pme_part_core #(.ENERGY_WIN(ENERGY_WIN)) u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sot        (pix_sot),
    .pix_eot        (pix_eot),
    .pix_ready      (core_pix_ready),
    .blk_valid      (core_blk_valid),
    .blk_energy     (core_blk_energy),
`ifdef PART_BLK_SOT
    .blk_sot        (core_blk_sot),
`endif
    .cfg_norm_const (cfg_norm_const),
    .sts_frame_err  (core_frame_err),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (core_scan_out)
  );

  wire off = pme_top_iso_tb.domain_off;

  // block energies against the case, to tell the partition from the top
  int blocks_seen = 0;
  always @(posedge clk) begin
    if (!off && core_blk_valid === 1'b1 && pme_top_iso_tb.streaming) begin
      if (core_blk_energy !== pme_top_iso_tb.expected_energy[blocks_seen][13:0])
        pme_top_iso_tb.fail($sformatf("%m block %0d: energy %h, expected %h", blocks_seen,
                                      core_blk_energy, pme_top_iso_tb.expected_energy[blocks_seen][13:0]));
      blocks_seen++;
    end
  end

  assign pix_ready = off ? 1'bx : core_pix_ready;
  assign blk_valid = off ? 1'bx : core_blk_valid;
  assign blk_energy = off ? 14'bx : core_blk_energy;
`ifdef PART_BLK_SOT
  assign blk_sot = off ? 1'bx : core_blk_sot;
`endif
  assign sts_frame_err = off ? 1'bx : core_frame_err;
  assign scan_out = off ? 2'bx : core_scan_out;

endmodule
