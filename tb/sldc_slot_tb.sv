// Self-checking testbench of the encoder in its slot, sldc_slot
`timescale 1ns/1ps

module sldc_slot_tb;

  import sldc_decoder_pkg::*;

  // Slot figures
  // The slot's registers take their first values at edge 3 after a release,
  // so no port may take a transfer at edges 1 to 3. An answer takes the
  // encoder's 27 cycles and one more in each slice.
  localparam int SYNC_EDGES      = 2;
  localparam int SLOT_EDGES      = SYNC_EDGES + 1;
  localparam int CLEAR_CYCLES    = 256;
  localparam int READY_SLACK     = 8;
  localparam int CLEAR_END       = SYNC_EDGES + CLEAR_CYCLES + READY_SLACK;
  localparam int ANSWER_CYCLES   = 27 + 2;
  localparam int PT_CYCLES       = 4;
  localparam int IDLE_CYCLES     = 32;
  localparam int SLICE_ENTRIES   = 2;
  localparam int OPEN_CYCLES     = 64;

  // Bench limits
  localparam int STALL_LIMIT     = 20000;
  localparam int FAIL_LIMIT      = 20;
  localparam int CASE_BEATS      = 1 << 17;
  localparam logic [37:0] END_MARK = '1;

  localparam int PACKET_RECORD   = 0;
  localparam int PACKET_ANSWER   = 1;
  localparam int PACKET_NOTICE   = 2;

  localparam int STREAM_INPUT    = 0;
  localparam int STREAM_OUTPUT   = 1;
  localparam int STREAM_PT       = 2;
  localparam int STREAM_SCENARIO = 3;

  // Streams of random records for the rate figures, and the bytes after the first record that each must hold
  localparam int RANDOM65    = 0;
  localparam int BLOCK_SHORT = 1;
  localparam int LENGTHS     = 2;
  localparam int MANY_SHORT  = 3;
  localparam int SHORT_MIX   = 4;
  localparam int ONES_AFTER_BLOCK = 5;
  localparam int RATE_WINDOW_BYTES = 5000;
  localparam int RATE_WINDOW_MARGIN = 1500;
  localparam int MIX_RECORDS = 1500;
  localparam int MIX_WINDOW_BYTES = 10000;

  // Seeds of the short mixes, so that every run draws the same lengths and bytes whatever ran before.
  // These draws fall short of one byte per cycle on the release 1.8 RTL; check that again before changing them.
  localparam longint MANY_SHORT_SEED = 1;
  localparam longint SHORT_MIX_SEED  = 3;
  localparam longint ONES_AFTER_BLOCK_SEED = 4;

  typedef struct packed {
    logic        tuser;
    logic        tlast;
    logic [3:0]  tkeep;
    logic [31:0] tdata;
  } beat_t;

  typedef struct {
    int          kind;
    logic [31:0] value;
    logic [31:0] mask;
    int          length;
    bit          reset_due;
    int          number;
    longint      taken_at;
    bit          idle;
    longint      sink_stalls;
  } packet_t;

  typedef struct {
    logic [143:0] data;
    longint       edge_number;
  } flight_t;

  // Ports
  logic         clk_core;
  logic         clk_buf;
  logic         rst_core_n;
  logic         rst_buf_n;
  logic [31:0]  s_axis_tdata;
  logic [3:0]   s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire  [3:0]   m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  logic [143:0] pt_in_data;
  logic         pt_in_valid;
  wire  [143:0] pt_out_data;
  wire          pt_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [10:0]  scan_in;
  wire  [10:0]  scan_out;

  sldc_slot dut (
    .clk_core      (clk_core),
    .clk_buf       (clk_buf),
    .rst_core_n    (rst_core_n),
    .rst_buf_n     (rst_buf_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Settings
  string  test_list;
  string  case_dir;
  string  item;
  int     seed;
  int     stall;
  int     latency_offset;
  int     block_bytes;
  real    core_period;
  real    buf_period;

  // Bookkeeping
  int     errors;
  longint core_cycle;
  longint last_progress;
  longint unsigned state [4];

  // Input side
  beat_t  send_q [$];
  beat_t  offered;
  int     input_gap;
  longint input_beats;
  longint last_input_cycle;

  // Throughput window
  bit     rate_on;
  bit     rate_open;
  longint rate_first;
  longint rate_last;
  longint rate_bytes;
  int     rate_first_edge;
  int     rate_keep_history;
  int     rate_history_beats;
  longint rate_pending;
  longint rate_previous;
  int     rate_previous_bytes;
  longint rate_gap;
  int     rate_value;

  // Model of the encoder's input
  bit           discard;
  bit           control;
  bit           reset_due;
  int unsigned  records;
  int unsigned  data_bytes;
  int           record_number;
  byte unsigned open_record [$];
  packet_t      expect_q [$];
  byte unsigned expect_bytes [$];

  // Case files
  bit           exact;
  logic [37:0]  case_in [CASE_BEATS];
  logic [37:0]  case_out [CASE_BEATS];
  int           case_in_count;
  int           case_out_count;
  int           out_index;

  // Output side
  bit           out_hold;
  int           out_run;
  beat_t        out_previous;
  bit           out_previous_valid;
  bit           out_known;
  byte unsigned packet_bytes [$];
  int           packet_beats;
  bit           packet_user;
  logic [31:0]  packet_word;
  longint       output_beats;
  longint       packets_checked;
  longint       records_decoded;
  longint       sink_stalls;
  longint       ready_falls;
  longint       latency_exact;
  longint       latency_bound;
  longint       last_ready_high;

  // Resets
  bit           core_checks_on;
  int           core_edges;
  bit           ready_seen;
  int           ready_edge_max;
  int           core_resets;
  int           early_offers;
  int           early_taken;
  int           buf_resets;
  int           clear_taken;
  int           clear_checks;
  int           clear_waiting;
  int           third_edge_min;

  // Pass-through
  bit           pt_checks_on;
  int           pt_mode;
  int           pt_pattern;
  longint       pt_edge;
  int           buf_edges;
  bit           stage_valid [PT_CYCLES];
  logic [143:0] stage_data [PT_CYCLES];
  bit           stage_known [PT_CYCLES];
  flight_t      flight_q [$];
  longint       pt_carried;
  longint       pt_early_offered;
  longint       pt_first_carried;
  int           pt_latency_min;
  int           pt_latency_max;
  int unsigned  pt_count;

  // Clock gates forced open
  bit           gates_open;
  bit           bus_free;
  longint       open_edges;
  longint       open_blank;

  sldc_decoder  decoder;

  // Failures
  function automatic void fail(string text);
    errors++;
    $display("FAIL %0.1f ns [%s] %s", $realtime, item, text);
    if (errors >= FAIL_LIMIT) begin
      $display("bench: stopped after %0d failures", errors);
      finish_fail();
    end
  endfunction

  // A Verilator build stops at the first $error, so the verdict line goes ahead of it there
  function automatic void finish_fail();
`ifdef VERILATOR
    $display("BENCH FAIL");
    $error("bench: %0d failures", errors);
`else
    $error("bench: %0d failures", errors);
    $display("BENCH FAIL");
`endif
    $finish;
  endfunction

  // Random streams
  function automatic int unsigned random_word(int stream);
    longint unsigned x;
    x = state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    state[stream] = x;
    return x[31:0] ^ x[63:32];
  endfunction

  function automatic int unsigned random_below(int stream, int unsigned limit);
    return random_word(stream) % limit;
  endfunction

  function automatic real random_fraction(int stream);
    return real'(random_below(stream, 1000)) / 1000.0;
  endfunction

  function automatic int lanes(logic [3:0] keep);
    return int'(keep[0]) + int'(keep[1]) + int'(keep[2]) + int'(keep[3]);
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("user %0d last %0d keep %04b data %08h", beat.tuser, beat.tlast, beat.tkeep, beat.tdata);
  endfunction

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------
  // Model of the input stream

  // The input slice holds beats through the encoder's clear, and the encoder takes them only when it ends
  function automatic bit slot_idle();
    return expect_q.size() == 0 && packet_beats == 0 && open_record.size() == 0 &&
           core_cycle - last_input_cycle > IDLE_CYCLES && core_edges > CLEAR_END + IDLE_CYCLES;
  endfunction

  function automatic void expect_packet(int kind, logic [31:0] value, logic [31:0] mask, int length, bit idle);
    packet_t packet;
    packet.kind = kind;
    packet.value = value;
    packet.mask = mask;
    packet.length = length;
    packet.reset_due = kind == PACKET_RECORD && reset_due;
    packet.number = record_number;
    packet.taken_at = core_cycle;
    packet.idle = idle;
    packet.sink_stalls = sink_stalls;
    expect_q.push_back(packet);
  endfunction

  function automatic void command(beat_t beat, bit idle);
    logic [7:0] address;
    address = beat.tdata[23:16];
    case (beat.tdata[31:24])
      8'h01:
        if (address == 8'h00)
          control = beat.tdata[0];
        else
          expect_packet(PACKET_ANSWER, 32'hEE00_0002, 32'hFFFF_FFFF, 0, idle);
      8'h02:
        case (address)
          8'h00: expect_packet(PACKET_ANSWER, {8'h00, 23'h0, control}, 32'hFFFF_FFFF, 0, idle);
          8'h01: expect_packet(PACKET_ANSWER, {8'h01, records[23:0]}, 32'hFFFF_FFFF, 0, idle);
          8'h02: expect_packet(PACKET_ANSWER, {8'h02, data_bytes[23:0]}, 32'hFFFF_FFFF, 0, idle);
          8'h03: expect_packet(PACKET_ANSWER, 32'h0300_0000, 32'hFF00_0000, 0, idle);
          default: expect_packet(PACKET_ANSWER, 32'hEE00_0002, 32'hFFFF_FFFF, 0, idle);
        endcase
      8'h03:
        discard = 0;
      default:
        expect_packet(PACKET_ANSWER, 32'hEE00_0002, 32'hFFFF_FFFF, 0, idle);
    endcase
  endfunction

  // Generated traffic never puts a command inside a record
  function automatic void model_beat(beat_t beat);
    bit idle;
    idle = stall == 0 && slot_idle();
    if (beat.tuser) begin
      if (open_record.size() > 0)
        fail("generated traffic put a command inside a record");
      command(beat, idle);
    end else if (!discard) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (beat.tkeep[lane]) begin
          open_record.push_back(beat.tdata[8 * lane +: 8]);
          data_bytes = (data_bytes + 1) & 24'hFF_FFFF;
        end
      end
      // A record without data gives no packet and leaves RECORDS and a due Reset as they are
      if (beat.tlast && open_record.size() > 0) begin
        expect_packet(PACKET_RECORD, 0, 0, open_record.size(), 0);
        foreach (open_record[i])
          expect_bytes.push_back(open_record[i]);
        open_record.delete();
        records = (records + 1) & 24'hFF_FFFF;
        record_number++;
        reset_due = 0;
      end
    end
  endfunction

  function automatic void model_reset();
    expect_q.delete();
    expect_bytes.delete();
    open_record.delete();
    discard = 1;
    control = 1;
    reset_due = 1;
    records = 0;
    data_bytes = 0;
    decoder = new();
    expect_packet(PACKET_NOTICE, 32'hC000_0000, 32'hFFFF_FFFF, 0, 0);
  endfunction

  // Byte counts of this beat and the two data beats before it. The throughput window starts at the first
  // record end with two data beats of its stream before it, and ends at the last record end whose three
  // beats keep as many bytes as at its start, since the slice, skid buffer and framer still hold those
  // bytes when the last beat is taken.
  function automatic int rate_edge(logic [3:0] keep);
    return (rate_keep_history << 4 | lanes(keep)) & 12'hFFF;
  endfunction

  // ---------------------------------------------------------------
  // Input driver

  always @(posedge clk_core) begin
    bit taken;
    taken = s_axis_tvalid && s_axis_tready && core_checks_on;
    if (taken) begin
      input_beats++;
      last_progress = core_cycle;
      if (core_edges <= SLOT_EDGES + 1)
        early_taken++;
      if (rate_on && !offered.tuser) begin
        if (rate_open) begin
          rate_pending += lanes(offered.tkeep);
          if (core_cycle - rate_previous - rate_previous_bytes > rate_gap)
            rate_gap = core_cycle - rate_previous - rate_previous_bytes;
          if (offered.tlast && rate_edge(offered.tkeep) == rate_first_edge) begin
            rate_bytes = rate_pending;
            rate_last = core_cycle;
          end
        end else if (offered.tlast && rate_history_beats >= 2) begin
          rate_open = 1;
          rate_first_edge = rate_edge(offered.tkeep);
          rate_first = core_cycle;
          rate_last = core_cycle;
        end
        rate_previous = core_cycle;
        rate_previous_bytes = lanes(offered.tkeep);
        rate_keep_history = rate_edge(offered.tkeep);
        if (rate_history_beats < 2)
          rate_history_beats++;
      end
      if (!exact)
        model_beat(offered);
      last_input_cycle = core_cycle;
    end

    if (!s_axis_tvalid || taken) begin
      if (input_gap > 0 || send_q.size() == 0 || !rst_core_n) begin
        if (input_gap > 0)
          input_gap--;
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= random_word(STREAM_INPUT);
        s_axis_tkeep <= 4'(random_word(STREAM_INPUT));
        s_axis_tlast <= 1'(random_word(STREAM_INPUT));
        s_axis_tuser <= 1'(random_word(STREAM_INPUT));
      end else begin
        offered = send_q.pop_front();
        s_axis_tvalid <= 1'b1;
        {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= offered;
        if (stall == 1 && random_below(STREAM_INPUT, 4) == 0)
          input_gap = 1 + random_below(STREAM_INPUT, 6);
        else if (stall >= 2 && random_below(STREAM_INPUT, 2) == 0)
          input_gap = 1 + random_below(STREAM_INPUT, 12);
      end
    end
  end

  // Ready falling right after a take, with more beats waiting, shows the input slice's skid entry full
  always @(posedge clk_core) begin
    if (core_checks_on && rst_core_n && s_axis_tvalid && !s_axis_tready && last_input_cycle == core_cycle - 1)
      ready_falls++;
  end

  function automatic void queue_beat(beat_t beat);
    send_q.push_back(beat);
  endfunction

  function automatic void queue_command(logic [7:0] opcode, logic [7:0] address, logic [15:0] value);
    beat_t beat;
    beat.tuser = 1'b1;
    beat.tlast = 1'(random_word(STREAM_SCENARIO));
    beat.tkeep = 4'(random_word(STREAM_SCENARIO));
    beat.tdata = {opcode, address, value};
    queue_beat(beat);
  endfunction

  // ---------------------------------------------------------------
  // Generated records

  string phrases [12] = '{"cartridge ", "load ", "segment ", "wrap ", "index ", "0000 ", "drive ",
                          "a ", "buffer ", "format ", "read ", "\r\n"};

  function automatic void record_text(int count, ref byte unsigned bytes [$]);
    string phrase;
    while (bytes.size() < count) begin
      case (random_below(STREAM_SCENARIO, 10))
        0: repeat (2 + random_below(STREAM_SCENARIO, 30))
             if (bytes.size() < count)
               bytes.push_back(8'hFF);
        1: repeat (1 + random_below(STREAM_SCENARIO, 12))
             if (bytes.size() < count)
               bytes.push_back(8'(random_word(STREAM_SCENARIO)));
        default: begin
          phrase = phrases[random_below(STREAM_SCENARIO, 12)];
          for (int i = 0; i < phrase.len() && bytes.size() < count; i++)
            bytes.push_back(phrase[i]);
        end
      endcase
    end
  endfunction

  // Full beats, or sparse lanes with empty beats among them
  function automatic void queue_bytes(byte unsigned bytes [$], bit sparse);
    beat_t beat;
    int index;
    index = 0;
    do begin
      beat.tuser = 1'b0;
      beat.tdata = random_word(STREAM_SCENARIO);
      beat.tkeep = sparse ? 4'(random_word(STREAM_SCENARIO)) : 4'hF;
      for (int lane = 0; lane < 4; lane++) begin
        if (beat.tkeep[lane]) begin
          if (index < bytes.size()) begin
            beat.tdata[8 * lane +: 8] = bytes[index];
            index++;
          end else begin
            beat.tkeep[lane] = 1'b0;
          end
        end
      end
      beat.tlast = index == bytes.size();
      queue_beat(beat);
    end while (index < bytes.size());
  endfunction

  function automatic void queue_record(int count, bit sparse);
    byte unsigned bytes [$];
    record_text(count, bytes);
    queue_bytes(bytes, sparse);
  endfunction

  function automatic void queue_random(int count);
    byte unsigned bytes [$];
    repeat (count)
      bytes.push_back(8'(random_word(STREAM_SCENARIO)));
    queue_bytes(bytes, 0);
  endfunction

  // Records and commands between them
  function automatic void queue_traffic(int count);
    for (int i = 0; i < count; i++) begin
      case (random_below(STREAM_SCENARIO, 8))
        0: queue_record(0, 0);
        1: queue_record(1 + random_below(STREAM_SCENARIO, 6), 1);
        2: queue_record(100 + random_below(STREAM_SCENARIO, 400), 0);
        default: queue_record(4 + random_below(STREAM_SCENARIO, 120), random_below(STREAM_SCENARIO, 3) == 0);
      endcase
      case (random_below(STREAM_SCENARIO, 10))
        0: queue_command(8'h02, 8'(random_below(STREAM_SCENARIO, 5)), 16'h0);
        1: queue_command(8'h01, 8'h00, 16'(random_word(STREAM_SCENARIO)));
        2: queue_command(8'h7F, 8'h00, 16'h0);
        3: queue_command(8'h01, 8'h02, 16'h1);
        default: ;
      endcase
    end
  endfunction

  // Data ahead of Start is dropped, a read is still answered
  function automatic void queue_restart();
    beat_t beat;
    if (random_below(STREAM_SCENARIO, 2) == 0)
      queue_command(8'h02, 8'h01, 16'h0);
    repeat (random_below(STREAM_SCENARIO, 3)) begin
      beat.tuser = 1'b0;
      beat.tlast = 1'(random_word(STREAM_SCENARIO));
      beat.tkeep = 4'(random_word(STREAM_SCENARIO));
      beat.tdata = random_word(STREAM_SCENARIO);
      queue_beat(beat);
    end
    queue_command(8'h03, 8'h00, 16'h0);
  endfunction

  // ---------------------------------------------------------------
  // Output side: back-pressure, beat checks, packets

  always @(posedge clk_core) begin
    if (out_hold) begin
      m_axis_tready <= 1'b0;
    end else if (stall == 0) begin
      m_axis_tready <= 1'b1;
    end else if (out_run > 0) begin
      out_run--;
    end else if (m_axis_tready) begin
      m_axis_tready <= 1'b0;
      if (random_below(STREAM_OUTPUT, 50) == 0)
        out_run = 50 + random_below(STREAM_OUTPUT, 200);
      else
        out_run = random_below(STREAM_OUTPUT, stall == 1 ? 6 : 16);
    end else begin
      m_axis_tready <= 1'b1;
      out_run = random_below(STREAM_OUTPUT, stall == 1 ? 30 : 4);
    end
  end

  function automatic void check_latency(packet_t want, string what);
    longint measured;
    int figure;
    measured = core_cycle - want.taken_at;
    figure = ANSWER_CYCLES + latency_offset;
    if (want.idle && stall == 0 && sink_stalls == want.sink_stalls) begin
      latency_exact++;
      if (measured != figure)
        fail($sformatf("latency: %s after %0d cycles at an idle slot, expected %0d", what, measured, figure));
    end else begin
      latency_bound++;
      if (measured < figure)
        fail($sformatf("latency: %s after %0d cycles, at least %0d expected", what, measured, figure));
    end
  endfunction

  function automatic void check_record(packet_t want);
    bit decoded;
    decoder.packet = packet_bytes;
    decoded = decoder.decode();
    records_decoded++;
    if (!decoded)
      fail($sformatf("record %0d (%0d bytes): packet of %0d bytes does not decode: %s", want.number, want.length,
                     packet_bytes.size(), decoder.error));
    else if (decoder.order_fault != "")
      fail($sformatf("record %0d (%0d bytes): %s", want.number, want.length, decoder.order_fault));
    if (want.reset_due != decoder.saw_reset)
      fail($sformatf("record %0d: %s", want.number, want.reset_due ? "no Reset after the core reset" : "a Reset where none is due"));
    if (decoded && decoder.record.size() != want.length)
      fail($sformatf("record %0d: decodes to %0d bytes, %0d were sent", want.number, decoder.record.size(), want.length));
    for (int i = 0; i < want.length; i++) begin
      if (decoded && i < decoder.record.size() && decoder.record[i] != expect_bytes[i]) begin
        fail($sformatf("record %0d: byte %0d decodes to %02h, %02h was sent", want.number, i, decoder.record[i], expect_bytes[i]));
        break;
      end
    end
    repeat (want.length)
      void'(expect_bytes.pop_front());
  endfunction

  function automatic void packet_done();
    packet_t want;
    packets_checked++;
    if (exact) begin
      // Beats were compared one by one
    end else if (expect_q.size() == 0) begin
      fail($sformatf("unexpected %s packet of %0d beats, first word %08h", packet_user ? "answer" : "record",
                     packet_beats, packet_word));
      if (!packet_user) begin
        decoder.packet = packet_bytes;
        if (!decoder.decode())
          fail($sformatf("unexpected record packet does not decode: %s", decoder.error));
        else if (decoder.order_fault != "")
          fail($sformatf("unexpected record packet: %s", decoder.order_fault));
      end
    end else begin
      want = expect_q.pop_front();
      if (packet_user) begin
        if (packet_beats != 1)
          fail($sformatf("answer packet of %0d beats", packet_beats));
        if (want.kind == PACKET_RECORD) begin
          fail($sformatf("answer %08h where record %0d was due", packet_word, want.number));
          repeat (want.length)
            void'(expect_bytes.pop_front());
        end else if ((packet_word & want.mask) != (want.value & want.mask)) begin
          fail($sformatf("%s %08h, expected %08h", want.kind == PACKET_NOTICE ? "reset notice" : "answer", packet_word, want.value));
        end else if (want.kind == PACKET_ANSWER) begin
          check_latency(want, $sformatf("answer %08h after its command", packet_word));
        end
      end else if (want.kind != PACKET_RECORD) begin
        fail($sformatf("record packet of %0d beats where %08h was due", packet_beats, want.value));
      end else begin
        if (packet_bytes.size() % 4 != 0)
          fail($sformatf("record %0d: packet of %0d bytes", want.number, packet_bytes.size()));
        check_record(want);
      end
    end
    packet_bytes.delete();
    packet_beats = 0;
  endfunction

  function automatic void output_beat(beat_t beat);
    beat_t want;
    output_beats++;
    last_progress = core_cycle;
    if (packet_beats == 0) begin
      packet_user = beat.tuser;
      packet_word = beat.tdata;
    end else if (beat.tuser != packet_user) begin
      fail("m_axis_tuser changes inside a packet");
    end
    if (exact) begin
      if (out_index >= case_out_count) begin
        fail($sformatf("output beat %0d beyond the %0d of the case: %s", out_index, case_out_count, beat_text(beat)));
      end else begin
        want = beat_t'(case_out[out_index]);
        if (beat !== want)
          fail($sformatf("output beat %0d: expected %s, got %s", out_index, beat_text(want), beat_text(beat)));
      end
      out_index++;
    end
    if (beat.tkeep != 4'hF)
      fail($sformatf("m_axis_tkeep %04b on beat %0d of a packet", beat.tkeep, packet_beats + 1));
    for (int lane = 0; lane < 4; lane++)
      packet_bytes.push_back(beat.tdata[8 * lane +: 8]);
    packet_beats++;
    if (beat.tlast)
      packet_done();
  endfunction

  // The slice's data registers load only with a beat, so a beat waits unchanged and the bus holds while valid is low.
  // Open clock gates load them on every edge, so the bus is free from the opening to one edge after the closing.
  always @(posedge clk_core) begin
    beat_t beat;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (s_axis_tready)
      last_ready_high = core_cycle;
    if (core_checks_on) begin
      if (m_axis_tvalid && !m_axis_tready)
        sink_stalls++;
      if (out_previous_valid && m_axis_tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid fell before the beat was taken: %s", beat_text(out_previous)));
      else if (out_previous_valid && beat !== out_previous)
        fail($sformatf("output beat changed before it was taken: %s then %s", beat_text(out_previous), beat_text(beat)));
      else if (out_known && m_axis_tvalid === 1'b0 && beat !== out_previous && !gates_open && !bus_free)
        fail($sformatf("output bus changed while m_axis_tvalid was low: %s then %s", beat_text(out_previous), beat_text(beat)));
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        output_beat(beat);
      out_previous_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
      if (m_axis_tvalid === 1'b1)
        out_known = 1;
      out_previous = beat;
    end
    bus_free = gates_open;
  end

  // ---------------------------------------------------------------
  // Core reset: no transfer before the slot's registers are released

  always @(negedge rst_core_n) begin
    core_edges = 0;
    ready_seen = 0;
    clear_taken = 0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n && core_edges < 1000000)
      core_edges++;
    if (core_checks_on) begin
      if (!rst_core_n || core_edges <= SLOT_EDGES) begin
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready %b at edge %0d after the core reset", s_axis_tready, core_edges));
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid %b at edge %0d after the core reset", m_axis_tvalid, core_edges));
        if (rst_core_n && s_axis_tvalid)
          early_offers++;
      end

      // The encoder holds its tready low through the head table's clear, so the
      // input slice fills both entries and then holds s_axis_tready low
      if (rst_core_n && s_axis_tvalid && s_axis_tready) begin
        clear_taken++;
        if (clear_taken == SLICE_ENTRIES + 1 && core_edges < third_edge_min)
          third_edge_min = core_edges;
      end
      if (rst_core_n && core_edges == CLEAR_CYCLES) begin
        clear_checks++;
        if (s_axis_tvalid)
          clear_waiting++;
        if (clear_taken > SLICE_ENTRIES)
          fail($sformatf("input slice took %0d of the offered beats by edge %0d after the core reset, expected at most %0d",
                         clear_taken, CLEAR_CYCLES, SLICE_ENTRIES));
        else if (s_axis_tvalid && clear_taken < SLICE_ENTRIES)
          fail($sformatf("input slice took %0d of the offered beats by edge %0d after the core reset, expected %0d",
                         clear_taken, CLEAR_CYCLES, SLICE_ENTRIES));
      end

      if (rst_core_n && !ready_seen) begin
        if (s_axis_tready) begin
          ready_seen = 1;
          if (core_edges > ready_edge_max)
            ready_edge_max = core_edges;
        end else if (core_edges > CLEAR_END) begin
          ready_seen = 1;
          fail($sformatf("s_axis_tready still low at edge %0d after the core reset", core_edges));
        end
      end
    end
  end

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_resets++;
    send_q.delete();
    s_axis_tvalid = 1'b0;
    input_gap = 0;
    model_reset();
    packet_bytes.delete();
    packet_beats = 0;
    out_previous_valid = 0;
    #0.1;
    if (core_checks_on && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("core reset asserted: s_axis_tready %b m_axis_tvalid %b, not low at once", s_axis_tready, m_axis_tvalid));

    // A beat loaded at the last edge is dropped with its valid, so the bus holds from here
    out_previous = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    core_checks_on = 1;
  endtask

  // Holds the core reset for the given cycles, with the restart offered from the first edge after the release
  task automatic core_reset(int cycles);
    #(core_period * (0.1 + 0.8 * random_fraction(STREAM_SCENARIO)));
    assert_core_reset();
    queue_restart();
    #(core_period * cycles - 0.1);
    release_core();
  endtask

  task automatic release_core();
    rst_core_n = 1'b1;
    if (send_q.size() > 0 && input_gap == 0) begin
      offered = send_q.pop_front();
      s_axis_tvalid = 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} = offered;
    end
  endtask

  // ---------------------------------------------------------------
  // Pass-through: four register stages after the buffer reset's release

  always @(negedge rst_buf_n) begin
    buf_edges = 0;
    for (int i = 0; i < PT_CYCLES; i++)
      stage_valid[i] = 0;
  end

  always @(posedge clk_buf) begin
    bit live;
    bit next_valid;
    int next_edge;
    flight_t flight;
    pt_edge++;
    if (rst_buf_n && buf_edges < 1000000)
      buf_edges++;
    live = rst_buf_n && buf_edges > SYNC_EDGES;

    // Outputs against the model
    if (pt_checks_on) begin
      if (pt_out_valid !== stage_valid[PT_CYCLES - 1])
        fail($sformatf("pt_out_valid %b at clk_buf edge %0d after the buffer reset, expected %b", pt_out_valid, buf_edges,
                       stage_valid[PT_CYCLES - 1]));
      if (stage_known[PT_CYCLES - 1] && pt_out_data !== stage_data[PT_CYCLES - 1])
        fail($sformatf("pt_out_data %036h, expected %036h (valid %b)", pt_out_data, stage_data[PT_CYCLES - 1], pt_out_valid));
      if (pt_out_valid === 1'b1) begin
        while (flight_q.size() > 0 && flight_q[0].data !== pt_out_data)
          void'(flight_q.pop_front());
        if (flight_q.size() > 0) begin
          flight = flight_q.pop_front();
          if (pt_edge - flight.edge_number < pt_latency_min)
            pt_latency_min = int'(pt_edge - flight.edge_number);
          if (pt_edge - flight.edge_number > pt_latency_max)
            pt_latency_max = int'(pt_edge - flight.edge_number);
          pt_carried++;
        end
      end
    end

    // Model stages, each data stage loaded by its incoming valid, or at every edge while the gates are open
    if (gates_open) begin
      open_edges++;
      if (!pt_in_valid)
        open_blank++;
    end
    for (int i = PT_CYCLES - 1; i > 0; i--) begin
      if (stage_valid[i - 1] || gates_open) begin
        stage_data[i] = stage_data[i - 1];
        stage_known[i] = stage_known[i - 1];
      end
      stage_valid[i] = live && stage_valid[i - 1];
    end
    if (pt_in_valid || gates_open) begin
      stage_data[0] = pt_in_data;
      stage_known[0] = pt_checks_on;
    end
    stage_valid[0] = live && pt_in_valid;
    if (pt_checks_on && pt_in_valid && rst_buf_n && buf_edges == SLOT_EDGES)
      pt_first_carried++;
    if (pt_checks_on && pt_in_valid && rst_buf_n && buf_edges < SLOT_EDGES)
      pt_early_offered++;
    if (live && pt_in_valid && pt_checks_on) begin
      flight.data = pt_in_data;
      flight.edge_number = pt_edge;
      flight_q.push_back(flight);
    end

    // Next beat, by pattern in the first edges after a buffer reset
    next_edge = rst_buf_n ? buf_edges + 1 : 1;
    case (pt_mode)
      0: next_valid = random_below(STREAM_PT, 2) == 0;
      1: next_valid = 1;
      default: begin
        case (pt_pattern)
          0: next_valid = next_edge <= SYNC_EDGES;
          1: next_valid = next_edge == SLOT_EDGES;
          2: next_valid = next_edge >= SYNC_EDGES && next_edge <= SLOT_EDGES + 1;
          default: next_valid = 1;
        endcase
        if (next_edge > 12)
          next_valid = random_below(STREAM_PT, 2) == 0;
      end
    endcase
    pt_count++;
    pt_in_valid <= next_valid;
    pt_in_data <= {random_word(STREAM_PT), random_word(STREAM_PT), random_word(STREAM_PT), random_word(STREAM_PT),
                   16'(random_word(STREAM_PT)), pt_count};
  end

  task automatic assert_buf_reset();
    rst_buf_n = 1'b0;
    buf_resets++;
    #0.1;
    if (pt_checks_on && pt_out_valid !== 1'b0)
      fail("buffer reset asserted: pt_out_valid not low at once");
    pt_checks_on = 1;
  endtask

  task automatic buf_reset(int cycles);
    @(posedge clk_buf);
    #(buf_period * (0.1 + 0.8 * random_fraction(STREAM_SCENARIO)));
    assert_buf_reset();
    #(buf_period * cycles - 0.1);
    rst_buf_n = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // Waiting

  function automatic bit all_done();
    return send_q.size() == 0 && !s_axis_tvalid && packet_beats == 0 &&
           (exact ? out_index >= case_out_count : expect_q.size() == 0);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic wait_done(string what);
    last_progress = core_cycle;
    while (!all_done()) begin
      @(posedge clk_core);
      if (core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%s: no transfer for %0d cycles, %0d beats to send, %0d packets due, output beat %0d of %0d",
                       what, STALL_LIMIT, send_q.size() + s_axis_tvalid, expect_q.size(), out_index, case_out_count));
        finish_fail();
      end
    end
  endtask

  task automatic wait_quiet(int count);
    longint beats_before;
    beats_before = output_beats;
    wait_cycles(count);
    if (output_beats != beats_before)
      fail($sformatf("%0d output beats after the expected output", output_beats - beats_before));
  endtask

  // ---------------------------------------------------------------
  // Case files

  task automatic load_case(string name);
    for (int i = 0; i < CASE_BEATS; i++) begin
      case_in[i] = END_MARK;
      case_out[i] = END_MARK;
    end
    case_in[0] = '0;
    case_out[0] = '0;
    $readmemh({case_dir, "/", name, ".in.hex"}, case_in);
    $readmemh({case_dir, "/", name, ".out.hex"}, case_out);
    case_in_count = 0;
    while (case_in_count < CASE_BEATS && case_in[case_in_count] !== END_MARK)
      case_in_count++;
    case_out_count = 0;
    while (case_out_count < CASE_BEATS && case_out[case_out_count] !== END_MARK)
      case_out_count++;
    if (case_in_count == CASE_BEATS || case_out_count == CASE_BEATS || case_in[0] == '0 || case_out[0] == '0)
      fail($sformatf("case %s: files missing or unreadable in %s", name, case_dir));
    $display("bench: case %s, %0d input beats, %0d output beats", name, case_in_count, case_out_count);
  endtask

  task automatic run_case(string name);
    load_case(name);
    if (errors > 0)
      return;
    @(posedge clk_core);
    #(core_period * (0.1 + 0.8 * random_fraction(STREAM_SCENARIO)));
    assert_core_reset();
    exact = 1;
    out_index = 0;
    for (int i = 0; i < case_in_count; i++)
      queue_beat(beat_t'(case_in[i]));
    rate_on = name == "workload" && stall == 0;
    rate_open = 0;
    rate_bytes = 0;
    rate_pending = 0;
    rate_keep_history = 0;
    rate_history_beats = 0;
    #(core_period * (2 + random_below(STREAM_SCENARIO, 3)) - 0.1);
    release_core();
    wait_done($sformatf("case %s", name));
    wait_quiet(200);
    exact = 0;
    expect_q.delete();
    if (rate_on) begin
      rate_on = 0;
      if (rate_last <= rate_first) begin
        fail("no throughput window in the workload");
      end else begin
        $display("bench: throughput window of %0d bytes over %0d cycles", rate_bytes, rate_last - rate_first);
        $display("FIGURE bytes_per_kcycle %0d", (1000 * rate_bytes) / (rate_last - rate_first));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Generated items

  task automatic fresh_start();
    @(posedge clk_core);
    core_reset(2 + random_below(STREAM_SCENARIO, 3));
  endtask

  // Records and commands through the decoder, with the output held now and then
  task automatic traffic();
    longint hold_start;
    fresh_start();
    for (int round = 0; round < 6; round++) begin
      queue_traffic(20);

      // The stop must reach s_axis_tready while the source still has beats
      if (round % 2 == 1) begin
        out_hold = 1;
        hold_start = core_cycle;
        while (core_cycle - last_ready_high < 100 && core_cycle - hold_start < 4000 && send_q.size() > 0)
          @(posedge clk_core);
        if (core_cycle - last_ready_high < 100 && send_q.size() > 0)
          fail("s_axis_tready still high 4000 cycles into an output stall");
        wait_cycles(random_below(STREAM_SCENARIO, 50));
        out_hold = 0;
      end
      wait_done($sformatf("traffic round %0d", round));
    end
    wait_quiet(100);
  endtask

  // Answers and empty records into an idle slot
  task automatic latency();
    beat_t beat;
    fresh_start();
    wait_done("start");
    while (core_edges <= CLEAR_END)
      @(posedge clk_core);
    for (int i = 0; i < 8; i++) begin
      wait_cycles(IDLE_CYCLES + 2);
      case (i % 4)
        0: queue_command(8'h02, 8'h01, 16'h0);
        1: begin
          beat = '0;
          beat.tlast = 1'b1;
          queue_beat(beat);
        end
        2: queue_command(8'h7F, 8'h00, 16'h0);
        default: queue_command(8'h02, 8'h00, 16'h0);
      endcase
      wait_done("latency probe");
    end
    queue_traffic(4);
    queue_command(8'h02, 8'h02, 16'h0);
    wait_done("records and a read");
    wait_quiet(100);
  endtask

  // Records of random bytes at full input rate, each stream after a fresh start. A stream given a seed
  // draws its lengths and bytes from that seed alone. ones is the count of one-byte records behind each
  // block of ONES_AFTER_BLOCK, whose rate goes on a plain line and into rate_value, -1 without a window.
  task automatic random_stream(int kind, string figure, longint draw_seed = 0, int ones = 0);
    int lengths [$];
    int length;
    int window;
    int window_min;
    fresh_start();
    wait_done("start");
    if (draw_seed != 0)
      state[STREAM_SCENARIO] = 64'hD6E8_FEB8_6659_FD93 * draw_seed;

    // Bytes after the first record, with room for the window to end at a like record end
    window = 0;
    window_min = kind == SHORT_MIX ? MIX_WINDOW_BYTES : RATE_WINDOW_BYTES;
    while (kind == SHORT_MIX ? lengths.size() < MIX_RECORDS : window < RATE_WINDOW_BYTES + RATE_WINDOW_MARGIN) begin
      case (kind)
        RANDOM65:
          lengths.push_back(65);
        BLOCK_SHORT: begin
          lengths.push_back(block_bytes + 1);
          repeat (5)
            lengths.push_back(1);
        end
        MANY_SHORT: begin
          lengths.push_back(block_bytes + 1);
          repeat (2 * block_bytes)
            lengths.push_back(1);
        end
        SHORT_MIX: begin
          length = 1 + random_below(STREAM_SCENARIO, 9);
          lengths.push_back(length == 9 ? block_bytes + 1 : length);
        end
        ONES_AFTER_BLOCK: begin
          lengths.push_back(block_bytes + 1);
          repeat (ones)
            lengths.push_back(1);
        end
        default:
          lengths.push_back(1 + random_below(STREAM_SCENARIO, 300));
      endcase
      window = -lengths[0];
      foreach (lengths[i])
        window += lengths[i];
    end

    rate_on = 1;
    rate_open = 0;
    rate_bytes = 0;
    rate_pending = 0;
    rate_keep_history = 0;
    rate_history_beats = 0;
    rate_gap = 0;
    rate_value = -1;
    foreach (lengths[i])
      queue_random(lengths[i]);
    wait_done($sformatf("%0d records of random bytes", lengths.size()));
    rate_on = 0;
    if (stall == 0) begin
      if (rate_last <= rate_first) begin
        fail($sformatf("no throughput window for %s", figure));
      end else begin
        rate_value = int'((1000 * rate_bytes) / (rate_last - rate_first));
        if (kind == ONES_AFTER_BLOCK) begin
          $display("bench: %s: %0d bytes per 1000 cycles, window of %0d bytes over %0d cycles, longest input gap %0d cycles",
                   figure, rate_value, rate_bytes, rate_last - rate_first, rate_gap);
        end else begin
          $display("bench: %s window of %0d bytes over %0d cycles", figure, rate_bytes, rate_last - rate_first);
          $display("FIGURE %s %0d", figure, rate_value);
        end
        if (rate_bytes < window_min)
          fail($sformatf("%s: window of %0d bytes, fewer than %0d", figure, rate_bytes, window_min));
      end
    end
  endtask

  task automatic random_rates();
    random_stream(RANDOM65, "random65_bytes_per_kcycle");
    random_stream(BLOCK_SHORT, "block_short_bytes_per_kcycle");
    random_stream(LENGTHS, "random_lengths_bytes_per_kcycle");
    wait_quiet(100);
  endtask

  // One-byte records behind full blocks: nine streams with 2 x BLOCK_BYTES to 4 x BLOCK_BYTES ones behind
  // each block, in steps of a quarter block. The figure is the least of their rates.
  task automatic ones_after_block();
    int ones;
    int least;
    bit complete;
    least = 1 << 30;
    complete = 1;
    for (int step = 0; step <= 8; step++) begin
      ones = 2 * block_bytes + step * block_bytes / 4;
      random_stream(ONES_AFTER_BLOCK, $sformatf("ones_after_block k=%0d", ones), ONES_AFTER_BLOCK_SEED, ones);
      if (rate_value < 0)
        complete = 0;
      else if (rate_value < least)
        least = rate_value;
    end
    if (stall == 0 && complete)
      $display("FIGURE ones_after_block_bytes_per_kcycle %0d", least);
    wait_quiet(100);
  endtask

  // Many short records among full blocks
  task automatic short_mixes();
    random_stream(MANY_SHORT, "many_short_bytes_per_kcycle", MANY_SHORT_SEED);
    random_stream(SHORT_MIX, "short_mix_bytes_per_kcycle", SHORT_MIX_SEED);
    wait_quiet(100);
  endtask

  // Core resets in each phase of the traffic; the pass-through must not notice
  task automatic core_resets_item();
    for (int phase = 0; phase < 8; phase++) begin
      fresh_start();
      queue_traffic(6);
      case (phase % 4)
        0: wait_cycles(random_below(STREAM_SCENARIO, 40));
        1: while (records < 2 && send_q.size() > 0) @(posedge clk_core);
        2: begin
          out_hold = 1;
          wait_cycles(300 + random_below(STREAM_SCENARIO, 300));
        end
        default: while (output_beats == 0 || packet_beats == 0) begin
          @(posedge clk_core);
          if (send_q.size() == 0 && expect_q.size() == 0)
            break;
        end
      endcase
      $display("bench: core reset in phase %0d at cycle %0d, %0d beats queued, %0d packets due", phase, core_cycle,
               send_q.size(), expect_q.size());
      core_reset(2 + phase % 3);
      out_hold = 0;
      queue_traffic(4);
      wait_done($sformatf("traffic after core reset %0d", phase));
    end
    wait_quiet(100);
  endtask

  // Buffer resets in pass-through traffic; the core stream runs on unchanged
  task automatic buf_resets_item();
    int resets_before;
    fresh_start();
    resets_before = core_resets;
    queue_traffic(30);
    for (int i = 0; i < 16; i++) begin
      pt_mode = 2;
      pt_pattern = i % 4;
      repeat (6 + random_below(STREAM_SCENARIO, 20))
        @(posedge clk_buf);
      buf_reset(2 + i % 2);
      repeat (16)
        @(posedge clk_buf);
    end
    pt_mode = 0;
    wait_done("core traffic during buffer resets");
    if (core_resets != resets_before)
      fail("core reset count changed");
    wait_quiet(100);
  endtask

  // Both resets together, released at swept phases of the other clock
  task automatic both_resets_item();
    fresh_start();
    for (int i = 0; i < 10; i++) begin
      queue_traffic(3);
      pt_mode = 0;
      wait_cycles(50 + random_below(STREAM_SCENARIO, 300));
      pt_mode = 2;
      pt_pattern = i % 4;
      fork
        core_reset(2 + i % 2);
        begin
          #(core_period * real'(i) / 10.0);
          buf_reset(2);
        end
      join
      queue_traffic(3);
      wait_done($sformatf("traffic after reset pair %0d", i));
    end
    pt_mode = 0;
    wait_quiet(100);
  endtask

  // Every clock gate open through test_mode, with the pass-through running.
  // The core is held in reset meanwhile, because open gates clock the
  // encoder's units with idle data and its assertions expect them to hold.
  // scan_en is left low: in the netlists it selects the scan multiplexers
  // that the layout adds, so it cannot open the gates alone there; the
  // scan-shift simulation of the slot covers it.
  task automatic open_window(bit by_test_mode);
    longint blank_before;
    item = by_test_mode ? "open_gates test_mode" : "open_gates scan_en";
    blank_before = open_blank;

    // Change the test enables while clk_buf is high, so that the gates' latches take them for the next edge
    @(posedge clk_buf);
    #0.1;
    gates_open = 1;
    test_mode = by_test_mode;
    scan_en = !by_test_mode;
    repeat (OPEN_CYCLES)
      @(posedge clk_buf);
    #0.1;
    gates_open = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    repeat (PT_CYCLES + 4)
      @(posedge clk_buf);
    if (open_blank == blank_before)
      fail("no clk_buf edge without a beat while the gates were open");
    item = "open_gates";
  endtask

  task automatic open_gates_item();
    fresh_start();
    wait_done("start");
    pt_mode = 0;
    @(posedge clk_core);
    #(core_period * (0.1 + 0.8 * random_fraction(STREAM_SCENARIO)));
    assert_core_reset();
    open_window(1'b1);

    queue_restart();
    @(posedge clk_core);
    #(core_period * (0.1 + 0.8 * random_fraction(STREAM_SCENARIO)));
    release_core();
    queue_traffic(4);
    wait_done("traffic after the open gates");
    wait_quiet(100);
  endtask

  task automatic run_item(string name);
    item = name;
    $display("bench: item %s at cycle %0d", name, core_cycle);
    if (name == "traffic")
      traffic();
    else if (name == "latency")
      latency();
    else if (name == "core_resets")
      core_resets_item();
    else if (name == "buf_resets")
      buf_resets_item();
    else if (name == "both_resets")
      both_resets_item();
    else if (name == "open_gates")
      open_gates_item();
    else if (name == "random_rates")
      random_rates();
    else if (name == "short_mixes")
      short_mixes();
    else if (name == "ones_after_block")
      ones_after_block();
    else
      run_case(name);
  endtask

  // Watchdog
  initial begin
    #3ms;
    fail("watchdog: the run exceeds 3 ms of simulated time");
    finish_fail();
  end

  initial begin
    int start;
    real core_phase;
    real buf_phase;

    // Every variable the bench reads starts defined, since gate-level runs fill the rest at random
    errors = 0;
    core_cycle = 0;
    last_progress = 0;
    offered = '0;
    input_gap = 0;
    input_beats = 0;
    last_input_cycle = 0;
    rate_on = 0;
    rate_open = 0;
    rate_previous = 0;
    rate_previous_bytes = 0;
    rate_gap = 0;
    rate_value = -1;
    rate_first = 0;
    rate_last = 0;
    rate_bytes = 0;
    rate_pending = 0;
    rate_keep_history = 0;
    rate_history_beats = 0;
    discard = 1;
    control = 1;
    reset_due = 1;
    records = 0;
    data_bytes = 0;
    record_number = 0;
    exact = 0;
    case_in_count = 0;
    case_out_count = 0;
    out_index = 0;
    out_hold = 0;
    out_run = 0;
    out_previous = '0;
    out_previous_valid = 0;
    out_known = 0;
    packet_beats = 0;
    packet_user = 0;
    packet_word = 0;
    output_beats = 0;
    packets_checked = 0;
    records_decoded = 0;
    sink_stalls = 0;
    ready_falls = 0;
    latency_exact = 0;
    latency_bound = 0;
    last_ready_high = 0;
    core_checks_on = 0;
    core_edges = 0;
    ready_seen = 1;
    ready_edge_max = 0;
    core_resets = 0;
    early_offers = 0;
    early_taken = 0;
    buf_resets = 0;
    clear_taken = 0;
    clear_checks = 0;
    clear_waiting = 0;
    third_edge_min = 1000000;
    gates_open = 0;
    bus_free = 0;
    open_edges = 0;
    open_blank = 0;
    pt_checks_on = 0;
    pt_mode = 0;
    pt_pattern = 0;
    pt_edge = 0;
    buf_edges = 0;
    for (int i = 0; i < PT_CYCLES; i++) begin
      stage_valid[i] = 0;
      stage_data[i] = '0;
      stage_known[i] = 0;
    end
    pt_carried = 0;
    pt_early_offered = 0;
    pt_first_carried = 0;
    pt_latency_min = 1000;
    pt_latency_max = 0;
    pt_count = 0;
    item = "start";
    decoder = new();

    // Plusargs
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    if (!$value$plusargs("buf_period_ns=%f", buf_period))
      buf_period = 6.024;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";

    // A wrong expected figure, to see the latency checks fail
    if (!$value$plusargs("latency_offset=%d", latency_offset))
      latency_offset = 0;

    // BLOCK_BYTES of the encoder, which the bench cannot see
    if (!$value$plusargs("block_bytes=%d", block_bytes))
      block_bytes = 48;
    for (int i = 0; i < 4; i++)
      state[i] = 64'hD6E8_FEB8_6659_FD93 * longint'(4 * seed + i + 1);
    $display("bench: test %s, seed %0d, stall %0d, clk_core %0.3f ns, clk_buf %0.3f ns", test_list, seed, stall,
             core_period, buf_period);

    // Random inputs until the first resets
    clk_core = 1'b0;
    clk_buf = 1'b0;
    rst_core_n = 1'b1;
    rst_buf_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b1;
    scan_in = '0;
    s_axis_tvalid = 1'(random_word(STREAM_INPUT));
    s_axis_tdata = random_word(STREAM_INPUT);
    s_axis_tkeep = 4'(random_word(STREAM_INPUT));
    s_axis_tlast = 1'(random_word(STREAM_INPUT));
    s_axis_tuser = 1'(random_word(STREAM_INPUT));
    m_axis_tready = 1'(random_word(STREAM_OUTPUT));
    pt_in_valid = 1'(random_word(STREAM_PT));
    pt_in_data = {5{random_word(STREAM_PT)}};
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(buf_period * random_fraction(STREAM_SCENARIO));
        forever #(buf_period / 2.0) clk_buf = ~clk_buf;
      end
    join_none

    // Both resets act ahead of the first clock edge, because the encoder's
    // RTL assertions judge its state from that edge on and a gate-level run
    // starts it at random or at all ones. test_mode is high while they are
    // asserted, so that every reset net sees a falling edge. A synchronizer
    // that starts at 0 would give its domain no edge at all, and a register
    // behind a closed clock gate would then keep its start value.
    core_phase = 0.1 + 0.8 * random_fraction(STREAM_SCENARIO);
    buf_phase = 0.1 + 0.8 * random_fraction(STREAM_SCENARIO);
    #0.5;
    fork
      assert_core_reset();
      assert_buf_reset();
    join
    test_mode = 1'b0;
    fork
      begin
        repeat (3)
          @(posedge clk_core);
        #(core_period * core_phase);
        rst_core_n = 1'b1;
      end
      begin
        repeat (3)
          @(posedge clk_buf);
        #(buf_period * buf_phase);
        rst_buf_n = 1'b1;
      end
    join

    // Items in order
    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ":") begin
        if (i > start)
          run_item(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end
    item = "end";

    // Summary
    wait_cycles(20);
    $display("bench: %0d input beats, %0d output beats, %0d packets, %0d records decoded", input_beats, output_beats,
             packets_checked, records_decoded);
    $display("bench: %0d core resets, %0d beats offered and %0d taken by edge %0d after one, s_axis_tready first high at edge %0d at the latest",
             core_resets, early_offers, early_taken, SLOT_EDGES + 1, ready_edge_max);
    $display("bench: %0d output stall cycles, %0d cycles with s_axis_tready low right after a take",
             sink_stalls, ready_falls);
    $display("bench: beats taken by edge %0d checked after %0d core resets, %0d with a beat waiting, third beat at edge %0d at the earliest",
             CLEAR_CYCLES, clear_checks, clear_waiting, third_edge_min);
    $display("bench: %0d buffer resets, %0d beats offered before edge %0d and %0d at it", buf_resets, pt_early_offered,
             SLOT_EDGES, pt_first_carried);
    $display("bench: %0d pass-through beats, latency %0d to %0d clk_buf cycles", pt_carried, pt_latency_min, pt_latency_max);
    $display("bench: latency of %0d packets checked exactly at an idle slot, %0d as a lower bound", latency_exact, latency_bound);
    $display("bench: %0d clk_buf edges with the clock gates open, %0d of them without a beat", open_edges, open_blank);
    if (clear_waiting == 0)
      fail($sformatf("no core reset had a beat waiting at edge %0d, so the input slice's two entries went unchecked", CLEAR_CYCLES));
    if (pt_carried == 0)
      fail("no pass-through beat was carried");
    else if (pt_latency_min != PT_CYCLES + latency_offset || pt_latency_max != PT_CYCLES + latency_offset)
      fail($sformatf("pass-through latency %0d to %0d clk_buf cycles, expected %0d", pt_latency_min, pt_latency_max,
                     PT_CYCLES + latency_offset));
    if (test_list == "workload") begin
      $display("FIGURE passthrough_cycles %0d", pt_latency_max);
      $display("FIGURE cycles %0d", core_cycle);
    end
    if (errors > 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  end

endmodule
