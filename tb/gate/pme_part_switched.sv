// Partition on the switched supply: the core (final netlist, or RTL without
// PART_NETLIST), with every output and, for the netlist, every stored bit
// unknown while pme_top_iso_tb.domain_off is set
`timescale 1ns/1ps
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
`ifdef PART_BLK_SOT
  output logic        blk_sot,
`endif
  input  logic [15:0] cfg_norm_const,
  output logic        sts_frame_err,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // The netlists run without delays, so a bit launched at a clock edge on one
  // side of the boundary could reach a flop on the other side before that
  // flop's clock edge, whose clock tree is deeper. A 1 ps delay each way keeps
  // every boundary capture on its own edge.
  localparam realtime BOUNDARY_DELAY = 0.001;

  wire off = pme_top_iso_tb.domain_off;

  // inputs
  // The partition's clock tree has no supply while the domain is off.
  wire         core_clk = off ? 1'bx : clk;
  logic        core_rst_n;
  logic        core_pix_valid;
  logic [9:0]  core_pix_data;
  logic        core_pix_sot;
  logic        core_pix_eot;
  logic [15:0] core_norm_const;
  logic        core_scan_en;
  logic [1:0]  core_scan_in;

  assign #(BOUNDARY_DELAY) {core_rst_n, core_pix_valid, core_pix_data, core_pix_sot, core_pix_eot} =
                           {rst_n, pix_valid, pix_data, pix_sot, pix_eot};
  assign #(BOUNDARY_DELAY) {core_norm_const, core_scan_en, core_scan_in} = {cfg_norm_const, scan_en, scan_in};

  logic        core_pix_ready;
  logic        core_blk_valid;
  logic [13:0] core_blk_energy;
  logic        core_blk_sot;
  logic        core_frame_err;
  logic [1:0]  core_scan_out;

  pme_part_core u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .pix_valid      (core_pix_valid),
    .pix_data       (core_pix_data),
    .pix_sot        (core_pix_sot),
    .pix_eot        (core_pix_eot),
    .pix_ready      (core_pix_ready),
    .blk_valid      (core_blk_valid),
    .blk_energy     (core_blk_energy),
`ifdef PART_BLK_SOT
    .blk_sot        (core_blk_sot),
`endif
    .cfg_norm_const (core_norm_const),
    .sts_frame_err  (core_frame_err),
    .scan_en        (core_scan_en),
    .scan_in        (core_scan_in),
    .scan_out       (core_scan_out)
  );

`ifndef PART_BLK_SOT
  assign core_blk_sot = 1'b0;
`endif

  // stored state
  // Every state cell and SRAM word is made unknown when the supply goes and
  // again when it returns, after the clock pin has settled.
`ifdef PART_NETLIST
  `include "pme_part_state.svh"

  int unknown_at_return = -1;
  int latches_at_return = -1;

  always @(off) begin
    if ($realtime > 0) begin
      #(BOUNDARY_DELAY);
      state_lose();
      #(BOUNDARY_DELAY);
      if (!off) begin
        unknown_at_return = unknown_state_cells();
        latches_at_return = unknown_latch_cells();
      end
    end
  end
`else
  localparam int STATE_CELLS = 0;
  localparam int LATCH_CELLS = 0;
  int unknown_at_return = -1;
  int latches_at_return = -1;

  function int unknown_state_cells;
    return 0;
  endfunction
`endif

  // reset after the supply returns
  // Counted on the falling edge, where rst_n from the top has settled.
  bit in_restart = 1'b0;
  int reset_cycles = 0;
  realtime return_time = 0;
  realtime release_time = 0;
  realtime reset_time = 0;
  int unknown_at_release = -1;

  always @(negedge off) begin
    return_time = $realtime;
    reset_cycles = 0;
    in_restart = 1'b1;
  end

  always @(posedge rst_n)
    release_time = $realtime;

  always @(negedge clk) begin
    if (!off && in_restart) begin
      if (rst_n === 1'b0) begin
        reset_cycles++;
      end else begin
        in_restart = 1'b0;
        reset_time = release_time - return_time;
        unknown_at_release = unknown_state_cells();
        if (rst_n !== 1'b1)
          pme_top_iso_tb.fail($sformatf("%m: rst_n %b after the supply returned", rst_n));
        if ({core_pix_ready, core_blk_valid, core_blk_sot, core_frame_err} !== 4'b0)
          pme_top_iso_tb.fail($sformatf("%m: outputs not low at the end of reset: pix_ready %b blk_valid %b blk_sot %b sts_frame_err %b",
                                        core_pix_ready, core_blk_valid, core_blk_sot, core_frame_err));
      end
    end
  end

  // block energies against the case, to tell the partition from the top
  int blocks_seen = 0;
  always @(negedge clk) begin
    if (!off && core_blk_valid === 1'b1 && pme_top_iso_tb.streaming) begin
      if (core_blk_energy !== pme_top_iso_tb.expected_energy[blocks_seen][13:0])
        pme_top_iso_tb.fail($sformatf("%m block %0d: energy %h, expected %h", blocks_seen,
                                      core_blk_energy, pme_top_iso_tb.expected_energy[blocks_seen][13:0]));
      blocks_seen++;
    end
  end

  // outputs
  assign #(BOUNDARY_DELAY) pix_ready = off ? 1'bx : core_pix_ready;
  assign #(BOUNDARY_DELAY) blk_valid = off ? 1'bx : core_blk_valid;
  assign #(BOUNDARY_DELAY) blk_energy = off ? 14'bx : core_blk_energy;
`ifdef PART_BLK_SOT
  assign #(BOUNDARY_DELAY) blk_sot = off ? 1'bx : core_blk_sot;
`endif
  assign #(BOUNDARY_DELAY) sts_frame_err = off ? 1'bx : core_frame_err;
  assign #(BOUNDARY_DELAY) scan_out = off ? 2'bx : core_scan_out;

endmodule
