// Replay of a vector case from the bit-accurate model

class vector_case;
  string name;
  logic [167:0] stim[$];
  logic [35:0] expected[$];
  logic [35:0] known[$];
  int checked;
  int mismatches;
  int window_start;
  int window_valid;
  int window_length;

  function new(string case_name);
    name = case_name;
    checked = 0;
    mismatches = 0;
    window_start = -1;
    window_valid = 0;
    window_length = 0;
  endfunction

  // One word a line, x for an undefined digit, // comments allowed
  function bit parse_line(string text, int digits, output logic [167:0] value, output logic [167:0] defined,
                          output bit empty);
    byte character;
    logic [3:0] nibble;
    bit nibble_known;
    int count;

    value = '0;
    defined = '0;
    count = 0;
    empty = 1'b1;
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      nibble_known = 1'b1;
      if (character == "/" || character == "#") break;
      if (character == " " || character == "\t" || character == "\n" || character == "\r" || character == "_") continue;
      if (character >= "0" && character <= "9") nibble = 4'(character - "0");
      else if (character >= "a" && character <= "f") nibble = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F") nibble = 4'(character - "A" + 10);
      else if (character == "x" || character == "X" || character == "z" || character == "Z") begin
        nibble = 4'h0;
        nibble_known = 1'b0;
      end else return 1'b0;
      value = {value[163:0], nibble};
      defined = {defined[163:0], {4{nibble_known}}};
      count++;
      empty = 1'b0;
    end
    return empty || count == digits;
  endfunction

  function int read_file(string path, int digits, bit output_file);
    int fd;
    int line_number;
    string text;
    logic [167:0] value;
    logic [167:0] defined;
    bit empty;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      bench_report::error({"cannot open ", path});
      return -1;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      text = "";
      void'($fgets(text, fd));
      line_number++;
      if (!parse_line(text, digits, value, defined, empty)) begin
        bench_report::error($sformatf("%s line %0d is not a %0d-digit hex word", path, line_number, digits));
        $fclose(fd);
        return -1;
      end
      if (empty) continue;
      if (output_file) begin
        expected.push_back(value[35:0]);
        known.push_back(defined[35:0]);
      end else begin
        stim.push_back(value);
      end
    end
    $fclose(fd);
    return output_file ? expected.size() : stim.size();
  endfunction

  // Number of slots, or -1 when the case cannot be read
  function int load();
    int stim_lines;
    int exp_lines;
    stim_lines = read_file({"tests/cases/", name, ".stim.hex"}, 42, 1'b0);
    exp_lines = read_file({"tests/cases/", name, ".exp.hex"}, 9, 1'b1);
    if (stim_lines <= 0 || exp_lines <= 0) return -1;
    if (stim_lines != exp_lines) begin
      bench_report::error($sformatf("%s: %0d stimulus lines against %0d expected lines", name, stim_lines, exp_lines));
      return -1;
    end
    return stim_lines;
  endfunction

  function int first_strobe();
    foreach (stim[j]) if (stim[j][166]) return j;
    return -1;
  endfunction

  function slot_inputs compose(int line);
    slot_inputs result;
    logic [167:0] word;
    word = (line >= 0 && line < stim.size()) ? stim[line] : '0;
    for (int c = 0; c < CHANNELS; c++) begin
      result.elem_i[c] = word[33*c +: 16];
      result.elem_q[c] = word[33*c + 16 +: 16];
      result.elem_valid[c] = word[33*c + 32];
    end
    result.data = word[163:132];
    result.valid = word[164];
    result.pkt = word[165];
    result.blk = word[166];
    return result;
  endfunction

  // Output at the edge of slot line plus the latency; outputs before line 0 are low
  function void check(int line, slot_outputs out);
    logic [35:0] got;
    logic [35:0] want;
    logic [35:0] mask;

    if (line < -LATENCY || line >= expected.size()) return;
    got = {1'b0, out.blk, out.pkt, out.valid, out.data};
    if (line < 0) begin
      want = '0;
      mask = '1;
    end else begin
      want = expected[line];
      mask = known[line];
      checked++;
    end
    if (((got ^ want) & mask) != 36'd0 || $isunknown(got & mask)) begin
      mismatches++;
      bench_report::error($sformatf("%s line %0d: got %h, expected %h (defined bits %h)", name, line, got, want, mask));
    end

    // Sustained window from the first output block strobe
    if (line >= 0) begin
      if (window_start < 0 && out.blk === 1'b1) window_start = line;
      if (window_start >= 0) begin
        window_length++;
        if (out.valid === 1'b1) window_valid++;
      end
    end
  endfunction
endclass
