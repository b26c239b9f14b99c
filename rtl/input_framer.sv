// Input framer: splits the input stream into positions, blocks and command tokens.
// Beats pass a skid buffer and are unpacked one byte a cycle in lane order. The last
// byte taken waits in a pending register until the next byte or the record's end says
// whether it ends the record, then enters the byte queue with its block and record
// flags. A block is released to the output once it ends its record or once the record's
// next two bytes are queued, and the output stage presents each position with the two
// bytes after it.
module input_framer #(
  parameter int BLOCK_BYTES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready_to_start,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        fr_valid,
  input  logic        fr_ready,
  output logic [1:0]  fr_kind,
  output logic [7:0]  fr_byte,
  output logic [7:0]  fr_next1,
  output logic [7:0]  fr_next2,
  output logic        fr_hashable,
  output logic        fr_block_last,
  output logic        fr_record_last,
  output logic [55:0] fr_token
);

  localparam int QUEUE_DEPTH = 2 * BLOCK_BYTES;
  localparam int QW = $clog2(QUEUE_DEPTH);

  localparam logic [1:0] KIND_BYTE = 2'd0;
  localparam logic [1:0] KIND_TOKEN = 2'd1;
  localparam logic [1:0] KIND_EMPTY = 2'd2;

  localparam logic [7:0] OPCODE_START = 8'h03;
  localparam logic [7:0] OPCODE_ERROR = 8'hEE;
  localparam logic [7:0] ADDRESS_BYTES = 8'h02;

  // Queue entry {is_byte, byte, block_last, record_last}, where record_last tells an
  // empty record from a token
  localparam int EW = 11;

  // Unit clock, stopped while the unit has no work
  logic        beat_valid;
  logic        pending_end;
  logic        held_valid;
  logic        dropped;
  logic        byte_counted;
  logic        queue_filled;
  logic [1:0]  look_count;
  logic        unit_active;
  logic        unit_gate_enable;
  logic        unit_clk;

  // The skid buffer's ready is low after reset until the head table is clear, and
  // its rise needs a clock edge. It is low otherwise only with a beat waiting.
  assign unit_active = s_axis_tvalid || !s_axis_tready || beat_valid || pending_end || held_valid || dropped
                       || byte_counted || queue_filled || look_count != 2'd0 || fr_valid;

`ifdef CLOCK_GATE_CHECK
  assign unit_gate_enable = 1'b1;
`else
  assign unit_gate_enable = unit_active;
`endif

  clock_gate u_unit_gate (.clk(clk), .enable(unit_gate_enable), .test_enable(scan_en), .gated_clk(unit_clk));

  // Skid buffer on the input stream
  logic        beat_ready;
  logic [37:0] beat;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_last;
  logic        beat_user;

  skid_buffer #(
    .WIDTH (38)
  ) u_skid (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (ready_to_start),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  assign {beat_user, beat_last, beat_keep, beat_data} = beat;

  // State
  logic        discard;
  logic [3:0]  lanes_used;
  logic        pending_valid;
  logic [7:0]  pending_byte;
  logic [31:0] held_command;
  logic [23:0] bytes_taken;
  logic [6:0]  block_count;
  logic        release_wait;
  logic        release_after;
  logic [7:0]  release_mark;

  logic        record_open;
  logic        flush;

  assign record_open = pending_valid && !pending_end;
  assign flush = !record_open && (held_valid || dropped);

  // Queue and token state
  logic [EW-1:0] queue [QUEUE_DEPTH];
  logic [QW-1:0] queue_write;
  logic [QW-1:0] queue_read;
  logic [QW:0]   queue_count;
  logic [QW:0]   queue_count_next;
  logic          queue_room;
  logic [55:0]   token;
  logic          token_full;
  logic          token_read;
  logic [7:0]    push_sequence;
  logic [7:0]    release_sequence;
  logic [7:0]    out_sequence;

  assign queue_room = queue_count < (QW+1)'(QUEUE_DEPTH);

  // Unpacking
  logic [3:0] lanes_left;
  logic [3:0] lane;
  logic [7:0] lane_byte;
  logic       lane_final;

  assign lanes_left = beat_keep & ~lanes_used;

  always_comb begin
    lane = 4'b0000;
    lane_byte = beat_data[7:0];
    if (lanes_left[0]) begin
      lane = 4'b0001;
      lane_byte = beat_data[7:0];
    end else if (lanes_left[1]) begin
      lane = 4'b0010;
      lane_byte = beat_data[15:8];
    end else if (lanes_left[2]) begin
      lane = 4'b0100;
      lane_byte = beat_data[23:16];
    end else if (lanes_left[3]) begin
      lane = 4'b1000;
      lane_byte = beat_data[31:24];
    end
  end

  assign lane_final = (lanes_left & ~lane) == 4'b0000;

  // Intake decisions, one queue push a cycle
  logic        is_command;
  logic        is_data;
  logic        has_bytes;
  logic        new_byte;
  logic        push;
  logic [EW-1:0] push_entry;
  logic        push_is_byte;
  logic        push_token;
  logic [55:0] push_token_value;
  logic        hold_command;
  logic        drop_command;
  logic        take_command;
  logic        close_empty;
  logic        close_record;
  logic        push_pending;
  logic        push_held;
  logic        push_error;
  logic        token_room;
  logic [31:0] token_command;
  logic [31:0] host_command;
  logic        entry_block_last;

  assign token_room = !token_full;
  assign is_command = beat_valid && beat_user && !flush;
  assign is_data = beat_valid && !beat_user && !flush;
  assign has_bytes = beat_keep != 4'b0000;

  always_comb begin
    new_byte = 1'b0;
    push_pending = 1'b0;
    push_held = 1'b0;
    push_error = 1'b0;
    hold_command = 1'b0;
    drop_command = 1'b0;
    take_command = 1'b0;
    close_empty = 1'b0;
    close_record = 1'b0;
    beat_ready = 1'b0;

    if (pending_valid && pending_end) begin
      // The record's last byte goes first. The next record's first byte may
      // replace it in the same cycle unless held commands come in between.
      push_pending = queue_room;
      if (!held_valid && !dropped && beat_valid && !beat_user && !discard && has_bytes) begin
        new_byte = queue_room;
        beat_ready = new_byte && lane_final;
      end
    end else if (flush) begin
      push_held = held_valid && queue_room && token_room;
      push_error = !held_valid && queue_room && token_room;
    end else if (is_command) begin
      if (record_open) begin
        hold_command = !held_valid;
        drop_command = held_valid;
        beat_ready = 1'b1;
      end else begin
        take_command = queue_room && token_room;
        beat_ready = take_command;
      end
    end else if (is_data && discard) begin
      beat_ready = 1'b1;
    end else if (is_data && has_bytes) begin
      new_byte = !pending_valid || queue_room;
      push_pending = pending_valid && new_byte;
      beat_ready = new_byte && lane_final;
    end else if (is_data) begin
      if (beat_last && record_open) begin
        close_record = 1'b1;
      end else if (beat_last) begin
        close_empty = queue_room;
      end
      beat_ready = !beat_last || record_open || close_empty;
    end
  end

  assign push = push_pending || push_held || push_error || take_command || close_empty;
  assign push_is_byte = push_pending;
  assign push_token = push_held || push_error || take_command;
  assign entry_block_last = pending_end || block_count == 7'(BLOCK_BYTES - 1);

  // A host command with the error opcode would read as one of our error
  // tokens, so we turn it into the error token for an unknown opcode.
  always_comb begin
    host_command = beat_data;
    if (beat_data[31:24] == OPCODE_ERROR) begin
      host_command[15:0] = 16'h0002;
    end
  end

  always_comb begin
    token_command = host_command;
    if (push_held) begin
      token_command = held_command;
    end else if (push_error) begin
      token_command = {OPCODE_ERROR, 8'h00, 16'h0001};
    end
    push_token_value = {token_command, 24'h000000};
    if (token_command[23:16] == ADDRESS_BYTES) begin
      push_token_value[23:0] = bytes_taken + 24'(byte_counted);
    end
  end

  always_comb begin
    push_entry = {1'b1, pending_byte, entry_block_last, pending_end};
    if (push_token) begin
      push_entry = {1'b0, 8'h00, 1'b0, 1'b0};
    end else if (close_empty) begin
      push_entry = {1'b0, 8'h00, 1'b1, 1'b1};
    end
  end

  // Intake state
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b1;
      lanes_used <= 4'b0000;
      pending_valid <= 1'b0;
      pending_end <= 1'b0;
      held_valid <= 1'b0;
      dropped <= 1'b0;
      bytes_taken <= '0;
      byte_counted <= 1'b0;
      block_count <= '0;
    end else begin
      if (beat_ready) begin
        lanes_used <= 4'b0000;
      end else if (new_byte) begin
        lanes_used <= lanes_used | lane;
      end

      if (take_command && beat_data[31:24] == OPCODE_START) begin
        discard <= 1'b0;
      end

      if (new_byte) begin
        pending_valid <= 1'b1;
        pending_end <= beat_last && lane_final;
      end else if (push_pending) begin
        pending_valid <= 1'b0;
        pending_end <= 1'b0;
      end else if (close_record) begin
        pending_end <= 1'b1;
      end

      if (hold_command) begin
        held_valid <= 1'b1;
      end else if (push_held) begin
        held_valid <= 1'b0;
      end

      if (drop_command) begin
        dropped <= 1'b1;
      end else if (push_error) begin
        dropped <= 1'b0;
      end

      // The count lags the queue by a cycle to keep the push decision off the adder
      byte_counted <= push_is_byte;
      bytes_taken <= bytes_taken + 24'(byte_counted);
      if (push_is_byte) begin
        block_count <= entry_block_last ? '0 : block_count + 7'd1;
      end
    end
  end

  logic pending_clk;
  logic command_clk;

  clock_gate u_pending_gate (
    .clk        (unit_clk),
    .enable     (new_byte),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  clock_gate u_command_gate (
    .clk        (unit_clk),
    .enable     (hold_command),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_byte <= lane_byte;
  end

  always_ff @(posedge command_clk) begin
    held_command <= host_command;
  end

  // Release rule: a full block that does not end its record waits for two more bytes
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_wait <= 1'b0;
      release_after <= 1'b0;
      release_mark <= '0;
      release_sequence <= '0;
      push_sequence <= '0;
    end else if (push) begin
      push_sequence <= push_sequence + 8'd1;
      if (!push_is_byte || pending_end) begin
        release_sequence <= push_sequence + 8'd1;
        release_wait <= 1'b0;
      end else if (entry_block_last) begin
        release_wait <= 1'b1;
        release_after <= 1'b0;
        release_mark <= push_sequence + 8'd1;
      end else if (release_wait && release_after) begin
        release_sequence <= release_mark;
        release_wait <= 1'b0;
      end else if (release_wait) begin
        release_after <= 1'b1;
      end
    end
  end

  // Byte queue
  logic          look_pull;
  logic [EW-1:0] look [3];
  logic          look_pop;

  // Write data by bank of sixteen entries, so a push toggles the data pins
  // of one bank only
  localparam int QUEUE_BANKS = (QUEUE_DEPTH + 15) / 16;
  logic [EW-1:0] bank_entry [QUEUE_BANKS];

  for (genvar b = 0; b < QUEUE_BANKS; b++) begin : g_queue_bank
    assign bank_entry[b] = (push && queue_write[QW-1:4] == (QW-4)'(b)) ? push_entry : '0;
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic          entry_clk;
    logic [EW-1:0] entry;

    clock_gate u_gate (
      .clk        (unit_clk),
      .enable     (push && queue_write == QW'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bank_entry[i / 16];
    end

    assign queue[i] = entry;
  end

  // queue_filled repeats queue_count != 0 as a flop for the unit gate
  assign queue_count_next = queue_count + (QW+1)'(push) - (QW+1)'(look_pull);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_filled <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= (queue_write == QW'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (look_pull) begin
        queue_read <= (queue_read == QW'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count_next;
      queue_filled <= queue_count_next != '0;
    end
  end

  // Token register, emptied when the token leaves on the output
  logic token_clk;

  clock_gate u_token_gate (
    .clk        (unit_clk),
    .enable     (push_token),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token <= push_token_value;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_full <= 1'b0;
    end else if (push_token) begin
      token_full <= 1'b1;
    end else if (token_read) begin
      token_full <= 1'b0;
    end
  end

  // Lookahead: the head item and the two after it
  logic [1:0] look_left;
  logic       look_ok;
  logic       head_byte;
  logic       head_end;
  logic       next_end;
  logic       out_move;

  assign look_left = look_count - 2'(look_pop);
  assign look_pull = (queue_count != '0) && (look_left != 2'd3);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      look_count <= '0;
    end else begin
      look_count <= look_left + 2'(look_pull);
    end
  end

  // queue_read wraps at QUEUE_DEPTH - 1, so the zero default is never read.
  logic [EW-1:0] queue_head;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_read == QW'(i)) queue_head = queue[i];
    end
  end

  logic look_clk;

  clock_gate u_look_gate (
    .clk        (unit_clk),
    .enable     (look_pull || look_pop),
    .test_enable(scan_en),
    .gated_clk  (look_clk)
  );

  always_ff @(posedge look_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (look_pull && look_left == 2'(i)) begin
        look[i] <= queue_head;
      end else if (look_pop && i < 2) begin
        look[i] <= look[i+1];
      end
    end
  end

  assign head_byte = look[0][10];
  assign head_end = look[0][0];
  assign next_end = look[1][0];

  always_comb begin
    look_ok = 1'b0;
    if (look_count != 2'd0 && out_sequence != release_sequence) begin
      if (!head_byte || head_end) begin
        look_ok = 1'b1;
      end else if (look_count >= 2'd2 && next_end) begin
        look_ok = 1'b1;
      end else if (look_count == 2'd3) begin
        look_ok = 1'b1;
      end
    end
  end

  assign out_move = !fr_valid || fr_ready;
  assign look_pop = look_ok && out_move;
  assign token_read = fr_valid && fr_ready && fr_kind == KIND_TOKEN;
  assign fr_token = token;

  // Output register
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      out_sequence <= '0;
    end else begin
      if (out_move) begin
        fr_valid <= look_ok;
      end
      if (look_pop) begin
        out_sequence <= out_sequence + 8'd1;
      end
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk        (unit_clk),
    .enable     (look_pop),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fr_kind <= head_byte ? KIND_BYTE : head_end ? KIND_EMPTY : KIND_TOKEN;
    fr_byte <= look[0][9:2];
    fr_next1 <= look[1][9:2];
    fr_next2 <= look[2][9:2];
    fr_hashable <= head_byte && !head_end && !next_end;
    fr_block_last <= look[0][1];
    fr_record_last <= look[0][0];
  end

  // Unit gate checks
  unit_gate_holds_intake: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({u_skid.in_ready, u_skid.skid_valid, u_skid.out_valid, discard, lanes_used,
                              pending_valid, pending_end, held_valid, dropped, bytes_taken, byte_counted,
                              block_count})
  ) else $error("input_framer: register changed while the unit gate was closed");

  unit_gate_holds_queue: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({release_wait, release_after, release_mark, release_sequence, push_sequence,
                              queue_write, queue_read, queue_count, queue_filled, token_full, look_count,
                              fr_valid, out_sequence})
  ) else $error("input_framer: register changed while the unit gate was closed");

  unit_gate_inner: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |-> !(|{u_skid.skid_load, u_skid.out_load, new_byte, hold_command, push, push_token,
                         look_pull, look_pop})
  ) else $error("input_framer: clock gate or macro enabled while the unit gate was closed");

endmodule
