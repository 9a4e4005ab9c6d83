// Unit testbench of pme_qp_map: latency, round robin under contention,
// index formula, offset table and its register-port access, and the
// start-of-tile mark carried with each block
`timescale 1ns/1ps
module qp_map_tb;

  logic             clk = 1'b0;
  logic             rst_n;
  logic [7:0]       blk_valid;
  logic [7:0][13:0] blk_energy;
  logic [7:0]       blk_sot;
  logic             table_write;
  logic [5:0]       table_write_index;
  logic [5:0]       table_write_offset;
  logic [5:0]       table_read_index;
  logic [5:0]       table_read_offset;
  logic [7:0]       qp_valid;
  logic [7:0][5:0]  qp_offset;
  logic [7:0]       qp_sot;

  pme_qp_map dut (.*);

  always #0.4715 clk = ~clk;

  // Reference model state
  int               cycle;
  int               errors;
  int               checked;
  int               max_latency;
  logic [5:0]       model_table [64];
  int               last_emit [8];
  int               queue_energy [8][$];
  int               queue_born [8][$];
  bit               queue_sot [8][$];
  int               pointer;
  bit               read_due [int];
  int               read_pipe [int];
  int               read_index [int];
  int               read_born [int];
  bit               read_sot [int];
  bit               out_due [int];
  int               out_pipe [int];
  int               out_offset [int];
  int               out_born [int];
  bit               out_sot [int];
  int               sot_checked;
  logic [5:0]       last_offset [8];
  bit               seen_offset [8];
  string            test;
  int               mode;
  int               write_rate;
  int               collisions;

  function automatic int model_index(int energy);
    int p;
    int f;
    if (energy == 0) return 0;
    p = 13;
    while (((energy >> p) & 1) == 0) p--;
    f = ((energy << 2) >> p) & 3;
    return 4 * p + f + 1;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // One reference step at the end of cycle e, before the DUT's edge acts
  task automatic model_step(int e);
    int requests;
    int pick;
    // table read of the index stage
    if (read_due.exists(e)) begin
      out_due[e + 3] = 1;
      out_pipe[e + 3] = read_pipe[e];
      out_offset[e + 3] = int'(model_table[read_index[e]]);
      out_born[e + 3] = read_born[e];
      out_sot[e + 3] = read_sot[e];
      read_due.delete(e);
    end
    // register-port read sees the table of this cycle
    if (table_read_offset !== model_table[table_read_index]) begin
      fail($sformatf("table read %0d gave %0d, expected %0d", table_read_index, table_read_offset, model_table[table_read_index]));
    end
    // a write lands after this cycle's reads
    if (table_write) begin
      model_table[table_write_index] = table_write_offset;
    end
    // arbitration among blocks that reached the mapper
    requests = 0;
    for (int k = 0; k < 8; k++) begin
      if (queue_born[k].size() > 0 && queue_born[k][0] + 2 <= e) requests |= 1 << k;
    end
    if (requests != 0) begin
      pick = pointer;
      while (((requests >> pick) & 1) == 0) pick = (pick + 1) % 8;
      pointer = (pick + 1) % 8;
      read_due[e + 2] = 1;
      read_pipe[e + 2] = pick;
      read_index[e + 2] = model_index(queue_energy[pick][0]);
      read_born[e + 2] = queue_born[pick][0];
      read_sot[e + 2] = queue_sot[pick].pop_front();
      void'(queue_energy[pick].pop_front());
      void'(queue_born[pick].pop_front());
    end
  endtask

  task automatic compare_outputs(int e);
    for (int k = 0; k < 8; k++) begin
      bit due;
      due = out_due.exists(e) && out_pipe[e] == k;
      if (qp_valid[k] !== due) begin
        fail($sformatf("pipe %0d qp_valid %b, expected %b", k, qp_valid[k], due));
      end
      if (qp_sot[k] !== (due && out_sot[e])) begin
        fail($sformatf("pipe %0d qp_sot %b, expected %b", k, qp_sot[k], due && out_sot[e]));
      end
      if (due && out_sot[e]) sot_checked++;
      if (due) begin
        int latency;
        latency = e - out_born[e];
        checked++;
        if (latency > max_latency) max_latency = latency;
        if (latency < 7 || latency > 14) fail($sformatf("pipe %0d latency %0d", k, latency));
        if (qp_offset[k] !== 6'(out_offset[e])) begin
          fail($sformatf("pipe %0d offset %0d, expected %0d", k, qp_offset[k], out_offset[e]));
        end
        last_offset[k] = 6'(out_offset[e]);
        seen_offset[k] = 1;
      end else if (seen_offset[k] && qp_offset[k] !== last_offset[k]) begin
        fail($sformatf("pipe %0d offset changed without qp_valid", k));
      end
    end
    if (out_due.exists(e)) begin
      out_due.delete(e);
    end
  endtask

  // Stimulus chooses the inputs of cycle n
  int scripted_energy [$];
  int scripted_pipe [$];
  int gap;

  task automatic drive(int n);
    blk_valid <= 8'd0;
    for (int k = 0; k < 8; k++) blk_energy[k] <= 14'($urandom);
    // blk_sot is random between blocks, where the mapper must ignore it
    blk_sot <= 8'($urandom);
    table_write <= 1'b0;
    table_write_index <= 6'($urandom);
    table_write_offset <= 6'($urandom);
    table_read_index <= 6'($urandom);
    if (n < 40 || n > 20000) return;
    case (mode)
      // isolated blocks, one pipe at a time
      0: begin
        if (gap > 0) begin
          gap--;
        end else if (scripted_energy.size() > 0) begin
          int k;
          k = scripted_pipe.pop_front();
          blk_valid[k] <= 1'b1;
          blk_energy[k] <= 14'(scripted_energy[0]);
          blk_sot[k] <= scripted_energy.size() % 3 == 0;
          queue_sot[k].push_back(scripted_energy.size() % 3 == 0);
          queue_energy[k].push_back(scripted_energy.pop_front());
          queue_born[k].push_back(n);
          last_emit[k] = n;
          gap = 10;
        end
      end
      // every pipe at once, every eighth cycle
      1: begin
        if (n % 8 == 0) begin
          for (int k = 0; k < 8; k++) begin
            int energy;
            energy = $urandom_range(16383);
            blk_valid[k] <= 1'b1;
            blk_energy[k] <= 14'(energy);
            blk_sot[k] <= energy[0];
            queue_sot[k].push_back(energy[0]);
            queue_energy[k].push_back(energy);
            queue_born[k].push_back(n);
            last_emit[k] = n;
          end
        end
      end
      // random blocks at least eight cycles apart on each pipe
      default: begin
        for (int k = 0; k < 8; k++) begin
          if (n - last_emit[k] >= 8 && $urandom_range(99) < 40) begin
            int energy;
            bit first;
            energy = ($urandom_range(3) == 0) ? 0 : ($urandom_range(16383) >> $urandom_range(13));
            first = $urandom_range(3) == 0;
            blk_valid[k] <= 1'b1;
            blk_energy[k] <= 14'(energy);
            blk_sot[k] <= first;
            queue_sot[k].push_back(first);
            queue_energy[k].push_back(energy);
            queue_born[k].push_back(n);
            last_emit[k] = n;
          end
        end
      end
    endcase
    // table writes, some aimed at the entry that the mapper reads in cycle n
    if ($urandom_range(99) < write_rate) begin
      table_write <= 1'b1;
      if (read_due.exists(n) && $urandom_range(1) == 0) begin
        table_write_index <= 6'(read_index[n]);
        collisions++;
      end
    end
  endtask

  initial begin
    errors = 0;
    checked = 0;
    sot_checked = 0;
    max_latency = 0;
    collisions = 0;
    pointer = 0;
    gap = 0;
    test = "latency";
    void'($value$plusargs("test=%s", test));
    write_rate = 0;
    case (test)
      "latency": mode = 0;
      "burst": mode = 1;
      "random": mode = 2;
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    if (mode != 0) write_rate = 10;
    for (int n = 0; n < 64; n++) model_table[n] = 6'((n >> 2) - 8);
    for (int k = 0; k < 8; k++) begin
      last_emit[k] = -100;
      seen_offset[k] = 0;
    end
    // every index from 0 to 56 with low bits at random, on every pipe
    for (int k = 0; k < 8; k++) begin
      scripted_energy.push_back(0);
      scripted_pipe.push_back(k);
      for (int p = 0; p < 14; p++) begin
        for (int f = 0; f < 4; f++) begin
          int energy;
          energy = (1 << p) | ((f << p) >> 2);
          if (p >= 3) energy |= $urandom_range((1 << (p - 2)) - 1);
          scripted_energy.push_back(energy);
          scripted_pipe.push_back((k + p + f) % 8);
        end
      end
    end
    scripted_energy.push_back(16320);
    scripted_pipe.push_back(3);
    scripted_energy.push_back(16383);
    scripted_pipe.push_back(5);
  end

  initial begin
    rst_n = 1'b0;
    blk_valid = 8'd0;
    blk_sot = 8'd0;
    table_write = 1'b0;
    table_read_index = 6'd0;
    cycle = 0;
    repeat (30) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    int e;
    e = cycle;
    if (rst_n) begin
      model_step(e);
      compare_outputs(e);
    end else if (qp_valid !== 8'd0 && cycle > 2) begin
      fail("qp_valid during reset");
    end
    cycle <= cycle + 1;
    if (rst_n) drive(e + 1);
  end

  initial begin
    #20000;
    repeat (2) @(posedge clk);
    for (int k = 0; k < 8; k++) begin
      if (queue_born[k].size() != 0) fail($sformatf("pipe %0d has %0d blocks never granted", k, queue_born[k].size()));
    end
    if (out_due.size() != 0 || read_due.size() != 0) fail("blocks still in flight at the end");
    if (mode == 0 && max_latency != 7) fail($sformatf("isolated latency reached %0d", max_latency));
    if (mode == 0 && checked != 8 * 57 + 2) fail($sformatf("%0d isolated blocks seen", checked));
    $display("qp_map %s: %0d blocks, %0d with qp_sot, max latency %0d, %0d table write collisions", test, checked,
             sot_checked, max_latency, collisions);
    if (sot_checked == 0 || sot_checked == checked) fail("qp_sot was not seen both high and low");
    if (errors == 0 && checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
