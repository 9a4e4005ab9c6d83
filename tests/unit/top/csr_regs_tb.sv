// Unit testbench of pme_csr_regs: register map, reset values, partition
// reset, port enable and constant copy, and STATUS write-one-to-clear against errors
`timescale 1ns/1ps
module csr_regs_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic [31:0] read_data;
  logic [7:0]  frame_error;
  logic        iso;
  logic        part_rst_n;
  logic        pipe_enable;
  logic [15:0] norm_const;
  logic        table_write;
  logic [5:0]  table_index;
  logic [5:0]  table_offset;
  logic [5:0]  table_read_offset;

  pme_csr_regs dut (.*);

  always #0.4715 clk = ~clk;

  assign table_read_offset = access_address[5:0] ^ 6'h2A;

  string test;
  int    cycle;
  int    errors;
  int    collisions;
  int    clears;
  int    reads;

  // model
  logic        m_iso;
  logic        m_part_rst;
  logic [15:0] m_norm;
  logic [15:0] m_copy;
  logic        m_part_rst_n;
  logic        m_pipe_enable;
  logic [7:0]  m_status;
  logic [7:0]  m_error [3];
  logic [31:0] m_read;
  bit          m_read_valid;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [31:0] model_value(logic [7:0] address);
    case (address)
      8'h00: return 32'h504D4531;
      8'h01: return {30'd0, m_part_rst, m_iso};
      8'h02: return {16'd0, m_norm};
      8'h03: return {24'd0, m_status};
      default: return (address[7:6] == 2'b01) ? {26'd0, address[5:0] ^ 6'h2A} : 32'd0;
    endcase
  endfunction

  // Model step and checks at the end of each cycle
  always @(posedge clk) begin
    logic [7:0] clear;
    cycle <= cycle + 1;
    if (m_read_valid && read_data !== m_read) fail($sformatf("read data %h, expected %h", read_data, m_read));
    if (cycle > 2) begin
      if (iso !== m_iso) fail("ISO output differs");
      if (pipe_enable !== m_pipe_enable) fail("pixel port enable differs");
      if (part_rst_n !== m_part_rst_n) fail("partition reset differs");
      if (norm_const !== m_copy) fail($sformatf("partition constant %h, expected %h", norm_const, m_copy));
      if (dut.status !== m_status) fail($sformatf("STATUS %h, expected %h", dut.status, m_status));
    end
    if (table_write !== (access && access_write && access_address[7:6] == 2'b01)) fail("table write strobe");
    if (table_write && (table_index !== access_address[5:0] || table_offset !== access_data[5:0])) fail("table write fields");
    // next state
    m_part_rst_n <= rst_n & ~m_iso & ~m_part_rst;
    m_pipe_enable <= rst_n & ~m_iso & ~m_part_rst;
    if (!rst_n || m_part_rst) m_copy <= m_norm;
    clear = 8'd0;
    if (access) begin
      m_read <= model_value(access_address);
      m_read_valid <= 1;
      reads++;
    end
    if (!rst_n) begin
      m_iso <= 1'b1;
      m_part_rst <= 1'b1;
      m_norm <= 16'h0040;
      m_status <= 8'd0;
    end else begin
      if (access && access_write) begin
        if (access_address == 8'h01) begin
          m_iso <= access_data[0];
          m_part_rst <= access_data[1];
        end
        if (access_address == 8'h02) m_norm <= access_data;
        if (access_address == 8'h03) clear = access_data[7:0];
      end
      if ((clear & m_error[2]) != 0) collisions++;
      if ((clear & m_status) != 0) clears++;
      m_status <= (m_status & ~clear) | m_error[2];
    end
    m_error[2] <= m_error[1];
    m_error[1] <= frame_error;
  end

  // Stimulus
  always @(posedge clk) begin
    int pick;
    access <= 1'b0;
    access_write <= $urandom_range(1);
    access_address <= 8'($urandom);
    access_data <= 16'($urandom);
    frame_error <= 8'd0;
    if (cycle > 40 && rst_n) begin
      if (test == "map") begin
        if ($urandom_range(3) == 0) begin
          access <= 1'b1;
          pick = $urandom_range(9);
          // aim a share of the accesses at the defined registers
          if (pick < 5) access_address <= 8'(pick % 4);
          // MSK_CTRL and NORM_CONST writes in both orders
          if (pick == 1 || pick == 2) access_write <= 1'b1;
        end
      end else begin
        for (int k = 0; k < 8; k++) frame_error[k] <= ($urandom_range(99) < 3);
        if ($urandom_range(2) == 0) begin
          access <= 1'b1;
          access_address <= 8'h03;
          access_data <= 16'($urandom);
        end
      end
    end
  end

  initial begin
    errors = 0;
    collisions = 0;
    clears = 0;
    reads = 0;
    cycle = 0;
    m_read_valid = 0;
    m_error[1] = 8'd0;
    m_error[2] = 8'd0;
    test = "map";
    void'($value$plusargs("test=%s", test));
    if (test != "map" && test != "status") begin
      $display("BENCH FAIL unknown test %s", test);
      $finish;
    end
    frame_error = 8'd0;
    access = 1'b0;
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    // a second reset in mid-traffic
    repeat (8000) @(posedge clk);
    rst_n <= 1'b0;
    repeat (32) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8000) @(posedge clk);
    if (test == "status" && (collisions < 50 || clears < 50)) fail($sformatf("%0d collisions, %0d clears", collisions, clears));
    $display("csr_regs %s: %0d accesses, %0d clears, %0d error and clear collisions", test, reads, clears, collisions);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
