// Comparator array: engine pool, window copies, results in position order.
// The allocation stage applies the pool rule to each position's two candidates, the
// engines read the window at the issue stage, and two cycles later each running engine
// compares one byte. Each item then waits in the order buffer until the runs that start
// at it have ended, and the output stage takes their ends from the engines' result
// FIFOs, picks the best of two, applies the inheritance and writes the length stream and
// the match table. Stalls change no result, as the pool rule is counted in positions.
module comparator #(
  parameter int BLOCK_BYTES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cd_valid,
  output logic        cd_ready,
  input  logic [1:0]  cd_kind,
  input  logic [7:0]  cd_byte,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] cd_position,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0]  cd_dist0,
  input  logic        cd_dist0_valid,
  input  logic [9:0]  cd_dist1,
  input  logic        cd_dist1_valid,
  input  logic        cd_block_last,
  input  logic        cd_record_last,
  input  logic [55:0] cd_token,

  output logic        cm_valid,
  input  logic        cm_ready,
  output logic [1:0]  cm_kind,
  output logic [6:0]  cm_length,
  output logic        cm_literal_ff,
  output logic        cm_block_last,
  output logic        cm_record_last,
  output logic [55:0] cm_token,
  output logic [1:0]  cm_table,

  output logic        mt_write,
  output logic [1:0]  mt_write_table,
  output logic [7:0]  mt_write_addr,
  output logic [31:0] mt_write_data,
  output logic        mt_writing,
  output logic [1:0]  mt_writing_table,
  input  logic        mt_free,
  input  logic [1:0]  mt_free_table,
  input  logic [6:0]  mt_free_count
);

  localparam int ENGINES = 12;
  localparam int LEAD = 4;
  localparam int NEAR = 16;
  // A run from a block's first position to its end holds that position at the head
  // while the rest of the block passes the compare stage
  localparam int ORDER_DEPTH = BLOCK_BYTES + 2;
  localparam int OW = $clog2(ORDER_DEPTH);
  // An engine's runs longer than zero start at least LEAD + 2 positions apart, and those
  // waiting for the output stage start between its item and the compare stage
  localparam int RESULT_DEPTH = (ORDER_DEPTH + 1) / (LEAD + 2) + 2;
  localparam int TABLE_WORDS = 256;

  localparam logic [1:0] KIND_BYTE = 2'd0;
  localparam logic [1:0] KIND_TOKEN = 2'd1;
  localparam logic [1:0] KIND_EMPTY = 2'd2;
  localparam logic [7:0] ADDRESS_CUTS = 8'h03;
  localparam logic [3:0] NO_ENGINE = 4'd15;
  localparam logic [3:0] NOT_BYTE = 4'd14;

  // Item of the compare pipeline and the order buffer. An engine field names the engine
  // that serves the candidate, or NO_ENGINE. Both are NOT_BYTE for a token or an empty
  // record, which record_last tells apart.
  typedef struct packed {
    logic [7:0] value;
    logic       block_last;
    logic       record_last;
    logic [3:0] engine0;
    logic [3:0] engine1;
    logic [9:0] distance0;
    logic [9:0] distance1;
  } item_t;

  // Unit clock, stopped while the unit has no work
  logic          in_ready;
  logic          head_valid;
  logic          issue_valid;
  logic          read_valid;
  logic          compare_valid;
  logic [5:0]    window_pending;
  logic          order_filled;
  logic          resolve_valid;
  logic          output_valid;
  logic          out_ready;
  logic          words_used;
  logic          unit_active;
  logic          unit_gate_enable;
  logic          unit_clk;

  // Both skid buffers leave reset with ready low and raise it at the first edge, which
  // also loads the first match table grant. A block in a table can be freed by the
  // emitter at any time.
  assign unit_active = cd_valid || !in_ready || head_valid || issue_valid || read_valid || compare_valid
                       || window_pending != '0 || order_filled || resolve_valid || output_valid || mt_write
                       || !out_ready || cm_valid || words_used;

`ifdef CLOCK_GATE_CHECK
  assign unit_gate_enable = 1'b1;
`else
  assign unit_gate_enable = unit_active;
`endif

  clock_gate u_unit_gate (.clk(clk), .enable(unit_gate_enable), .test_enable(scan_en), .gated_clk(unit_clk));

  // Input skid buffer, whose output register is the allocation stage's item
  localparam int FW = 33;

  logic          in_take;
  logic          head_is_byte;
  logic [7:0]    head_byte;
  logic [9:0]    head_dist0;
  logic          head_dist0_valid;
  logic [9:0]    head_dist1;
  logic          head_dist1_valid;
  logic          head_block_last;
  logic          head_record_last;
  logic [1:0]    token_count;
  logic          token_room;
  logic          cd_is_byte;
  logic          cd_is_token;
  logic          alloc_fire;

  assign cd_is_byte = cd_kind == KIND_BYTE;
  assign cd_is_token = cd_kind != KIND_BYTE && cd_kind != KIND_EMPTY;
  assign token_room = token_count != 2'd2;
  assign cd_ready = in_ready && token_room;
  assign in_take = cd_valid && cd_ready;

  skid_buffer #(
    .WIDTH (FW)
  ) u_in (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (cd_valid && token_room),
    .in_ready  (in_ready),
    .in_data   ({cd_is_byte, cd_byte, cd_dist0, cd_dist0_valid, cd_dist1, cd_dist1_valid,
                 cd_is_byte ? cd_block_last : !cd_is_token, cd_is_byte ? cd_record_last : !cd_is_token}),
    .out_valid (head_valid),
    .out_ready (alloc_fire),
    .out_data  ({head_is_byte, head_byte, head_dist0, head_dist0_valid, head_dist1, head_dist1_valid,
                 head_block_last, head_record_last})
  );

  // The position counter restarts with the candidate unit's at each core reset
  logic [9:0] input_position;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_position <= '0;
    end else if (in_take && cd_is_byte) begin
      input_position <= input_position + 10'd1;
      assert (cd_position[9:0] == input_position)
        else $error("comparator: position %0d where %0d was due", cd_position[9:0], input_position);
    end
  end

  // Token FIFO, with CUTS filled in at the allocation stage
  logic [55:0] tokens [2];
  logic        token_write_index;
  logic        token_fill_index;
  logic        token_read_index;
  logic        token_fill;
  logic        token_read;
  logic [23:0] cuts;

  // Tokens are clocked only when one enters or has CUTS filled in
  logic token_clk;

  clock_gate u_token_gate (
    .clk        (unit_clk),
    .enable     ((in_take && cd_is_token) || token_fill),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (in_take && cd_is_token) begin
      tokens[token_write_index] <= cd_token;
    end
    if (token_fill && tokens[token_fill_index][47:40] == ADDRESS_CUTS) begin
      tokens[token_fill_index][23:0] <= cuts;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_write_index <= 1'b0;
      token_fill_index <= 1'b0;
      token_read_index <= 1'b0;
      token_count <= '0;
    end else begin
      if (in_take && cd_is_token) begin
        token_write_index <= !token_write_index;
      end
      if (token_fill) begin
        token_fill_index <= !token_fill_index;
      end
      if (token_read) begin
        token_read_index <= !token_read_index;
      end
      token_count <= token_count + 2'(in_take && cd_is_token) - 2'(token_read);
    end
  end

  // Engine pool signals
  logic [ENGINES-1:0] engine_free;
  logic [ENGINES-1:0] engine_covering;
  logic [9:0]         engine_distance [ENGINES];
  logic [ENGINES-1:0] engine_alloc;
  logic [ENGINES-1:0] engine_read_enable;
  logic [7:0]         engine_read_address [ENGINES];
  logic [31:0]        engine_read_data [ENGINES];
  logic [ENGINES-1:0] engine_issue_start;
  logic [ENGINES-1:0] engine_compare_start;
  logic [ENGINES-1:0] engine_short;
  logic [ENGINES-1:0] engine_result_pop;
  logic [ENGINES-1:0] engine_result_valid;
  logic [6:0]         engine_result_end [ENGINES];

  // Allocation stage
  logic [2:0]   compare_pending;
  logic         in_block;
  logic [2:0]   alloc_next;
  logic         alloc_step;
  logic         block_start;
  logic         covered0;
  logic         covered1;
  logic [ENGINES-1:0] first_free;
  logic [ENGINES-1:0] second_free;
  logic         any_free;
  logic         two_free;
  logic         use0;
  logic         use1;
  logic         cut0;
  logic         cut1;
  logic [ENGINES-1:0] pick0;
  logic [ENGINES-1:0] pick1;
  logic [3:0]   engine0;
  logic [3:0]   engine1;
  logic         near0;
  logic         near1;

  assign block_start = !in_block;

  always_comb begin
    covered0 = 1'b0;
    covered1 = 1'b0;
    for (int k = 0; k < ENGINES; k++) begin
      if (engine_covering[k] && engine_distance[k] == head_dist0) begin
        covered0 = 1'b1;
      end
      if (engine_covering[k] && engine_distance[k] == head_dist1) begin
        covered1 = 1'b1;
      end
    end
    covered0 = covered0 && !block_start;
    covered1 = covered1 && !block_start;
  end

  // Lowest and second lowest free engine
  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      if (engine_free[k]) begin
        second_free = first_free;
        first_free = '0;
        first_free[k] = 1'b1;
      end
    end
  end

  assign any_free = engine_free != '0;
  assign two_free = second_free != '0;
  assign use0 = head_is_byte && head_dist0_valid && !covered0 && any_free;
  assign cut0 = head_dist0_valid && !covered0 && !any_free;
  assign use1 = head_is_byte && head_dist1_valid && !covered1 && (use0 ? two_free : any_free);
  assign cut1 = head_dist1_valid && !covered1 && !(use0 ? two_free : any_free);
  assign pick0 = use0 ? first_free : '0;
  assign pick1 = !use1 ? '0 : use0 ? second_free : first_free;

  always_comb begin
    engine0 = NO_ENGINE;
    engine1 = NO_ENGINE;
    for (int k = 0; k < ENGINES; k++) begin
      if (pick0[k]) begin
        engine0 = 4'(k);
      end
      if (pick1[k]) begin
        engine1 = 4'(k);
      end
    end
  end

  assign near0 = head_dist0 <= 10'(NEAR);
  assign near1 = head_dist1 <= 10'(NEAR);

  // A byte waits until the compare stage has passed the position LEAD + 1 before it,
  // so that every run end up to there counts in the pool
  logic issue_fire;

  assign alloc_fire = head_valid && (!issue_valid || issue_fire) && (!head_is_byte || compare_pending <= 3'(LEAD));
  assign alloc_step = alloc_fire && head_is_byte;
  assign token_fill = alloc_fire && !head_is_byte && !head_record_last;

  for (genvar k = 0; k < ENGINES; k++) begin : g_alloc
    assign engine_alloc[k] = alloc_step && (pick0[k] || pick1[k]);
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      alloc_next <= '0;
    end else if (alloc_step) begin
      in_block <= !head_block_last;
      alloc_next <= alloc_next + 3'd1;
    end
  end

  // CUTS counter, clocked only at a cut
  logic cuts_clk;

  clock_gate u_cuts_gate (
    .clk        (unit_clk),
    .enable     (alloc_step && (cut0 || cut1)),
    .test_enable(scan_en),
    .gated_clk  (cuts_clk)
  );

  always_ff @(posedge cuts_clk or negedge rst_n) begin
    if (!rst_n) begin
      cuts <= '0;
    end else if (cuts != 24'hFFFFFF) begin
      if (cut0 && cut1 && cuts != 24'hFFFFFE) begin
        cuts <= cuts + 24'd2;
      end else begin
        cuts <= cuts + 24'd1;
      end
    end
  end

  // Issue stage register
  item_t       alloc_item;
  item_t       issue_item;
  logic [OW:0] order_reserved;
  logic        issue_clk;

  assign alloc_item = '{
    value:       head_byte,
    block_last:  head_block_last,
    record_last: head_record_last,
    engine0:     head_is_byte ? engine0 : NOT_BYTE,
    engine1:     head_is_byte ? engine1 : NOT_BYTE,
    distance0:   head_dist0,
    distance1:   head_dist1
  };

  clock_gate u_issue_gate (
    .clk        (unit_clk),
    .enable     (alloc_fire),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_item <= alloc_item;
  end

  assign issue_fire = issue_valid && order_reserved != (OW+1)'(ORDER_DEPTH);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (!issue_valid || issue_fire) begin
      issue_valid <= alloc_fire;
    end
  end

  // Issue stage: engines read the window for the issued position
  logic       issue_byte;
  logic [9:0] issue_position;
  logic [9:0] issue_position_step;

  assign issue_byte = issue_fire && issue_item.engine0 != NOT_BYTE;
  assign issue_position_step = issue_position + 10'd1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_position <= '0;
    end else if (issue_byte) begin
      issue_position <= issue_position_step;
    end
  end

  // Read positions of the two head distances after this cycle's issue, from
  // which an allocated engine starts. The late issue_byte only selects.
  logic [9:0] head_history0;
  logic [9:0] head_history1;

  assign head_history0 = issue_byte ? issue_position_step - head_dist0 : issue_position - head_dist0;
  assign head_history1 = issue_byte ? issue_position_step - head_dist1 : issue_position - head_dist1;

  for (genvar k = 0; k < ENGINES; k++) begin : g_issue
    assign engine_issue_start[k] = issue_item.engine0 == 4'(k) || issue_item.engine1 == 4'(k);
  end

  // Read and compare stages
  item_t read_item;
  item_t compare_item;
  logic  read_clk;
  logic  compare_clk;

  clock_gate u_read_gate (
    .clk        (unit_clk),
    .enable     (issue_fire),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  clock_gate u_compare_gate (
    .clk        (unit_clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  always_ff @(posedge read_clk) begin
    read_item <= issue_item;
  end

  always_ff @(posedge compare_clk) begin
    compare_item <= read_item;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid <= issue_fire;
      compare_valid <= read_valid;
    end
  end

  // Compare stage
  logic         compare_byte;
  logic [9:0]   compare_position;
  logic [127:0] near_bytes;
  logic [15:0]  near_matches;
  logic [2:0]   hold_base;
  logic [6:0]   block_end;
  logic         window_load;
  logic [5:0]   window_store;
  logic [7:0]   window_address;
  logic [31:0]  window_data;

  assign compare_byte = compare_valid && compare_item.engine0 != NOT_BYTE;

  // Near matches by distance modulo 16, shared by the engines
  for (genvar i = 0; i < NEAR; i++) begin : g_near
    assign near_matches[i] = compare_item.value == near_bytes[8*((i+NEAR-1)%NEAR) +: 8];
  end

  // An engine whose run ends at m is busy up to allocation position m + LEAD
  assign hold_base = compare_position[2:0] + 3'(LEAD + 1) - alloc_next;
  assign block_end = compare_position[6:0] + 7'd1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_position <= '0;
      compare_pending <= '0;
    end else begin
      if (compare_byte) begin
        compare_position <= compare_position + 10'd1;
      end
      compare_pending <= compare_pending + 3'(alloc_step) - 3'(compare_byte);
    end
  end

  logic near_clk;

  clock_gate u_near_gate (
    .clk        (unit_clk),
    .enable     (compare_byte),
    .test_enable(scan_en),
    .gated_clk  (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_bytes <= {near_bytes[119:0], compare_item.value};
  end

  // Window writes, one word every four positions. The write waits on port A of a copy
  // while its even engine reads there, at most two cycles, and the next word is four
  // positions away.
  assign window_load = compare_byte && compare_position[1:0] == 2'd3;

  for (genvar j = 0; j < ENGINES / 2; j++) begin : g_store
    assign window_store[j] = window_pending[j] && !engine_read_enable[2*j];
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= '0;
    end else if (window_load) begin
      window_pending <= '1;
      assert (window_pending == '0)
        else $error("comparator: window word %0d still waits for its write", window_address);
    end else begin
      window_pending <= window_pending & ~window_store;
    end
  end

  logic window_clk;

  clock_gate u_window_gate (
    .clk        (unit_clk),
    .enable     (window_load),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_address <= compare_position[9:2];
    window_data <= {compare_item.value, near_bytes[7:0], near_bytes[15:8], near_bytes[23:16]};
  end

  // Engines
  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    compare_engine #(
      .RESULT_DEPTH (RESULT_DEPTH)
    ) u_engine (
      .clk                (unit_clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .alloc              (engine_alloc[k]),
      .alloc_distance     (pick0[k] ? head_dist0 : head_dist1),
      .alloc_near         (pick0[k] ? near0 : near1),
      .alloc_step         (alloc_step),
      .block_start        (block_start),
      .free               (engine_free[k]),
      .covering           (engine_covering[k]),
      .distance           (engine_distance[k]),
      .issue              (issue_byte),
      .issue_start        (engine_issue_start[k]),
      .issue_block_last   (issue_item.block_last),
      .issue_position     (issue_position),
      .alloc_history      (pick0[k] ? head_history0 : head_history1),
      .read_enable        (engine_read_enable[k]),
      .read_address       (engine_read_address[k]),
      .read_data          (engine_read_data[k]),
      .compare            (compare_byte),
      .compare_start      (engine_compare_start[k]),
      .compare_byte       (compare_item.value),
      .compare_block_last (compare_item.block_last),
      .compare_lane       (compare_position[1:0]),
      .near_matches       (near_matches),
      .hold_base          (hold_base),
      .mismatch_end       (compare_position[6:0]),
      .block_end          (block_end),
      .short_start        (engine_short[k]),
      .result_pop         (engine_result_pop[k]),
      .result_valid       (engine_result_valid[k]),
      .result_end         (engine_result_end[k])
    );
  end

  // Window copies: port A of copy j serves engine 2j and the writes, port B engine 2j+1
  for (genvar j = 0; j < ENGINES / 2; j++) begin : g_window
    logic        a_enable;
    logic [7:0]  a_addr;

    assign a_enable = window_store[j] || engine_read_enable[2*j];
    assign a_addr = window_store[j] ? window_address : engine_read_address[2*j];

    // Port B never reads the word that port A writes, because reads are of bytes at
    // least 17 positions back and the write trails the compare stage by at most a few
    // positions, while the window wraps only after 256 words.
    always_ff @(posedge clk) begin
      if (window_store[j] && engine_read_enable[2*j+1]) begin
        assert (engine_read_address[2*j+1] != window_address)
          else $error("comparator: window copy %0d read and written at word %0d", j, window_address);
      end
    end
  end

  sram_2p u_window0 (
    .clk      (clk),
    .a_enable (g_window[0].a_enable),
    .a_write  (window_store[0]),
    .a_addr   (g_window[0].a_addr),
    .a_wdata  (window_data),
    .a_rdata  (engine_read_data[0]),
    .b_enable (engine_read_enable[1]),
    .b_write  (1'b0),
    .b_addr   (engine_read_address[1]),
    .b_wdata  (32'd0),
    .b_rdata  (engine_read_data[1])
  );

  sram_2p u_window1 (
    .clk      (clk),
    .a_enable (g_window[1].a_enable),
    .a_write  (window_store[1]),
    .a_addr   (g_window[1].a_addr),
    .a_wdata  (window_data),
    .a_rdata  (engine_read_data[2]),
    .b_enable (engine_read_enable[3]),
    .b_write  (1'b0),
    .b_addr   (engine_read_address[3]),
    .b_wdata  (32'd0),
    .b_rdata  (engine_read_data[3])
  );

  sram_2p u_window2 (
    .clk      (clk),
    .a_enable (g_window[2].a_enable),
    .a_write  (window_store[2]),
    .a_addr   (g_window[2].a_addr),
    .a_wdata  (window_data),
    .a_rdata  (engine_read_data[4]),
    .b_enable (engine_read_enable[5]),
    .b_write  (1'b0),
    .b_addr   (engine_read_address[5]),
    .b_wdata  (32'd0),
    .b_rdata  (engine_read_data[5])
  );

  sram_2p u_window3 (
    .clk      (clk),
    .a_enable (g_window[3].a_enable),
    .a_write  (window_store[3]),
    .a_addr   (g_window[3].a_addr),
    .a_wdata  (window_data),
    .a_rdata  (engine_read_data[6]),
    .b_enable (engine_read_enable[7]),
    .b_write  (1'b0),
    .b_addr   (engine_read_address[7]),
    .b_wdata  (32'd0),
    .b_rdata  (engine_read_data[7])
  );

  sram_2p u_window4 (
    .clk      (clk),
    .a_enable (g_window[4].a_enable),
    .a_write  (window_store[4]),
    .a_addr   (g_window[4].a_addr),
    .a_wdata  (window_data),
    .a_rdata  (engine_read_data[8]),
    .b_enable (engine_read_enable[9]),
    .b_write  (1'b0),
    .b_addr   (engine_read_address[9]),
    .b_wdata  (32'd0),
    .b_rdata  (engine_read_data[9])
  );

  sram_2p u_window5 (
    .clk      (clk),
    .a_enable (g_window[5].a_enable),
    .a_write  (window_store[5]),
    .a_addr   (g_window[5].a_addr),
    .a_wdata  (window_data),
    .a_rdata  (engine_read_data[10]),
    .b_enable (engine_read_enable[11]),
    .b_write  (1'b0),
    .b_addr   (engine_read_address[11]),
    .b_wdata  (32'd0),
    .b_rdata  (engine_read_data[11])
  );

  // Order buffer: items from the compare stage, with only the runs longer than zero
  item_t         order [ORDER_DEPTH];
  item_t         order_item;
  logic [OW-1:0] order_write;
  logic [OW-1:0] order_read;
  logic [OW:0]   order_count;
  logic [OW:0]   order_count_next;
  logic          order_pull;

  logic [ENGINES-1:0] compare_select0;
  logic [ENGINES-1:0] compare_select1;

  for (genvar k = 0; k < ENGINES; k++) begin : g_compare
    assign compare_select0[k] = compare_item.engine0 == 4'(k);
    assign compare_select1[k] = compare_item.engine1 == 4'(k);
    assign engine_compare_start[k] = compare_select0[k] || compare_select1[k];
  end

  always_comb begin
    order_item = compare_item;
    if ((compare_select0 & engine_short) != '0) begin
      order_item.engine0 = NO_ENGINE;
    end
    if ((compare_select1 & engine_short) != '0) begin
      order_item.engine1 = NO_ENGINE;
    end
  end

  // Write data by bank of eight entries. Only the bank of the written entry
  // sees the item, so a write toggles the data pins of eight entries, not of
  // the whole buffer.
  localparam int ORDER_BANKS = (ORDER_DEPTH + 7) / 8;
  item_t order_bank_item [ORDER_BANKS];

  for (genvar b = 0; b < ORDER_BANKS; b++) begin : g_order_bank
    assign order_bank_item[b] = (compare_valid && order_write[OW-1:3] == (OW-3)'(b)) ? order_item : '0;
  end

  // One clock gate per entry, as an entry is written once per pass of the buffer
  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    logic  entry_clk;
    item_t entry;

    clock_gate u_gate (
      .clk        (unit_clk),
      .enable     (compare_valid && order_write == OW'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= order_bank_item[i / 8];
    end

    assign order[i] = entry;
  end

  // order_filled repeats order_count != 0 as a flop for the unit gate
  assign order_count_next = order_count + (OW+1)'(compare_valid) - (OW+1)'(order_pull);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      order_filled <= 1'b0;
      order_reserved <= '0;
    end else begin
      if (compare_valid) begin
        order_write <= (order_write == OW'(ORDER_DEPTH - 1)) ? '0 : order_write + 1'b1;
      end
      if (order_pull) begin
        order_read <= (order_read == OW'(ORDER_DEPTH - 1)) ? '0 : order_read + 1'b1;
      end
      order_count <= order_count_next;
      order_filled <= order_count_next != '0;
      order_reserved <= order_reserved + (OW+1)'(issue_fire) - (OW+1)'(order_pull);
    end
  end

  // Output stage 1: the oldest item waits for the ends of its runs
  item_t       resolve_item;
  logic        resolve_is_byte;
  logic        resolve_run0;
  logic        resolve_run1;
  logic        resolve_ready;
  logic        resolve_move;
  logic [9:0]  resolve_position;
  logic        resolve_in_block;
  logic        resolve_clk;
  logic [ENGINES-1:0] resolve_select0;
  logic [ENGINES-1:0] resolve_select1;
  logic [6:0]  end0;
  logic [6:0]  end1;
  logic [6:0]  length0;
  logic [6:0]  length1;
  logic [9:0]  history0;
  logic [9:0]  history1;
  logic        pick_second;
  logic        best_valid;
  logic        output_move;

  assign order_pull = order_count != '0 && (!resolve_valid || resolve_move);

  clock_gate u_resolve_gate (
    .clk        (unit_clk),
    .enable     (order_pull),
    .test_enable(scan_en),
    .gated_clk  (resolve_clk)
  );

  // order_read wraps at ORDER_DEPTH - 1, so the zero default is never read.
  item_t order_head;

  always_comb begin
    order_head = '0;
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (order_read == OW'(i)) order_head = order[i];
    end
  end

  always_ff @(posedge resolve_clk) begin
    resolve_item <= order_head;
  end

  for (genvar k = 0; k < ENGINES; k++) begin : g_resolve
    assign resolve_select0[k] = resolve_item.engine0 == 4'(k);
    assign resolve_select1[k] = resolve_item.engine1 == 4'(k);
    assign engine_result_pop[k] = resolve_move && (resolve_select0[k] || resolve_select1[k]);
  end

  always_comb begin
    end0 = '0;
    end1 = '0;
    for (int k = 0; k < ENGINES; k++) begin
      end0 = end0 | (engine_result_end[k] & {7{resolve_select0[k]}});
      end1 = end1 | (engine_result_end[k] & {7{resolve_select1[k]}});
    end
  end

  assign resolve_is_byte = resolve_item.engine0 != NOT_BYTE;
  assign resolve_run0 = resolve_select0 != '0;
  assign resolve_run1 = resolve_select1 != '0;
  assign resolve_ready = (!resolve_run0 || (engine_result_valid & resolve_select0) != '0)
                         && (!resolve_run1 || (engine_result_valid & resolve_select1) != '0);
  assign resolve_move = resolve_valid && resolve_ready && (!output_valid || output_move);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
      resolve_position <= '0;
      resolve_in_block <= 1'b0;
    end else begin
      if (!resolve_valid || resolve_move) begin
        resolve_valid <= order_count != '0;
      end
      if (resolve_move && resolve_is_byte) begin
        resolve_position <= resolve_position + 10'd1;
        resolve_in_block <= !resolve_item.block_last;
      end
    end
  end

  // Best of two: the longer, the nearer on a tie
  assign length0 = resolve_run0 ? end0 - resolve_position[6:0] : 7'd0;
  assign length1 = resolve_run1 ? end1 - resolve_position[6:0] : 7'd0;
  assign history0 = resolve_position - resolve_item.distance0;
  assign history1 = resolve_position - resolve_item.distance1;
  assign pick_second = length1 > length0 || (length1 == length0 && resolve_item.distance1 < resolve_item.distance0);
  assign best_valid = length0 != 7'd0 || length1 != 7'd0;

  logic [1:0]  output_kind;
  logic [7:0]  output_byte;
  logic        output_block_last;
  logic        output_record_last;
  logic        output_block_first;
  logic [6:0]  output_length;
  logic [9:0]  output_address;
  logic        output_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (!output_valid || output_move) begin
      output_valid <= resolve_valid && resolve_ready;
    end
  end

  clock_gate u_output_gate (
    .clk        (unit_clk),
    .enable     (resolve_move),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_kind <= resolve_is_byte ? KIND_BYTE : resolve_item.record_last ? KIND_EMPTY : KIND_TOKEN;
    output_byte <= resolve_item.value;
    output_block_last <= resolve_item.block_last;
    output_record_last <= resolve_item.record_last;
    output_block_first <= !resolve_in_block;
    output_length <= pick_second ? length1 : length0;
    output_address <= !best_valid ? resolve_position : pick_second ? history1 : history0;
  end

  // Output stage 2: inheritance, length stream and match table word
  logic        output_is_byte;
  logic        output_write;
  logic        inherit;
  logic [6:0]  final_length;
  logic [9:0]  final_address;
  logic [6:0]  last_length;
  logic [9:0]  last_address;
  logic [7:0]  last_byte;
  logic [5:0]  last_length_field;
  logic        writing_open;
  logic [1:0]  grant_table;
  logic [7:0]  grant_base;
  logic        grant_valid;
  logic        single_valid;
  logic [1:0]  single_table;
  logic        long_valid;
  logic [1:0]  long_table;
  logic [1:0]  block_table;
  logic [1:0]  item_table;

  assign output_is_byte = output_kind == KIND_BYTE;
  assign grant_valid = output_block_last ? single_valid : long_valid;
  assign grant_table = output_block_last ? single_table : long_table;
  assign output_move = output_valid && out_ready && (!(output_is_byte && output_block_first) || grant_valid);
  assign output_write = output_move && output_is_byte;

  assign inherit = !output_block_first && last_length > output_length + 7'd1;
  assign final_length = inherit ? last_length - 7'd1 : output_length;
  assign final_address = inherit ? last_address + 10'd1 : output_address;
  assign item_table = output_block_first ? grant_table : block_table;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_length <= '0;
      last_address <= '0;
      last_byte <= '0;
      block_table <= '0;
      writing_open <= 1'b0;
      mt_write <= 1'b0;
      mt_writing <= 1'b0;
    end else begin
      mt_write <= output_write;
      mt_writing <= output_write || writing_open;
      if (output_write) begin
        last_length <= final_length;
        last_address <= final_address;
        last_byte <= output_byte;
        block_table <= item_table;
        writing_open <= !output_block_last;
      end
    end
  end

  // A match table word holds its position's byte and, for the position before
  // it in the block, the length (held at 63), displacement and byte, so that
  // one read gives the emitter two bytes or a copy and the byte after it. A
  // block's first word carries the last position written before it, which the
  // emitter never uses.
  assign last_length_field = (last_length > 7'd63) ? 6'd63 : last_length[5:0];

  always_ff @(posedge unit_clk) begin
    if (output_write) begin
      mt_write_table <= item_table;
      mt_write_addr <= output_block_first ? grant_base : mt_write_addr + 8'd1;
      mt_write_data <= {last_length_field, last_address, last_byte, output_byte};
    end
  end

  assign mt_writing_table = mt_write_table;

  // Match tables: each table is a ring of TABLE_WORDS words with its own write pointer.
  // A block starts at the pointer and takes as many words as it has positions, the
  // 8-bit addresses wrapping at 256, and the emitter frees a block's words with its
  // count, oldest block first. used counts a table's words, one at each write. The
  // grants for the next block are formed a cycle ahead, from the counts as they will
  // stand after this cycle, so that a block's first write does not wait on them.
  //
  // A table takes one access a cycle and the emitter's read loses to our write, so we
  // keep writing where the emitter will not read. A table is entered only when it is
  // empty, so the words in the other two tables belong to older blocks, which the
  // emitter reads first. A block of one position stays in the table used last while
  // they hold any word. A longer block stays only while they hold 2 x BLOCK_BYTES
  // words or more: at two positions a cycle the emitter then needs as long to get
  // here as the block takes to write. Otherwise a block takes an empty table, or a
  // longer block stays where none is empty. The block's first position picks one of
  // the two grants by its block_last flag.
  logic       enter_table;
  logic [8:0] used [3];
  logic [7:0] tail [3];
  logic [1:0] last_table;
  logic [8:0] used_next [3];
  logic [8:0] used_case [4][3];
  logic [7:0] tail_next [3];
  logic [2:0] used_step;
  logic [1:0] last_next;
  logic [5:0] grants_case [4];
  logic [3:0] words_case;
  logic       single_valid_next;
  logic [1:0] single_next;
  logic       long_valid_next;
  logic [1:0] long_next;

  function automatic logic [1:0] next_table(input logic [1:0] t);
    return (t == 2'd2) ? 2'd0 : t + 2'd1;
  endfunction

  function automatic logic [7:0] tail_of(input logic [1:0] t, input logic [7:0] t0, input logic [7:0] t1,
                                         input logic [7:0] t2);
    case (t)
      2'd0: return t0;
      2'd1: return t1;
      default: return t2;
    endcase
  endfunction

  // Both grants from the words of each table: {single valid, single table, long valid, long table}
  function automatic logic [5:0] grants(input logic [8:0] u0, input logic [8:0] u1, input logic [8:0] u2,
                                        input logic [1:0] last);
    logic [8:0] words [4];
    logic [1:0] one;
    logic [1:0] two;
    logic [9:0] others;
    logic       room;
    logic       empty_one;
    logic       empty_two;
    logic       stay_single;
    logic       stay_long;
    logic [1:0] empty_table;
    words[0] = u0;
    words[1] = u1;
    words[2] = u2;
    // No table is number 3; the entry only gives that index a defined value
    words[3] = u1;
    one = next_table(last);
    two = next_table(one);
    others = {1'b0, words[one]} + {1'b0, words[two]};
    room = words[last] <= 9'(TABLE_WORDS - BLOCK_BYTES);
    empty_one = words[one] == 9'd0;
    empty_two = words[two] == 9'd0;
    empty_table = empty_one ? one : two;
    stay_single = room && !(empty_one && empty_two);
    stay_long = room && (others >= 10'(2 * BLOCK_BYTES) || !(empty_one || empty_two));
    return {stay_single || empty_one || empty_two, stay_single ? last : empty_table,
            room || empty_one || empty_two, stay_long ? last : empty_table};
  endfunction

  assign enter_table = output_write && output_block_first;
  assign grant_base = tail_of(grant_table, tail[0], tail[1], tail[2]);

  // Our write and the emitter's free both arrive late in the cycle, so the grants are
  // formed for each of the four cases and the two only select. Case bit 1 is the
  // write, bit 0 the free.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      used_step[t] = output_write && item_table == 2'(t);
      used_next[t] = used[t] + 9'(used_step[t]) - (mt_free && mt_free_table == 2'(t) ? 9'(mt_free_count) : 9'd0);
      tail_next[t] = used_step[t] ? tail[t] + 8'd1 : tail[t];
    end
    last_next = enter_table ? item_table : last_table;

    for (int c = 0; c < 4; c++) begin
      for (int t = 0; t < 3; t++) begin
        used_case[c][t] = used[t] + 9'(c[1] && item_table == 2'(t))
                          - (c[0] && mt_free_table == 2'(t) ? 9'(mt_free_count) : 9'd0);
      end
      grants_case[c] = grants(used_case[c][0], used_case[c][1], used_case[c][2],
                              c[1] && output_block_first ? item_table : last_table);
      words_case[c] = used_case[c][0] != 9'd0 || used_case[c][1] != 9'd0 || used_case[c][2] != 9'd0;
    end
    {single_valid_next, single_next, long_valid_next, long_next} = grants_case[{output_write, mt_free}];
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 3; t++) begin
        used[t] <= '0;
        tail[t] <= '0;
      end
      last_table <= 2'd2;
      words_used <= 1'b0;
      single_valid <= 1'b0;
      single_table <= '0;
      long_valid <= 1'b0;
      long_table <= '0;
    end else begin
      for (int t = 0; t < 3; t++) begin
        used[t] <= used_next[t];
        tail[t] <= tail_next[t];
      end
      last_table <= last_next;
      words_used <= words_case[{output_write, mt_free}];
      single_valid <= single_valid_next;
      single_table <= single_next;
      long_valid <= long_valid_next;
      long_table <= long_next;
    end
  end

  // The registered grants and words flag against the counts and the table used
  // last that were registered with them, after any cycle whose unit clock edge
  // loaded them
  grant_from_counts: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    $past(rst_n) && $past(unit_gate_enable)
      |-> {single_valid, single_table, long_valid, long_table} == grants(used[0], used[1], used[2], last_table)
          && words_used == (used[0] != 9'd0 || used[1] != 9'd0 || used[2] != 9'd0)
  ) else $error("comparator: match table grant or words flag differs from the counts");

  always_ff @(posedge clk) begin
    if (enter_table) begin
      assert (item_table != 2'd3 && (item_table == last_table ? used[item_table] <= 9'(TABLE_WORDS - BLOCK_BYTES)
                                                              : used[item_table] == 9'd0))
        else $error("comparator: block entered match table %0d, neither empty nor the table used last with room", item_table);
    end
    for (int t = 0; t < 3; t++) begin
      if (mt_free && mt_free_table == 2'(t)) begin
        assert (mt_free_count != 7'd0 && {2'b00, mt_free_count} <= used[t])
          else $error("comparator: match table %0d freed of %0d words with %0d in use", t, mt_free_count, used[t]);
      end
      if (used_step[t]) begin
        assert (used[t] != 9'(TABLE_WORDS))
          else $error("comparator: match table %0d written with all its words in use", t);
      end
    end
    if (mt_free) begin
      assert (mt_free_table != 2'd3)
        else $error("comparator: match table 3 freed");
    end
  end

  // Length stream to the cost unit, with tokens from the head of the token FIFO
  logic [13:0] out_item;

  assign out_item = {output_kind, final_length, output_byte == 8'hFF, output_block_last, output_record_last,
                     item_table};

  skid_buffer #(
    .WIDTH (14)
  ) u_out (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (output_move),
    .in_ready  (out_ready),
    .in_data   (out_item),
    .out_valid (cm_valid),
    .out_ready (cm_ready),
    .out_data  ({cm_kind, cm_length, cm_literal_ff, cm_block_last, cm_record_last, cm_table})
  );

  assign cm_token = tokens[token_read_index];
  assign token_read = cm_valid && cm_ready && cm_kind == KIND_TOKEN;

  // Unit gate checks
  unit_gate_holds_input: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({in_ready, u_in.skid_valid, head_valid, input_position, token_write_index,
                              token_fill_index, token_read_index, token_count, in_block, alloc_next})
  ) else $error("comparator: register changed while the unit gate was closed");

  unit_gate_holds_pipeline: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({issue_valid, issue_position, read_valid, compare_valid, compare_position,
                              compare_pending, window_pending, order_write, order_read, order_count, order_filled,
                              order_reserved, resolve_valid, resolve_position, resolve_in_block, output_valid})
  ) else $error("comparator: register changed while the unit gate was closed");

  unit_gate_holds_output: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({last_length, last_address, last_byte, block_table, writing_open, mt_write, mt_writing,
                              mt_write_table, mt_write_addr, mt_write_data, out_ready, u_out.skid_valid, cm_valid})
  ) else $error("comparator: register changed while the unit gate was closed");

  unit_gate_holds_tables: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({used[0], used[1], used[2], tail[0], tail[1], tail[2], last_table, words_used,
                              single_valid, single_table, long_valid, long_table})
  ) else $error("comparator: register changed while the unit gate was closed");

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine_check
    unit_gate_holds_engine: assert property (
      @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
      !unit_active |=> $stable({g_engine[k].u_engine.armed, g_engine[k].u_engine.run_ahead,
                                g_engine[k].u_engine.running, g_engine[k].u_engine.hold,
                                g_engine[k].u_engine.same_block, g_engine[k].u_engine.free,
                                g_engine[k].u_engine.covering, g_engine[k].u_engine.landing,
                                g_engine[k].u_engine.history, g_engine[k].u_engine.result_write,
                                g_engine[k].u_engine.result_read})
    ) else $error("comparator: register changed while the unit gate was closed (engine %0d)", k);

    unit_gate_inner_engine: assert property (
      @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
      !unit_active |-> !(|{engine_alloc[k], g_engine[k].u_engine.landing, g_engine[k].u_engine.push})
    ) else $error("comparator: clock gate or macro enabled while the unit gate was closed (engine %0d)", k);
  end

  logic [5:0] window_a_enable;

  for (genvar j = 0; j < ENGINES / 2; j++) begin : g_window_enable
    assign window_a_enable[j] = g_window[j].a_enable;
  end

  unit_gate_inner: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |-> !(|{u_in.skid_load, u_in.out_load, u_out.skid_load, u_out.out_load,
                         (in_take && cd_is_token) || token_fill, alloc_step && (cut0 || cut1), alloc_fire,
                         issue_fire, read_valid, compare_byte, window_load, compare_valid, order_pull,
                         resolve_move, window_a_enable, window_store, engine_read_enable})
  ) else $error("comparator: clock gate or macro enabled while the unit gate was closed");

endmodule
