// Single-port 256x64 SRAM with registered read data
module pme_sram_256x64 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          read_enable,
  input  logic [7:0]    read_address,
  input  logic          write_enable,
  input  logic [7:0]    write_address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data
);
  logic [7:0]  macro_address;
  logic        macro_enable;
  logic [63:0] macro_data;
  logic        read_pending;

  assign macro_address = write_enable ? write_address : read_address;
  assign macro_enable = read_enable | write_enable;

  fakeram_256x64 u_macro (
    .rd_out (macro_data),
    .addr_in(macro_address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (macro_enable)
  );

  // The macro output is caught in the cycle after its read, step or not.
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    if (read_pending)
      read_data <= macro_data;
  end

  // one access a cycle
  // Checks start at the first reset, as every register starts at random.
  logic checking = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      checking <= 1'b1;

  always_ff @(posedge clk)
    if (checking && rst_n)
      assert (read_enable !== 1'b1 || write_enable !== 1'b1);
endmodule
