// Case library, QP mapping and random numbers shared by the Enargite-PME benches
package pme_tb_pkg;

  localparam int TILE_COLUMNS = 288;
  localparam int NEW_COLUMNS = 256;
  localparam int BLOCKS_PER_ROW = 32;
  localparam int MIN_ROWS = 32;
  localparam int NORM_CONST_RESET = 'h40;
  localparam string CASE_DIR = "tests/cases";

  // Cycles from the partition taking a tile's first pixel to its first
  // blk_valid, at one pixel a cycle. The partition bench measures and checks
  // it, and the top bench adds the pixel port and the QP mapper to it. The
  // block row leaves in slot 31 of the tile; the cycle inside the slot follows
  // the energy window's pipeline, so this value holds for ENERGY_WIN = 3.
  localparam int PART_FIRST_BLOCK_CYCLES = 8956;

  // Pixel port latency at the top: port register, then transport stage
  localparam int PORT_CYCLES = 2;
  localparam int QP_CYCLES = 7;

  // case library
  // A segment is a stretch of one case that the benches stream as a unit: one
  // tile of a clean case, or the whole of a case with framing errors.
  int unsigned pixel_word[$];
  int unsigned block_energy[$];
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
    if (pixels.size() == 0 || blocks.size() == 0 || offsets.size() != blocks.size()) begin
      load_error = {"case ", name, " is empty or its QP file does not match its blocks"};
      return -1;
    end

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
