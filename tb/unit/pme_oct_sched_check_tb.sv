// Grant conflict check of pme_oct_sched: quiet before the first reset, live after it
module pme_oct_sched_check_tb;
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       step = 1'b0;
  logic [2:0] request = 3'b000;
  logic       read_enable;
  logic [7:0] read_address;

  pme_oct_sched dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .step           (step),
    .octave1_request(request[0]),
    .octave1_address(8'd1),
    .octave2_request(request[1]),
    .octave2_address(8'd2),
    .octave3_request(request[2]),
    .octave3_address(8'd3),
    .read_enable    (read_enable),
    .read_address   (read_address)
  );

  always #1 clk = !clk;

  initial begin
    // a conflict from the random start, before any reset
    step = 1'b1;
    request = 3'b011;
    repeat (4) @(negedge clk);

    // reset, then legal requests
    rst_n = 1'b0;
    request = 3'b000;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    request = 3'b001;
    @(negedge clk);
    request = 3'b100;
    @(negedge clk);
    request = 3'b000;

    // With +conflict, octaves 1 and 2 ask in one step, which the check must stop.
    if ($test$plusargs("conflict")) begin
      request = 3'b011;
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    $display("PASS no conflict flagged");
    $finish;
  end
endmodule
