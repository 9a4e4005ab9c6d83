// Reset synchronizer, plain flops, for a reset used synchronously
module pme_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta;
  logic sync;

  // Assertion is synchronized as well, because no ASAP7 scan flop has an
  // asynchronous reset. The reset's minimum length covers the two cycles.
  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    sync <= meta;
  end

  assign rst_sync_n = sync;

endmodule
