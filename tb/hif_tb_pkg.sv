package hif_tb_pkg;

  // register map
  localparam logic [11:0] CTRL            = 12'h000;
  localparam logic [11:0] STATUS          = 12'h004;
  localparam logic [11:0] FRAMES          = 12'h008;
  localparam logic [11:0] CARRIER         = 12'h00C;
  localparam logic [11:0] SHIFTS          = 12'h010;
  localparam logic [11:0] OUT_EXP         = 12'h014;
  localparam logic [11:0] IRQ_ENABLE      = 12'h018;
  localparam logic [11:0] IRQ_STATUS      = 12'h01C;
  localparam logic [11:0] FRAME_COUNT     = 12'h020;
  localparam logic [11:0] SUM_COUNT       = 12'h024;
  localparam logic [11:0] ABORT_COUNT     = 12'h028;
  localparam logic [11:0] SOF_ERROR_COUNT = 12'h02C;
  localparam logic [11:0] DROP_COUNT      = 12'h030;
  localparam logic [11:0] FORMAT_COUNT    = 12'h034;
  localparam logic [11:0] SAT_COUNT       = 12'h038;
  localparam logic [11:0] ACC_SAT_COUNT   = 12'h03C;
  localparam logic [11:0] EXPONENTS       = 12'h040;
  localparam logic [11:0] NEXT_SHIFTS     = 12'h044;
  localparam logic [11:0] PEAK1           = 12'h048;
  localparam logic [11:0] PEAK2           = 12'h04C;
  localparam logic [11:0] PEAK3           = 12'h050;
  localparam logic [11:0] PEAK4           = 12'h054;
  localparam logic [11:0] FRAME_CYCLES    = 12'h058;
  localparam logic [11:0] COEF            = 12'h800;

  localparam int LAST_REGISTER = 'h058;

  // register bits
  localparam logic [31:0] RUN         = 32'h1;
  localparam logic [31:0] ABORT       = 32'h2;
  localparam logic [31:0] MBIST_START = 32'h4;

  localparam int BUSY        = 0;
  localparam int STOPPING    = 1;
  localparam int ABORTING    = 2;
  localparam int MBIST_BUSY  = 3;
  localparam int MBIST_DONE  = 4;
  localparam int MBIST_FAIL  = 5;
  localparam int BANK_FAIL   = 10;
  localparam int WAIT_SOF    = 11;

  localparam logic [31:0] IRQ_SUM   = 32'h1;
  localparam logic [31:0] IRQ_ABORT = 32'h2;
  localparam logic [31:0] IRQ_MBIST = 32'h4;

  // response codes of a transfer
  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int LOST  = 2;

  // stream sizes
  localparam int ROW_BEATS   = 32;
  localparam int FRAME_BEATS = 8192;
  localparam int IMAGE_BEATS = 4096;
  localparam int IMAGE_ROWS  = 128;

  typedef struct packed {
    longint dc;
    longint a1;
    longint fx1;
    longint fy1;
    longint ph1;
    longint a2;
    longint fx2;
    longint fy2;
    longint ph2;
    longint mask;
    longint seed;
  } scene_t;

  typedef struct packed {
    int cx;
    int cy;
    int frames;
    int s1;
    int s2;
    int s3;
    int s4;
    int eout;
    int coef;
  } settings_t;

  typedef struct packed {
    longint index;
    longint c1;
    longint c2;
    longint c3;
    longint c4;
    longint p1;
    longint p2;
    longint p3;
    longint p4;
    longint sat;
    longint acc_sat;
  } frame_result_t;

  // bench state used by every unit
  longint core_cycle = 0;
  int     errors = 0;
  bit     monitors_armed = 0;
  bit     cancel = 0;
  string  cases_dir = "tests/cases";

  int     ready_percent = 100;
  int     gap_percent = 0;
  int     frame_interval = 0;

  int     images_done = 0;
  int     image_base = 0;
  longint image_beats = 0;
  longint sof_cycles[$];
  int     steady_last_start = 0;

  // case contents
  string          case_name = "";
  int             event_kind[$];
  settings_t      event_settings[$];
  string          event_scene[$];
  frame_result_t  expect_frames[$];
  bit             expect_same_sum[$];
  int unsigned    expect_hash[$];
  int             expect_sums = 0;
  int unsigned    expect_image[$];

  localparam int EVENT_SET   = 0;
  localparam int EVENT_FRAME = 1;

  int             cos_table[256];
  bit             cos_loaded = 0;
  scene_t         scenes[string];
  bit             scenes_loaded = 0;
  logic [63:0]    coef_words[4][128];
  bit             coef_read[4];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%0d] %s", core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // line parsing
  string words[$];

  function automatic void split(string line);
    int start = -1;
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      bit blank = 1;
      if (i < line.len()) blank = line[i] inside {8'h20, 8'h09, 8'h0a, 8'h0d, 8'h2c};
      if (blank) begin
        if (start >= 0) words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit is_comment();
    if (words.size() == 0) return 1;
    if (words[0].len() >= 1 && words[0][0] == "#") return 1;
    if (words[0].len() >= 2 && words[0].substr(0, 1) == "//") return 1;
    return 0;
  endfunction

  bit parse_ok = 1;

  function automatic longint number(string text);
    longint value = 0;
    if ($sscanf(text, "%d", value) != 1) parse_ok = 0;
    return value;
  endfunction

  function automatic logic [63:0] hex_number(string text);
    logic [63:0] value = 0;
    if ($sscanf(text, "%h", value) != 1) parse_ok = 0;
    return value;
  endfunction

  function automatic int open_case_file(string name, bit needed);
    int fd = $fopen({cases_dir, "/", name}, "r");
    if (fd == 0 && needed) fail({"cannot open ", cases_dir, "/", name});
    return fd;
  endfunction

  // one hex value a line, comment lines skipped
  logic [63:0] hex_lines[$];

  function automatic bit read_hex_lines(string name, int digits, bit needed);
    int fd = open_case_file(name, needed);
    string line;
    hex_lines.delete();
    if (fd == 0) return 0;
    parse_ok = 1;
    while ($fgets(line, fd) > 0) begin
      split(line);
      if (is_comment()) continue;
      if (words.size() != 1 || words[0].len() != digits) parse_ok = 0;
      hex_lines.push_back(hex_number(words[0]));
    end
    $fclose(fd);
    if (!parse_ok) fail({name, ": expected one value of ", $sformatf("%0d", digits), " hex digits a line"});
    return parse_ok;
  endfunction

  function automatic void read_cos_table();
    if (cos_loaded) return;
    if (!read_hex_lines("cos256.hex", 4, 1)) return;
    if (hex_lines.size() != 256) begin
      fail($sformatf("cos256.hex: %0d values, expected 256", hex_lines.size()));
      return;
    end
    for (int k = 0; k < 256; k++) begin
      int formula = $rtoi($floor(32767.0 * $cos(2.0 * 3.14159265358979323846 * k / 256.0) + 0.5));
      cos_table[k] = int'(signed'(hex_lines[k][15:0]));
      if (cos_table[k] != formula)
        fail($sformatf("cos256.hex: entry %0d is %0d, the formula gives %0d", k, cos_table[k], formula));
    end
    cos_loaded = 1;
  endfunction

  function automatic void read_scenes();
    int fd;
    string line;
    if (scenes_loaded) return;
    fd = open_case_file("scenes.txt", 1);
    if (fd == 0) return;
    parse_ok = 1;
    while ($fgets(line, fd) > 0) begin
      scene_t scene;
      split(line);
      if (is_comment()) continue;
      if (words.size() != 12) begin
        fail({"scenes.txt: expected an identifier and eleven integers: ", line});
        continue;
      end
      scene.dc   = number(words[1]);
      scene.a1   = number(words[2]);
      scene.fx1  = number(words[3]);
      scene.fy1  = number(words[4]);
      scene.ph1  = number(words[5]);
      scene.a2   = number(words[6]);
      scene.fx2  = number(words[7]);
      scene.fy2  = number(words[8]);
      scene.ph2  = number(words[9]);
      scene.mask = number(words[10]);
      scene.seed = number(words[11]);
      if (scene.seed == 0) fail({"scenes.txt: zero seed in scene ", words[0]});
      scenes[words[0]] = scene;
    end
    $fclose(fd);
    if (!parse_ok) fail("scenes.txt: a value is not a decimal integer");
    scenes_loaded = 1;
  endfunction

  function automatic bit read_coef(int table_number);
    if (table_number < 0 || table_number > 3) begin
      fail($sformatf("coefficient table %0d is out of the bench's range", table_number));
      return 0;
    end
    if (coef_read[table_number]) return 1;
    if (!read_hex_lines($sformatf("coef_%0d.hex", table_number), 16, 1)) return 0;
    if (hex_lines.size() != 128) begin
      fail($sformatf("coef_%0d.hex: %0d words, expected 128", table_number, hex_lines.size()));
      return 0;
    end
    for (int k = 0; k < 128; k++) coef_words[table_number][k] = hex_lines[k];
    coef_read[table_number] = 1;
    return 1;
  endfunction

  // pixel generator
  function automatic longint wrap256(longint value);
    return ((value % 256) + 256) % 256;
  endfunction

  function automatic void generate_frame(scene_t scene, ref logic [15:0] pixels [65536]);
    logic [31:0] noise = scene.seed[31:0];
    for (int r = 0; r < 256; r++) begin
      for (int c = 0; c < 256; c++) begin
        longint value;
        noise = noise ^ (noise << 13);
        noise = noise ^ (noise >> 17);
        noise = noise ^ (noise << 5);
        value = scene.dc
              + ((scene.a1 * longint'(cos_table[int'(wrap256(scene.fx1 * c + scene.fy1 * r + scene.ph1))])) >>> 15)
              + ((scene.a2 * longint'(cos_table[int'(wrap256(scene.fx2 * c + scene.fy2 * r + scene.ph2))])) >>> 15)
              + (longint'({32'b0, noise}) & scene.mask);
        if (value < 0) value = 0;
        if (value > 16383) value = 16383;
        pixels[256 * r + c] = value[15:0];
      end
    end
  endfunction

  // next frame's shifts from a frame's exponents and peaks
  function automatic int bit_length(longint value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  // valid only for a frame without saturation events, whose rule takes no worst-case growth
  function automatic logic [31:0] next_shifts(frame_result_t result);
    longint c [5];
    longint p [5];
    longint e [5];
    logic [31:0] packed_shifts = 0;
    c = '{0, result.c1, result.c2, result.c3, result.c4};
    p = '{0, result.p1, result.p2, result.p3, result.p4};
    e[0] = 0;
    for (int k = 1; k <= 4; k++) begin
      longint target = (p[k] != 0) ? c[k - 1] + longint'(bit_length(p[k])) - 14 : c[k];
      e[k] = (target > e[k - 1]) ? target : e[k - 1];
      if (e[k] > e[k - 1] + 31) e[k] = e[k - 1] + 31;
      packed_shifts[8 * (k - 1) +: 5] = 5'(e[k] - e[k - 1]);
    end
    return packed_shifts;
  endfunction

  function automatic logic [31:0] shifts_of(frame_result_t result);
    return {3'b0, 5'(result.c4 - result.c3), 3'b0, 5'(result.c3 - result.c2),
            3'b0, 5'(result.c2 - result.c1), 3'b0, 5'(result.c1)};
  endfunction

  function automatic logic [31:0] shifts_word(settings_t settings);
    return {3'b0, 5'(settings.s4), 3'b0, 5'(settings.s3), 3'b0, 5'(settings.s2), 3'b0, 5'(settings.s1)};
  endfunction

  // case files
  function automatic void clear_case();
    event_kind.delete();
    event_settings.delete();
    event_scene.delete();
    expect_frames.delete();
    expect_same_sum.delete();
    expect_hash.delete();
    expect_image.delete();
    expect_sums = 0;
  endfunction

  function automatic bit read_case_events(string name);
    int fd = open_case_file({name, ".txt"}, 1);
    string line;
    bit first = 1;
    if (fd == 0) return 0;
    parse_ok = 1;
    while ($fgets(line, fd) > 0) begin
      settings_t settings = '0;
      int offset;
      split(line);
      if (is_comment()) continue;
      offset = (words[0] == "set") ? 1 : 0;
      if (words.size() == 9 + offset && (offset == 1 || first)) begin
        settings.cx     = int'(number(words[offset + 0]));
        settings.cy     = int'(number(words[offset + 1]));
        settings.frames = int'(number(words[offset + 2]));
        settings.s1     = int'(number(words[offset + 3]));
        settings.s2     = int'(number(words[offset + 4]));
        settings.s3     = int'(number(words[offset + 5]));
        settings.s4     = int'(number(words[offset + 6]));
        settings.eout   = int'(number(words[offset + 7]));
        settings.coef   = int'(number(words[offset + 8]));
        if (settings.frames < 1 || settings.frames > 256)
          fail($sformatf("%s.txt: frame count %0d out of range", name, settings.frames));
        event_kind.push_back(EVENT_SET);
        event_settings.push_back(settings);
        event_scene.push_back("");
      end else if (words.size() == 2 && words[0] == "frame" || words.size() == 1 && words[0] != "set") begin
        string id = words[words.size() - 1];
        if (!scenes.exists(id)) fail({name, ".txt: unknown scene ", id});
        event_kind.push_back(EVENT_FRAME);
        event_settings.push_back(settings);
        event_scene.push_back(id);
      end else begin
        fail({name, ".txt: unreadable line: ", line});
      end
      first = 0;
    end
    $fclose(fd);
    if (!parse_ok) fail({name, ".txt: a value is not a decimal integer"});
    if (event_kind.size() == 0 || event_kind[0] != EVENT_SET) begin
      fail({name, ".txt: does not begin with the settings"});
      return 0;
    end
    return parse_ok;
  endfunction

  function automatic bit read_case_expect(string name);
    int fd = open_case_file({name, ".expect"}, 1);
    string line;
    int rows = 128;
    if (fd == 0) return 0;
    parse_ok = 1;
    while ($fgets(line, fd) > 0) begin
      split(line);
      if (is_comment()) continue;
      if (words[0] == "F" && words.size() == 12) begin
        frame_result_t result;
        result.index   = number(words[1]);
        result.c1      = number(words[2]);
        result.c2      = number(words[3]);
        result.c3      = number(words[4]);
        result.c4      = number(words[5]);
        result.p1      = number(words[6]);
        result.p2      = number(words[7]);
        result.p3      = number(words[8]);
        result.p4      = number(words[9]);
        result.sat     = number(words[10]);
        result.acc_sat = number(words[11]);
        expect_frames.push_back(result);
      end else if (words[0] == "S" && words.size() == 2) begin
        if (rows != 128) fail($sformatf("%s.expect: sum %0d has %0d rows", name, expect_sums - 1, rows));
        expect_sums++;
        rows = 0;
      end else if (words[0] == "R" && words.size() == 3) begin
        if (number(words[1]) != longint'(rows)) fail({name, ".expect: rows out of order at ", line});
        expect_hash.push_back(32'(hex_number(words[2])));
        rows++;
      end else begin
        fail({name, ".expect: unreadable line: ", line});
      end
    end
    $fclose(fd);
    if (rows != 128) fail($sformatf("%s.expect: last sum has %0d rows", name, rows));
    if (!parse_ok) fail({name, ".expect: a value does not parse"});
    return parse_ok;
  endfunction

  // marks which frames continue their sum, and checks the frame and sum counts
  function automatic void check_case_shape(string name);
    settings_t pending;
    int frames = 0;
    int sums = 0;
    int position = 0;
    int length = 1;
    for (int i = 0; i < event_kind.size(); i++) begin
      if (event_kind[i] == EVENT_SET) begin
        pending = event_settings[i];
        continue;
      end
      if (position == 0) length = pending.frames;
      position++;
      frames++;
      if (position == length) begin
        position = 0;
        sums++;
      end
      expect_same_sum.push_back(position != 0);
    end
    if (frames != expect_frames.size())
      fail($sformatf("%s: %0d frames sent, %0d F lines", name, frames, expect_frames.size()));
    if (sums != expect_sums)
      fail($sformatf("%s: %0d complete sums, %0d S lines", name, sums, expect_sums));
    for (int i = 1; i < expect_frames.size(); i++)
      if (expect_frames[i].index != expect_frames[i - 1].index + 1)
        fail($sformatf("%s.expect: F index %0d follows %0d", name, expect_frames[i].index,
                       expect_frames[i - 1].index));
    for (int i = 0; i + 1 < expect_frames.size(); i++)
      if (expect_same_sum[i] && expect_frames[i].sat == 0
          && shifts_of(expect_frames[i + 1]) != next_shifts(expect_frames[i]))
        fail($sformatf("%s.expect: exponents of frame %0d do not follow from frame %0d", name,
                       expect_frames[i + 1].index, expect_frames[i].index));
  endfunction

  function automatic bit load_case(string name);
    int errors_before = errors;
    read_cos_table();
    read_scenes();
    clear_case();
    case_name = name;
    if (!read_case_events(name)) return 0;
    if (!read_case_expect(name)) return 0;
    check_case_shape(name);
    if (read_hex_lines({name, ".image"}, 8, 0)) begin
      if (hex_lines.size() != 16384) fail($sformatf("%s.image: %0d pixels", name, hex_lines.size()));
      foreach (hex_lines[i]) expect_image.push_back(hex_lines[i][31:0]);
    end
    for (int i = 0; i < event_kind.size(); i++)
      if (event_kind[i] == EVENT_SET) void'(read_coef(event_settings[i].coef));
    return errors == errors_before;
  endfunction

  // keeps the first frames of a case and the sums they complete
  function automatic void shorten_case(int frames);
    int kept = 0;
    int sums = 0;
    int position = 0;
    int length = 1;
    settings_t pending;
    for (int i = 0; i < event_kind.size(); i++) begin
      if (event_kind[i] == EVENT_SET) begin
        pending = event_settings[i];
        continue;
      end
      if (kept == frames) begin
        while (event_kind.size() > i) begin
          void'(event_kind.pop_back());
          void'(event_settings.pop_back());
          void'(event_scene.pop_back());
        end
        break;
      end
      if (position == 0) length = pending.frames;
      position = (position + 1 == length) ? 0 : position + 1;
      if (position == 0) sums++;
      kept++;
    end
    while (expect_frames.size() > kept) begin
      void'(expect_frames.pop_back());
      void'(expect_same_sum.pop_back());
    end
    while (expect_hash.size() > 128 * sums) void'(expect_hash.pop_back());
    expect_sums = sums;
  endfunction

  // cycles a case of one-frame sums to make a longer one
  function automatic bit repeat_case(int frames);
    int          sources[$];
    settings_t   settings = event_settings[0];
    frame_result_t results[$] = expect_frames;
    int unsigned hashes[$] = expect_hash;
    string       scenes_sent[$];
    for (int i = 1; i < event_kind.size(); i++) begin
      if (event_kind[i] == EVENT_SET) begin
        fail({case_name, ": cannot repeat a case that changes its settings"});
        return 0;
      end
      scenes_sent.push_back(event_scene[i]);
    end
    if (settings.frames != 1 || scenes_sent.size() == 0) begin
      fail({case_name, ": only a case of one-frame sums can be repeated"});
      return 0;
    end
    event_kind.delete();
    event_settings.delete();
    event_scene.delete();
    expect_frames.delete();
    expect_same_sum.delete();
    expect_hash.delete();
    event_kind.push_back(EVENT_SET);
    event_settings.push_back(settings);
    event_scene.push_back("");
    for (int i = 0; i < frames; i++) begin
      int source = i % scenes_sent.size();
      frame_result_t result = results[source];
      result.index = longint'(i);
      event_kind.push_back(EVENT_FRAME);
      event_settings.push_back(settings);
      event_scene.push_back(scenes_sent[source]);
      expect_frames.push_back(result);
      expect_same_sum.push_back(0);
      for (int row = 0; row < 128; row++) expect_hash.push_back(hashes[128 * source + row]);
    end
    expect_sums = frames;
    return 1;
  endfunction

endpackage
