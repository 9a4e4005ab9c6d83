// Partition testbench of the back end: a case's pixel stream in, its block energies out
`timescale 1ns/1ps
module part_tb #(
  parameter int ENERGY_WIN
);
  localparam int MAX_PIXELS = 600 * 288;

  logic clk = 1'b0;
  always #0.4715 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [9:0]  pix_data = '0;
  logic        pix_sot = 1'b0;
  logic        pix_eot = 1'b0;
  logic        pix_ready;
  logic        blk_valid;
  logic [13:0] blk_energy;
  logic        blk_sot;
  logic [15:0] cfg_norm_const = '0;
  logic        sts_frame_err;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  pme_part #(.ENERGY_WIN(ENERGY_WIN)) dut (.*);

  logic [15:0] meta [64];
  logic [31:0] pixel_total [1];
  logic [11:0] pixels [MAX_PIXELS];
  logic [15:0] blocks [MAX_PIXELS / 64];
  int          pixel_count;
  int          block_count;

  string       data_dir;
  string       case_name;
  int          stall_percent = 0;
  int          seed = 1;
  int          errors = 0;
  longint      cycle = 0;
  int          sent = 0;
  int          blocks_seen = 0;
  int          frame_errors = 0;
  longint      last_block_cycle = -100;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  initial begin
    if (!$value$plusargs("data=%s", data_dir))
      data_dir = "build/back/unit/data/b2b_w5";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "b2b";
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({data_dir, "/meta.hex"}, meta);
    // The committed cases hold one window's blocks, so every window uses the model's.
    $readmemh({data_dir, "/blocks.hex"}, blocks);
    $readmemh({"tests/cases/", case_name, ".pix.hex"}, pixels);
    $readmemh({data_dir, "/pixels.hex"}, pixel_total);
    pixel_count = int'(pixel_total[0]);
    block_count = 0;
    for (int tile = 0; tile < int'(meta[0]); tile++)
      block_count += 4 * int'(meta[2 + tile]);
    if (pixel_count == 0 || block_count == 0) begin
      $display("FAIL no case data for %s", case_name);
      $display("BENCH FAIL");
      $finish;
    end
    cfg_norm_const = meta[1];
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // pixel driver, changing at the falling edge
  initial begin
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    while (sent < pixel_count) begin
      @(negedge clk);
      if (sent < pixel_count && $urandom_range(99) >= stall_percent) begin
        pix_valid = 1'b1;
        pix_data = pixels[sent][9:0];
        pix_eot = pixels[sent][10];
        pix_sot = pixels[sent][11];
      end else begin
        pix_valid = 1'b0;
      end
    end
    pix_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (pix_valid && pix_ready)
      sent <= sent + 1;
    if (sts_frame_err)
      frame_errors++;
  end

  // No output is unknown once the reset has acted (seen in four-state simulators).
  always @(posedge clk)
    if (cycle > 48 && ^{pix_ready, blk_valid, blk_energy, blk_sot, sts_frame_err, scan_out} === 1'bx)
      fail("unknown output after reset");

  function automatic bit tile_start(int block);
    int first;
    first = 0;
    for (int tile = 0; tile < int'(meta[0]); tile++) begin
      if (block == first)
        return 1;
      first += 4 * int'(meta[2 + tile]);
    end
    return 0;
  endfunction

  // Outputs are judged once the reset has acted.
  always @(posedge clk) begin
    if (cycle > 8 && blk_valid) begin
      if (cycle - last_block_cycle < 8)
        fail($sformatf("blocks %0d cycles apart", cycle - last_block_cycle));
      last_block_cycle = cycle;
      if (blocks_seen >= block_count)
        fail("block beyond the expected count");
      else if (int'(blk_energy) != int'(blocks[blocks_seen]))
        fail($sformatf("block %0d: got %0d, want %0d", blocks_seen, blk_energy, blocks[blocks_seen]));
      if (blk_sot !== tile_start(blocks_seen))
        fail($sformatf("block %0d: blk_sot %b", blocks_seen, blk_sot));
      blocks_seen++;
    end
  end

  initial begin
    wait (rst_n && sent == pixel_count);

    // 24 flush slots finish the last tile, then the partition stops stepping.
    repeat (25 * 288 + 200) @(posedge clk);
    if (blocks_seen != block_count)
      fail($sformatf("%0d of %0d blocks", blocks_seen, block_count));
    $display("checked %0d blocks of %s, %0d frame errors, stall %0d%%, window %0d", blocks_seen, case_name,
             frame_errors, stall_percent, ENERGY_WIN);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end
endmodule
