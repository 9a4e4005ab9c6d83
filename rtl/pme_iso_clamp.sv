// Isolation clamp on the outputs of one partition
// Kept as its own module through synthesis, so that every clamp stays a gate of
// its own that the clamp check can find on the netlist.
(* keep_hierarchy *)
module pme_iso_clamp (
  input  logic        iso_clamp,
  input  logic        part_pix_ready,
  input  logic        part_blk_valid,
  input  logic [13:0] part_blk_energy,
  input  logic        part_blk_sot,
  input  logic        part_frame_error,
  input  logic [1:0]  part_scan_out,
  output logic        pix_ready,
  output logic        blk_valid,
  output logic [13:0] blk_energy,
  output logic        blk_sot,
  output logic        frame_error,
  output logic [1:0]  scan_out
);

  logic pass;

  assign pass = ~iso_clamp;

  assign pix_ready = part_pix_ready & pass;
  assign blk_valid = part_blk_valid & pass;
  assign blk_energy = part_blk_energy & {14{pass}};
  assign blk_sot = part_blk_sot & pass;
  assign frame_error = part_frame_error & pass;
  assign scan_out = part_scan_out & {2{pass}};

endmodule
