// Two RTL versions of sldc_enc side by side, compared at every output port on every clock edge
`timescale 1ns/1ps

module rtl_compare_tb;

  localparam int CASE_BEATS     = 1 << 17;
  localparam logic [37:0] END_MARK = 38'h3F_FFFF_FFFF;
  localparam int QUIET_CYCLES   = 1200;
  localparam int STALL_LIMIT    = 20000;
  localparam int HISTORY_BYTES  = 2048;
  localparam int QUEUE_LOW      = 64;

  localparam int RNG_INPUT    = 0;
  localparam int RNG_OUTPUT   = 1;
  localparam int RNG_PT       = 2;
  localparam int RNG_SCENARIO = 3;
  localparam int RNG_RESET    = 4;

  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [3:0]  tkeep;
    logic [31:0] tdata;
  } beat_t;

  typedef struct {
    beat_t beat;
    int    gap;
  } entry_t;

  // Shared inputs
  logic         clk_core;
  logic         clk_buf;
  logic         rst_core_n;
  logic         rst_buf_n;
  logic [31:0]  s_axis_tdata;
  logic [3:0]   s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         s_axis_tvalid;
  logic         m_axis_tready;
  logic [143:0] pt_in_data;
  logic         pt_in_valid;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;

  // Outputs of each version
  wire          old_s_axis_tready, new_s_axis_tready;
  wire  [31:0]  old_m_axis_tdata,  new_m_axis_tdata;
  wire  [3:0]   old_m_axis_tkeep,  new_m_axis_tkeep;
  wire          old_m_axis_tlast,  new_m_axis_tlast;
  wire          old_m_axis_tuser,  new_m_axis_tuser;
  wire          old_m_axis_tvalid, new_m_axis_tvalid;
  wire  [143:0] old_pt_out_data,   new_pt_out_data;
  wire          old_pt_out_valid,  new_pt_out_valid;
  wire  [8:0]   old_scan_out,      new_scan_out;

  sldc_enc_old u_old (
    .clk_core      (clk_core),
    .clk_buf       (clk_buf),
    .rst_core_n    (rst_core_n),
    .rst_buf_n     (rst_buf_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (old_s_axis_tready),
    .m_axis_tdata  (old_m_axis_tdata),
    .m_axis_tkeep  (old_m_axis_tkeep),
    .m_axis_tlast  (old_m_axis_tlast),
    .m_axis_tuser  (old_m_axis_tuser),
    .m_axis_tvalid (old_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (old_pt_out_data),
    .pt_out_valid  (old_pt_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (old_scan_out)
  );

  sldc_enc_new u_new (
    .clk_core      (clk_core),
    .clk_buf       (clk_buf),
    .rst_core_n    (rst_core_n),
    .rst_buf_n     (rst_buf_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (new_s_axis_tready),
    .m_axis_tdata  (new_m_axis_tdata),
    .m_axis_tkeep  (new_m_axis_tkeep),
    .m_axis_tlast  (new_m_axis_tlast),
    .m_axis_tuser  (new_m_axis_tuser),
    .m_axis_tvalid (new_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (new_pt_out_data),
    .pt_out_valid  (new_pt_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (new_scan_out)
  );

  // Settings
  string  run_mode;
  string  case_list;
  string  case_dir;
  string  old_name;
  string  new_name;
  int     seed;
  int     stall;
  int     run_cycles;
  real    core_period;
  real    buf_period;

  // Counters
  longint core_cycle;
  longint buf_cycle;
  longint core_edges;
  longint buf_edges;
  longint beats_in;
  longint beats_out;
  longint packets_out;
  longint pt_beats;
  longint commands_in;
  longint records_queued;
  int     core_resets;
  int     buf_resets;
  int     longest_gap;
  longint last_progress;
  longint unsigned rng [5];

  // Source
  entry_t send_q [$];
  int     input_gap;
  int     gap_run;
  bit     out_hold;
  int     out_mode;
  int     out_run;
  int     pt_mode;

  // Generator
  byte unsigned stage [$];
  byte unsigned history [$];
  logic [37:0]  case_in [CASE_BEATS];
  int           case_in_count;

  // Random streams
  function automatic int unsigned random_word(int stream);
    longint unsigned x;
    x = rng[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng[stream] = x;
    return x[31:0] ^ x[63:32];
  endfunction

  function automatic int unsigned random_below(int stream, int unsigned limit);
    return random_word(stream) % limit;
  endfunction

  function automatic real random_fraction(int stream);
    return real'(random_below(stream, 1000)) / 1000.0;
  endfunction

  // ---------------------------------------------------------------
  // Comparison

  function automatic void summary();
    $display("rtl_compare: %s against %s, %s: %0d clk_core and %0d clk_buf edges compared, %0d beats in (%0d commands), %0d beats out in %0d packets, %0d pass-through beats, %0d core and %0d buffer resets, longest input gap %0d cycles",
             new_name, old_name, run_mode == "cases" ? $sformatf("cases stall %0d", stall) : $sformatf("random seed %0d", seed),
             core_edges, buf_edges, beats_in, commands_in, beats_out, packets_out, pt_beats, core_resets, buf_resets, longest_gap);
  endfunction

  function automatic void differ(string port, string clock, longint cycle, string old_value, string new_value);
    $display("rtl_compare: %s differs at %s cycle %0d (%0.3f ns): %s %s, %s %s", port, clock, cycle, $realtime,
             old_name, old_value, new_name, new_value);
    summary();
    $display("COMPARE FAIL");
    $error("rtl_compare: %s differs at %s cycle %0d: %s %s, %s %s", port, clock, cycle, old_name, old_value, new_name, new_value);
    $finish;
  endfunction

  `define RTL_COMPARE(port, clock, cycle) \
    if (old_``port !== new_``port) \
      differ(`"port`", clock, cycle, $sformatf("%h", old_``port), $sformatf("%h", new_``port));

  // Rising edges see the values of the cycle before, falling edges the values after it
  always @(clk_core) begin
    `RTL_COMPARE(s_axis_tready, "clk_core", core_cycle)
    `RTL_COMPARE(m_axis_tdata, "clk_core", core_cycle)
    `RTL_COMPARE(m_axis_tkeep, "clk_core", core_cycle)
    `RTL_COMPARE(m_axis_tlast, "clk_core", core_cycle)
    `RTL_COMPARE(m_axis_tuser, "clk_core", core_cycle)
    `RTL_COMPARE(m_axis_tvalid, "clk_core", core_cycle)
    if (old_scan_out[7:0] !== new_scan_out[7:0])
      differ("scan_out[7:0]", "clk_core", core_cycle, $sformatf("%h", old_scan_out[7:0]), $sformatf("%h", new_scan_out[7:0]));
    core_edges++;
  end

  always @(clk_buf) begin
    `RTL_COMPARE(pt_out_data, "clk_buf", buf_cycle)
    `RTL_COMPARE(pt_out_valid, "clk_buf", buf_cycle)
    if (old_scan_out[8] !== new_scan_out[8])
      differ("scan_out[8]", "clk_buf", buf_cycle, $sformatf("%h", old_scan_out[8]), $sformatf("%h", new_scan_out[8]));
    buf_edges++;
  end

  `undef RTL_COMPARE

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (m_axis_tready && old_m_axis_tvalid === 1'b1) begin
      beats_out++;
      last_progress = core_cycle;
      if (old_m_axis_tlast === 1'b1)
        packets_out++;
    end
  end

  always @(posedge clk_buf) begin
    buf_cycle <= buf_cycle + 1;
    if (old_pt_out_valid === 1'b1)
      pt_beats++;
  end

  // ---------------------------------------------------------------
  // Source: one beat a handshake, the gap of each entry before it

  always @(posedge clk_core) begin
    bit taken;
    entry_t next;
    taken = s_axis_tvalid && old_s_axis_tready === 1'b1;
    if (taken) begin
      beats_in++;
      last_progress = core_cycle;
      if (s_axis_tuser)
        commands_in++;
    end
    if (!s_axis_tvalid || taken) begin
      if (input_gap == 0 && send_q.size() > 0 && send_q[0].gap > 0) begin
        input_gap = send_q[0].gap;
        send_q[0].gap = 0;
      end
      if (input_gap > 0 || send_q.size() == 0) begin
        if (input_gap > 0)
          input_gap--;
        gap_run++;

        // An idle bus carries noise
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= random_word(RNG_INPUT);
        s_axis_tkeep <= 4'(random_word(RNG_INPUT));
        s_axis_tlast <= 1'(random_word(RNG_INPUT));
        s_axis_tuser <= 1'(random_word(RNG_INPUT));
      end else begin
        if (gap_run > longest_gap)
          longest_gap = gap_run;
        gap_run = 0;
        next = send_q.pop_front();
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= next.beat.tdata;
        s_axis_tkeep <= next.beat.tkeep;
        s_axis_tlast <= next.beat.tlast;
        s_axis_tuser <= next.beat.tuser;
        if (stall > 0 && random_below(RNG_INPUT, 4) == 0)
          input_gap = 1 + random_below(RNG_INPUT, 8);
      end
    end
  end

  function automatic void queue_beat(beat_t beat, int gap = 0);
    entry_t entry;
    entry.beat = beat;
    entry.gap = gap;
    send_q.push_back(entry);
  endfunction

  // ---------------------------------------------------------------
  // Sink: back-pressure by mode

  always @(posedge clk_core) begin
    if (out_hold) begin
      m_axis_tready <= 1'b0;
    end else if (out_run > 0) begin
      out_run--;
    end else begin
      case (out_mode)
        0: begin
          m_axis_tready <= 1'b1;
        end
        1: begin
          m_axis_tready <= 1'(random_word(RNG_OUTPUT));
        end
        2: begin
          if (m_axis_tready) begin
            m_axis_tready <= 1'b0;
            out_run = random_below(RNG_OUTPUT, 40) == 0 ? 100 + random_below(RNG_OUTPUT, 300) : random_below(RNG_OUTPUT, 12);
          end else begin
            m_axis_tready <= 1'b1;
            out_run = random_below(RNG_OUTPUT, 40);
          end
        end
        default: begin
          m_axis_tready <= random_below(RNG_OUTPUT, 8) == 0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Pass-through

  always @(posedge clk_buf) begin
    case (pt_mode)
      0: pt_in_valid <= 1'b0;
      1: pt_in_valid <= 1'(random_word(RNG_PT));
      2: pt_in_valid <= 1'b1;
      default: pt_in_valid <= random_below(RNG_PT, 16) == 0;
    endcase
    pt_in_data <= {random_word(RNG_PT), random_word(RNG_PT), random_word(RNG_PT), random_word(RNG_PT), 16'(random_word(RNG_PT))};
    scan_in <= 9'(random_word(RNG_PT));
  end

  // ---------------------------------------------------------------
  // Resets, asserted and released mid-cycle of their own clock

  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(core_period * (0.1 + 0.8 * random_fraction(RNG_RESET)));
    rst_core_n = 1'b0;
    core_resets++;
    #(core_period * cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic buf_reset(int cycles);
    @(posedge clk_buf);
    #(buf_period * (0.1 + 0.8 * random_fraction(RNG_RESET)));
    rst_buf_n = 1'b0;
    buf_resets++;
    #(buf_period * cycles);
    rst_buf_n = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // All input taken, then no output beat offered for QUIET_CYCLES
  task automatic wait_quiet(string what);
    int quiet;
    last_progress = core_cycle;
    while (send_q.size() > 0 || s_axis_tvalid || input_gap > 0) begin
      @(posedge clk_core);
      if (core_cycle - last_progress > STALL_LIMIT) begin
        $display("rtl_compare: %s: no beat taken for %0d cycles, %0d beats to send", what, STALL_LIMIT, send_q.size());
        summary();
        $display("COMPARE FAIL");
        $error("rtl_compare: %s: input stalled", what);
        $finish;
      end
    end
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk_core);
      quiet = old_m_axis_tvalid === 1'b0 ? quiet + 1 : 0;
      if (core_cycle - last_progress > STALL_LIMIT) begin
        $display("rtl_compare: %s: no output beat taken for %0d cycles", what, STALL_LIMIT);
        summary();
        $display("COMPARE FAIL");
        $error("rtl_compare: %s: output stalled", what);
        $finish;
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Case files

  task automatic run_case(string name);
    string path;
    for (int i = 0; i < CASE_BEATS; i++)
      case_in[i] = END_MARK;
    case_in[0] = 38'h0;
    path = {case_dir, "/", name, ".in.hex"};
    $readmemh(path, case_in);
    case_in_count = 0;
    while (case_in_count < CASE_BEATS && case_in[case_in_count] != END_MARK)
      case_in_count++;
    if (case_in_count == CASE_BEATS || case_in[0] == 38'h0) begin
      $display("rtl_compare: case %s: %s missing, unreadable or without the end marker", name, path);
      $display("COMPARE FAIL");
      $error("rtl_compare: case %s not read", name);
      $finish;
    end
    $display("rtl_compare: case %s, %0d input beats, from cycle %0d", name, case_in_count, core_cycle);

    core_reset(2 + random_below(RNG_RESET, 3));
    for (int i = 0; i < case_in_count; i++)
      queue_beat(beat_t'(case_in[i]));
    wait_quiet({"case ", name});
  endtask

  // ---------------------------------------------------------------
  // Random records and commands

  string words [16] = '{"tape ", "block ", "record ", "header ", "0000 ", "drive ", "the ", "of ",
                        "stream ", "mark ", "filemark ", "data ", "level ", "compress ", "and ", "\n"};

  function automatic void stage_byte(byte unsigned value);
    stage.push_back(value);
    history.push_back(value);
    if (history.size() > HISTORY_BYTES)
      void'(history.pop_front());
  endfunction

  // A stretch of one kind: noise, text, a run, a copy from the history, or 0xFF-heavy bytes
  function automatic void stage_stretch(int count);
    int kind;
    int distance;
    string word;
    kind = random_below(RNG_SCENARIO, 10);
    if (kind == 0) begin
      repeat (count)
        stage_byte(8'(random_word(RNG_SCENARIO)));
    end else if (kind <= 3) begin
      while (count > 0) begin
        word = words[random_below(RNG_SCENARIO, 16)];
        for (int i = 0; i < word.len() && count > 0; i++, count--)
          stage_byte(word[i]);
      end
    end else if (kind == 4) begin
      repeat (count)
        stage_byte(random_below(RNG_SCENARIO, 2) ? 8'hFF : 8'(random_below(RNG_SCENARIO, 4)));
    end else if (kind == 5) begin
      stage_byte(8'(random_word(RNG_SCENARIO)));
      repeat (count - 1)
        stage_byte(history[history.size() - 1]);
    end else if (history.size() > 2) begin
      // Distances around the 1,023-byte window edge as well as near ones
      case (random_below(RNG_SCENARIO, 4))
        0: distance = 1 + random_below(RNG_SCENARIO, 8);
        1: distance = 1000 + random_below(RNG_SCENARIO, 40);
        default: distance = 1 + random_below(RNG_SCENARIO, 1100);
      endcase
      if (distance > history.size())
        distance = history.size();
      repeat (count) begin
        stage_byte(history[history.size() - distance]);
        if (random_below(RNG_SCENARIO, 60) == 0)
          stage[stage.size() - 1] ^= 8'h01;
      end
    end else begin
      repeat (count)
        stage_byte(8'(random_word(RNG_SCENARIO)));
    end
  endfunction

  function automatic int record_length();
    case (random_below(RNG_SCENARIO, 20))
      0: return 0;
      1, 2, 3, 4, 5: return 1 + random_below(RNG_SCENARIO, 8);
      6, 7, 8, 9, 10, 11, 12: return 9 + random_below(RNG_SCENARIO, 100);
      13, 14, 15, 16, 17, 18: return 100 + random_below(RNG_SCENARIO, 500);
      default: return 600 + random_below(RNG_SCENARIO, 2400);
    endcase
  endfunction

  // Commands of every kind that the interface document names, unknown opcodes included
  function automatic beat_t random_command();
    beat_t beat;
    logic [7:0] opcode;
    logic [7:0] address;
    case (random_below(RNG_SCENARIO, 10))
      0, 1: begin opcode = 8'h01; address = 8'h00; end
      2, 3, 4: begin opcode = 8'h02; address = 8'(random_below(RNG_SCENARIO, 4)); end
      5: begin opcode = 8'h03; address = 8'(random_word(RNG_SCENARIO)); end
      6: begin opcode = 8'h01; address = 8'(1 + random_below(RNG_SCENARIO, 255)); end
      7: begin opcode = 8'h02; address = 8'(4 + random_below(RNG_SCENARIO, 252)); end
      default: begin
        opcode = 8'(random_word(RNG_SCENARIO));
        address = 8'(random_word(RNG_SCENARIO));
      end
    endcase
    beat.tuser = 1'b1;
    beat.tlast = 1'(random_word(RNG_SCENARIO));
    beat.tkeep = 4'(random_word(RNG_SCENARIO));
    beat.tdata = {opcode, address, 16'(random_word(RNG_SCENARIO))};
    return beat;
  endfunction

  function automatic int random_gap();
    case (random_below(RNG_SCENARIO, 40))
      0: return 100 + random_below(RNG_SCENARIO, 900);
      1, 2: return 20 + random_below(RNG_SCENARIO, 80);
      3, 4, 5, 6, 7, 8: return 1 + random_below(RNG_SCENARIO, 8);
      default: return 0;
    endcase
  endfunction

  // One record in full or sparse beats, with commands and gaps between and inside them
  function automatic void queue_random_record(int gap);
    int length;
    int index;
    bit sparse;
    beat_t beat;
    length = record_length();
    while (stage.size() < length)
      stage_stretch(1 + random_below(RNG_SCENARIO, length - stage.size() < 200 ? length - stage.size() : 200));
    sparse = random_below(RNG_SCENARIO, 4) == 0;
    records_queued++;
    index = 0;
    if (length == 0 || (sparse && random_below(RNG_SCENARIO, 4) == 0)) begin
      // Data first, then a beat with no lanes that ends the record
      while (index < stage.size()) begin
        beat.tuser = 1'b0;
        beat.tlast = 1'b0;
        beat.tkeep = 4'hF;
        beat.tdata = random_word(RNG_SCENARIO);
        for (int lane = 0; lane < 4; lane++) begin
          if (index < stage.size())
            beat.tdata[8 * lane +: 8] = stage[index++];
          else
            beat.tkeep[lane] = 1'b0;
        end
        queue_beat(beat, gap + random_gap() / 4);
        gap = 0;
      end
      beat.tuser = 1'b0;
      beat.tlast = 1'b1;
      beat.tkeep = 4'h0;
      beat.tdata = random_word(RNG_SCENARIO);
      queue_beat(beat, gap + random_gap() / 4);
      gap = 0;
    end
    while (index < stage.size()) begin
      beat.tuser = 1'b0;
      beat.tdata = random_word(RNG_SCENARIO);
      beat.tkeep = sparse ? 4'(random_word(RNG_SCENARIO)) : 4'hF;
      for (int lane = 0; lane < 4; lane++) begin
        if (beat.tkeep[lane]) begin
          if (index < stage.size())
            beat.tdata[8 * lane +: 8] = stage[index++];
          else
            beat.tkeep[lane] = 1'b0;
        end
      end
      beat.tlast = index == stage.size();
      queue_beat(beat, gap + (random_below(RNG_SCENARIO, 4) == 0 ? random_gap() / 4 : 0));
      gap = 0;

      // Commands inside the record: the first is held, the rest dropped
      if (!beat.tlast && random_below(RNG_SCENARIO, 120) == 0)
        repeat (1 + random_below(RNG_SCENARIO, 3))
          queue_beat(random_command());
    end
    stage.delete();
  endfunction

  // Keeps the source fed with records, commands and gaps until the run's end
  task automatic random_traffic();
    while (core_cycle < run_cycles) begin
      while (send_q.size() < QUEUE_LOW) begin
        if (random_below(RNG_SCENARIO, 6) == 0)
          queue_beat(random_command(), random_gap());
        else
          queue_random_record(random_gap());
      end
      @(posedge clk_core);
    end
  endtask

  // Back-pressure, pass-through and idle settings change every few thousand cycles
  task automatic random_modes();
    while (core_cycle < run_cycles) begin
      out_mode = random_below(RNG_OUTPUT, 4);
      pt_mode = random_below(RNG_PT, 4);
      if (random_below(RNG_OUTPUT, 6) == 0) begin
        out_hold = 1;
        wait_cycles(200 + random_below(RNG_OUTPUT, 3000));
        out_hold = 0;
      end
      wait_cycles(1000 + random_below(RNG_OUTPUT, 6000));
    end
  endtask

  // A core reset drops what waits in the source and sends Start, sometimes after
  // data that the discard state drops. Buffer resets also come on their own.
  task automatic random_resets();
    int wait_for;
    int kind;
    beat_t beat;
    while (core_cycle < run_cycles) begin
      wait_for = 2000 + random_below(RNG_RESET, 40000);
      if (core_cycle + wait_for >= run_cycles)
        break;
      wait_cycles(wait_for);
      kind = random_below(RNG_RESET, 3);
      case (kind)
        0: buf_reset(2 + random_below(RNG_RESET, 4));
        1: fork
             core_reset(2 + random_below(RNG_RESET, 4));
             buf_reset(2 + random_below(RNG_RESET, 4));
           join
        default: core_reset(2 + random_below(RNG_RESET, 4));
      endcase
      if (kind != 0) begin
        send_q.delete();
        if (random_below(RNG_RESET, 2) == 0) begin
          beat.tuser = 1'b0;
          beat.tlast = 1'(random_word(RNG_RESET));
          beat.tkeep = 4'(random_word(RNG_RESET));
          beat.tdata = random_word(RNG_RESET);
          queue_beat(beat);
        end
        beat.tuser = 1'b1;
        beat.tlast = 1'(random_word(RNG_RESET));
        beat.tkeep = 4'(random_word(RNG_RESET));
        beat.tdata = {8'h03, 24'(random_word(RNG_RESET))};
        queue_beat(beat, random_below(RNG_RESET, 3) == 0 ? random_below(RNG_RESET, 600) : 0);
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Run

  initial begin
    int start;
    core_cycle = 0;
    buf_cycle = 0;
    core_edges = 0;
    buf_edges = 0;
    beats_in = 0;
    beats_out = 0;
    packets_out = 0;
    pt_beats = 0;
    commands_in = 0;
    records_queued = 0;
    core_resets = 0;
    buf_resets = 0;
    longest_gap = 0;
    last_progress = 0;
    input_gap = 0;
    gap_run = 0;
    out_hold = 0;
    out_mode = 0;
    out_run = 0;
    pt_mode = 1;

    if (!$value$plusargs("mode=%s", run_mode))
      run_mode = "random";
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("old=%s", old_name))
      old_name = "old";
    if (!$value$plusargs("new=%s", new_name))
      new_name = "new";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 100000;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    if (!$value$plusargs("buf_period_ns=%f", buf_period))
      buf_period = 6.024;
    for (int i = 0; i < 5; i++)
      rng[i] = 64'h9E37_79B9_7F4A_7C15 * longint'(8 * seed + i + 1);
    $display("rtl_compare: %s (u_new) against %s (u_old), mode %s, seed %0d, stall %0d", new_name, old_name, run_mode, seed, stall);

    clk_core = 1'b0;
    clk_buf = 1'b0;
    rst_core_n = 1'b1;
    rst_buf_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b1;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(buf_period * random_fraction(RNG_SCENARIO));
        forever #(buf_period / 2.0) clk_buf = ~clk_buf;
      end
    join_none

    // Both resets at their minimum length
    wait_cycles(3 + random_below(RNG_SCENARIO, 8));
    fork
      buf_reset(2);
      core_reset(2);
    join

    if (run_mode == "cases") begin
      if (stall > 0) begin
        out_mode = 2;
        pt_mode = 1;
      end
      start = 0;
      for (int i = 0; i <= case_list.len(); i++) begin
        if (i == case_list.len() || case_list[i] == ":") begin
          if (i > start)
            run_case(case_list.substr(start, i - 1));
          start = i + 1;
        end
      end
      if (case_list.len() == 0) begin
        $display("COMPARE FAIL");
        $error("rtl_compare: no case named (+cases=)");
        $finish;
      end
    end else if (run_mode == "random") begin
      beat_t beat;
      beat.tuser = 1'b1;
      beat.tlast = 1'b1;
      beat.tkeep = 4'hF;
      beat.tdata = 32'h0300_0000;
      queue_beat(beat);
      fork
        random_traffic();
        random_modes();
        random_resets();
      join
      out_hold = 0;
      out_mode = 0;
      wait_quiet("random run");
    end else begin
      $display("COMPARE FAIL");
      $error("rtl_compare: unknown mode %s", run_mode);
      $finish;
    end

    summary();
    if (beats_in == 0 || beats_out == 0 || pt_beats == 0) begin
      $display("COMPARE FAIL: the run carried no beat on one of the streams");
      $error("rtl_compare: nothing carried");
    end else begin
      $display("COMPARE PASS");
    end
    $finish;
  end

endmodule
