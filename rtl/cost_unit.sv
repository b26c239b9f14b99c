// Optimal-parse cost unit.
// Lengths enter a length ring one position at a time, and each complete block
// is walked backward from its last position, one position per cycle, through
// a cost shift register. The terms of length 3 and more are folded into a
// partial minimum over the eight cycles before a position's own cycle, so that
// cycle only compares the literal with the best match. Choices go into a
// choice ring that the emitter reads by index, with a second view that tells
// whether the next position is a literal. A descriptor queue of
// BLOCK_BYTES + 4 entries goes beside each ring, one entry per block, token or
// empty record, with its head also held in a register, and a token's own bits
// wait in a small FIFO of their own.
module cost_unit #(
  parameter int BLOCK_BYTES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cm_valid,
  output logic        cm_ready,
  input  logic [1:0]  cm_kind,
  input  logic [6:0]  cm_length,
  input  logic        cm_literal_ff,
  input  logic        cm_block_last,
  input  logic        cm_record_last,
  input  logic [1:0]  cm_table,
  input  logic [55:0] cm_token,

  output logic        cs_valid,
  input  logic        cs_ready,
  output logic [1:0]  cs_kind,
  output logic [6:0]  cs_count,
  output logic        cs_record_last,
  output logic [11:0] cs_s1_cost,
  output logic [11:0] cs_s2_cost,
  output logic [1:0]  cs_table,
  output logic [55:0] cs_token,
  input  logic [6:0]  cs_choice_index,
  output logic [6:0]  cs_choice,
  output logic        cs_next_literal
);

  localparam logic [1:0] KIND_BYTE = 2'd0;
  localparam logic [1:0] KIND_TOKEN = 2'd1;
  // The choice ring holds the block being walked and what the emitter has still
  // to pass of blocks walked before it, the length ring the block being filled
  // and the complete blocks waiting for the walk (see the spec's Cost unit).
  localparam int RING = 3 * BLOCK_BYTES;
  localparam int ADDRESS_BITS = $clog2(RING);

  // Behind a full block that the walk or the emitter spends BLOCK_BYTES cycles
  // on, blocks of one position can arrive one a cycle. Each queue holds those,
  // the full block itself, and the blocks of the hand-off cycles on either side
  // (see the spec's Cost unit).
  localparam int DESCRIPTORS = BLOCK_BYTES + 4;
  localparam int INDEX_BITS = $clog2(DESCRIPTORS);
  localparam int ITEM_BITS = $clog2(DESCRIPTORS + 1);
  localparam int QUEUE_ROWS = 2 ** INDEX_BITS;
  localparam int TOKENS = 4;

  // The length term reads cost(i + L') four cycles ahead, and the longest
  // band edge reads entry 24.
  localparam int COST_DEPTH = (BLOCK_BYTES - 4 > 24) ? BLOCK_BYTES - 4 : 24;

  typedef logic [ADDRESS_BITS-1:0] address_t;
  typedef logic [ADDRESS_BITS:0] used_t;
  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [ITEM_BITS-1:0] items_t;

  function automatic index_t index_next(input index_t index);
    return (index == index_t'(DESCRIPTORS - 1)) ? '0 : index + index_t'(1);
  endfunction

  function automatic address_t ring_forward(input address_t base, input logic [6:0] offset);
    logic [ADDRESS_BITS:0] sum;
    sum = {1'b0, base} + (ADDRESS_BITS + 1)'(offset);
    if (sum >= (ADDRESS_BITS + 1)'(RING)) begin
      sum = sum - (ADDRESS_BITS + 1)'(RING);
    end
    return sum[ADDRESS_BITS-1:0];
  endfunction

  function automatic address_t ring_back(input address_t base, input logic [3:0] offset);
    logic [ADDRESS_BITS:0] difference;
    difference = {1'b0, base} - (ADDRESS_BITS + 1)'(offset);
    if (difference[ADDRESS_BITS]) begin
      difference = difference + (ADDRESS_BITS + 1)'(RING);
    end
    return difference[ADDRESS_BITS-1:0];
  endfunction

  function automatic logic [11:0] copy_bits(input logic [6:0] length);
    if (length < 7'd4) begin
      return 12'd13;
    end else if (length < 7'd8) begin
      return 12'd15;
    end else if (length < 7'd16) begin
      return 12'd17;
    end else if (length < 7'd32) begin
      return 12'd19;
    end else begin
      return 12'd23;
    end
  endfunction

  // True when term a, the longer one, is valid and no worse than term b.
  function automatic logic longer_wins(input logic a_valid, input logic [11:0] a_value,
                                       input logic b_valid, input logic [11:0] b_value);
    return a_valid && (!b_valid || a_value <= b_value);
  endfunction

  // Descriptor payloads
  // Both sides hold a block's count in 6:0, record end in 7 and match table in
  // 9:8. The length side adds the block's count of 0xFF literals in 16:10 and
  // the lengths of the eight positions before its last in 40:17. The choice
  // side adds the Scheme 2 cost in 21:10 and the Scheme 1 cost in 33:22. A
  // token or empty record has a zero payload, and a token's opcode, address,
  // low data byte and value go into the token FIFO. The high data byte is
  // used by no command.
  localparam int LENGTH_BITS = 41;
  localparam int CHOICE_BITS = 34;

  // Fill side

  logic        take;
  logic        take_byte;
  logic        new_item;
  logic        fill_done;
  logic        descriptor_free;
  logic        token_free;
  logic        ring_free;

  address_t    fill_address;
  logic [6:0]  fill_index;
  logic [6:0]  fill_ff_count;
  logic [3:0]  tail [8];
  index_t      fill_pointer;
  items_t      length_items;
  used_t       length_used;

  logic [6:0]  fill_count;
  logic [6:0]  fill_ff_total;
  logic [23:0] fill_start;
  logic [LENGTH_BITS-1:0] fill_payload;

  assign descriptor_free = (length_items != items_t'(DESCRIPTORS));
  assign ring_free = (length_used != used_t'(RING));
  assign cm_ready = (cm_kind == KIND_BYTE) ? ring_free && (fill_index != 7'd0 || descriptor_free)
                  : descriptor_free && (cm_kind != KIND_TOKEN || token_free);
  assign take = cm_valid && cm_ready;
  assign take_byte = take && (cm_kind == KIND_BYTE);
  assign new_item = take && !(cm_kind == KIND_BYTE && fill_index != 7'd0);
  assign fill_done = take && (cm_block_last || cm_kind != KIND_BYTE);

  assign fill_count = fill_index + 7'd1;
  assign fill_ff_total = fill_ff_count + {6'd0, cm_literal_ff};
  assign fill_start = {tail[7], tail[6], tail[5][2:0], tail[4][2:0], tail[3][2:0], tail[2][2:0], tail[1][1:0], tail[0][1:0]};
  assign fill_payload = (cm_kind == KIND_BYTE) ? {fill_start, fill_ff_total, cm_table, cm_record_last, fill_count} : '0;

  // Walk side

  logic        item_armed;
  logic        walk_active;
  logic [1:0]  item_kind;
  logic [LENGTH_BITS-1:0] item_payload;
  logic [6:0]  item_count;
  logic [11:0] item_s2_cost;
  logic [6:0]  walk_index;
  address_t    walk_address;
  address_t    look_address;
  address_t    arm_base;
  index_t      arm_pointer;

  logic        step_ok;
  logic        first_step;
  logic        step;
  logic        walking;
  logic        finish;
  logic        block_finish;
  logic        arm;
  logic        arm_from_fill;
  logic [1:0]  arm_kind;
  logic [LENGTH_BITS-1:0] arm_payload;
  logic [6:0]  arm_count;
  address_t    arm_base_next;

  assign item_count = item_payload[6:0];
  assign item_s2_cost = {2'b00, item_count, 3'b000} + {5'd0, item_payload[16:10]};
  assign first_step = item_armed && step_ok;
  assign step = walk_active || first_step;
  assign walking = walk_active || (first_step && item_kind == KIND_BYTE);
  assign finish = step && (item_kind != KIND_BYTE || walk_index == 7'd0);
  assign block_finish = finish && (item_kind == KIND_BYTE);

  // The next item is armed in the cycle the current one finishes, or as soon
  // as it is complete when the walk is idle. A block completing in this very
  // cycle is armed from the fill side, since its descriptor is not yet written.
  assign arm_from_fill = (fill_pointer == arm_pointer);
  assign arm = (finish || (!item_armed && !walk_active)) && (!arm_from_fill || fill_done);
  assign arm_count = arm_payload[6:0];
  assign arm_base_next = ring_forward(arm_base, arm_count);

  // Choice side

  index_t      done_pointer;
  index_t      read_pointer;
  items_t      choice_items;
  items_t      choice_written;
  items_t      choice_written_next;
  used_t       choice_used;
  address_t    choice_base;
  logic        release_item;
  logic        release_block;
  logic [6:0]  passed;
  logic        choice_room;

  // The emitter frees each choice entry of its block as it passes it, so a
  // walk may start on the entries below the emitter's index in this cycle.
  assign release_item = cs_valid && cs_ready;
  assign release_block = release_item && (cs_kind == KIND_BYTE);
  assign passed = (cs_valid && cs_kind == KIND_BYTE) ? cs_choice_index : 7'd0;
  assign choice_room = ({1'b0, choice_used} + (ADDRESS_BITS + 2)'(item_count)) <= ((ADDRESS_BITS + 2)'(RING) + (ADDRESS_BITS + 2)'(passed));
  assign step_ok = (choice_items != items_t'(DESCRIPTORS)) && (item_kind != KIND_BYTE || choice_room);

  // Unit clock, stopped while the unit has no work
  // The stage values of the partial minimum load in every cycle, valid or
  // not, so they settle only eight cycles after the last arm or walk step.
  // settle counts those cycles down, and the unit clock runs until it is zero.
  // A complete block never waits with the walk idle, since it is armed in
  // the cycle of its fill or of the previous finish, so the length queue
  // needs no term of its own.
  logic       unit_active;
  logic       unit_gate_enable;
  logic       unit_clk;
  logic [3:0] settle;

  assign unit_active = cm_valid || item_armed || walk_active || (settle != 4'd0) || cs_valid;

`ifdef CLOCK_GATE_CHECK
  assign unit_gate_enable = 1'b1;
`else
  assign unit_gate_enable = unit_active;
`endif

  clock_gate u_unit_gate (.clk(clk), .enable(unit_gate_enable), .test_enable(scan_en), .gated_clk(unit_clk));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
    end else if (arm || walking) begin
      settle <= 4'd8;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  // Fill state

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_address <= '0;
      fill_index <= 7'd0;
      fill_ff_count <= 7'd0;
      fill_pointer <= '0;
      length_items <= '0;
      length_used <= '0;
      for (int k = 0; k < 8; k++) begin
        tail[k] <= 4'd0;
      end
    end else begin
      if (take_byte) begin
        fill_address <= ring_forward(fill_address, 7'd1);
        fill_index <= cm_block_last ? 7'd0 : fill_count;
        fill_ff_count <= cm_block_last ? 7'd0 : fill_ff_count + {6'd0, cm_literal_ff};
        tail[0] <= cm_block_last ? 4'd0 : cm_length[3:0];
        for (int k = 1; k < 8; k++) begin
          tail[k] <= cm_block_last ? 4'd0 : tail[k-1];
        end
      end

      if (fill_done) begin
        fill_pointer <= index_next(fill_pointer);
      end

      length_items <= length_items + items_t'(new_item) - items_t'(finish);
      length_used <= length_used + used_t'(take_byte) - (block_finish ? used_t'(item_count) : '0);
    end
  end

  // Length ring
  // Each entry has its own clock gate, so a write costs no enable multiplexer.

  logic [6:0] length_entry [RING];

  // Ring writes by bank of sixteen entries, so a write toggles the data pins
  // of one bank only. The choice ring below does the same.
  localparam int RING_BANKS = (RING + 15) / 16;
  logic [6:0] length_bank [RING_BANKS];

  for (genvar b = 0; b < RING_BANKS; b++) begin : g_length_bank
    assign length_bank[b] = (take_byte && fill_address[ADDRESS_BITS-1:4] == (ADDRESS_BITS-4)'(b)) ? cm_length : 7'd0;
  end

  for (genvar e = 0; e < RING; e++) begin : g_length
    logic       entry_clk;
    logic [6:0] entry;

    clock_gate u_gate (
      .clk(unit_clk),
      .enable(take_byte && (fill_address == address_t'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= length_bank[e / 16];
    end

    assign length_entry[e] = entry;
  end

  // Length descriptors

  logic [1:0]  length_kind [QUEUE_ROWS];
  logic [LENGTH_BITS-1:0] length_payload [QUEUE_ROWS];

  // The descriptors' shared input stays at zero until a block's fill is
  // done, so that the growing payload does not toggle every descriptor's
  // data pins at each byte.
  logic [1:0]  descriptor_kind;
  logic [LENGTH_BITS-1:0] descriptor_payload;

  assign descriptor_kind = fill_done ? cm_kind : 2'd0;
  assign descriptor_payload = fill_done ? fill_payload : '0;

  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_length_descriptor
    logic        descriptor_clk;
    logic [1:0]  kind;
    logic [LENGTH_BITS-1:0] payload;

    clock_gate u_gate (
      .clk(unit_clk),
      .enable(fill_done && (fill_pointer == index_t'(d))),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      kind <= descriptor_kind;
      payload <= descriptor_payload;
    end

    assign length_kind[d] = kind;
    assign length_payload[d] = payload;
  end

  // The pointers stay below DESCRIPTORS, so the rows past it are never read.
  // They repeat the last rows, as the choice ring's view does below.
  for (genvar d = DESCRIPTORS; d < QUEUE_ROWS; d++) begin : g_length_repeat
    assign length_kind[d] = length_kind[d - (QUEUE_ROWS - DESCRIPTORS)];
    assign length_payload[d] = length_payload[d - (QUEUE_ROWS - DESCRIPTORS)];
  end

  // Token FIFO
  // Tokens leave the queues in stream order, so the emitter's token is always
  // the FIFO's head. Its input is zero between writes, as for the descriptors.

  localparam int TOKEN_BITS = $clog2(TOKENS);

  logic        token_write;
  logic        token_read;
  logic [TOKEN_BITS-1:0] token_in_pointer;
  logic [TOKEN_BITS-1:0] token_out_pointer;
  logic [TOKEN_BITS:0]   token_items;
  logic [47:0] token_input;
  logic [47:0] token_entry [TOKENS];
  logic [7:0]  unused_token_data;

  assign token_free = (token_items != (TOKEN_BITS + 1)'(TOKENS));
  assign token_write = fill_done && (cm_kind == KIND_TOKEN);
  assign token_read = release_item && (cs_kind == KIND_TOKEN);
  assign token_input = token_write ? {cm_token[55:40], cm_token[31:0]} : 48'd0;
  assign unused_token_data = cm_token[39:32];

  for (genvar t = 0; t < TOKENS; t++) begin : g_token
    logic        token_clk;
    logic [47:0] entry;

    clock_gate u_gate (
      .clk(unit_clk),
      .enable(token_write && (token_in_pointer == TOKEN_BITS'(t))),
      .test_enable(scan_en),
      .gated_clk(token_clk)
    );

    always_ff @(posedge token_clk) begin
      entry <= token_input;
    end

    assign token_entry[t] = entry;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_in_pointer <= '0;
      token_out_pointer <= '0;
      token_items <= '0;
    end else begin
      if (token_write) begin
        token_in_pointer <= token_in_pointer + TOKEN_BITS'(1);
      end

      if (token_read) begin
        token_out_pointer <= token_out_pointer + TOKEN_BITS'(1);
      end

      token_items <= token_items + (TOKEN_BITS + 1)'(token_write) - (TOKEN_BITS + 1)'(token_read);
    end
  end

  assign cs_token = {token_entry[token_out_pointer][47:32], 8'h00, token_entry[token_out_pointer][31:0]};

  // Length head
  // As on the choice side, the descriptor at arm_pointer is held in a
  // register, so arming reads it from flops. It loads a block written while
  // the queue is empty, and the descriptor behind it, or the block written
  // in this cycle, when the head is armed.

  logic        length_behind;
  logic        length_head_load;
  logic        length_head_clk;
  index_t      arm_next;
  logic [1:0]  length_head_kind;
  logic [LENGTH_BITS-1:0] length_head;

  assign arm_next = index_next(arm_pointer);
  assign length_behind = (fill_pointer != arm_next);
  assign length_head_load = arm ? (!arm_from_fill && (length_behind || fill_done)) : (arm_from_fill && fill_done);

  clock_gate u_length_head_gate (
    .clk(unit_clk),
    .enable(length_head_load),
    .test_enable(scan_en),
    .gated_clk(length_head_clk)
  );

  always_ff @(posedge length_head_clk) begin
    if (arm && length_behind) begin
      length_head_kind <= length_kind[arm_next];
      length_head <= length_payload[arm_next];
    end else begin
      length_head_kind <= descriptor_kind;
      length_head <= descriptor_payload;
    end
  end

  assign arm_kind = arm_from_fill ? cm_kind : length_head_kind;
  assign arm_payload = arm_from_fill ? fill_payload : length_head;

  // Walk state

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_armed <= 1'b0;
      walk_active <= 1'b0;
      item_kind <= KIND_BYTE;
      walk_index <= 7'd0;
      arm_base <= '0;
      arm_pointer <= '0;
    end else begin
      if (arm) begin
        item_armed <= 1'b1;
      end else if (first_step) begin
        item_armed <= 1'b0;
      end

      walk_active <= walking && (walk_index != 7'd0);

      if (arm) begin
        item_kind <= arm_kind;
        walk_index <= arm_count - 7'd1;
        arm_pointer <= index_next(arm_pointer);
        if (arm_kind == KIND_BYTE) begin
          arm_base <= arm_base_next;
        end
      end else if (walking) begin
        walk_index <= walk_index - 7'd1;
      end
    end
  end

  logic payload_clk;

  clock_gate u_payload_gate (
    .clk(unit_clk),
    .enable(arm),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    item_payload <= arm_payload;
  end

  always_ff @(posedge unit_clk) begin
    if (arm) begin
      walk_address <= ring_back(arm_base_next, 4'd1);
      look_address <= ring_back(arm_base_next, 4'd10);
    end else if (walking) begin
      walk_address <= ring_back(walk_address, 4'd1);
      look_address <= ring_back(look_address, 4'd1);
    end
  end

  // Lengths ahead of the walk
  // While position j is walked, look m holds L'(j - m), or zero before the
  // block's first position. Lengths of 4 and more ahead are kept whole, the
  // nearer ones only as the band flags still due. Arming loads the eight
  // lengths before the block's last position, which the descriptor or, for a
  // block completing now, the fill tail holds.

  logic [6:0] look [4:8];
  logic [2:0] look3;
  logic [1:0] look2;
  logic       look1;
  logic [6:0] look_read;

  logic [6:0] look_entry;

  // look_address stays inside the ring once armed, and walk_index keeps the
  // read off until then, so the zero default is never used.
  always_comb begin
    look_entry = '0;
    for (int e = 0; e < RING; e++) begin
      if (look_address == address_t'(e)) look_entry = length_entry[e];
    end
  end

  assign look_read = (walk_index >= 7'd9) ? look_entry : 7'd0;

  logic [23:0] arm_tail;

  assign arm_tail = arm_payload[40:17];

  always_ff @(posedge unit_clk) begin
    if (arm) begin
      look[8] <= {3'd0, arm_tail[23:20]};
      look[7] <= {3'd0, arm_tail[19:16]};
      look[6] <= {4'd0, arm_tail[15:13]};
      look[5] <= {4'd0, arm_tail[12:10]};
      look[4] <= {4'd0, arm_tail[9:7]};
      look3 <= {arm_tail[6:4] >= 3'd4, arm_tail[6:4] >= 3'd3, arm_tail[6:4] >= 3'd2};
      look2 <= {arm_tail[3:2] >= 2'd3, arm_tail[3:2] >= 2'd2};
      look1 <= arm_tail[1:0] >= 2'd2;
    end else if (walking) begin
      look[8] <= look_read;
      for (int m = 4; m < 8; m++) begin
        look[m] <= look[m+1];
      end
      look3 <= {look[4] >= 7'd4, look[4] >= 7'd3, look[4] >= 7'd2};
      look2 <= look3[1:0];
      look1 <= look2[0];
    end
  end

  // Cost shift register
  // Entry k holds cost(j + k) while position j is walked. A block's last
  // step loads cost(n) = 0 for the next block instead of cost(0).

  logic        cost_clk;
  logic [11:0] cost_first;
  logic [11:0] cost_rest [2:COST_DEPTH];
  logic [11:0] cost_line [1:COST_DEPTH];
  logic [11:0] cost_new;

  clock_gate u_cost_gate (
    .clk(unit_clk),
    .enable(walking),
    .test_enable(scan_en),
    .gated_clk(cost_clk)
  );

  // The first entry is outside the walk's gate and has a reset, so the
  // first block starts from cost(n) = 0.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_first <= 12'd0;
    end else if (block_finish) begin
      cost_first <= 12'd0;
    end else if (walking) begin
      cost_first <= cost_new;
    end
  end

  always_ff @(posedge cost_clk) begin
    for (int k = 2; k <= COST_DEPTH; k++) begin
      cost_rest[k] <= cost_line[k-1];
    end
  end

  always_comb begin
    cost_line[1] = cost_first;
    for (int k = 2; k <= COST_DEPTH; k++) begin
      cost_line[k] = cost_rest[k];
    end
  end

  // Eight cycles ahead: edges 15 and 16, edges 31 and 32

  logic [11:0] edge15_sum, edge16_sum, edge31_sum, edge32_sum;
  logic        edge15_valid, edge16_valid, edge31_valid, edge32_valid;
  logic        low_pair_valid, high_pair_valid;
  logic [11:0] low_pair_value, high_pair_value;
  logic [6:0]  low_pair_length, high_pair_length;

  assign edge15_sum = cost_line[7] + 12'd17;
  assign edge16_sum = cost_line[8] + 12'd19;
  assign edge31_sum = cost_line[23] + 12'd19;
  assign edge32_sum = cost_line[24] + 12'd23;
  assign edge15_valid = walking && (look[8] >= 7'd15);
  assign edge16_valid = walking && (look[8] >= 7'd16);
  assign edge31_valid = walking && (look[8] >= 7'd31);
  assign edge32_valid = walking && (look[8] >= 7'd32);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pair_valid <= 1'b0;
      high_pair_valid <= 1'b0;
    end else begin
      low_pair_valid <= edge15_valid || edge16_valid;
      high_pair_valid <= edge31_valid || edge32_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (longer_wins(edge16_valid, edge16_sum, edge15_valid, edge15_sum)) begin
      low_pair_value <= edge16_sum;
      low_pair_length <= 7'd16;
    end else begin
      low_pair_value <= edge15_sum;
      low_pair_length <= 7'd15;
    end

    if (longer_wins(edge32_valid, edge32_sum, edge31_valid, edge31_sum)) begin
      high_pair_value <= edge32_sum;
      high_pair_length <= 7'd32;
    end else begin
      high_pair_value <= edge31_sum;
      high_pair_length <= 7'd31;
    end
  end

  // Seven cycles ahead: both pairs

  logic        far_valid;
  logic [11:0] far_value;
  logic [6:0]  far_length;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      far_valid <= 1'b0;
    end else begin
      far_valid <= low_pair_valid || high_pair_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (longer_wins(high_pair_valid, high_pair_value, low_pair_valid, low_pair_value)) begin
      far_value <= high_pair_value;
      far_length <= high_pair_length;
    end else begin
      far_value <= low_pair_value;
      far_length <= low_pair_length;
    end
  end

  // Six cycles ahead: edge 8

  logic [11:0] edge8_sum;
  logic        edge8_valid;
  logic        mid_valid;
  logic [11:0] mid_value;
  logic [6:0]  mid_length;

  assign edge8_sum = cost_line[2] + 12'd17;
  assign edge8_valid = walking && (look[6] >= 7'd8);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= far_valid || edge8_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (longer_wins(far_valid, far_value, edge8_valid, edge8_sum)) begin
      mid_value <= far_value;
      mid_length <= far_length;
    end else begin
      mid_value <= edge8_sum;
      mid_length <= 7'd8;
    end
  end

  // Five cycles ahead: edge 7

  logic [11:0] edge7_sum;
  logic        edge7_valid;
  logic        near_valid;
  logic [11:0] near_value;
  logic [6:0]  near_length;

  assign edge7_sum = cost_line[2] + 12'd15;
  assign edge7_valid = walking && (look[5] >= 7'd7);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= mid_valid || edge7_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (longer_wins(mid_valid, mid_value, edge7_valid, edge7_sum)) begin
      near_value <= mid_value;
      near_length <= mid_length;
    end else begin
      near_value <= edge7_sum;
      near_length <= 7'd7;
    end
  end

  // Four cycles ahead: the term of L' itself, for L' of 5 and more

  logic [11:0] full_cost;
  logic        full_valid;
  logic        edges_valid;
  logic [11:0] edges_value;
  logic [6:0]  edges_length;
  logic        own_valid;
  logic [11:0] own_value;
  logic [6:0]  own_length;

  always_comb begin
    full_cost = 12'd0;
    for (int k = 1; k <= COST_DEPTH; k++) begin
      if (look[4] == 7'(k + 4)) begin
        full_cost = cost_line[k];
      end
    end
  end

  assign full_valid = walking && (look[4] >= 7'd5);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_valid <= 1'b0;
      own_valid <= 1'b0;
    end else begin
      edges_valid <= near_valid;
      own_valid <= full_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    edges_value <= near_value;
    edges_length <= near_length;
    own_value <= full_cost + copy_bits(look[4]);
    own_length <= look[4];
  end

  // Three cycles ahead: edge 4, then L' before the edges on a tie

  logic [11:0] edge4_sum;
  logic        edge4_valid;
  logic        own_over_edges;
  logic        own_over_edge4;
  logic        edges_over_edge4;
  logic        long_valid;
  logic [11:0] long_value;
  logic [6:0]  long_length;

  assign edge4_sum = cost_line[1] + 12'd15;
  assign edge4_valid = walking && look3[2];
  assign own_over_edges = longer_wins(own_valid, own_value, edges_valid, edges_value);
  assign own_over_edge4 = longer_wins(own_valid, own_value, edge4_valid, edge4_sum);
  assign edges_over_edge4 = longer_wins(edges_valid, edges_value, edge4_valid, edge4_sum);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      long_valid <= 1'b0;
    end else begin
      long_valid <= own_valid || edges_valid || edge4_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (own_over_edges && own_over_edge4) begin
      long_value <= own_value;
      long_length <= own_length;
    end else if (edges_over_edge4) begin
      long_value <= edges_value;
      long_length <= edges_length;
    end else begin
      long_value <= edge4_sum;
      long_length <= 7'd4;
    end
  end

  // Two cycles ahead: edge 3

  logic [11:0] edge3_sum;
  logic        edge3_valid;
  logic        partial_valid;
  logic [11:0] partial_value;
  logic [6:0]  partial_length;

  assign edge3_sum = cost_line[1] + 12'd13;
  assign edge3_valid = walking && look2[1];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= long_valid || edge3_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (longer_wins(long_valid, long_value, edge3_valid, edge3_sum)) begin
      partial_value <= long_value;
      partial_length <= long_length;
    end else begin
      partial_value <= edge3_sum;
      partial_length <= 7'd3;
    end
  end

  // One cycle ahead: edge 2
  // We also keep the best match cost less nine, so the last cycle compares
  // cost(i+1) with it while the literal sum is formed beside the compare.

  logic [11:0] edge2_sum;
  logic        edge2_valid;
  logic        best_valid;
  logic [11:0] best_value;
  logic [11:0] best_less_nine;
  logic [6:0]  best_length;

  assign edge2_sum = cost_line[1] + 12'd13;
  assign edge2_valid = walking && look1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= partial_valid || edge2_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (longer_wins(partial_valid, partial_value, edge2_valid, edge2_sum)) begin
      best_value <= partial_value;
      best_less_nine <= partial_value - 12'd9;
      best_length <= partial_length;
    end else begin
      best_value <= edge2_sum;
      best_less_nine <= cost_line[1] + 12'd4;
      best_length <= 7'd2;
    end
  end

  // Own cycle: literal against the best match, and write back

  logic       take_literal;
  logic [6:0] choice_new;

  assign take_literal = !best_valid || (cost_line[1] < best_less_nine);
  assign cost_new = take_literal ? cost_line[1] + 12'd9 : best_value;
  assign choice_new = take_literal ? 7'd0 : best_length;

  // Choice ring
  // A block's entries sit at the same ring addresses as its lengths, since
  // both rings take the same blocks in the same order.

  logic [6:0] choice_entry [RING];

  logic [6:0] choice_bank [RING_BANKS];

  for (genvar b = 0; b < RING_BANKS; b++) begin : g_choice_bank
    assign choice_bank[b] = (walking && walk_address[ADDRESS_BITS-1:4] == (ADDRESS_BITS-4)'(b)) ? choice_new : 7'd0;
  end

  for (genvar e = 0; e < RING; e++) begin : g_choice
    logic       entry_clk;
    logic [6:0] entry;

    clock_gate u_gate (
      .clk(unit_clk),
      .enable(walking && (walk_address == address_t'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= choice_bank[e / 16];
    end

    assign choice_entry[e] = entry;
  end

  // Choice state
  // cs_valid is a register of its own, since the two pointers are equal both
  // when no descriptor waits and when all of them do.

  assign choice_written_next = choice_written + items_t'(finish) - items_t'(release_item);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pointer <= '0;
      read_pointer <= '0;
      choice_items <= '0;
      choice_written <= '0;
      choice_used <= '0;
      choice_base <= '0;
      cs_valid <= 1'b0;
    end else begin
      if (finish) begin
        done_pointer <= index_next(done_pointer);
      end

      if (release_item) begin
        read_pointer <= index_next(read_pointer);
      end

      choice_written <= choice_written_next;
      cs_valid <= (choice_written_next != '0);

      if (release_block) begin
        choice_base <= ring_forward(choice_base, cs_count);
      end

      choice_items <= choice_items + items_t'(first_step) - items_t'(release_item);
      choice_used <= choice_used + ((first_step && item_kind == KIND_BYTE) ? used_t'(item_count) : '0)
                     - (release_block ? used_t'(cs_count) : '0);
    end
  end

  // Choice descriptors

  logic [1:0]  choice_kind [QUEUE_ROWS];
  logic [CHOICE_BITS-1:0] choice_payload [QUEUE_ROWS];
  logic [CHOICE_BITS-1:0] done_payload;

  // Zero between finishes, for the same reason as the length descriptors.
  // The Scheme 2 cost comes from the registered item, so only the Scheme 1
  // cost follows the walk's last compare.
  assign done_payload = block_finish ? {cost_new, item_s2_cost, item_payload[9:0]} : '0;

  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_choice_descriptor
    logic        descriptor_clk;
    logic [1:0]  kind;
    logic [CHOICE_BITS-1:0] payload;

    clock_gate u_gate (
      .clk(unit_clk),
      .enable(finish && (done_pointer == index_t'(d))),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      kind <= item_kind;
      payload <= done_payload;
    end

    assign choice_kind[d] = kind;
    assign choice_payload[d] = payload;
  end

  for (genvar d = DESCRIPTORS; d < QUEUE_ROWS; d++) begin : g_choice_repeat
    assign choice_kind[d] = choice_kind[d - (QUEUE_ROWS - DESCRIPTORS)];
    assign choice_payload[d] = choice_payload[d - (QUEUE_ROWS - DESCRIPTORS)];
  end

  // Choice head
  // The descriptor at read_pointer is also held in a register of its own, so
  // the emitter's decisions start from flops and not from the read
  // multiplexer. The head loads the finishing descriptor when no other
  // descriptor waits for it, else the one behind it when the emitter releases
  // it. The entry behind sits at read_pointer + 1 whenever more than one is
  // written, so the multiplexer's path ends at the head.

  logic        choice_behind;
  logic        choice_head_load;
  logic        choice_head_clk;
  index_t      read_next;
  logic [1:0]  choice_head_kind;
  logic [CHOICE_BITS-1:0] choice_head;

  assign choice_behind = (choice_written > items_t'(1));
  assign choice_head_load = release_item ? (choice_behind || finish) : (finish && !cs_valid);
  assign read_next = index_next(read_pointer);

  clock_gate u_choice_head_gate (
    .clk(unit_clk),
    .enable(choice_head_load),
    .test_enable(scan_en),
    .gated_clk(choice_head_clk)
  );

  always_ff @(posedge choice_head_clk) begin
    if (release_item && choice_behind) begin
      choice_head_kind <= choice_kind[read_next];
      choice_head <= choice_payload[read_next];
    end else begin
      choice_head_kind <= item_kind;
      choice_head <= done_payload;
    end
  end

  // Emitter side

  assign cs_kind = choice_head_kind;
  assign cs_count = choice_head[6:0];
  assign cs_record_last = choice_head[7];
  assign cs_table = choice_head[9:8];
  assign cs_s2_cost = choice_head[21:10];
  assign cs_s1_cost = choice_head[33:22];

  // The emitter's index stays inside a block, so the address stays inside the
  // ring and the rows past it are never read. They repeat the last rows rather
  // than read zero, so the choice needs no extra gate on its path into the
  // match tables.
  localparam int CHOICE_ROWS = 2 ** ADDRESS_BITS;

  address_t   choice_address;
  logic [6:0] choice_view [CHOICE_ROWS];

  assign choice_address = ring_forward(choice_base, cs_choice_index);

  for (genvar e = 0; e < CHOICE_ROWS; e++) begin : g_choice_view
    if (e < RING) begin : g_entry
      assign choice_view[e] = choice_entry[e];
    end else begin : g_repeat
      assign choice_view[e] = choice_entry[e - (CHOICE_ROWS - RING)];
    end
  end

  assign cs_choice = choice_view[choice_address];

  // The next position's literal flag, for the emitter's two-literal step. Where
  // the index is a block's last position, the flag belongs to the next block or
  // to a free entry, and the emitter does not use it.
  address_t choice_address_next;
  logic     literal_view [CHOICE_ROWS];

  assign choice_address_next = ring_forward(choice_base, cs_choice_index + 7'd1);

  for (genvar e = 0; e < CHOICE_ROWS; e++) begin : g_literal_view
    assign literal_view[e] = (choice_view[e] == 7'd0);
  end

  assign cs_next_literal = literal_view[choice_address_next];

  // Ring and queue checks
  // They wait for the first reset and for known state, since the state before it is arbitrary.

  length_in_block: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({take_byte, fill_index, length_used, choice_used, length_items, choice_items, cs_valid, cs_kind}))
    take_byte |-> ({1'b0, cm_length} + {1'b0, fill_index} <= 8'(BLOCK_BYTES)) && (!cm_block_last || cm_length <= 7'd1)
  ) else $error("cost_unit: length %0d at index %0d runs past the block", cm_length, fill_index);

  block_size: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({take_byte, fill_index, length_used, choice_used, length_items, choice_items, cs_valid, cs_kind}))
    take_byte |-> fill_index < 7'(BLOCK_BYTES)
  ) else $error("cost_unit: block longer than %0d positions", BLOCK_BYTES);

  ring_bounds: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({take_byte, fill_index, length_used, choice_used, length_items, choice_items, cs_valid, cs_kind}))
    (length_used <= used_t'(RING)) && ({1'b0, choice_used} <= (ADDRESS_BITS + 2)'(RING) + (ADDRESS_BITS + 2)'(passed))
      && (length_items <= items_t'(DESCRIPTORS)) && (choice_items <= items_t'(DESCRIPTORS))
      && (fill_pointer < index_t'(DESCRIPTORS)) && (arm_pointer < index_t'(DESCRIPTORS))
      && (done_pointer < index_t'(DESCRIPTORS)) && (read_pointer < index_t'(DESCRIPTORS))
  ) else $error("cost_unit: ring or descriptor count out of range");

  // Queue counts against their pointers
  // A length descriptor counts from its block's first byte to its walk's end,
  // a choice descriptor from its walk's first step to its release. Equal
  // length pointers must mean that none waits, since arm_from_fill takes them
  // so. That holds because an idle walk arms a written descriptor at once.

  logic [INDEX_BITS:0] length_waiting;
  logic [INDEX_BITS:0] choice_waiting;

  assign length_waiting = (fill_pointer >= arm_pointer) ? {1'b0, fill_pointer} - {1'b0, arm_pointer}
                        : {1'b0, fill_pointer} + (INDEX_BITS + 1)'(DESCRIPTORS) - {1'b0, arm_pointer};
  assign choice_waiting = (done_pointer >= read_pointer) ? {1'b0, done_pointer} - {1'b0, read_pointer}
                        : {1'b0, done_pointer} + (INDEX_BITS + 1)'(DESCRIPTORS) - {1'b0, read_pointer};

  length_queue_count: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({fill_index, fill_pointer, arm_pointer, length_items, item_armed, walk_active}))
    (INDEX_BITS + 2)'(length_items) == (INDEX_BITS + 2)'(length_waiting) + (INDEX_BITS + 2)'(fill_index != 7'd0)
                                      + (INDEX_BITS + 2)'(item_armed || walk_active)
  ) else $error("cost_unit: %0d length descriptors counted, pointers %0d and %0d", length_items, fill_pointer, arm_pointer);

  choice_queue_count: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({done_pointer, read_pointer, choice_items, choice_written, cs_valid, walk_active}))
    ((INDEX_BITS + 2)'(choice_items) == (INDEX_BITS + 2)'(choice_written) + (INDEX_BITS + 2)'(walk_active))
      && (cs_valid == (choice_written != '0))
      && (choice_waiting == ((choice_written == items_t'(DESCRIPTORS)) ? '0 : (INDEX_BITS + 1)'(choice_written)))
  ) else $error("cost_unit: %0d choice descriptors counted, pointers %0d and %0d", choice_written, done_pointer, read_pointer);

  // Each head against the entry it stands for

  choice_head_entry: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({cs_valid, read_pointer}))
    cs_valid |-> ({choice_head_kind, choice_head} == {choice_kind[read_pointer], choice_payload[read_pointer]})
  ) else $error("cost_unit: choice head differs from descriptor %0d", read_pointer);

  length_head_entry: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({fill_pointer, arm_pointer}))
    (fill_pointer != arm_pointer) |-> ({length_head_kind, length_head} == {length_kind[arm_pointer], length_payload[arm_pointer]})
  ) else $error("cost_unit: length head differs from descriptor %0d", arm_pointer);

  // Token FIFO checks
  // Every token descriptor has its token in the FIFO, and the FIFO neither
  // overflows nor underflows.

  token_bounds: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({token_items, token_write, token_read}))
    (token_items <= (TOKEN_BITS + 1)'(TOKENS)) && !(token_write && !token_read && token_items == (TOKEN_BITS + 1)'(TOKENS))
      && !(token_read && token_items == '0)
  ) else $error("cost_unit: token FIFO of %0d entries written when full or read when empty", token_items);

  token_at_head: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({cs_valid, cs_kind, token_items}))
    (cs_valid && cs_kind == KIND_TOKEN) |-> (token_items != '0)
  ) else $error("cost_unit: token descriptor at the head with the token FIFO empty");

  choice_passed: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({take_byte, fill_index, length_used, choice_used, length_items, choice_items, cs_valid, cs_kind}))
    (cs_valid && cs_kind == KIND_BYTE) |-> cs_choice_index < cs_count
  ) else $error("cost_unit: choice index %0d beyond a block of %0d", cs_choice_index, cs_count);

  // Unit gate checks
  // Registers without a reset stay unknown until their first load, so each
  // group waits for its own known state.

  unit_gate_holds_fill: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({fill_address, fill_index, fill_ff_count, fill_pointer, length_items, length_used,
                              token_in_pointer, token_out_pointer, token_items,
                              tail[0], tail[1], tail[2], tail[3], tail[4], tail[5], tail[6], tail[7]})
  ) else $error("cost_unit: register changed while the unit gate was closed");

  unit_gate_holds_walk: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({item_armed, walk_active, item_kind, walk_index, arm_base, arm_pointer, settle, cost_first})
  ) else $error("cost_unit: register changed while the unit gate was closed");

  unit_gate_holds_look: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({unit_active, walk_address, look_address, look[4], look[5], look[6],
                                                     look[7], look[8], look3, look2, look1}))
    !unit_active |=> $stable({walk_address, look_address, look[4], look[5], look[6], look[7], look[8],
                              look3, look2, look1})
  ) else $error("cost_unit: register changed while the unit gate was closed");

  unit_gate_holds_valid: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({low_pair_valid, high_pair_valid, far_valid, mid_valid, near_valid, edges_valid, own_valid,
                              long_valid, partial_valid, best_valid})
  ) else $error("cost_unit: register changed while the unit gate was closed");

  unit_gate_holds_far: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({unit_active, low_pair_value, low_pair_length, high_pair_value,
                                                     high_pair_length, far_value, far_length}))
    !unit_active |=> $stable({low_pair_value, low_pair_length, high_pair_value, high_pair_length, far_value, far_length})
  ) else $error("cost_unit: register changed while the unit gate was closed");

  unit_gate_holds_near: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({unit_active, mid_value, mid_length, near_value, near_length,
                                                     edges_value, edges_length, own_value, own_length}))
    !unit_active |=> $stable({mid_value, mid_length, near_value, near_length, edges_value, edges_length,
                              own_value, own_length})
  ) else $error("cost_unit: register changed while the unit gate was closed");

  unit_gate_holds_best: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({unit_active, long_value, long_length, partial_value, partial_length,
                                                     best_value, best_less_nine, best_length}))
    !unit_active |=> $stable({long_value, long_length, partial_value, partial_length, best_value, best_less_nine,
                              best_length})
  ) else $error("cost_unit: register changed while the unit gate was closed");

  unit_gate_holds_choice: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({done_pointer, read_pointer, choice_items, choice_written, choice_used, choice_base, cs_valid})
  ) else $error("cost_unit: register changed while the unit gate was closed");

  unit_gate_holds_heads: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({unit_active, choice_head_kind, choice_head, length_head_kind, length_head}))
    !unit_active |=> $stable({choice_head_kind, choice_head, length_head_kind, length_head})
  ) else $error("cost_unit: register changed while the unit gate was closed");

  // The ring and descriptor gates open on one of these terms and an address.
  unit_gate_inner: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |-> !(|{take_byte, fill_done, arm, walking, finish, token_write, choice_head_load, length_head_load})
  ) else $error("cost_unit: clock gate or macro enabled while the unit gate was closed");

endmodule
