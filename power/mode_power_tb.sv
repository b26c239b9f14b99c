// Activity of the routed netlist in idle, pass-through and scan shift, for power
`timescale 1ns/1ps

module mode_power_tb;

  localparam int CHAINS = 9;
  localparam int READY_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 200000;
  localparam int CASE_BEATS = 1 << 17;
  localparam logic [37:0] END_MARK = 38'h3F_FFFF_FFFF;

  logic         clk_core = 1'b0;
  logic         clk_buf = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_buf_n = 1'b0;
  logic [31:0]  s_axis_tdata = '0;
  logic [3:0]   s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire  [3:0]   m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [143:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  wire  [143:0] pt_out_data;
  wire          pt_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  sldc_enc dut (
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
  string  mode;
  string  case_file;
  string  vcd_file;
  real    core_period;
  real    buf_period;
  int     window_cycles;
  int     settle_cycles;
  int     fill_cycles;
  int     seed;

  // Progress
  longint core_cycle = 0;
  longint buf_cycle = 0;
  bit     window_open = 1'b0;
  bit     window_mark = 1'b0;
  realtime window_start;
  realtime window_end;
  int     failures = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_buf)
    buf_cycle <= buf_cycle + 1;

  task automatic fail(string text);
    failures++;
    $display("POWER FAIL %s", text);
  endtask

  // Random words
  longint unsigned rng;

  function automatic logic [31:0] random_word();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  // SRAM contents at power-up
  // The macro models start with every word and their read data unknown, and
  // that x would hold the logic behind them still, or spread as half
  // transitions in the power tool. The arrays and read registers are therefore
  // filled with random words at time zero, as a powered-up macro holds some
  // value.
  `define FILL_2P(path) \
    for (int address = 0; address < 256; address++) \
      dut.path.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = random_word(); \
    dut.path.i_SRAM_2P_behavioral_bm_bist.dr_a_r = random_word(); \
    dut.path.i_SRAM_2P_behavioral_bm_bist.dr_b_r = random_word();
  `define FILL_1P(path) \
    for (int address = 0; address < 256; address++) \
      dut.path.i_SRAM_1P_behavioral_bm_bist.memory[address] = random_word(); \
    dut.path.i_SRAM_1P_behavioral_bm_bist.dr_r = random_word();

  task automatic fill_srams();
    `FILL_2P(\u_candidate.u_head_table.u_macro )
    `FILL_2P(\u_comparator.u_window0.u_macro )
    `FILL_2P(\u_comparator.u_window1.u_macro )
    `FILL_2P(\u_comparator.u_window2.u_macro )
    `FILL_2P(\u_comparator.u_window3.u_macro )
    `FILL_2P(\u_comparator.u_window4.u_macro )
    `FILL_2P(\u_comparator.u_window5.u_macro )
    `FILL_2P(\u_output_fifo.u_fifo.u_macro )
    `FILL_1P(\u_match_store.u_match0.u_macro )
    `FILL_1P(\u_match_store.u_match1.u_macro )
    `FILL_1P(\u_match_store.u_match2.u_macro )
  endtask

  // Measurement window
  // The VCD holds the dut from the window's start to its end and the marker,
  // whose change at the end gives the file its last time stamp. Two levels take
  // the nets and the pins of every cell and macro but leave out the macros'
  // inner models, whose real-valued variables the power tool cannot read.
  task automatic open_window();
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    $dumpvars(0, window_mark);
    window_open = 1'b1;
    $display("POWER WINDOW START %0s %0.3f ns core cycle %0d buf cycle %0d", mode, window_start, core_cycle, buf_cycle);
  endtask

  task automatic close_window();
    window_end = $realtime;
    window_mark = 1'b1;
    #0;
    $dumpflush;
    window_open = 1'b0;
    $display("POWER WINDOW END %0s %0.3f ns core cycle %0d buf cycle %0d", mode, window_end, core_cycle, buf_cycle);
    $display("POWER WINDOW %0s %0.3f %0.3f ns, %0.3f ns long, clk_core %0.3f ns, clk_buf %0.3f ns",
             mode, window_start, window_end, window_end - window_start, core_period, buf_period);
  endtask

  // Windows start a quarter of a clk_core cycle after its rising edge, clear of its edges
  task automatic measure(int cycles);
    @(posedge clk_core);
    #(core_period / 4.0);
    open_window();
    #(core_period * cycles);
    close_window();
  endtask

  // Resets
  // Both are asserted together for four cycles of the slower clock and released
  // between edges, then the core clears its head table for 256 cycles before
  // s_axis_tready rises.
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_buf_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #(core_period / 2.0);
    rst_core_n = 1'b1;
    rst_buf_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("s_axis_tready still low %0d cycles after the core reset", READY_LIMIT));
        $finish;
      end
    end
    $display("power: s_axis_tready high at core cycle %0d", core_cycle);
  endtask

  // Input stream
  // Beats change at the falling edge of clk_core. s_axis_tready comes from a
  // flop, so its value there is the one that the next rising edge samples.
  logic [37:0] case_in [CASE_BEATS];
  int          case_count;
  int          record_beats;
  int          record_bytes;

  task automatic load_record();
    for (int i = 0; i < CASE_BEATS; i++)
      case_in[i] = END_MARK;
    $readmemh(case_file, case_in);
    case_count = 0;
    while (case_count < CASE_BEATS && case_in[case_count] != END_MARK)
      case_count++;
    if (case_count < 2 || case_in[0][37] != 1'b1 || case_in[0][31:24] != 8'h03) begin
      fail($sformatf("%s is missing, unreadable or does not begin with Start", case_file));
      $finish;
    end

    // Start, then the beats of the first record up to its tlast
    record_beats = 0;
    record_bytes = 0;
    for (int i = 1; i < case_count; i++) begin
      if (case_in[i][37])
        continue;
      record_beats++;
      for (int lane = 0; lane < 4; lane++)
        record_bytes += int'(case_in[i][32 + lane]);
      if (case_in[i][36]) begin
        case_count = i + 1;
        break;
      end
    end
    if (record_beats == 0 || !case_in[case_count - 1][36]) begin
      fail($sformatf("%s holds no whole record after Start", case_file));
      $finish;
    end
    $display("power: %s, first record of %0d beats and %0d bytes after %0d beats in all", case_file,
             record_beats, record_bytes, case_count);
  endtask

  task automatic send_beats();
    int index;
    bit ready;
    index = 0;
    @(negedge clk_core);
    while (index < case_count) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} = case_in[index];
      s_axis_tvalid = 1'b1;
      ready = s_axis_tready;
      @(negedge clk_core);
      if (ready)
        index++;
    end
    s_axis_tvalid = 1'b0;
    {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} = '0;
    $display("power: last input beat taken at core cycle %0d", core_cycle);
  endtask

  // Output stream
  // m_axis_tready stays high, so every beat with m_axis_tvalid at a falling
  // edge is taken at the next rising edge.
  int output_beats = 0;
  int records_out = 0;
  int notices_out = 0;
  int window_beats = 0;

  always @(negedge clk_core) begin
    if (m_axis_tvalid === 1'b1) begin
      output_beats++;
      if (window_open)
        window_beats++;
      if (m_axis_tlast === 1'b1 && m_axis_tuser === 1'b0)
        records_out++;
      if (m_axis_tlast === 1'b1 && m_axis_tuser === 1'b1)
        notices_out++;
    end
  end

  task automatic wait_drained();
    longint limit;
    limit = core_cycle + DRAIN_LIMIT;
    while (records_out == 0) begin
      @(negedge clk_core);
      if (core_cycle > limit) begin
        fail("the record packet did not come out");
        $finish;
      end
    end
    $display("power: record packet out at core cycle %0d, %0d output beats with the reset notice", core_cycle, output_beats);
  endtask

  // Pass-through source
  // A new random beat is offered at every falling edge of clk_buf.
  bit pt_source_on = 1'b0;

  always @(negedge clk_buf) begin
    if (pt_source_on) begin
      pt_in_valid = 1'b1;
      pt_in_data = {random_word(), random_word(), random_word(), random_word(), 16'(random_word())};
    end else begin
      pt_in_valid = 1'b0;
    end
  end

  int pt_window_beats = 0;

  always @(posedge clk_buf)
    if (window_open && pt_out_valid === 1'b1)
      pt_window_beats++;

  // Scan shift
  // Every chain takes the pattern 0, 0, 1, 1, so that each flop holds a new
  // value at every second edge once the chains are full. scan_in changes at the
  // falling edge.
  longint shift_count = 0;
  int     scan_changes [CHAINS];
  int     scan_unknown [CHAINS];
  logic [CHAINS-1:0] scan_previous;

  always @(negedge clk_core) begin
    if (mode == "shift") begin
      scan_in <= {CHAINS{shift_count[1]}};
      shift_count <= shift_count + 1;
      if (window_open) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if ($isunknown(scan_out[chain]))
            scan_unknown[chain]++;
          else if (scan_out[chain] !== scan_previous[chain])
            scan_changes[chain]++;
        end
      end
      scan_previous <= scan_out;
    end
  end

  task automatic check_shift();
    int expected;
    expected = window_cycles / 2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_unknown[chain] > 0 || scan_changes[chain] < expected - 1 || scan_changes[chain] > expected + 1)
        fail($sformatf("chain %0d: scan_out changed %0d times in %0d cycles, %0d unknown, not every second cycle",
                       chain, scan_changes[chain], window_cycles, scan_unknown[chain]));
      else
        $display("power: chain %0d scan_out changed %0d times in %0d cycles", chain, scan_changes[chain], window_cycles);
    end
  endtask

  // Settings, clocks and the sequence of each mode
  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "";
    if (!$value$plusargs("core_period_ns=%f", core_period))
      core_period = mode == "shift" ? 40.0 : 7.142;
    if (!$value$plusargs("buf_period_ns=%f", buf_period))
      buf_period = mode == "shift" ? 40.0 : 6.024;
    if (!$value$plusargs("case=%s", case_file))
      case_file = "tests/cases/workload.in.hex";
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "window.vcd";
    if (!$value$plusargs("window_cycles=%d", window_cycles))
      window_cycles = 2000;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles))
      settle_cycles = 200;
    if (!$value$plusargs("fill_cycles=%d", fill_cycles))
      fill_cycles = 1300;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // clk_buf starts 0.37 of its cycle late in the functional modes, so that
    // edges of the two clocks rarely meet. In shift both run in phase.
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        if (mode != "shift")
          #(0.37 * buf_period);
        forever #(buf_period / 2.0) clk_buf = ~clk_buf;
      end
    join_none

    rng = 64'h9E37_79B9_7F4A_7C15 * longint'(seed);
    fill_srams();
    $display("power: mode %s, clk_core %0.3f ns, clk_buf %0.3f ns, window %0d clk_core cycles", mode,
             core_period, buf_period, window_cycles);

    case (mode)
      "idle": begin
        load_record();
        reset_both();
        wait_ready();
        send_beats();
        wait_drained();
        repeat (settle_cycles) @(posedge clk_core);
        measure(window_cycles);
        if (window_beats != 0)
          fail($sformatf("%0d output beats in the idle window", window_beats));
        if (notices_out != 1)
          fail($sformatf("%0d reset notices, not one", notices_out));
      end

      "passthrough": begin
        reset_both();
        wait_ready();
        repeat (settle_cycles) @(posedge clk_core);
        @(negedge clk_buf);
        pt_source_on = 1'b1;
        repeat (8) @(posedge clk_buf);
        measure(window_cycles);
        pt_source_on = 1'b0;
        $display("power: %0d pass-through beats out in the window, %0d clk_buf edges", pt_window_beats,
                 int'((window_end - window_start) / buf_period));
        if (pt_window_beats < int'((window_end - window_start) / buf_period) - 1)
          fail("pass-through carried fewer beats than clk_buf cycles in the window");
        if (output_beats != 1)
          fail($sformatf("%0d output beats where only the reset notice was due", output_beats));
      end

      // Shift mode hands the raw reset ports to the flops, and both stay released.
      "shift": begin
        rst_core_n = 1'b1;
        rst_buf_n = 1'b1;
        scan_en = 1'b1;
        test_mode = 1'b1;
        repeat (fill_cycles) @(posedge clk_core);
        measure(window_cycles);
        check_shift();
      end

      default: begin
        fail($sformatf("+mode=%s: not idle, passthrough or shift", mode));
        $finish;
      end
    endcase

    if (failures == 0)
      $display("POWER PASS %s", mode);
    $finish;
  end

endmodule
