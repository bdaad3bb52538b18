// ------------------------------------------------------------------
// pna_tb.sv  Self-checking top-level testbench of pna
// ------------------------------------------------------------------

module pna_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Sizes and constants
  // ------------------------------------------------------------------

  localparam int FILE_MAX     = 300000;
  localparam int STIM_MAX     = 1048576;
  localparam int EXPECT_MAX   = 131072;
  localparam int PACKET_MAX   = 8192;
  localparam int MARKER_MAX   = 4096;
  localparam int FRAME_MAX    = 4096;
  localparam int HISTORY      = 64;
  localparam int LATENCY      = 22;
  localparam int PREROLL      = 6;
  localparam int REPORT_LIMIT = 12;

  localparam logic [39:0] STIM_EMPTY   = 40'hF0_0000_0000;
  localparam logic [7:0]  REPEAT_FLAGS = 8'h20;
  localparam logic [71:0] EXPECT_EMPTY = 72'h0F_0000_0000_0000_0000;
  localparam logic [63:0] ABORT_WORD   = 64'hAB00_0000_0000_0000;

  localparam real HOST_PERIOD  = 10.0;
  localparam real RESET_MIN_NS = 4.0 * HOST_PERIOD;

  // Packet kinds
  localparam int SPECTRUM = 0;
  localparam int RECORD   = 1;
  localparam int STATUS   = 2;
  localparam int ABORTED  = 3;

  // Phase of a burst at the residual stage
  localparam int BURST_UNSEEN = 0;
  localparam int BURST_OPEN   = 1;
  localparam int BURST_CLOSED = 2;

  // ------------------------------------------------------------------
  // Ports and design
  // ------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  wire         trig_burst_start;
  wire         trig_burst_end;
  wire         trig_holdover;
  logic        host_clk;
  logic        host_rst_n;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  logic        m_axis_tready;
  logic        scan_en;
  logic        test_mode;
  logic  [7:0] scan_in;
  wire   [7:0] scan_out;

  pna dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .trig_burst_start (trig_burst_start),
    .trig_burst_end   (trig_burst_end),
    .trig_holdover    (trig_holdover),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (m_axis_tready),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  string test_name;
  string case_name;
  string case_dir;
  real   clk_period;
  real   host_phase;
  int    seed;
  int    tready_mode;
  bit    record_drops_allowed;
  bit    figures_wanted;

  // ------------------------------------------------------------------
  // Case data
  // ------------------------------------------------------------------

  logic [39:0] stim_file [FILE_MAX];
  logic [39:0] stim [STIM_MAX];
  logic [71:0] expect_word [EXPECT_MAX];
  int          stim_lines;
  int          expect_lines;
  int          first_line;

  int          packet_start [4][PACKET_MAX];
  int          packet_count [4];

  bit          line_start [STIM_MAX];
  bit          line_end [STIM_MAX];
  int          line_burst [STIM_MAX];
  int          burst_first [MARKER_MAX];
  int          burst_last [MARKER_MAX];
  int          burst_count;
  int          record_burst [PACKET_MAX];
  int          end_count;

  int          frame_last [FRAME_MAX];
  realtime     frame_time [FRAME_MAX];
  int          frame_count;
  int          spectrum_frame [PACKET_MAX];
  bit          spectrum_frames_known;

  int          meta_cycles;
  int          meta_samples;
  int          meta_bursts;
  int          meta_spectra;
  int          meta_records;
  int          meta_status;
  int          meta_aborted;
  int          meta_words;
  int          window_first;
  int          window_last;

  // ------------------------------------------------------------------
  // Error and check accounting
  // ------------------------------------------------------------------

  int error_total;
  int error_count [string];
  int check_count [string];

  function automatic void fail(string check, string message);
    error_total++;
    if (!error_count.exists(check))
      error_count[check] = 0;
    error_count[check]++;
    if (error_count[check] <= REPORT_LIMIT)
      $display("ERROR %s: %s (at %0.3f ns)", check, message, $realtime);
  endfunction

  function automatic void count(string check);
    if (!check_count.exists(check))
      check_count[check] = 0;
    check_count[check]++;
  endfunction

  task automatic finish_run();
    $display("SUMMARY test=%s case=%s errors=%0d", test_name, case_name, error_total);
    foreach (check_count[name])
      $display("SUMMARY checked %-28s %0d", name, check_count[name]);
    foreach (error_count[name])
      $display("SUMMARY failed  %-28s %0d", name, error_count[name]);
    if (error_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // ------------------------------------------------------------------
  // Packet helpers
  // ------------------------------------------------------------------

  function automatic int kind_of(logic [7:0] type_byte);
    case (type_byte)
      8'h5A:   return SPECTRUM;
      8'hB7:   return RECORD;
      8'hC5:   return STATUS;
      8'hAB:   return ABORTED;
      default: return -1;
    endcase
  endfunction

  function automatic int length_of(int kind);
    case (kind)
      SPECTRUM: return 257;
      RECORD:   return 5;
      STATUS:   return 7;
      default:  return 1;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      SPECTRUM: return "spectrum";
      RECORD:   return "record";
      STATUS:   return "status";
      ABORTED:  return "aborted";
      default:  return "unknown";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  // Blank lines and comments (# or //) carry nothing
  function automatic bit skipped(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#" || text[i] == "/")
        return 1'b1;
      if (text[i] != " " && text[i] != "\t" && text[i] != "\n" && text[i] != "\r")
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // stim[] holds one word a cycle; a repeat line of the file adds copies of the cycle before it
  task automatic read_stimulus();
    string       path;
    int          file_lines;
    logic [31:0] copies;
    path = {case_dir, "/stim.hex"};
    foreach (stim_file[i])
      stim_file[i] = STIM_EMPTY;
    if (!file_exists(path)) begin
      fail("case", {"cannot open ", path});
      finish_run();
    end
    $readmemh(path, stim_file);
    file_lines = 0;
    while (file_lines < FILE_MAX && stim_file[file_lines] !== STIM_EMPTY)
      file_lines++;
    if (file_lines == 0 || file_lines == FILE_MAX) begin
      fail("case", $sformatf("stim.hex holds %0d lines (limit %0d)", file_lines, FILE_MAX - 1));
      finish_run();
    end

    // Expansion
    stim_lines = 0;
    for (int i = 0; i < file_lines; i++) begin
      if (stim_file[i][39:32] == REPEAT_FLAGS && stim_lines > 0) begin
        copies = stim_file[i][31:0];
        if (copies > 32'(STIM_MAX - 1 - stim_lines)) begin
          fail("case", $sformatf("stim.hex line %0d repeats beyond %0d cycles", i, STIM_MAX - 1));
          finish_run();
        end
        for (int c = 0; c < int'(copies); c++) begin
          stim[stim_lines] = stim[stim_lines - 1];
          stim_lines++;
        end
        continue;
      end
      if ($isunknown(stim_file[i]) || stim_file[i][39:37] != 3'b000 || stim_file[i][35] != 1'b0)
        fail("case", $sformatf("stim.hex line %0d is not a stimulus word: %h", i, stim_file[i]));
      if (stim_lines == STIM_MAX - 1) begin
        fail("case", $sformatf("stim.hex holds more than %0d cycles", STIM_MAX - 1));
        finish_run();
      end
      stim[stim_lines] = stim_file[i];
      stim_lines++;
    end
    first_line = 0;
    while (first_line < stim_lines && stim[first_line][36])
      first_line++;
    if (first_line == 0)
      $display("NOTE stim.hex starts without reset lines, the bench reset stands alone");
  endtask

  task automatic read_expected();
    string path;
    int    line;
    int    kind;
    int    length;
    path = {case_dir, "/expect.hex"};
    foreach (expect_word[i])
      expect_word[i] = EXPECT_EMPTY;
    if (!file_exists(path)) begin
      fail("case", {"cannot open ", path});
      finish_run();
    end
    $readmemh(path, expect_word);
    expect_lines = 0;
    while (expect_lines < EXPECT_MAX && expect_word[expect_lines] !== EXPECT_EMPTY)
      expect_lines++;
    if (expect_lines == EXPECT_MAX) begin
      fail("case", "expect.hex fills the whole array");
      finish_run();
    end
    for (int k = 0; k < 4; k++)
      packet_count[k] = 0;
    line = 0;
    while (line < expect_lines) begin
      kind = kind_of(expect_word[line][63:56]);
      if (kind < 0 || $isunknown(expect_word[line]) || expect_word[line][71:64] > 8'h30) begin
        fail("case", $sformatf("expect.hex line %0d does not start a packet: %h", line, expect_word[line]));
        line++;
        continue;
      end
      length = length_of(kind);
      for (int j = 0; j < length; j++) begin
        if (line + j >= expect_lines || expect_word[line + j][68] != (j == length - 1)
            || expect_word[line + j][69] != (kind == ABORTED) || expect_word[line + j][67:64] != 4'h0)
          fail("case", $sformatf("expect.hex packet at line %0d has bad flags at word %0d", line, j));
      end
      packet_start[kind][packet_count[kind]] = line;
      packet_count[kind]++;
      line += length;
    end
  endtask

  task automatic read_meta();
    string path;
    string text;
    string key;
    int    fd;
    int    value;
    path = {case_dir, "/meta.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail("case", {"cannot open ", path});
      finish_run();
    end
    meta_cycles  = -1;
    meta_samples = -1;
    meta_bursts  = -1;
    meta_spectra = -1;
    meta_records = -1;
    meta_status  = -1;
    meta_aborted = -1;
    meta_words   = -1;
    window_first = -1;
    window_last  = -1;
    frame_count  = 0;
    while ($fgets(text, fd) > 0) begin
      if (skipped(text))
        continue;
      if ($sscanf(text, "%s %d", key, value) != 2) begin
        fail("case", {"meta.txt line not read: ", text});
        continue;
      end
      case (key)
        "cycles":       meta_cycles  = value;
        "samples":      meta_samples = value;
        "bursts":       meta_bursts  = value;
        "spectra":      meta_spectra = value;
        "records":      meta_records = value;
        "status":       meta_status  = value;
        "aborted":      meta_aborted = value;
        "words":        meta_words   = value;
        "sustained_first", "window_first": window_first = value;
        "sustained_last", "window_last":   window_last  = value;
        "frame_last": begin
          if (frame_count < FRAME_MAX)
            frame_last[frame_count] = value;
          frame_count++;
        end
        default: $display("NOTE meta.txt key %s is not used", key);
      endcase
    end
    $fclose(fd);
    if (meta_cycles != stim_lines)
      fail("case", $sformatf("meta.txt gives %0d cycles, stim.hex has %0d", meta_cycles, stim_lines));
    if (meta_spectra >= 0 && meta_spectra != packet_count[SPECTRUM])
      fail("case", $sformatf("meta.txt gives %0d spectra, expect.hex has %0d", meta_spectra, packet_count[SPECTRUM]));
    if (meta_records >= 0 && meta_records != packet_count[RECORD])
      fail("case", $sformatf("meta.txt gives %0d records, expect.hex has %0d", meta_records, packet_count[RECORD]));
    if (meta_status >= 0 && meta_status != packet_count[STATUS])
      fail("case", $sformatf("meta.txt gives %0d status, expect.hex has %0d", meta_status, packet_count[STATUS]));
    if (meta_aborted >= 0 && meta_aborted != packet_count[ABORTED])
      fail("case", $sformatf("meta.txt gives %0d aborted, expect.hex has %0d", meta_aborted, packet_count[ABORTED]));
    if (meta_words >= 0 && meta_words != expect_lines)
      fail("case", $sformatf("meta.txt gives %0d words, expect.hex has %0d", meta_words, expect_lines));
    if (frame_count > FRAME_MAX) begin
      fail("case", "meta.txt has more frames than the bench holds");
      frame_count = FRAME_MAX;
    end
  endtask

  task automatic read_markers();
    string path;
    string text;
    string key;
    int    fd;
    int    value;
    int    starts [MARKER_MAX];
    int    ends [MARKER_MAX];
    int    start_count;
    int    next_end;
    int    limit;
    path = {case_dir, "/markers.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail("case", {"cannot open ", path});
      finish_run();
    end
    foreach (line_burst[i])
      line_burst[i] = -1;
    start_count = 0;
    end_count   = 0;
    while ($fgets(text, fd) > 0) begin
      if (skipped(text))
        continue;
      if ($sscanf(text, "%s %d", key, value) != 2 || value < 0 || value >= stim_lines) begin
        fail("case", {"markers.txt line not read: ", text});
        continue;
      end
      if (key == "start" && start_count < MARKER_MAX) begin
        starts[start_count] = value;
        start_count++;
        line_start[value] = 1'b1;
      end else if (key == "end" && end_count < MARKER_MAX) begin
        ends[end_count] = value;
        end_count++;
        line_end[value] = 1'b1;
      end else
        fail("case", {"markers.txt line not read: ", text});
    end
    $fclose(fd);

    // Pair each start with the end before the next start
    burst_count = start_count;
    next_end = 0;
    for (int b = 0; b < start_count; b++) begin
      limit = (b + 1 < start_count) ? starts[b + 1] : stim_lines;
      if (b > 0 && starts[b] <= starts[b - 1])
        fail("case", "markers.txt starts are not in order");
      burst_first[b] = starts[b];
      burst_last[b]  = -1;
      if (next_end < end_count && ends[next_end] >= starts[b] && ends[next_end] < limit) begin
        burst_last[b] = ends[next_end];
        next_end++;
      end
      if (burst_last[b] >= 0) begin
        for (int line = starts[b]; line <= burst_last[b]; line++)
          line_burst[line] = b;
      end else begin
        for (int line = starts[b]; line < limit; line++)
          line_burst[line] = -2;
      end
    end
    if (next_end != end_count)
      fail("case", "markers.txt has an end marker without its start");
    if (meta_bursts >= 0 && meta_bursts != start_count)
      fail("case", $sformatf("meta.txt gives %0d bursts, markers.txt %0d", meta_bursts, start_count));
  endtask

  // Samples as the bench counts them for the holdover checks: tvalid high, tuser low, from the fourth edge after
  // the release of rst_n
  task automatic check_sample_count();
    int released;
    int samples;
    released = 0;
    samples  = 0;
    for (int line = 0; line < stim_lines; line++) begin
      if (stim[line][36])
        released = 0;
      else begin
        released++;
        if (released >= 4 && stim[line][32] && !stim[line][33])
          samples++;
      end
    end
    if (meta_samples >= 0 && samples != meta_samples)
      fail("case", $sformatf("meta.txt gives %0d samples, the bench counts %0d", meta_samples, samples));
  endtask

  // Records pair with the bursts that ended, in order; a burst cut by a reset has no record
  task automatic pair_records();
    int complete;
    complete = 0;
    for (int b = 0; b < burst_count; b++) begin
      if (burst_last[b] < 0)
        continue;
      if (complete < PACKET_MAX)
        record_burst[complete] = b;
      complete++;
    end
    bursts_paired = (complete == packet_count[RECORD]);
  endtask

  // Frame that closes each model spectrum, for the spectrum_cycles figure
  // meta.txt gives one frame_last a spectrum, the last frame of its set
  task automatic plan_spectrum_frames();
    logic [63:0] header;
    spectrum_frames_known = (frame_count == packet_count[SPECTRUM]);
    for (int c = 0; c < packet_count[SPECTRUM]; c++) begin
      header = expect_word[packet_start[SPECTRUM][c]][63:0];
      if (header[48])
        spectrum_frames_known = 1'b0;
      spectrum_frame[c] = c;
    end
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.518;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The host clock starts at an odd phase that the seed moves
  initial begin
    host_clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    host_phase = 3.313 + 0.871 * real'((seed * 7) % 11);
    #(host_phase);
    forever begin
      host_clk = ~host_clk;
      #(HOST_PERIOD / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Core side state
  // ------------------------------------------------------------------

  int      clk_edge;
  int      clk_low_edges;
  int      release_edges;
  bit      judge_clk;
  int      drive_line;
  bit      host_follows_core;
  bit      feeding_done;
  int      next_frame;
  int      hist_line [HISTORY];
  bit      hist_sample [HISTORY];
  bit      burst_seen;
  int      burst_phase [MARKER_MAX];
  int      burst_closed_samples [MARKER_MAX];
  bit      bursts_paired;
  bit      burst_counts_checked;
  bit      end_was_high;
  int      latency_max;
  int      latency_count;
  int      reset_events;
  int      loss_events;
  bit      core_reset_met_spectrum;

  function automatic int slot(int edge_number);
    return ((edge_number % HISTORY) + HISTORY) % HISTORY;
  endfunction

  // History of the lines sampled at each edge
  always @(posedge clk) begin
    clk_edge++;
    if (!rst_n) begin
      clk_low_edges++;
      release_edges = 0;
      burst_seen = 1'b0;
      for (int j = 0; j < HISTORY; j++)
        hist_line[j] = -1;
      if (clk_low_edges >= 2)
        judge_clk = 1'b1;
    end else begin
      clk_low_edges = 0;
      if (release_edges < 1000)
        release_edges++;
      hist_line[slot(clk_edge)]   = drive_line;
      hist_sample[slot(clk_edge)] = (drive_line >= 0) && (release_edges >= 4) && s_axis_tvalid && !s_axis_tuser;
      if (drive_line >= 0 && next_frame < frame_count && drive_line == frame_last[next_frame]) begin
        frame_time[next_frame] = $realtime;
        next_frame++;
      end
    end
  end

  // Markers and holdover, judged in the middle of each cycle
  always @(negedge clk) begin
    if (judge_clk)
      judge_markers();
  end

  task automatic judge_markers();
    int line;
    bit sample;
    bit expect_start;
    bit expect_end;
    int burst;
    line   = hist_line[slot(clk_edge - LATENCY)];
    sample = hist_sample[slot(clk_edge - LATENCY)] && rst_n;
    expect_start = sample && line >= 0 && line_start[line];
    expect_end   = sample && line >= 0 && line_end[line];

    // Start and end pulses
    count("marker_cycles");
    if (trig_burst_start !== expect_start)
      fail("trig_burst_start", $sformatf("edge %0d: %b, expected %b (sample line %0d)", clk_edge, trig_burst_start,
                                         expect_start, line));
    if (trig_burst_end !== expect_end)
      fail("trig_burst_end", $sformatf("edge %0d: %b, expected %b (sample line %0d)", clk_edge, trig_burst_end,
                                       expect_end, line));

    // Residual latency, from the end marker back to its sample
    if (trig_burst_end === 1'b1 && !end_was_high) begin
      for (int j = 0; j < HISTORY; j++) begin
        if (hist_line[slot(clk_edge - j)] >= 0 && line_end[hist_line[slot(clk_edge - j)]]) begin
          latency_max = (j > latency_max) ? j : latency_max;
          latency_count++;
          if (j != LATENCY)
            fail("residual_latency", $sformatf("burst end at %0d edges from its last sample", j));
          break;
        end
      end
    end
    end_was_high = (trig_burst_end === 1'b1);

    // Holdover
    if (!rst_n) begin
      if (trig_holdover !== 1'b0)
        fail("trig_holdover", "high while rst_n is low");
      return;
    end
    if (expect_start)
      burst_seen = 1'b1;
    if (!burst_seen) begin
      count("holdover_before_burst");
      if (trig_holdover !== 1'b0)
        fail("trig_holdover", $sformatf("edge %0d: high before the first burst since reset", clk_edge));
      return;
    end
    if (!sample || line < 0)
      return;
    burst = line_burst[line];
    if (burst == -1) begin
      count("holdover_outside_burst");
      if (trig_holdover !== 1'b1)
        fail("trig_holdover", $sformatf("edge %0d: %b outside a burst (line %0d)", clk_edge, trig_holdover, line));
    end else if (burst >= 0) begin
      count("holdover_in_burst");
      if (line == burst_first[burst]) begin
        burst_phase[burst] = BURST_OPEN;
        burst_closed_samples[burst] = 0;
        if (trig_holdover !== 1'b1)
          fail("trig_holdover", $sformatf("burst %0d: low on its first sample, whose loop is open", burst));
      end else if (burst_phase[burst] != BURST_UNSEEN) begin
        if (trig_holdover === 1'b0) begin
          burst_phase[burst] = BURST_CLOSED;
          burst_closed_samples[burst]++;
        end else if (trig_holdover === 1'b1) begin
          if (burst_phase[burst] == BURST_CLOSED)
            fail("trig_holdover", $sformatf("burst %0d: high again after the loop closed (line %0d)", burst, line));
        end else
          fail("trig_holdover", "unknown value");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // Inputs change a quarter period after the rising edge, so each line is sampled at the next edge
  task automatic next_cycle();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic apply(int line, bit reset_low);
    logic [39:0] word;
    word = (line >= 0) ? stim[line] : 40'h0;
    if (reset_low && rst_n) begin
      rst_n = 1'b0;
      reset_event(1'b1, !host_rst_n, line < 0);
    end
    if (!reset_low && !rst_n) begin
      rst_n = 1'b1;
      if (host_follows_core) begin
        host_rst_n = 1'b1;
        host_follows_core = 1'b0;
        host_release(1'b1);
      end
    end
    s_axis_tvalid = word[32];
    if (word[32]) begin
      s_axis_tdata = word[31:0];
      s_axis_tuser = word[33];
      s_axis_tlast = word[34];
    end else begin
      // Beats without tvalid carry noise, which the ingress must ignore
      s_axis_tdata = $urandom;
      s_axis_tuser = 1'($urandom);
      s_axis_tlast = 1'($urandom);
    end
    drive_line = (line >= 0 && !reset_low) ? line : -1;
  endtask

  task automatic feed(int from, int to);
    for (int line = from; line <= to; line++) begin
      next_cycle();
      apply(line, stim[line][36]);
    end
  endtask

  // Both resets low together for 4 cycles of each clock, released at one instant
  task automatic both_reset_pulse();
    realtime start;
    int      clk_start;
    int      host_start;
    next_cycle();
    host_rst_n = 1'b0;
    host_follows_core = 1'b1;
    apply(-1, 1'b1);
    start      = $realtime;
    clk_start  = clk_edge;
    host_start = host_edge;
    forever begin
      next_cycle();
      if (clk_edge - clk_start >= 4 && host_edge - host_start >= 4 && $realtime - start >= RESET_MIN_NS)
        break;
      apply(-1, 1'b1);
    end
  endtask

  // ------------------------------------------------------------------
  // Host side state
  // ------------------------------------------------------------------

  int          host_edge;
  int          host_low_edges;
  bit          judge_host;
  realtime     host_edge_time;
  bit          host_reset_since_sample;
  bit          sample_valid;
  logic [63:0] sample_data;
  logic        sample_last;
  logic        sample_user;
  bit          offer_open;
  logic [63:0] offer_data;
  logic        offer_last;
  logic        offer_user;
  realtime     offer_time;
  int          idle_host_cycles;
  int          tready_force;
  bit          tready_hold;
  int          short_stall_left;
  int          stall_from [PACKET_MAX];
  int          stall_to [PACKET_MAX];
  int          stall_windows;
  int          stall_index;
  int          long_stall_cycles;

  // Received packet in progress
  bit          rx_open;
  int          rx_kind;
  int          rx_count;
  logic [63:0] rx_words [257];
  int          rx_reset_mark;
  int          rx_loss_mark;
  bit          rx_flag_due;
  realtime     rx_offer_time;
  realtime     rx_first_taken;

  // Aborted-packet words owed by resets
  bit          expect_abort;
  bit          expect_abort_listed;
  bit          abort_after_offer;
  bit          abort_after_offer_listed;
  realtime     core_grace_end;
  bit          silence_armed;
  bit          silence;

  // Matching against the model, kind by kind
  int          next_packet [4];
  int          kind_loss_mark [4];
  int          lost_packets;
  bit          spectrum_flag_due;
  int          spectra_received;
  bit          record_received [PACKET_MAX];
  realtime     record_taken_time [PACKET_MAX];
  int          record_drop_field [PACKET_MAX];
  int          records_dropped;
  int          status_drops_seen;
  int          spectrum_cycles_max;
  int          spectra_timed;

  always @(negedge host_rst_n) begin
    host_reset_since_sample = 1'b1;
  end

  // Outputs are sampled in the middle of the host cycle, where they are stable
  always @(negedge host_clk) begin
    sample_valid = (m_axis_tvalid === 1'b1);
    sample_data  = m_axis_tdata;
    sample_last  = m_axis_tlast;
    sample_user  = m_axis_tuser;
    host_reset_since_sample = !host_rst_n;
    if (judge_host && !host_rst_n && m_axis_tvalid !== 1'b0)
      fail("host_reset", "m_axis_tvalid is not low while host_rst_n is low");
    if (judge_host && host_rst_n && $isunknown(m_axis_tvalid))
      fail("axi_protocol", "m_axis_tvalid unknown");
    drive_tready();
  end

  always @(posedge host_clk) begin
    host_edge++;
    if (!host_rst_n) begin
      host_low_edges++;
      if (host_low_edges >= 2)
        judge_host = 1'b1;
      offer_open = 1'b0;
    end else begin
      host_low_edges = 0;
      if (judge_host && !host_reset_since_sample)
        host_cycle();
    end
    host_edge_time = $realtime;
  end

  task automatic host_cycle();
    bit taken;
    if (offer_open) begin
      count("axi_stable");
      if (!sample_valid || sample_data !== offer_data || sample_last !== offer_last || sample_user !== offer_user)
        fail("axi_stable", $sformatf("offered word %h changed to %h (valid %b) before it was taken", offer_data,
                                     sample_data, sample_valid));
    end
    if (sample_valid && !offer_open)
      offer_time = host_edge_time;
    taken = sample_valid && (m_axis_tready === 1'b1);
    idle_host_cycles = sample_valid ? 0 : idle_host_cycles + 1;
    if (taken)
      take_word(sample_data, sample_last, sample_user, offer_time);
    offer_open = sample_valid && !taken;
    offer_data = sample_data;
    offer_last = sample_last;
    offer_user = sample_user;
  endtask

  // ------------------------------------------------------------------
  // Received words
  // ------------------------------------------------------------------

  task automatic take_word(logic [63:0] data, logic last, logic user, realtime offered);
    bit expected_last;
    bit grace_word;
    count("words");
    if ($isunknown({data, last, user}))
      fail("axi_protocol", $sformatf("unknown bits in a taken word %h", data));

    // Aborted-packet word
    if (user === 1'b1) begin
      count("aborted_words");
      if (data !== ABORT_WORD || last !== 1'b1)
        fail("tuser", $sformatf("tuser high on %h, tlast %b", data, last));
      if (!expect_abort)
        fail("aborted_word", "aborted-packet word with no reset that owes one");
      if (rx_open)
        finish_packet(1'b1);
      if (expect_abort_listed)
        match_abort();
      if (silence_armed)
        silence = 1'b1;
      expect_abort = 1'b0;
      expect_abort_listed = 1'b0;
      return;
    end
    // Words offered within 3 host cycles of rst_n falling may still continue the open packet (interface 7.2)
    grace_word = expect_abort && rx_open && offered <= core_grace_end;
    if (grace_word)
      count("core_reset_grace_words");
    if (expect_abort && !grace_word) begin
      fail("aborted_word", $sformatf("word %h where the reset owes an aborted-packet word", data));
      expect_abort = 1'b0;
      expect_abort_listed = 1'b0;
      if (rx_open)
        finish_packet(1'b1);
    end
    if (data[63:56] == 8'hAB && !rx_open)
      fail("tuser", "aborted-packet word without tuser");
    if (silence)
      fail("reset_core", $sformatf("word %h after the aborted-packet word that closed the cut packet", data));

    // Packet words
    if (!rx_open) begin
      rx_kind = kind_of(data[63:56]);
      if (rx_kind < 0 || rx_kind == ABORTED) begin
        fail("packet_type", $sformatf("packet starts with %h", data));
        return;
      end
      rx_open       = 1'b1;
      rx_count      = 0;
      rx_reset_mark = reset_events;
      rx_loss_mark  = loss_events;
      rx_flag_due   = spectrum_flag_due && rx_kind == SPECTRUM;
      rx_offer_time = offered;
      rx_first_taken = $realtime;
      if (rx_kind == SPECTRUM)
        spectrum_flag_due = 1'b0;
    end
    rx_words[rx_count] = data;
    rx_count++;
    if (rx_kind == SPECTRUM && rx_count > 1) begin
      count("spectrum_bin_labels");
      if (data[63:56] != 8'h00 || data[55:48] != 8'(rx_count - 2))
        fail("spectrum_word", $sformatf("word %0d of a spectrum is %h", rx_count - 1, data));
    end
    expected_last = (rx_count == length_of(rx_kind));
    count("tlast");
    if (last !== expected_last)
      fail("tlast", $sformatf("%s word %0d has tlast %b", kind_name(rx_kind), rx_count - 1, last));
    if (expected_last || last === 1'b1) begin
      finish_packet(1'b0);
      if (grace_word) begin
        expect_abort = 1'b0;
        expect_abort_listed = 1'b0;
      end
    end
    if (abort_after_offer) begin
      abort_after_offer = 1'b0;
      if (rx_open) begin
        expect_abort = 1'b1;
        expect_abort_listed = abort_after_offer_listed;
      end
    end
  endtask

  function automatic logic [63:0] model_word(int kind, int packet, int word);
    return expect_word[packet_start[kind][packet] + word][63:0];
  endfunction

  // Model word as the received packet must show it: host_reset_seen owed after a host reset, and drop counts
  // that depend on host timing under backpressure, judged apart
  function automatic logic [63:0] expected_word(int kind, int candidate, int j);
    logic [63:0] expected;
    expected = model_word(kind, candidate, j);
    if (kind == SPECTRUM && j == 0)
      expected[49] = expected[49] | rx_flag_due;
    if (kind == RECORD && j == 0 && record_drops_allowed && j < rx_count) begin
      expected[52]  = rx_words[j][52];
      expected[7:0] = rx_words[j][7:0];
    end
    if (kind == STATUS && j == 6 && record_drops_allowed && j < rx_count)
      expected[63:48] = rx_words[j][63:48];
    return expected;
  endfunction

  // Compare the received packet with model packet number candidate
  function automatic int first_difference(int kind, int candidate, bit cut);
    if (!cut && rx_count != length_of(kind))
      return rx_count;
    for (int j = 0; j < rx_count; j++)
      if (rx_words[j] !== expected_word(kind, candidate, j))
        return j;
    return -1;
  endfunction

  task automatic finish_packet(bit cut);
    int  candidate;
    int  found;
    int  lost;
    int  difference;
    bit  may_skip;
    rx_open = 1'b0;
    if (rx_count == 0)
      return;
    if (cut) begin
      count("cut_packets");
      if (rx_reset_mark == reset_events)
        fail("aborted_word", $sformatf("%s packet cut after %0d words with no reset", kind_name(rx_kind), rx_count));
    end
    count({kind_name(rx_kind), "_packets"});

    // Whole packets may be missing only where a reset came between two packets of this kind
    may_skip  = rx_loss_mark != kind_loss_mark[rx_kind] || (rx_kind == RECORD && record_drops_allowed);
    found     = -1;
    candidate = next_packet[rx_kind];
    while (candidate < packet_count[rx_kind]) begin
      if (first_difference(rx_kind, candidate, cut) < 0) begin
        found = candidate;
        break;
      end
      if (!may_skip)
        break;
      candidate++;
    end
    kind_loss_mark[rx_kind] = rx_loss_mark;

    if (found < 0) begin
      if (next_packet[rx_kind] >= packet_count[rx_kind])
        fail({kind_name(rx_kind), "_model"}, $sformatf("%s packet beyond the %0d of the model: %h", kind_name(rx_kind),
                                                  packet_count[rx_kind], rx_words[0]));
      else begin
        difference = first_difference(rx_kind, next_packet[rx_kind], cut);
        fail({kind_name(rx_kind), "_model"}, $sformatf("%s %0d word %0d: %h, model %h%s", kind_name(rx_kind),
             next_packet[rx_kind], difference, (difference < rx_count) ? rx_words[difference] : 64'hx,
             expected_word(rx_kind, next_packet[rx_kind], (difference < length_of(rx_kind)) ? difference : 0),
             (difference >= rx_count) ? " (packet short)" : ""));
        if (!may_skip)
          next_packet[rx_kind]++;
      end
      return;
    end

    lost = found - next_packet[rx_kind];
    next_packet[rx_kind] = found + 1;
    if (rx_kind == RECORD && record_drops_allowed)
      account_record(found, lost);
    else
      lost_packets += lost;

    if (rx_kind == SPECTRUM && !cut) begin
      spectra_received++;
      time_spectrum(found);
    end
    if (rx_kind == RECORD) begin
      record_received[found]   = 1'b1;
      record_taken_time[found] = rx_first_taken;
    end
    if (rx_kind == STATUS && record_drops_allowed) begin
      if (int'(rx_words[6][63:48]) < status_drops_seen)
        fail("dropped_records", "status dropped_records went down");
      status_drops_seen = int'(rx_words[6][63:48]);
    end
  endtask

  task automatic match_abort();
    count("aborted_model");
    if (next_packet[ABORTED] >= packet_count[ABORTED])
      fail("aborted_model", $sformatf("aborted-packet word beyond the %0d of the model", packet_count[ABORTED]));
    else
      next_packet[ABORTED]++;
  endtask

  // Drops under backpressure, judged at the end of the run
  task automatic account_record(int found, int lost);
    count("record_drop_flags");
    if (rx_words[0][52] != (rx_words[0][7:0] != 0))
      fail("record_drops", $sformatf("record %0d: records_dropped flag %b with count %0d", found, rx_words[0][52],
                                     rx_words[0][7:0]));
    record_drop_field[found] = int'(rx_words[0][7:0]);
    records_dropped += lost;
  endtask

  // A record sent counts the drops since the record before it was sent. Every drop is counted once, no record
  // counts a drop whose burst had not ended when it was taken, and a record is dropped only with four queued,
  // so the four accepted before it are all taken after its burst ended.
  task automatic record_drop_checks();
    int      counted;
    int      ended_drops;
    int      queued;
    realtime ended;
    if (!bursts_paired) begin
      fail("record_drops", "records do not pair with bursts, drops not judged");
      return;
    end
    counted = 0;
    for (int r = 0; r < packet_count[RECORD]; r++) begin
      if (!record_received[r])
        continue;
      counted += record_drop_field[r];
      ended_drops = 0;
      for (int x = 0; x < packet_count[RECORD]; x++)
        if (!record_received[x] && line_time(burst_last[record_burst[x]]) < record_taken_time[r])
          ended_drops++;
      count("record_drop_counts");
      if (counted > ended_drops)
        fail("record_drops", $sformatf("records up to %0d count %0d drops, %0d dropped records had ended by then", r,
                                       counted, ended_drops));
    end
    if (counted != records_dropped)
      fail("record_drops", $sformatf("records count %0d drops, %0d model records are missing", counted,
                                     records_dropped));
    for (int x = 0; x < packet_count[RECORD]; x++) begin
      if (record_received[x])
        continue;
      count("record_drop_queue");
      ended  = line_time(burst_last[record_burst[x]]);
      queued = 0;
      for (int q = x - 1; q >= 0 && queued < 4; q--) begin
        if (!record_received[q])
          continue;
        if (record_taken_time[q] < ended)
          fail("record_drops", $sformatf("record %0d dropped while record %0d, one of the four ahead, had left", x, q));
        queued++;
      end
      if (queued < 4)
        fail("record_drops", $sformatf("record %0d dropped with %0d records ahead of it", x, queued));
    end
  endtask

  // Time of the edge that sampled a line in the current pass
  realtime line_edge_time [STIM_MAX];

  function automatic realtime line_time(int line);
    return line_edge_time[line];
  endfunction

  always @(posedge clk) begin
    if (drive_line >= 0)
      line_edge_time[drive_line] = $realtime;
  end

  // The measure runs from the frame's last sample to the header on m_axis, so it includes the decimator and
  // window pipeline, the power pass, the queue and the FIFO crossing, and over-states the transform time.
  task automatic time_spectrum(int found);
    int frame;
    int cycles;
    if (!figures_wanted || !spectrum_frames_known)
      return;
    frame = spectrum_frame[found];
    if (frame >= next_frame)
      return;
    cycles = int'($ceil((rx_offer_time - frame_time[frame]) / clk_period));
    spectra_timed++;
    if (cycles > spectrum_cycles_max)
      spectrum_cycles_max = cycles;
  endtask

  // ------------------------------------------------------------------
  // Resets during a run
  // ------------------------------------------------------------------

  // Resets of the bench's own may lose packets; resets of the case are planned by the model to lose none
  task automatic reset_event(bit core, bit host, bit bench);
    if (!judge_clk || !judge_host)
      return;
    reset_events++;
    if (bench)
      loss_events++;
    if (host) begin
      if (rx_open)
        finish_packet(1'b1);
      offer_open = 1'b0;
      abort_after_offer = 1'b0;
      expect_abort = 1'b0;
      spectrum_flag_due = !core;
    end else if (core) begin
      core_grace_end = $realtime + 3.0 * HOST_PERIOD;
      if (rx_open && rx_kind == SPECTRUM || m_axis_tvalid === 1'b1 && kind_of(m_axis_tdata[63:56]) == SPECTRUM
          && m_axis_tlast !== 1'b1)
        core_reset_met_spectrum = 1'b1;
      if (m_axis_tvalid === 1'b1) begin
        abort_after_offer = (m_axis_tlast !== 1'b1);
        abort_after_offer_listed = !bench;
      end else if (rx_open && !expect_abort) begin
        expect_abort = 1'b1;
        expect_abort_listed = !bench;
      end
    end
  endtask

  // After a release of host_rst_n the first word is an aborted-packet word
  task automatic host_release(bit listed);
    if (!judge_host)
      return;
    expect_abort = 1'b1;
    expect_abort_listed = listed;
  endtask

  // ------------------------------------------------------------------
  // Host stream control
  // ------------------------------------------------------------------

  task automatic drive_tready();
    if (tready_hold && host_rst_n) begin
      m_axis_tready = 1'b0;
      return;
    end
    if (!host_rst_n || tready_force > 0) begin
      m_axis_tready = 1'b1;
      if (host_rst_n)
        tready_force--;
      return;
    end
    case (tready_mode)
      1: m_axis_tready = ($urandom % 4) != 0;
      2: begin
        while (stall_index < stall_windows && drive_line >= stall_to[stall_index])
          stall_index++;
        if (stall_index < stall_windows && spectra_received >= stall_index && drive_line >= stall_from[stall_index]
            && !feeding_done) begin
          m_axis_tready = 1'b0;
          long_stall_cycles++;
        end else if (short_stall_left > 0) begin
          short_stall_left--;
          m_axis_tready = 1'b0;
        end else if ($urandom % 64 == 0) begin
          short_stall_left = 1 + $urandom % 48;
          m_axis_tready = 1'b0;
        end else
          m_axis_tready = 1'($urandom);
      end
      default: m_axis_tready = 1'b1;
    endcase
  endtask

  // Long stalls, each over one set's completion and ended 2,000 cycles before the next one, so that the set
  // drains in time and no set is dropped, while the records of the bursts in between meet a full queue
  task automatic plan_stalls();
    if (!spectrum_frames_known || packet_count[SPECTRUM] < 2 || burst_count == 0 || burst_last[0] < 0) begin
      fail("backpressure", "the case has no spectra or bursts to place long stalls by");
      return;
    end
    stall_windows = packet_count[SPECTRUM] - 1;
    for (int c = 0; c < stall_windows; c++) begin
      stall_from[c] = (c == 0) ? burst_last[0] + 64 : 0;
      stall_to[c]   = frame_last[spectrum_frame[c + 1]] - 2000;
      $display("NOTE long stall %0d until line %0d", c, stall_to[c]);
    end
  endtask

  // Host resets alone, each cutting a different place at a different phase
  localparam int CUTS = 6;
  int  cut_kind          [CUTS] = '{SPECTRUM, RECORD, -1, SPECTRUM, RECORD, SPECTRUM};
  int  cut_words         [CUTS] = '{1, 2, 0, 128, 4, 255};
  real cut_assert_delay  [CUTS] = '{1.3, 6.1, 2.5, 3.7, 4.4, 8.8};
  int  cut_low_cycles    [CUTS] = '{4, 5, 7, 4, 4, 6};
  real cut_release_delay [CUTS] = '{0.7, 3.9, 6.6, 8.3, 1.6, 5.5};
  int  cuts_done;
  int  core_cuts_done;

  task automatic host_reset_schedule();
    realtime start;
    int      clk_start;
    int      host_start;
    bit      ready;
    for (int p = 0; p < CUTS; p++) begin
      repeat (1500) @(negedge host_clk);
      forever begin
        @(negedge host_clk);
        if (feeding_done) begin
          fail("reset_host", $sformatf("the stimulus ended before host reset %0d found its %s packet", p,
                                       kind_name(cut_kind[p])));
          return;
        end
        if (cut_kind[p] < 0)
          ready = !rx_open && idle_host_cycles >= 20;
        else
          ready = rx_open && rx_kind == cut_kind[p] && rx_count == cut_words[p];
        if (ready)
          break;
      end
      #(cut_assert_delay[p]);
      if (cut_kind[p] < 0)
        $display("NOTE host reset %0d with no packet open", p);
      else
        $display("NOTE host reset %0d in a %s packet after %0d words", p, kind_name(rx_kind), rx_count);
      host_rst_n = 1'b0;
      reset_event(1'b0, 1'b1, 1'b1);
      start      = $realtime;
      clk_start  = clk_edge;
      host_start = host_edge;
      while (host_edge - host_start < cut_low_cycles[p] || clk_edge - clk_start < 4 || $realtime - start < RESET_MIN_NS)
        @(posedge host_clk);
      #(cut_release_delay[p]);
      tready_force = 2;
      host_rst_n = 1'b1;
      host_release(1'b0);
      cuts_done++;
    end
  endtask

  // Host reset pairs at the end of every second burst. The first reset holds until the burst's record is queued,
  // the second falls within one host_clk cycle of the host domain's release, which is the second host_clk edge
  // after host_rst_n rises (interface 7.1). A record caught by the pair must be lost whole or sent whole, after
  // the aborted-packet word, and the record of the next burst must then arrive whole.
  localparam int PAIR_HOLD_LINES = 60;
  real pair_high [4] = '{9.8, 9.6, 9.3, 8.9};
  int  pairs_done;

  task automatic host_reset_low(int until_line);
    realtime start;
    int      clk_start;
    int      host_start;
    host_rst_n = 1'b0;
    reset_event(1'b0, 1'b1, 1'b1);
    start      = $realtime;
    clk_start  = clk_edge;
    host_start = host_edge;
    while (host_edge - host_start < 4 || clk_edge - clk_start < 4 || $realtime - start < RESET_MIN_NS
           || drive_line < until_line)
      @(posedge host_clk);
    #(2.9);
    host_rst_n = 1'b1;
    host_release(1'b0);
  endtask

  task automatic host_reset_pairs();
    for (int b = 1; b < burst_count; b += 2) begin
      if (burst_last[b] < 0)
        continue;
      while (drive_line < burst_last[b])
        @(posedge clk);
      host_reset_low(burst_last[b] + PAIR_HOLD_LINES);
      repeat (2) @(posedge host_clk);
      #(pair_high[(b / 2) % 4]);
      host_reset_low(-1);
      pairs_done++;
    end
  endtask

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  int watchdog_edges;

  always @(posedge clk) begin
    if (watchdog_edges > 0 && clk_edge > watchdog_edges) begin
      fail("watchdog", $sformatf("run exceeds %0d cycles", watchdog_edges));
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // Run sequences
  // ------------------------------------------------------------------

  task automatic start_pass();
    for (int k = 0; k < 4; k++) begin
      next_packet[k] = 0;
      kind_loss_mark[k] = loss_events;
    end
    for (int b = 0; b < MARKER_MAX; b++) begin
      burst_phase[b] = BURST_UNSEEN;
      burst_closed_samples[b] = 0;
    end
    for (int r = 0; r < PACKET_MAX; r++)
      record_received[r] = 1'b0;
    next_frame          = 0;
    lost_packets        = 0;
    spectra_received    = 0;
    spectrum_cycles_max = 0;
    spectra_timed       = 0;
    latency_max         = 0;
    latency_count       = 0;
    records_dropped     = 0;
    status_drops_seen   = 0;
  endtask

  task automatic run_case();
    #1;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    host_follows_core = 1'b1;
    repeat (PREROLL) begin
      next_cycle();
      apply(-1, 1'b1);
    end
    start_pass();
    if (test_name == "reset_host")
      fork
        host_reset_schedule();
      join_none
    if (test_name == "reset_pair")
      fork
        host_reset_pairs();
      join_none
    feed(0, stim_lines - 1);
    if (test_name == "reset_core")
      core_reset_series();
  endtask

  // rst_n alone, asserted at a given delay after a host edge and held for 4 cycles of each clock; without release
  // it stays low for the replay, whose first line releases it
  task automatic core_cut(real delay, bit let_go);
    realtime start;
    int      clk_start;
    int      host_start;
    apply(-1, 1'b0);
    @(posedge host_clk);
    #(delay);
    rst_n = 1'b0;
    reset_event(1'b1, 1'b0, 1'b1);
    start      = $realtime;
    clk_start  = clk_edge;
    host_start = host_edge;
    forever begin
      next_cycle();
      if (clk_edge - clk_start >= 4 && host_edge - host_start >= 4 && $realtime - start >= RESET_MIN_NS)
        break;
      apply(-1, 1'b1);
    end
    if (let_go)
      apply(-1, 1'b0);
  endtask

  // The case again from its reset, with host_rst_n high, until a packet of the kind has the given words taken
  task automatic replay_until(int kind, int words, output bit found);
    int wait_cycles;
    wait_cycles = 0;
    while ((expect_abort || abort_after_offer || rx_open) && wait_cycles < 2000) begin
      next_cycle();
      apply(-1, 1'b1);
      wait_cycles++;
    end
    start_pass();
    next_packet[ABORTED] = packet_count[ABORTED];
    found = 1'b0;
    for (int line = first_line; line < stim_lines; line++) begin
      next_cycle();
      if (rx_open && rx_kind == kind && rx_count == words) begin
        found = 1'b1;
        break;
      end
      apply(line, stim[line][36]);
    end
  endtask

  // After the case has been checked, rst_n alone cuts burst records at several words and host phases, then a
  // spectrum packet with the FIFO full; each cut packet must be closed by an aborted-packet word, and after the
  // spectrum nothing more may come
  localparam int CORE_CUTS = 8;
  real core_cut_delay [CORE_CUTS] = '{0.4, 1.7, 3.1, 4.6, 5.9, 7.3, 8.6, 9.7};

  task automatic core_reset_series();
    bit found;
    drain();
    check_burst_counts();
    feeding_done = 1'b0;
    core_cut(2.2, 1'b0);
    for (int c = 0; c < CORE_CUTS; c++) begin
      replay_until(RECORD, 1 + c % 4, found);
      if (!found) begin
        fail("reset_core", $sformatf("core cut %0d met no record packet", c));
        return;
      end
      core_cut(core_cut_delay[c], 1'b0);
      core_cuts_done++;
    end
    replay_until(SPECTRUM, 100, found);
    if (!found) begin
      fail("reset_core", "the last pass met no spectrum packet to cut");
      return;
    end
    $display("NOTE rst_n alone in a spectrum packet after %0d words", rx_count);
    silence_armed = 1'b1;
    full_fifo_cut(5.3);
    core_cuts_done++;
  endtask

  // m_axis_tready is held low until the FIFO is full behind the offered word, and rises with rst_n falling. The
  // host side may then offer only the words of the first 3 host_clk cycles (interface 7.2), which take_word checks.
  task automatic full_fifo_cut(real delay);
    int taken;
    tready_hold = 1'b1;
    repeat (96) begin
      next_cycle();
      apply(-1, 1'b0);
    end
    if (m_axis_tvalid !== 1'b1)
      fail("reset_core", "no word offered after the stall before the core reset");
    taken = rx_count;
    fork
      begin
        @(negedge rst_n);
        tready_hold = 1'b0;
      end
    join_none
    core_cut(delay, 1'b1);
    $display("NOTE %0d spectrum words taken after the stall", rx_count - taken);
  endtask

  // From a random start: both resets, part of the workload, both resets in a spectrum packet, the workload again
  task automatic run_reset_both();
    bit cut;
    repeat (10) begin
      next_cycle();
      apply(-1, 1'b0);
    end
    start_pass();
    both_reset_pulse();
    apply(first_line, stim[first_line][36]);
    cut = 1'b0;
    for (int line = first_line + 1; line < stim_lines; line++) begin
      next_cycle();
      if (rx_open && rx_kind == SPECTRUM && rx_count >= 100) begin
        cut = 1'b1;
        break;
      end
      apply(line, stim[line][36]);
    end
    if (!cut) begin
      fail("reset_both", "the first pass met no spectrum packet to cut");
      return;
    end
    $display("NOTE both resets in a spectrum packet after %0d words", rx_count);
    host_rst_n = 1'b0;
    host_follows_core = 1'b1;
    apply(-1, 1'b1);
    start_pass();
    begin
      realtime start;
      int      clk_start;
      int      host_start;
      start      = $realtime;
      clk_start  = clk_edge;
      host_start = host_edge;
      forever begin
        next_cycle();
        if (clk_edge - clk_start >= 4 && host_edge - host_start >= 4 && $realtime - start >= RESET_MIN_NS)
          break;
        apply(-1, 1'b1);
      end
    end
    apply(first_line, stim[first_line][36]);
    feed(first_line + 1, stim_lines - 1);
  endtask

  // Idle cycles until the stream has ended
  task automatic drain();
    int  quiet;
    bit  complete;
    feeding_done = 1'b1;
    quiet = 0;
    for (int cycle = 0; cycle < 40000; cycle++) begin
      next_cycle();
      apply(-1, 1'b0);
      complete = !rx_open && !expect_abort && !abort_after_offer && !offer_open;
      for (int k = 0; k < 4; k++)
        if (next_packet[k] < packet_count[k])
          complete = 1'b0;
      quiet = (m_axis_tvalid === 1'b1) ? 0 : quiet + 1;
      if (complete && quiet >= 64 || quiet >= 16000)
        break;
    end
  endtask

  // ------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------

  // In-record samples are those with holdover low in a burst, which the record counts
  task automatic check_burst_counts();
    logic [63:0] record_word;
    int          burst;
    burst_counts_checked = 1'b1;
    if (!bursts_paired) begin
      fail("trig_holdover", $sformatf("%0d bursts do not pair with %0d records, holdover not compared with them",
                                      burst_count, packet_count[RECORD]));
      return;
    end
    for (int r = 0; r < packet_count[RECORD]; r++) begin
      burst = record_burst[r];
      if (burst_phase[burst] == BURST_UNSEEN)
        continue;
      count("holdover_record_counts");
      record_word = model_word(RECORD, r, 2);
      if (burst_closed_samples[burst] != int'(record_word[31:0]))
        fail("trig_holdover", $sformatf("burst %0d: holdover low on %0d samples, its record counts %0d in record",
                                        burst, burst_closed_samples[burst], record_word[31:0]));
    end
  endtask

  task automatic final_checks();
    int  missing;
    real rate;
    int  samples;

    // Every model packet arrived, unless a reset or a counted drop took it
    for (int k = 0; k < 4; k++) begin
      missing = packet_count[k] - next_packet[k];
      if (missing > 0) begin
        if (kind_loss_mark[k] != loss_events && k != ABORTED && !(k == RECORD && record_drops_allowed))
          lost_packets += missing;
        else
          fail({kind_name(k), "_model"}, $sformatf("%0d of %0d model %s packets not received", missing,
                                                  packet_count[k], kind_name(k)));
      end
    end
    if (rx_open)
      fail("tlast", $sformatf("%s packet left open after %0d words", kind_name(rx_kind), rx_count));
    if (expect_abort || abort_after_offer)
      fail("aborted_word", "an aborted-packet word owed by a reset never came");
    if (lost_packets > 8 * loss_events)
      fail("lost_packets", $sformatf("%0d packets lost over %0d resets of the bench", lost_packets, loss_events));
    if (lost_packets > 0)
      $display("NOTE %0d model packets lost to resets", lost_packets);

    if (!burst_counts_checked)
      check_burst_counts();

    // Run specific
    if (test_name == "reset_host" && cuts_done != CUTS)
      fail("reset_host", $sformatf("%0d of %0d host resets made", cuts_done, CUTS));
    if (test_name == "reset_pair" && (pairs_done == 0 || pairs_done != burst_count / 2))
      fail("reset_pair", $sformatf("%0d reset pairs made for %0d bursts", pairs_done, burst_count));
    if (test_name == "backpressure") begin
      record_drop_checks();
      $display("NOTE %0d records dropped under backpressure, %0d host cycles in long stalls", records_dropped,
               long_stall_cycles);
      if (records_dropped == 0)
        fail("record_drops", "no record was dropped, the full queue was not reached");
      if (status_drops_seen > records_dropped)
        fail("dropped_records", "status counts more drops than the records");
    end
    if (test_name == "reset_core") begin
      if (!core_reset_met_spectrum)
        fail("reset_core", "no rst_n met an open spectrum packet on m_axis");
      if (core_cuts_done != CORE_CUTS + 1)
        fail("reset_core", $sformatf("%0d of %0d core resets made in packets", core_cuts_done, CORE_CUTS + 1));
    end

    // Figures
    if (figures_wanted) begin
      samples = 0;
      for (int line = window_first; line <= window_last && line >= 0 && line < stim_lines; line++)
        if (stim[line][32] && !stim[line][33] && !stim[line][36])
          samples++;
      if (window_first < 0 || window_last < window_first)
        fail("figures", "meta.txt has no sustained window");
      else begin
        rate = real'(samples) / real'(window_last - window_first + 1);
        if (error_count.exists("spectrum_model") || error_count.exists("record_model"))
          $display("NOTE samples_per_cycle withheld: records or spectra differ from the model");
        else
          $display("FIGURE samples_per_cycle %0.4f", rate);
      end
      if (spectra_timed == 0 || spectra_timed != packet_count[SPECTRUM])
        fail("figures", $sformatf("spectrum_cycles measured on %0d of %0d spectra", spectra_timed,
                                  packet_count[SPECTRUM]));
      else
        $display("FIGURE spectrum_cycles %0d", spectrum_cycles_max);
      if (latency_count == 0 || latency_count != end_count)
        fail("figures", $sformatf("residual latency measured on %0d of %0d bursts", latency_count, end_count));
      else
        $display("FIGURE residual_latency_cycles %0d", latency_max);
    end
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    rst_n         = 1'b1;
    host_rst_n    = 1'b1;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    clk_edge            = 0;
    clk_low_edges       = 0;
    release_edges       = 0;
    judge_clk           = 1'b0;
    drive_line          = -1;
    host_follows_core   = 1'b0;
    feeding_done        = 1'b0;
    burst_seen          = 1'b0;
    end_was_high        = 1'b0;
    reset_events        = 0;
    core_reset_met_spectrum = 1'b0;
    host_edge           = 0;
    host_low_edges      = 0;
    judge_host          = 1'b0;
    host_edge_time      = 0;
    offer_open          = 1'b0;
    idle_host_cycles    = 0;
    tready_force        = 0;
    tready_hold         = 1'b0;
    long_stall_cycles   = 0;
    short_stall_left    = 0;
    rx_open             = 1'b0;
    rx_count            = 0;
    expect_abort        = 1'b0;
    expect_abort_listed = 1'b0;
    abort_after_offer   = 1'b0;
    spectrum_flag_due   = 1'b0;
    cuts_done           = 0;
    pairs_done          = 0;
    core_cuts_done      = 0;
    burst_counts_checked = 1'b0;
    loss_events         = 0;
    silence_armed       = 1'b0;
    silence             = 1'b0;
    stall_index         = 0;
    stall_windows       = 0;
    watchdog_edges      = 0;
    error_total         = 0;
    for (int j = 0; j < HISTORY; j++) begin
      hist_line[j]   = -1;
      hist_sample[j] = 1'b0;
    end

    // Settings of the run
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("setup", "no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "reset_host", "reset_both", "backpressure": case_name = "workload";
        default:                                    case_name = test_name;
      endcase
    end
    case_dir = {"tests/cases/", case_name};
    void'($urandom(seed));
    tready_mode          = (test_name == "backpressure") ? 2 : (test_name == "reset_host") ? 1 : 0;
    record_drops_allowed = (test_name == "backpressure");
    figures_wanted       = (test_name == "workload");
    $display("NOTE test %s, case %s, clk %0.3f ns, host_clk 10 ns from %0.3f ns, seed %0d", test_name, case_name,
             clk_period, host_phase, seed);

    // Case files
    foreach (line_start[i]) begin
      line_start[i] = 1'b0;
      line_end[i]   = 1'b0;
    end
    read_stimulus();
    read_expected();
    read_meta();
    read_markers();
    plan_spectrum_frames();
    check_sample_count();
    pair_records();
    $display("NOTE case: %0d lines, %0d spectra, %0d records, %0d status, %0d aborted, %0d bursts, %0d frames",
             stim_lines, packet_count[SPECTRUM], packet_count[RECORD], packet_count[STATUS], packet_count[ABORTED],
             burst_count, frame_count);
    if (error_total > 0)
      finish_run();

    if (tready_mode == 2)
      plan_stalls();

    watchdog_edges = (test_name == "reset_both" || test_name == "reset_core" ? 2 : 1) * (stim_lines + PREROLL + 20)
                     + 100000;
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    if (test_name == "reset_both")
      run_reset_both();
    else
      run_case();
    drain();
    final_checks();
    finish_run();
  end

endmodule
