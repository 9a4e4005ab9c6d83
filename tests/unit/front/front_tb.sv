`timescale 1ns / 1ps

// Unit bench of the partition front half: ingress, octave-0 reduce and coarse octaves.
// It drives a case's pixel stream and writes the step, L0 and coarse streams to a text file
// for check_front.py, which compares them with the reference model.
module front_tb #(
  parameter int ENERGY_WIN
);
  localparam int HISTORY_BITS = 8 * (ENERGY_WIN - 1);

  logic clk = 1'b0;
  always #0.4715 clk = !clk;

  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [9:0]  pix_data = '0;
  logic        pix_sot = 1'b0;
  logic        pix_eot = 1'b0;
  logic        pix_ready;
  logic        step;
  logic [8:0]  step_col;
  logic [9:0]  step_pixel;
  logic [7:0]  slot_count;
  logic        slot_real;
  logic        slot_first;
  logic        sts_frame_err;
  logic [9:0]  g1_data;
  logic        l0_valid;
  logic [8:0]  l0_col;
  logic [7:0]  l0_mag;
  logic        l0_first;
  logic        lc_valid;
  logic [1:0]  lc_band;
  logic [7:0]  lc_col;
  logic [7:0]  lc_mag;
  logic        lc_first;
  logic [2:0]  lc_ring;
  logic [HISTORY_BITS-1:0] lc_history;

  pme_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_sot      (pix_sot),
    .pix_eot      (pix_eot),
    .pix_ready    (pix_ready),
    .step         (step),
    .step_col     (step_col),
    .step_pixel   (step_pixel),
    .slot_count   (slot_count),
    .slot_real    (slot_real),
    .slot_first   (slot_first),
    .sts_frame_err(sts_frame_err)
  );

  pme_reduce0 u_reduce0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (step),
    .step_col  (step_col),
    .step_pixel(step_pixel),
    .slot_count(slot_count),
    .slot_real (slot_real),
    .slot_first(slot_first),
    .g1_data   (g1_data),
    .l0_valid  (l0_valid),
    .l0_col    (l0_col),
    .l0_mag    (l0_mag),
    .l0_first  (l0_first)
  );

  pme_coarse #(.ENERGY_WIN(ENERGY_WIN)) u_coarse (
    .clk       (clk),
    .rst_n     (rst_n),
    .step      (step),
    .step_col  (step_col),
    .slot_count(slot_count),
    .slot_real (slot_real),
    .slot_first(slot_first),
    .g1_data   (g1_data),
    .lc_valid  (lc_valid),
    .lc_band   (lc_band),
    .lc_col    (lc_col),
    .lc_mag    (lc_mag),
    .lc_first  (lc_first),
    .lc_ring   (lc_ring),
    .lc_history(lc_history)
  );

  // stimulus
  logic [11:0] words [];
  int          word_count;
  int          next_word = 0;
  int          gap_percent = 0;
  int          pause_cycles = 0;
  int          paused = 0;
  int unsigned seed = 1;
  string       pixel_file;
  string       dump_file;
  int          dump;

  // run state
  longint cycle = 0;
  longint step_number = 0;
  longint slot_number = 0;
  longint idle_cycles = 0;
  longint refused = 0;
  longint watchdog = 0;

  task automatic load_words(string path);
    int    handle;
    string line;
    int    value;
    words = new[0];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FRONT FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 0 && line.substr(0, 1) != "//" && $sscanf(line, "%h", value) == 1) begin
        words = new[words.size() + 1](words);
        words[words.size() - 1] = 12'(value);
      end
    end
    $fclose(handle);
    word_count = words.size();
  endtask

  initial begin
    if (!$value$plusargs("pix=%s", pixel_file)) begin
      $display("FRONT FAIL no +pix=");
      $finish;
    end
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $display("FRONT FAIL no +dump=");
      $finish;
    end
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("pause=%d", pause_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_words(pixel_file);
    watchdog = 64'(word_count) * (2 + 64'(gap_percent) / 10) + 400000 + 64'(pause_cycles) * 64;
    dump = $fopen(dump_file, "w");
    $fdisplay(dump, "W %0d", ENERGY_WIN);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // drive pixels; a pixel once offered stays until taken
  always @(posedge clk) begin
    logic [11:0] word;
    cycle <= cycle + 1;
    if (rst_n) begin
      if (pix_valid && pix_ready)
        next_word = next_word + 1;
      if (pix_valid && !pix_ready)
        refused <= refused + 1;
      if (!(pix_valid && !pix_ready)) begin
        pix_valid <= 1'b0;
        if (next_word < word_count) begin
          word = words[next_word];
          if (word[11] && next_word > 0 && paused < pause_cycles) begin
            paused = paused + 1;
          end else if ($urandom_range(99) >= gap_percent) begin
            paused = 0;
            pix_valid <= 1'b1;
            pix_data <= word[9:0];
            pix_eot <= word[10];
            pix_sot <= word[11];
          end
        end
      end
    end
  end

  // record the streams in step cycles
  always @(posedge clk) begin
    if (sts_frame_err)
      $fdisplay(dump, "E %0d", cycle);
    if (step) begin
      if (step_col == 9'd0)
        $fdisplay(dump, "S %0d %0d %0d %0d", slot_number, slot_count, slot_real, slot_first);
      if (l0_valid)
        $fdisplay(dump, "L0 %0d %0d %0d %0d %0d", slot_number, step_number, l0_col, l0_mag, l0_first);
      if (lc_valid)
        $fdisplay(dump, "LC %0d %0d %0d %0d %0d %0d %0d %h", slot_number, step_number, lc_band, lc_col,
                  lc_mag, lc_first, lc_ring, lc_history);
      step_number <= step_number + 1;
      if (step_col == 9'd287)
        slot_number <= slot_number + 1;
    end
  end

  // end once every pixel is in and the ingress has stopped stepping
  always @(posedge clk) begin
    if (step || next_word < word_count)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (idle_cycles == 4000) begin
      $fdisplay(dump, "END %0d %0d %0d %0d", cycle, step_number, slot_number, refused);
      $fclose(dump);
      $display("FRONT DONE cycles %0d steps %0d slots %0d refused %0d", cycle, step_number, slot_number, refused);
      $finish;
    end
    if (cycle > watchdog) begin
      $display("FRONT FAIL watchdog at cycle %0d, word %0d of %0d", cycle, next_word, word_count);
      $fclose(dump);
      $finish;
    end
  end
endmodule
