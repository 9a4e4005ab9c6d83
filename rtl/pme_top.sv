// Enargite-PME top: eight masking partitions, their ports and clamps, the
// QP mapper and the register port
module pme_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic [7:0]  pix_valid,
  input  logic [79:0] pix_data,
  input  logic [7:0]  pix_sot,
  input  logic [7:0]  pix_eot,
  output logic [7:0]  pix_ready,
  output logic [7:0]  qp_valid,
  output logic [47:0] qp_offset,
  output logic [7:0]  qp_sot,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  logic             core_rst_n;
  logic             port_rst_n;
  logic             core_rst_csr_n;
  logic             port_rst_core_n;

  logic             access;
  logic             access_write;
  logic [7:0]       access_address;
  logic [15:0]      access_data;
  logic [31:0]      read_data;

  logic             iso;
  logic             part_rst_n;
  logic [15:0]      norm_const;
  logic [7:0]       iso_clamp;
  logic [7:0]       feed_rst_n;
  logic [15:0]      feed_norm_const [8];
  logic             pipe_enable;

  logic             table_write;
  logic [5:0]       table_index;
  logic [5:0]       table_offset;
  logic [5:0]       table_read_offset;

  logic [7:0]       part_pix_valid;
  logic [7:0][9:0]  part_pix_data;
  logic [7:0]       part_pix_sot;
  logic [7:0]       part_pix_eot;
  logic [7:0]       part_pix_ready;
  logic [7:0]       blk_valid;
  logic [7:0][13:0] blk_energy;
  logic [7:0]       blk_sot;
  logic [7:0]       frame_error;
  logic [7:0][1:0]  part_scan_out;

  logic [7:0]       raw_pix_ready;
  logic [7:0]       raw_blk_valid;
  logic [7:0][13:0] raw_blk_energy;
  logic [7:0]       raw_blk_sot;
  logic [7:0]       raw_frame_error;
  logic [7:0][1:0]  raw_scan_out;

  // Resets, each into its own clock and the other
  pme_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  pme_reset_sync u_port_reset_sync (
    .clk         (csr_clk),
    .rst_async_n (csr_rst_n),
    .rst_sync_n  (port_rst_n)
  );

  pme_reset_sync u_core_reset_csr_sync (
    .clk         (csr_clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_csr_n)
  );

  pme_reset_sync u_port_reset_core_sync (
    .clk         (clk),
    .rst_async_n (csr_rst_n),
    .rst_sync_n  (port_rst_core_n)
  );

  // Register port and register file
  pme_csr_port u_csr_port (
    .csr_clk         (csr_clk),
    .port_rst_n      (port_rst_n),
    .core_rst_csr_n  (core_rst_csr_n),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .port_rst_core_n (port_rst_core_n),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data)
  );

  pme_csr_regs u_csr_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .read_data         (read_data),
    .frame_error       (frame_error),
    .iso               (iso),
    .part_rst_n        (part_rst_n),
    .pipe_enable       (pipe_enable),
    .norm_const        (norm_const),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_offset      (table_offset),
    .table_read_offset (table_read_offset)
  );


  // Pixel ports and clamps
  for (genvar k = 0; k < 8; k++) begin : g_pipe
    pme_part_feed u_feed (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .iso             (iso),
      .test_mode       (test_mode),
      .run             (part_rst_n),
      .norm_const      (norm_const),
      .iso_clamp       (iso_clamp[k]),
      .part_rst_n      (feed_rst_n[k]),
      .part_norm_const (feed_norm_const[k])
    );

    pme_pix_port u_pix_port (
      .clk            (clk),
      .run            (pipe_enable),
      .pix_valid      (pix_valid[k]),
      .pix_data       (pix_data[10*k +: 10]),
      .pix_sot        (pix_sot[k]),
      .pix_eot        (pix_eot[k]),
      .pix_ready      (pix_ready[k]),
      .part_pix_valid (part_pix_valid[k]),
      .part_pix_data  (part_pix_data[k]),
      .part_pix_sot   (part_pix_sot[k]),
      .part_pix_eot   (part_pix_eot[k]),
      .part_pix_ready (part_pix_ready[k])
    );

    pme_iso_clamp u_iso_clamp (
      .iso_clamp        (iso_clamp[k]),
      .part_pix_ready   (raw_pix_ready[k]),
      .part_blk_valid   (raw_blk_valid[k]),
      .part_blk_energy  (raw_blk_energy[k]),
      .part_blk_sot     (raw_blk_sot[k]),
      .part_frame_error (raw_frame_error[k]),
      .part_scan_out    (raw_scan_out[k]),
      .pix_ready        (part_pix_ready[k]),
      .blk_valid        (blk_valid[k]),
      .blk_energy       (blk_energy[k]),
      .blk_sot          (blk_sot[k]),
      .frame_error      (frame_error[k]),
      .scan_out         (part_scan_out[k])
    );

    // The last register of a chain has no reset, so outside test the scan
    // outputs are held at 0 and never leave the block unknown.
    assign scan_out[2*k +: 2] = part_scan_out[k] & {2{test_mode}};
  end

  // Chains 16 and 17 run through the top's own flops once they are stitched
  // after placement, each through an AND with test_mode at its port.
  assign scan_out[17:16] = 2'b00;

  // Partitions
  pme_part u_part0 (
    .clk            (clk),
    .rst_n          (feed_rst_n[0]),
    .pix_valid      (part_pix_valid[0]),
    .pix_data       (part_pix_data[0]),
    .pix_sot        (part_pix_sot[0]),
    .pix_eot        (part_pix_eot[0]),
    .pix_ready      (raw_pix_ready[0]),
    .blk_valid      (raw_blk_valid[0]),
    .blk_energy     (raw_blk_energy[0]),
    .blk_sot        (raw_blk_sot[0]),
    .cfg_norm_const (feed_norm_const[0]),
    .sts_frame_err  (raw_frame_error[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (raw_scan_out[0])
  );

  pme_part u_part1 (
    .clk            (clk),
    .rst_n          (feed_rst_n[1]),
    .pix_valid      (part_pix_valid[1]),
    .pix_data       (part_pix_data[1]),
    .pix_sot        (part_pix_sot[1]),
    .pix_eot        (part_pix_eot[1]),
    .pix_ready      (raw_pix_ready[1]),
    .blk_valid      (raw_blk_valid[1]),
    .blk_energy     (raw_blk_energy[1]),
    .blk_sot        (raw_blk_sot[1]),
    .cfg_norm_const (feed_norm_const[1]),
    .sts_frame_err  (raw_frame_error[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (raw_scan_out[1])
  );

  pme_part u_part2 (
    .clk            (clk),
    .rst_n          (feed_rst_n[2]),
    .pix_valid      (part_pix_valid[2]),
    .pix_data       (part_pix_data[2]),
    .pix_sot        (part_pix_sot[2]),
    .pix_eot        (part_pix_eot[2]),
    .pix_ready      (raw_pix_ready[2]),
    .blk_valid      (raw_blk_valid[2]),
    .blk_energy     (raw_blk_energy[2]),
    .blk_sot        (raw_blk_sot[2]),
    .cfg_norm_const (feed_norm_const[2]),
    .sts_frame_err  (raw_frame_error[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (raw_scan_out[2])
  );

  pme_part u_part3 (
    .clk            (clk),
    .rst_n          (feed_rst_n[3]),
    .pix_valid      (part_pix_valid[3]),
    .pix_data       (part_pix_data[3]),
    .pix_sot        (part_pix_sot[3]),
    .pix_eot        (part_pix_eot[3]),
    .pix_ready      (raw_pix_ready[3]),
    .blk_valid      (raw_blk_valid[3]),
    .blk_energy     (raw_blk_energy[3]),
    .blk_sot        (raw_blk_sot[3]),
    .cfg_norm_const (feed_norm_const[3]),
    .sts_frame_err  (raw_frame_error[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (raw_scan_out[3])
  );

  pme_part u_part4 (
    .clk            (clk),
    .rst_n          (feed_rst_n[4]),
    .pix_valid      (part_pix_valid[4]),
    .pix_data       (part_pix_data[4]),
    .pix_sot        (part_pix_sot[4]),
    .pix_eot        (part_pix_eot[4]),
    .pix_ready      (raw_pix_ready[4]),
    .blk_valid      (raw_blk_valid[4]),
    .blk_energy     (raw_blk_energy[4]),
    .blk_sot        (raw_blk_sot[4]),
    .cfg_norm_const (feed_norm_const[4]),
    .sts_frame_err  (raw_frame_error[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (raw_scan_out[4])
  );

  pme_part u_part5 (
    .clk            (clk),
    .rst_n          (feed_rst_n[5]),
    .pix_valid      (part_pix_valid[5]),
    .pix_data       (part_pix_data[5]),
    .pix_sot        (part_pix_sot[5]),
    .pix_eot        (part_pix_eot[5]),
    .pix_ready      (raw_pix_ready[5]),
    .blk_valid      (raw_blk_valid[5]),
    .blk_energy     (raw_blk_energy[5]),
    .blk_sot        (raw_blk_sot[5]),
    .cfg_norm_const (feed_norm_const[5]),
    .sts_frame_err  (raw_frame_error[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (raw_scan_out[5])
  );

  pme_part u_part6 (
    .clk            (clk),
    .rst_n          (feed_rst_n[6]),
    .pix_valid      (part_pix_valid[6]),
    .pix_data       (part_pix_data[6]),
    .pix_sot        (part_pix_sot[6]),
    .pix_eot        (part_pix_eot[6]),
    .pix_ready      (raw_pix_ready[6]),
    .blk_valid      (raw_blk_valid[6]),
    .blk_energy     (raw_blk_energy[6]),
    .blk_sot        (raw_blk_sot[6]),
    .cfg_norm_const (feed_norm_const[6]),
    .sts_frame_err  (raw_frame_error[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (raw_scan_out[6])
  );

  pme_part u_part7 (
    .clk            (clk),
    .rst_n          (feed_rst_n[7]),
    .pix_valid      (part_pix_valid[7]),
    .pix_data       (part_pix_data[7]),
    .pix_sot        (part_pix_sot[7]),
    .pix_eot        (part_pix_eot[7]),
    .pix_ready      (raw_pix_ready[7]),
    .blk_valid      (raw_blk_valid[7]),
    .blk_energy     (raw_blk_energy[7]),
    .blk_sot        (raw_blk_sot[7]),
    .cfg_norm_const (feed_norm_const[7]),
    .sts_frame_err  (raw_frame_error[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (raw_scan_out[7])
  );

  // QP mapper
  pme_qp_map u_qp_map (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .blk_valid          (blk_valid),
    .blk_energy         (blk_energy),
    .blk_sot            (blk_sot),
    .table_write        (table_write),
    .table_write_index  (table_index),
    .table_write_offset (table_offset),
    .table_read_index   (access_address[5:0]),
    .table_read_offset  (table_read_offset),
    .qp_valid           (qp_valid),
    .qp_offset          (qp_offset),
    .qp_sot             (qp_sot)
  );

endmodule
