// Case library, QP mapping and random numbers shared by the Enargite-PME benches
package pme_tb_pkg;

  localparam int TILE_COLUMNS = 288;
  localparam int NEW_COLUMNS = 256;
  localparam int BLOCKS_PER_ROW = 32;
  localparam int MIN_ROWS = 32;
  localparam int NORM_CONST_RESET = 'h40;
  localparam string CASE_DIR = "tests/cases";

  // Pixel port latency at the top: port register, then transport stage
  localparam int PORT_CYCLES = 2;
  localparam int QP_CYCLES = 7;

  // case library
  // A segment is a stretch of one case that the benches stream as a unit: one
  // tile of a clean case, or the whole of a case with framing errors.
  int unsigned pixel_word[$];
  int unsigned block_energy[$];
  bit block_sot[$];
  int unsigned block_qp[$];
  int segment_first_pixel[$];
  int segment_pixels[$];
  int segment_first_block[$];
  int segment_blocks[$];
  int segment_rows[$];
  int segment_errors[$];
  int segment_norm[$];
  string segment_case[$];
  string load_error = "";

  // Energy window width of the loaded cases. The model writes the partition's
  // own setting into every case, and every case must agree.
  int energy_win = 0;

  // Cycles from the partition taking a tile's first pixel to its first
  // blk_valid, at one pixel a cycle. Block row 0 leaves in slot 31, and the
  // window's centre column trails its newest column by h = (W - 1)/2 steps,
  // which the combine follows. The partition bench measures and checks it,
  // and the top bench adds the pixel port and the QP mapper to it.
  function automatic int part_first_block_cycles();
    return 31 * TILE_COLUMNS + 27 + (energy_win - 1) / 2;
  endfunction

  function automatic string strip_comment(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return line.substr(0, i - 1);
      if (line[i] == "/" && i + 1 < line.len() && line[i + 1] == "/")
        return line.substr(0, i - 1);
    end
    return line;
  endfunction

  function automatic bit read_hex(string path, output int unsigned values[$]);
    int fd;
    int code;
    string line;
    int unsigned value;

    values = {};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      load_error = {"cannot open ", path};
      return 0;
    end
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code == 0)
        break;
      line = strip_comment(line);
      if ($sscanf(line, "%h", value) == 1)
        values.push_back(value);
    end
    $fclose(fd);
    return 1;
  endfunction

  // Reads one decimal field of a case's .info file, 'key: value'.
  function automatic bit read_info(string path, string key, output int value);
    int fd;
    int code;
    string line;
    string prefix;

    value = 0;
    prefix = {key, ":"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      load_error = {"cannot open ", path};
      return 0;
    end
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code == 0)
        break;
      if (line.len() > prefix.len() && line.substr(0, prefix.len() - 1) == prefix) begin
        code = $sscanf(line.substr(prefix.len(), line.len() - 1), "%d", value);
        $fclose(fd);
        return code == 1;
      end
    end
    $fclose(fd);
    load_error = {"no ", key, " in ", path};
    return 0;
  endfunction

  // Reads a list of decimal numbers from one field of a case's .info file.
  function automatic bit read_info_list(string path, string key, output int values[$]);
    int fd;
    int code;
    string line;
    string prefix;
    string rest;
    int value;
    int start;

    values = {};
    prefix = {key, ":"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      load_error = {"cannot open ", path};
      return 0;
    end
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code == 0)
        break;
      if (line.len() > prefix.len() && line.substr(0, prefix.len() - 1) == prefix) begin
        $fclose(fd);
        rest = {line.substr(prefix.len(), line.len() - 1), " "};
        start = -1;
        for (int i = 0; i < rest.len(); i++) begin
          if (rest[i] >= "0" && rest[i] <= "9") begin
            if (start < 0)
              start = i;
          end else if (rest[i] == " " || rest[i] == "\t" || rest[i] == "\n" || rest[i] == "\r") begin
            if (start >= 0) begin
              code = $sscanf(rest.substr(start, i - 1), "%d", value);
              values.push_back(value);
              start = -1;
            end
          end else begin
            load_error = {"bad ", key, " list in ", path};
            return 0;
          end
        end
        if (values.size() == 0)
          load_error = {"empty ", key, " list in ", path};
        return values.size() > 0;
      end
    end
    $fclose(fd);
    load_error = {"no ", key, " in ", path};
    return 0;
  endfunction

  function automatic bit word_sot(int unsigned word);
    return word[11];
  endfunction

  function automatic bit word_eot(int unsigned word);
    return word[10];
  endfunction

  // A clean tile has sot on its first pixel only, eot on its last only, and a
  // legal size.
  function automatic bit clean_tile(int first, int count);
    int rows;

    if (count % TILE_COLUMNS != 0)
      return 0;
    rows = count / TILE_COLUMNS;
    if (rows < MIN_ROWS || rows % 8 != 0)
      return 0;
    for (int i = 0; i < count; i++) begin
      if (word_sot(pixel_word[first + i]) != (i == 0))
        return 0;
      if (word_eot(pixel_word[first + i]) != (i == count - 1))
        return 0;
    end
    return 1;
  endfunction

  // Appends a case to the library and returns its first segment, or -1.
  function automatic int load_case(string name);
    int unsigned pixels[$];
    int unsigned blocks[$];
    int unsigned offsets[$];
    int norm;
    int errors;
    int window;
    int tile_rows[$];
    int tile_blocks;
    int first_segment;
    int pixel_base;
    int block_base;
    int start;
    int block_at;
    bit split;

    if (!read_hex({CASE_DIR, "/", name, ".pix.hex"}, pixels))
      return -1;
    if (!read_hex({CASE_DIR, "/", name, ".blk.hex"}, blocks))
      return -1;
    if (!read_hex({CASE_DIR, "/", name, ".qp.hex"}, offsets))
      return -1;
    if (!read_info({CASE_DIR, "/", name, ".info"}, "norm_const", norm))
      return -1;
    if (!read_info({CASE_DIR, "/", name, ".info"}, "frame_errors", errors))
      return -1;
    if (!read_info({CASE_DIR, "/", name, ".info"}, "energy_win", window))
      return -1;
    if (!(window inside {3, 5, 7}) || (energy_win != 0 && window != energy_win)) begin
      load_error = $sformatf("case %s has energy_win %0d, other cases %0d", name, window, energy_win);
      return -1;
    end
    energy_win = window;
    if (!read_info_list({CASE_DIR, "/", name, ".info"}, "rows", tile_rows))
      return -1;
    if (pixels.size() == 0 || blocks.size() == 0 || offsets.size() != blocks.size()) begin
      load_error = {"case ", name, " is empty or its QP file does not match its blocks"};
      return -1;
    end

    // Tiles as the model framed them, padded ones included, mark their first block.
    tile_blocks = 0;
    foreach (tile_rows[i])
      tile_blocks += tile_rows[i] / 8 * BLOCKS_PER_ROW;
    if (tile_blocks != blocks.size()) begin
      load_error = {"case ", name, ": the tile rows do not match the block count"};
      return -1;
    end
    foreach (tile_rows[i])
      for (int b = 0; b < tile_rows[i] / 8 * BLOCKS_PER_ROW; b++)
        block_sot.push_back(b == 0);

    pixel_base = pixel_word.size();
    block_base = block_energy.size();
    foreach (pixels[i])
      pixel_word.push_back(pixels[i]);
    foreach (blocks[i]) begin
      block_energy.push_back(blocks[i]);
      block_qp.push_back(offsets[i]);
    end
    first_segment = segment_pixels.size();

    // tiles of a clean case
    split = errors == 0;
    start = 0;
    block_at = 0;
    while (split && start < pixels.size()) begin
      int count;
      count = 0;
      while (start + count < pixels.size() && !word_eot(pixels[start + count]))
        count++;
      count++;
      if (start + count > pixels.size() || !clean_tile(pixel_base + start, count)) begin
        split = 0;
        break;
      end
      segment_first_pixel.push_back(pixel_base + start);
      segment_pixels.push_back(count);
      segment_first_block.push_back(block_base + block_at);
      segment_blocks.push_back(count / TILE_COLUMNS / 8 * BLOCKS_PER_ROW);
      segment_rows.push_back(count / TILE_COLUMNS);
      segment_errors.push_back(0);
      segment_norm.push_back(norm);
      segment_case.push_back(name);
      block_at += count / TILE_COLUMNS / 8 * BLOCKS_PER_ROW;
      start += count;
    end
    if (split && block_at == blocks.size())
      return first_segment;

    // otherwise one segment for the whole case
    while (segment_pixels.size() > first_segment) begin
      void'(segment_first_pixel.pop_back());
      void'(segment_pixels.pop_back());
      void'(segment_first_block.pop_back());
      void'(segment_blocks.pop_back());
      void'(segment_rows.pop_back());
      void'(segment_errors.pop_back());
      void'(segment_norm.pop_back());
      void'(segment_case.pop_back());
    end
    segment_first_pixel.push_back(pixel_base);
    segment_pixels.push_back(pixels.size());
    segment_first_block.push_back(block_base);
    segment_blocks.push_back(blocks.size());
    segment_rows.push_back(0);
    segment_errors.push_back(errors);
    segment_norm.push_back(norm);
    segment_case.push_back(name);
    return first_segment;
  endfunction

  // QP mapping
  function automatic int qp_index(int unsigned energy);
    int lead;
    int fraction;

    if (energy == 0)
      return 0;
    lead = 0;
    for (int b = 0; b < 14; b++)
      if (energy[b])
        lead = b;
    fraction = ((energy << 2) >> lead) & 3;
    return 4 * lead + fraction + 1;
  endfunction

  function automatic logic [5:0] reset_qp_entry(int index);
    return 6'((index >> 2) - 8);
  endfunction

  // xorshift32
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    return int'(next_random(state) % limit);
  endfunction

endpackage
