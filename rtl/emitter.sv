// Symbol emitter.
// The walk stage takes blocks, tokens and empty records from the cost unit,
// decides each block's scheme, and replays the choices forward while it reads
// the block's match table. Each step is one copy, one or two literals, or one or
// two Scheme 2 bytes: a match table word holds the position before it as well
// as its own byte, so one read serves two positions, and the steps of two give
// the spare cycles that make up reads skipped for the comparator's writes. An
// empty record is taken and dropped. Two descriptor stages wait for the match
// table word, the symbol stage builds the data symbols of a step and up to one
// control symbol, and the bit packer turns them into words for the output FIFO.
// The whole pipe advances together and stops when the packer has no space.
module emitter #(
  parameter int BLOCK_BYTES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cs_valid,
  output logic        cs_ready,
  input  logic [1:0]  cs_kind,
  input  logic [6:0]  cs_count,
  input  logic        cs_record_last,
  input  logic [11:0] cs_s1_cost,
  input  logic [11:0] cs_s2_cost,
  input  logic [1:0]  cs_table,
  input  logic [55:0] cs_token,
  output logic [6:0]  cs_choice_index,
  input  logic [6:0]  cs_choice,
  input  logic        cs_next_literal,

  output logic        mt_fetch,
  output logic        mt_read,
  output logic [1:0]  mt_read_table,
  output logic [7:0]  mt_read_addr,
  input  logic [31:0] mt_read_data,
  output logic        mt_free,
  output logic [1:0]  mt_free_table,
  output logic [6:0]  mt_free_count,
  input  logic        mt_write,
  input  logic [1:0]  mt_write_table,
  // The skip rule needs only the write itself.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        mt_writing,
  input  logic [1:0]  mt_writing_table,
  // verilator lint_on UNUSEDSIGNAL

  output logic        of_write,
  output logic [31:0] of_data,
  output logic        of_mark,
  output logic        of_user,
  input  logic        of_room
);

  localparam logic [1:0] KIND_BYTE = 2'd0;
  localparam logic [1:0] KIND_TOKEN = 2'd1;

  localparam logic [2:0] SYMBOL_NONE = 3'd0;
  localparam logic [2:0] SYMBOL_LITERAL = 3'd1;
  localparam logic [2:0] SYMBOL_COPY = 3'd2;
  localparam logic [2:0] SYMBOL_BYTE = 3'd3;
  localparam logic [2:0] SYMBOL_CONTROL = 3'd4;
  localparam logic [2:0] SYMBOL_WORD = 3'd5;
  localparam logic [2:0] SYMBOL_LITERAL_PAIR = 3'd6;
  localparam logic [2:0] SYMBOL_BYTE_PAIR = 3'd7;

  localparam logic [3:0] CODE_SCHEME1 = 4'b0001;
  localparam logic [3:0] CODE_SCHEME2 = 4'b0010;
  localparam logic [3:0] CODE_END_OF_RECORD = 4'b0100;
  localparam logic [3:0] CODE_RESET1 = 4'b0101;
  localparam logic [3:0] CODE_RESET2 = 4'b0110;

  localparam logic [31:0] RESET_NOTICE = 32'hC000_0000;

  logic advance;

  // Pipe valids, declared here for the unit clock
  logic first_valid;
  logic second_valid;
  logic packer_valid;

  // Walk state

  logic        notice_due;
  logic        reset_due;
  logic        scheme2;
  logic        control_scheme2;
  logic [23:0] records;
  logic        decided;
  logic [6:0]  position;
  logic [6:0]  remaining;

  // Unit clock, stopped while the unit has no work
  // notice_due is set in reset, so the unit clock runs from reset until the
  // reset notice has left. of_write stands for the words the packer still holds.
  logic unit_active;
  logic unit_gate_enable;
  logic unit_clk;

  assign unit_active = notice_due || cs_valid || first_valid || second_valid || packer_valid || of_write;

`ifdef CLOCK_GATE_CHECK
  assign unit_gate_enable = 1'b1;
`else
  assign unit_gate_enable = unit_active;
`endif

  clock_gate u_unit_gate (.clk(clk), .enable(unit_gate_enable), .test_enable(scan_en), .gated_clk(unit_clk));

  // Scheme decision

  logic [12:0] s1_cost;
  logic [12:0] s2_cost;
  logic        s1_over;
  logic        s2_over;
  logic        next_scheme2;
  logic        block_scheme2;
  logic        scheme_switch;
  logic [3:0]  scheme_code;
  logic [3:0]  reset_code;

  assign s1_cost = {1'b0, cs_s1_cost};
  assign s2_cost = {1'b0, cs_s2_cost};
  assign s1_over = s1_cost > s2_cost + 13'd13;
  assign s2_over = s2_cost > s1_cost + 13'd13;
  assign next_scheme2 = control_scheme2 && (scheme2 ? !s2_over : s1_over);
  assign block_scheme2 = decided ? scheme2 : next_scheme2;
  assign scheme_switch = !decided && (next_scheme2 != scheme2);
  assign scheme_code = next_scheme2 ? CODE_SCHEME2 : CODE_SCHEME1;
  assign reset_code = next_scheme2 ? CODE_RESET2 : CODE_RESET1;

  // Position replay
  // A step takes two positions where both are one-position symbols of the same
  // kind: two Scheme 2 bytes, or two literals in Scheme 1. It does not where
  // the block's first step carries a control symbol and the two would end the
  // record, since the packer takes only one control symbol beside data.

  logic [6:0] position_now;
  logic [6:0] remaining_now;
  logic       literal_here;
  logic       last_literal;
  logic       last_copy;
  logic       pair_end;
  logic       pair_kind;
  logic       pair;
  logic       last_symbol;
  logic [6:0] position_next;
  logic [6:0] remaining_next;

  assign position_now = decided ? position : 7'd0;
  assign remaining_now = decided ? remaining : cs_count;
  assign cs_choice_index = position_now;
  assign literal_here = (cs_choice == 7'd0);
  assign last_literal = (remaining_now == 7'd1);
  assign last_copy = (remaining_now == cs_choice);
  assign pair_end = (remaining_now == 7'd2);
  assign pair_kind = !last_literal && (block_scheme2 || (literal_here && cs_next_literal));
  assign pair = pair_kind && !(!decided && (reset_due || scheme_switch) && pair_end && cs_record_last);

  always_comb begin
    if (pair) begin
      last_symbol = pair_end;
      position_next = position_now + 7'd2;
      remaining_next = remaining_now - 7'd2;
    end else if (block_scheme2 || literal_here) begin
      last_symbol = last_literal;
      position_next = position_now + 7'd1;
      remaining_next = remaining_now - 7'd1;
    end else begin
      last_symbol = last_copy;
      position_next = position_now + cs_choice;
      remaining_next = remaining_now - cs_choice;
    end
  end

  // Commands

  logic [7:0]  token_opcode;
  logic [7:0]  token_address;
  logic [7:0]  token_code;
  logic [7:0]  unused_token_data;
  logic [23:0] token_value;
  logic        answer_due;
  logic [31:0] answer_word;
  logic        control_write;

  assign token_opcode = cs_token[55:48];
  assign token_address = cs_token[47:40];
  assign token_code = cs_token[31:24];
  assign unused_token_data = cs_token[39:32];
  assign token_value = cs_token[23:0];

  always_comb begin
    answer_due = 1'b1;
    answer_word = {8'hEE, 16'h0000, 8'h02};
    control_write = 1'b0;
    case (token_opcode)
      8'h01: begin
        if (token_address == 8'h00) begin
          answer_due = 1'b0;
          control_write = 1'b1;
        end
      end
      8'h02: begin
        case (token_address)
          8'h00: answer_word = {8'h00, 23'd0, control_scheme2};
          8'h01: answer_word = {8'h01, records};
          8'h02: answer_word = {8'h02, token_value};
          8'h03: answer_word = {8'h03, token_value};
          default: answer_word = {8'hEE, 16'h0000, 8'h02};
        endcase
      end
      8'h03: begin
        answer_due = 1'b0;
      end
      8'hEE: begin
        answer_word = {8'hEE, 16'h0000, token_code};
      end
      default: begin
        answer_word = {8'hEE, 16'h0000, 8'h02};
      end
    endcase
  end

  // Walk decisions
  // A block starts with at most one control symbol. Where a reset is due,
  // Reset 1 or Reset 2 also sets the block's scheme, so no Scheme symbol
  // follows it. The packer takes only one control symbol beside a data
  // symbol, so a one-symbol block that ends its record and starts with a
  // reset or a switch gets a cycle for that control symbol first.

  logic       item_block;
  logic       item_token;
  logic       item_empty;
  logic       end_here;
  logic       prefix;
  logic       write_conflict;
  logic       release_item;
  logic       record_end;
  logic       read_position;

  logic       issue;
  logic [2:0] issue_type;
  logic       issue_own;
  logic [6:0] issue_length;
  logic [3:0] issue_code;
  logic       issue_before;
  logic [3:0] issue_before_code;
  logic       issue_after;
  logic       issue_pad;
  logic       issue_user;
  logic [31:0] issue_word;

  assign item_block = !notice_due && cs_valid && (cs_kind == KIND_BYTE);
  assign item_token = !notice_due && cs_valid && (cs_kind == KIND_TOKEN);
  assign item_empty = !notice_due && cs_valid && (cs_kind != KIND_BYTE) && (cs_kind != KIND_TOKEN);
  assign end_here = last_symbol && cs_record_last;
  assign prefix = item_block && !decided && (reset_due || scheme_switch) && end_here;
  assign write_conflict = mt_write && (mt_write_table == cs_table);
  assign read_position = item_block && !prefix && !write_conflict;
  assign release_item = item_token || item_empty || (read_position && last_symbol);
  assign record_end = read_position && last_symbol && cs_record_last;

  always_comb begin
    issue = 1'b0;
    issue_type = SYMBOL_NONE;
    issue_own = last_literal;
    issue_length = cs_choice;
    issue_code = CODE_END_OF_RECORD;
    issue_before = 1'b0;
    issue_before_code = scheme_code;
    issue_after = 1'b0;
    issue_pad = 1'b0;
    issue_user = 1'b0;
    issue_word = answer_word;

    if (notice_due) begin
      issue = 1'b1;
      issue_type = SYMBOL_WORD;
      issue_pad = 1'b1;
      issue_user = 1'b1;
      issue_word = RESET_NOTICE;
    end else if (item_token) begin
      issue = answer_due;
      issue_type = SYMBOL_WORD;
      issue_pad = 1'b1;
      issue_user = 1'b1;
    end else if (prefix) begin
      issue = 1'b1;
      issue_type = SYMBOL_CONTROL;
      issue_code = reset_due ? reset_code : scheme_code;
    end else if (read_position) begin
      issue = 1'b1;
      if (pair) begin
        issue_type = block_scheme2 ? SYMBOL_BYTE_PAIR : SYMBOL_LITERAL_PAIR;
      end else if (block_scheme2) begin
        issue_type = SYMBOL_BYTE;
      end else if (literal_here) begin
        issue_type = SYMBOL_LITERAL;
      end else begin
        issue_type = SYMBOL_COPY;
      end
      issue_before = reset_due || scheme_switch;
      issue_before_code = reset_due ? reset_code : scheme_code;
      issue_after = end_here;
      issue_pad = end_here;
    end
  end

  // Match table access
  // A read is skipped in a cycle where the comparator writes the same table,
  // and the position is tried again in the next cycle. A step reads the word
  // after its position, which holds that position too, except at the block's
  // last position, which is never a copy and reads its own word.

  // Each table is a ring of blocks over its 256 words. Its blocks are read in the
  // order they were written, so its read base, advanced by a block's count as the
  // block is freed, is always the first word of the block being read, and the
  // addresses wrap at 256 as the comparator's writes do.

  logic [7:0] read_base [3];
  logic [7:0] block_base;

  always_comb begin
    case (cs_table)
      2'd0: block_base = read_base[0];
      2'd1: block_base = read_base[1];
      default: block_base = read_base[2];
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 3; t++) begin
        read_base[t] <= 8'd0;
      end
    end else if (mt_free) begin
      for (int t = 0; t < 3; t++) begin
        if (mt_free_table == 2'(t)) begin
          read_base[t] <= read_base[t] + {1'b0, mt_free_count};
        end
      end
    end
  end

  unit_gate_holds_tables: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({read_base[0], read_base[1], read_base[2]})
  ) else $error("emitter: register changed while the unit gate was closed");

  assign cs_ready = advance && release_item;
  // The table is fetched whenever a block's position waits, without the
  // pipe's advance or the prefix decision, which arrive late in the cycle.
  // Only mt_read counts as a read: the match store captures only its data.
  assign mt_fetch = item_block && !write_conflict;
  assign mt_read = advance && read_position;
  assign mt_read_table = cs_table;
  assign mt_read_addr = block_base + {1'b0, position_now} + {7'd0, !last_literal};
  assign mt_free = advance && read_position && last_symbol;
  assign mt_free_table = cs_table;
  assign mt_free_count = cs_count;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_due <= 1'b1;
      reset_due <= 1'b1;
      scheme2 <= 1'b0;
      control_scheme2 <= 1'b1;
      records <= 24'd0;
      decided <= 1'b0;
      position <= 7'd0;
      remaining <= 7'd0;
    end else if (advance) begin
      if (notice_due) begin
        notice_due <= 1'b0;
      end

      if (item_token && control_write) begin
        control_scheme2 <= token_code[0];
      end

      if (prefix || read_position) begin
        reset_due <= 1'b0;
      end

      if ((prefix || read_position) && !decided) begin
        scheme2 <= next_scheme2;
      end

      if (record_end) begin
        records <= records + 24'd1;
      end

      if (prefix) begin
        decided <= 1'b1;
        position <= 7'd0;
        remaining <= cs_count;
      end else if (read_position && last_symbol) begin
        decided <= 1'b0;
      end else if (read_position) begin
        decided <= 1'b1;
        position <= position_next;
        remaining <= remaining_next;
      end
    end
  end

  // Descriptor stages
  // The match table word arrives with the second stage. If the pipe stops
  // there, we keep the word, because the next read replaces it a cycle later.

  logic [2:0]  first_type;
  logic        first_own;
  logic [6:0]  first_length;
  logic [3:0]  first_code;
  logic        first_before;
  logic [3:0]  first_before_code;
  logic        first_after;
  logic        first_pad;
  logic        first_user;
  logic [31:0] first_word;

  logic [2:0]  second_type;
  logic        second_own;
  logic [6:0]  second_length;
  logic [3:0]  second_code;
  logic        second_before;
  logic [3:0]  second_before_code;
  logic        second_after;
  logic        second_pad;
  logic        second_user;
  logic [31:0] second_word;

  logic        match_held;
  logic [25:0] match_hold;
  logic [25:0] match_word;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      match_held <= 1'b0;
    end else begin
      if (advance) begin
        first_valid <= issue;
        second_valid <= first_valid;
      end
      match_held <= second_valid && !advance;
    end
  end

  // Stage data is clocked only when a valid descriptor moves in
  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk        (unit_clk),
    .enable     (advance && issue),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  clock_gate u_second_gate (
    .clk        (unit_clk),
    .enable     (advance && first_valid),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_type <= issue_type;
    first_own <= issue_own;
    first_length <= issue_length;
    first_code <= issue_code;
    first_before <= issue_before;
    first_before_code <= issue_before_code;
    first_after <= issue_after;
    first_pad <= issue_pad;
    first_user <= issue_user;
    first_word <= issue_word;
  end

  always_ff @(posedge second_clk) begin
    second_type <= first_type;
    second_own <= first_own;
    second_length <= first_length;
    second_code <= first_code;
    second_before <= first_before;
    second_before_code <= first_before_code;
    second_after <= first_after;
    second_pad <= first_pad;
    second_user <= first_user;
    second_word <= first_word;
  end

  always_ff @(posedge unit_clk) begin
    if (!match_held) begin
      match_hold <= mt_read_data[25:0];
    end
  end

  assign match_word = match_held ? match_hold : mt_read_data[25:0];

  // Symbol assembly, left aligned in 36 bits
  // The word read holds the step's position as its earlier half, or as its own
  // byte at a block's last position; a step of two takes the own byte second.

  logic [7:0]  literal_byte;
  logic [7:0]  second_byte;
  logic [9:0]  history_address;
  logic [6:0]  copy_length;
  logic [35:0] body_bits;
  logic [5:0]  body_length;
  logic [35:0] front_bits;
  logic [5:0]  front_length;
  logic [35:0] symbol_bits;
  logic [5:0]  symbol_length;

  assign literal_byte = second_own ? match_word[7:0] : match_word[15:8];
  assign second_byte = match_word[7:0];
  assign history_address = match_word[25:16];
  assign copy_length = second_length;

  always_comb begin
    body_bits = 36'd0;
    body_length = 6'd0;
    case (second_type)
      SYMBOL_LITERAL: begin
        body_bits = {1'b0, literal_byte, 27'd0};
        body_length = 6'd9;
      end
      SYMBOL_COPY: begin
        if (copy_length < 7'd4) begin
          body_bits = {2'b10, copy_length[0], history_address, 23'd0};
          body_length = 6'd13;
        end else if (copy_length < 7'd8) begin
          body_bits = {3'b110, copy_length[1:0], history_address, 21'd0};
          body_length = 6'd15;
        end else if (copy_length < 7'd16) begin
          body_bits = {4'b1110, copy_length[2:0], history_address, 19'd0};
          body_length = 6'd17;
        end else if (copy_length < 7'd32) begin
          body_bits = {5'b11110, copy_length[3:0], history_address, 17'd0};
          body_length = 6'd19;
        end else begin
          body_bits = {5'b11111, 8'(copy_length - 7'd32), history_address, 13'd0};
          body_length = 6'd23;
        end
      end
      SYMBOL_BYTE: begin
        body_bits = {literal_byte, 28'd0};
        body_length = (literal_byte == 8'hFF) ? 6'd9 : 6'd8;
      end
      SYMBOL_LITERAL_PAIR: begin
        body_bits = {1'b0, literal_byte, 1'b0, second_byte, 18'd0};
        body_length = 6'd18;
      end
      SYMBOL_BYTE_PAIR: begin
        // A byte of 0xFF is followed by a 0 bit in Scheme 2.
        if (literal_byte == 8'hFF) begin
          body_bits = {literal_byte, 1'b0, second_byte, 19'd0};
          body_length = (second_byte == 8'hFF) ? 6'd18 : 6'd17;
        end else begin
          body_bits = {literal_byte, second_byte, 20'd0};
          body_length = (second_byte == 8'hFF) ? 6'd17 : 6'd16;
        end
      end
      SYMBOL_CONTROL: begin
        body_bits = {9'h1FF, second_code, 23'd0};
        body_length = 6'd13;
      end
      SYMBOL_WORD: begin
        body_bits = {second_word[7:0], second_word[15:8], second_word[23:16], second_word[31:24], 4'd0};
        body_length = 6'd32;
      end
      default: begin
        body_bits = 36'd0;
        body_length = 6'd0;
      end
    endcase
  end

  assign front_bits = second_before ? {9'h1FF, second_before_code, body_bits[35:13]} : body_bits;
  assign front_length = second_before ? body_length + 6'd13 : body_length;
  assign symbol_bits = second_after ? front_bits | ({9'h1FF, CODE_END_OF_RECORD, 23'd0} >> front_length) : front_bits;
  assign symbol_length = second_after ? front_length + 6'd13 : front_length;

  // Symbol stage

  logic        packer_ready;
  logic [35:0] packer_bits;
  logic [5:0]  packer_length;
  logic        packer_pad;
  logic        packer_user;

  assign advance = !packer_valid || packer_ready;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      packer_valid <= 1'b0;
    end else if (advance) begin
      packer_valid <= second_valid;
    end
  end

  logic symbol_clk;

  clock_gate u_symbol_gate (
    .clk        (unit_clk),
    .enable     (advance && second_valid),
    .test_enable(scan_en),
    .gated_clk  (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    packer_bits <= symbol_bits;
    packer_length <= symbol_length;
    packer_pad <= second_pad;
    packer_user <= second_user;
  end

  // Stream checks
  // They wait for the first reset and for known state, since the state before it is arbitrary.

  block_size: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({item_block, second_valid, second_type, match_held}))
    item_block |-> (cs_count != 7'd0) && (cs_count <= 7'(BLOCK_BYTES))
  ) else $error("emitter: block of %0d positions", cs_count);

  copy_within_match: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({item_block, second_valid, second_type, match_held}))
    (second_valid && (second_type == SYMBOL_COPY) && !match_held) |->
    ((mt_read_data[31:26] == 6'd63) || ({1'b0, mt_read_data[31:26]} >= second_length)) && (second_length >= 7'd2)
  ) else $error("emitter: copy of %0d beyond the match table length", second_length);

  // Control symbols outside a record
  // A Reset or Scheme symbol before a record's first data symbol must be
  // followed by that data symbol (ECMA-321, 8.5), and an empty record gives
  // no symbol at all.

  one_control_beside_data: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({advance, issue, issue_before, issue_after}))
    (advance && issue) |-> !(issue_before && issue_after)
  ) else $error("emitter: data symbol with a control symbol on both sides");

  control_then_data: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({advance, issue, issue_type, item_block, decided, reset_due, issue_before}))
    (advance && issue && (issue_type == SYMBOL_CONTROL)) |=> item_block && decided && !reset_due && !issue_before
  ) else $error("emitter: control symbol not followed by its block's data symbol");

  empty_record_silent: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({item_empty, issue, record_end}))
    item_empty |-> !issue && !record_end
  ) else $error("emitter: empty record gave a symbol or a count");

  bit_packer u_packer (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .symbol_valid(packer_valid),
    .symbol_ready(packer_ready),
    .symbol_bits(packer_bits),
    .symbol_length(packer_length),
    .symbol_pad(packer_pad),
    .symbol_user(packer_user),
    .of_write(of_write),
    .of_data(of_data),
    .of_mark(of_mark),
    .of_user(of_user),
    .of_room(of_room)
  );

  // Unit gate checks

  unit_gate_holds_walk: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({notice_due, reset_due, scheme2, control_scheme2, records, decided, position, remaining})
  ) else $error("emitter: register changed while the unit gate was closed");

  unit_gate_holds_pipe: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({first_valid, second_valid, match_held, packer_valid,
                              u_packer.stream_count, u_packer.word_mark})
  ) else $error("emitter: register changed while the unit gate was closed");

  // These two have no reset and stay unknown until their first load.
  unit_gate_holds_data: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({unit_active, match_hold, u_packer.word_user}))
    !unit_active |=> $stable({match_hold, u_packer.word_user})
  ) else $error("emitter: register changed while the unit gate was closed");

  unit_gate_inner: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |-> !(|{advance && issue, advance && first_valid, advance && second_valid,
                         u_packer.take, u_packer.word_out})
  ) else $error("emitter: clock gate or macro enabled while the unit gate was closed");

endmodule
