// Register copies of the isolation, reset and constant that feed one partition
//
// One register beside the mapper could not reach the farthest partition within a
// cycle, so each partition gets its own copies, placed at its channel edge. They
// follow the register file one cycle later. The module is kept whole through
// synthesis, since equal registers would otherwise be merged into one again.
(* keep_hierarchy *)
module pme_part_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        iso,
  input  logic        test_mode,
  input  logic        run,
  input  logic [15:0] norm_const,
  output logic        iso_clamp,
  output logic        part_rst_n,
  output logic [15:0] part_norm_const
);

  logic iso_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso_held <= 1'b1;
      part_rst_n <= 1'b0;
    end else begin
      iso_held <= iso;
      part_rst_n <= run;
    end
  end

  always_ff @(posedge clk) begin
    part_norm_const <= norm_const;
  end

  // clamps stay open in test mode, so scan shifts through the partitions
  assign iso_clamp = iso_held & ~test_mode;

endmodule
