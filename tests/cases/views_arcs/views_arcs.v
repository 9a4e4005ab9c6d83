// Test input for make views-arcs
module views_arcs (clk, ocv_group, plain_pair, clk_pair);
  input clk;
  output ocv_group, plain_pair, clk_pair;
  ocv_group u_ocv_group (.clk(clk), .q(ocv_group));
  plain_pair u_plain_pair (.clk(clk), .q(plain_pair));
  clk_pair u_clk_pair (.clk(clk), .q(clk_pair));
endmodule
