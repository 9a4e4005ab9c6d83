// Unit testbench of pme_pix_port: order and loss under stalls, throughput,
// and the enable sequence that drops a cut tile
`timescale 1ns/1ps
module pix_port_tb;

  logic       clk = 1'b0;
  logic       run;
  logic       pix_valid;
  logic [9:0] pix_data;
  logic       pix_sot;
  logic       pix_eot;
  logic       pix_ready;
  logic       part_pix_valid;
  logic [9:0] part_pix_data;
  logic       part_pix_sot;
  logic       part_pix_eot;
  logic       part_pix_ready;

  pme_pix_port dut (.*);

  always #0.4715 clk = ~clk;

  string  test;
  int     cycle;
  int     errors;
  int     accepted;
  int     delivered;
  int     dropped;
  int     cuts;
  int     valid_gap;
  int     stall_rate;
  bit     toggle_run;
  bit     enable_model;
  logic [11:0] next_word;
  logic [11:0] in_flight [$];
  int     stream_start;
  int     stream_count;
  int     drain_from;
  int     skid_full;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // Checks at the end of each cycle
  always @(posedge clk) begin
    if (cycle > 3) begin
      if (!enable_model && pix_ready) fail("pix_ready high while the enable is low");
      if (!enable_model && part_pix_valid) fail("pixel offered to the partition while the enable is low");
      if (test == "stream" && cycle > 5 && pix_ready !== enable_model) fail("pix_ready fell with no stall");
      if (pix_valid && pix_ready) begin
        in_flight.push_back({pix_eot, pix_sot, pix_data});
        accepted++;
      end
      if (part_pix_valid && part_pix_ready) begin
        delivered++;
        if (in_flight.size() == 0) begin
          fail($sformatf("pixel %h reached the partition but none is in flight", {part_pix_eot, part_pix_sot, part_pix_data}));
        end else begin
          logic [11:0] expected;
          expected = in_flight.pop_front();
          if ({part_pix_eot, part_pix_sot, part_pix_data} !== expected) begin
            fail($sformatf("partition got %h, expected %h", {part_pix_eot, part_pix_sot, part_pix_data}, expected));
          end
        end
        if (cycle >= stream_start && cycle < stream_start + 2000) stream_count++;
      end
      // a low enable drops everything in flight
      if (!enable_model) begin
        dropped += in_flight.size();
        in_flight.delete();
      end
    end
    if (dut.skid_count == 2'd2) skid_full++;
    enable_model <= run;
  end

  // Stimulus
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pix_valid && pix_ready) begin
      next_word <= next_word + 12'd1;
    end
    if (cycle < drain_from) begin
      if (!(pix_valid && !pix_ready)) begin
        pix_valid <= ($urandom_range(99) >= valid_gap);
      end
    end else begin
      pix_valid <= 1'b0;
    end
    part_pix_ready <= (cycle >= drain_from) || ($urandom_range(99) >= stall_rate) && !(stall_rate > 0 && cycle % 500 > 480);
    if (toggle_run && cycle > 20 && cycle < drain_from) begin
      if (run && $urandom_range(999) < 8) begin
        run <= 1'b0;
        cuts++;
      end else if (!run && $urandom_range(99) < 25) begin
        run <= 1'b1;
      end
    end else if (cycle == 20 || cycle >= drain_from) begin
      run <= 1'b1;
    end
  end

  // The word on the pins is the count of accepted pixels
  assign {pix_eot, pix_sot, pix_data} = next_word;

  initial begin
    errors = 0;
    accepted = 0;
    delivered = 0;
    dropped = 0;
    cuts = 0;
    cycle = 0;
    next_word = 12'd0;
    stream_start = 1000;
    stream_count = 0;
    skid_full = 0;
    drain_from = 30000;
    test = "stream";
    void'($value$plusargs("test=%s", test));
    valid_gap = 0;
    stall_rate = 0;
    toggle_run = 0;
    case (test)
      "stream": ;
      "stalls": begin
        valid_gap = 25;
        stall_rate = 30;
      end
      "enable": begin
        valid_gap = 10;
        stall_rate = 20;
        toggle_run = 1;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    run = 1'b0;
    pix_valid = 1'b0;
    part_pix_ready = 1'b0;
    enable_model = 1'b0;
    repeat (30100) @(posedge clk);
    if (in_flight.size() != 0) fail($sformatf("%0d pixels never reached the partition", in_flight.size()));
    if (test == "stream" && stream_count != 2000) fail($sformatf("%0d pixels in 2000 cycles", stream_count));
    if (test == "enable" && cuts < 50) fail($sformatf("only %0d cuts", cuts));
    if (test == "enable" && dropped == 0) fail("no cut dropped a pixel");
    if (test != "stream" && skid_full == 0) fail("the skid buffer never filled");
    $display("pix_port %s: %0d accepted, %0d delivered, %0d dropped in %0d cuts, %0d in 2000 stream cycles, skid full %0d cycles",
             test, accepted, delivered, dropped, cuts, stream_count, skid_full);
    if (errors == 0 && delivered > 10000) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
