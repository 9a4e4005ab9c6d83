// Simulation model of the 256x128 SRAM macro: a write replaces the word
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [127:0] wd_in;
  input             clk;
  input             ce_in;

  reg [127:0] words [0:255];

  // A write also reads the old word, as the macro does.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end
endmodule
