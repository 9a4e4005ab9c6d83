// Masking partition: pixels in, one masking energy per 8x8 block out
module pme_part #(
  // Energy window width, 3, 5 or 7. This default is the only setting: the submodules have
  // none, and the reference model reads its width from this line.
  parameter int ENERGY_WIN = 7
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
  output logic        blk_sot,
  input  logic [15:0] cfg_norm_const,
  output logic        sts_frame_err,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);
  localparam int HISTORY_BITS = 8 * (ENERGY_WIN - 1);

  logic                    reset_n;
  logic [15:0]             norm_const;

  // steps and slots
  logic                    step;
  logic [8:0]              step_col;
  logic [9:0]              step_pixel;
  logic [7:0]              slot_count;
  logic                    slot_real;
  logic                    slot_first;

  // band streams
  logic [9:0]              g1_data;
  logic                    l0_valid;
  logic [8:0]              l0_col;
  logic [7:0]              l0_mag;
  logic                    l0_first;
  logic                    lc_valid;
  logic [1:0]              lc_band;
  logic [7:0]              lc_col;
  logic [7:0]              lc_mag;
  logic                    lc_first;
  logic [2:0]              lc_ring;
  logic [HISTORY_BITS-1:0] lc_history;

  // normalized streams
  logic                    n0_valid;
  logic [8:0]              n0_col;
  logic [7:0]              n0_value;
  logic [7:0]              n0_tag;
  logic                    cn_valid;
  logic [8:0]              cn_col;
  logic [7:0]              cn_value;
  logic [4:0]              cn_tag;

  // history ports
  logic [1:0]              phase;
  logic                    a_read;
  logic [7:0]              a_read_address;
  logic [127:0]            a_read_data;
  logic                    a_write;
  logic [7:0]              a_write_address;
  logic [127:0]            a_write_data;
  logic                    b_hist_read;
  logic [7:0]              b_hist_read_address;
  logic [127:0]            b_hist_read_data;
  logic                    b_hist_write;
  logic [7:0]              b_hist_write_address;
  logic [127:0]            b_hist_write_data;

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

  // reset and static configuration
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    norm_const <= cfg_norm_const;
  end

  // The ingress takes the reset pin itself, so pix_ready drops at the first edge of a reset
  // and no pixel is taken at the edge where the other units see reset_n. They are reset
  // before the ingress can send them a step.
  pme_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_sot      (pix_sot),
    .pix_eot      (pix_eot),
    .pix_ready    (pix_ready),
    .step         (step),
    .step_col     (step_col),
    .step_pixel   (step_pixel),
    .slot_count   (slot_count),
    .slot_real    (slot_real),
    .slot_first   (slot_first),
    .sts_frame_err(sts_frame_err)
  );

  pme_reduce0 u_reduce0 (
    .clk       (clk),
    .rst_n     (reset_n),
    .step      (step),
    .step_col  (step_col),
    .step_pixel(step_pixel),
    .slot_count(slot_count),
    .slot_real (slot_real),
    .slot_first(slot_first),
    .g1_data   (g1_data),
    .l0_valid  (l0_valid),
    .l0_col    (l0_col),
    .l0_mag    (l0_mag),
    .l0_first  (l0_first)
  );

  pme_coarse #(
    .ENERGY_WIN(ENERGY_WIN)
  ) u_coarse (
    .clk       (clk),
    .rst_n     (reset_n),
    .step      (step),
    .step_col  (step_col),
    .slot_count(slot_count),
    .slot_real (slot_real),
    .slot_first(slot_first),
    .g1_data   (g1_data),
    .lc_valid  (lc_valid),
    .lc_band   (lc_band),
    .lc_col    (lc_col),
    .lc_mag    (lc_mag),
    .lc_first  (lc_first),
    .lc_ring   (lc_ring),
    .lc_history(lc_history)
  );

  // L0 energy with its history in A
  pme_energy #(
    .ENERGY_WIN(ENERGY_WIN),
    .COARSE    (1'b0),
    .TAG_BITS  (8)
  ) u_energy0 (
    .clk               (clk),
    .rst_n             (reset_n),
    .step              (step),
    .phase             (phase),
    .norm_const        (norm_const),
    .in_valid          (l0_valid),
    .in_col            (l0_col),
    .in_mag            (l0_mag),
    .in_first          (l0_first),
    .in_tag            (slot_count),
    .in_history        ('0),
    .hist_read         (a_read),
    .hist_read_address (a_read_address),
    .hist_read_data    (a_read_data),
    .hist_write        (a_write),
    .hist_write_address(a_write_address),
    .hist_write_data   (a_write_data),
    .n_valid           (n0_valid),
    .n_col             (n0_col),
    .n_value           (n0_value),
    .n_tag             (n0_tag)
  );

  pme_sram_256x128 u_sram_a (
    .clk          (clk),
    .rst_n        (reset_n),
    .read_enable  (a_read),
    .read_address (a_read_address),
    .write_enable (a_write),
    .write_address(a_write_address),
    .write_data   (a_write_data),
    .read_data    (a_read_data)
  );

  // L1 to L3 energy, histories of bands 1 and 2 in B
  pme_energy #(
    .ENERGY_WIN(ENERGY_WIN),
    .COARSE    (1'b1),
    .TAG_BITS  (5)
  ) u_energy1 (
    .clk               (clk),
    .rst_n             (reset_n),
    .step              (step),
    .phase             (phase),
    .norm_const        (norm_const),
    .in_valid          (lc_valid),
    .in_col            ({1'b0, lc_col}),
    .in_mag            (lc_mag),
    .in_first          (lc_first),
    .in_tag            ({lc_band, lc_ring}),
    .in_history        (lc_history),
    .hist_read         (b_hist_read),
    .hist_read_address (b_hist_read_address),
    .hist_read_data    (b_hist_read_data),
    .hist_write        (b_hist_write),
    .hist_write_address(b_hist_write_address),
    .hist_write_data   (b_hist_write_data),
    .n_valid           (cn_valid),
    .n_col             (cn_col),
    .n_value           (cn_value),
    .n_tag             (cn_tag)
  );

  pme_combine u_combine (
    .clk               (clk),
    .rst_n             (reset_n),
    .step              (step),
    .step_col          (step_col),
    .slot_count        (slot_count),
    .slot_real         (slot_real),
    .slot_first        (slot_first),
    .n0_valid          (n0_valid),
    .n0_col            (n0_col),
    .n0_value          (n0_value),
    .n0_tag            (n0_tag),
    .cn_valid          (cn_valid),
    .cn_col            (cn_col),
    .cn_value          (cn_value),
    .cn_tag            (cn_tag),
    .phase             (phase),
    .hist_read         (b_hist_read),
    .hist_read_address (b_hist_read_address),
    .hist_write        (b_hist_write),
    .hist_write_address(b_hist_write_address),
    .hist_write_data   (b_hist_write_data),
    .hist_read_data    (b_hist_read_data),
    .blk_valid         (blk_valid),
    .blk_energy        (blk_energy),
    .blk_sot           (blk_sot)
  );
endmodule
