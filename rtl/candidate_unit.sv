// Candidate unit: hash of three bytes, head table lookup and update, range rule.
// Each hashed position reads its head table word on port B, and two cycles later
// writes {newest, position} on port A, with the last two writes kept as a bypass so
// that a read sees every earlier write. Items enter only while the output FIFO has
// room for everything in flight, so the pipeline behind the macro never stalls.
// After reset the unit clears the head table and then raises ready_to_start.
module candidate_unit #(
  // verilator lint_off UNUSEDPARAM
  parameter int BLOCK_BYTES = 64
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        ready_to_start,

  input  logic        fr_valid,
  output logic        fr_ready,
  input  logic [1:0]  fr_kind,
  input  logic [7:0]  fr_byte,
  input  logic [7:0]  fr_next1,
  input  logic [7:0]  fr_next2,
  input  logic        fr_hashable,
  input  logic        fr_block_last,
  input  logic        fr_record_last,
  input  logic [55:0] fr_token,

  output logic        cd_valid,
  input  logic        cd_ready,
  output logic [1:0]  cd_kind,
  output logic [7:0]  cd_byte,
  output logic [15:0] cd_position,
  output logic [9:0]  cd_dist0,
  output logic        cd_dist0_valid,
  output logic [9:0]  cd_dist1,
  output logic        cd_dist1_valid,
  output logic        cd_block_last,
  output logic        cd_record_last,
  output logic [55:0] cd_token
);

  localparam int OUT_DEPTH = 5;
  localparam logic [15:0] FIRST_POSITION = 16'd1024;

  function automatic logic [7:0] rotl(input logic [7:0] value, input int count);
    return (value << count) | (value >> (8 - count));
  endfunction

  // Unit clock, stopped while the unit has no work
  logic clearing;
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic [2:0] out_count;
  logic unit_active;
  logic unit_gate_enable;
  logic unit_clk;

  // A register moves only with an item in the pipeline or the output FIFO, an item
  // offered by the framer or the head table clear
  assign unit_active = clearing || fr_valid || s0_valid || s1_valid || s2_valid || s3_valid
                       || out_count != 3'd0;

`ifdef CLOCK_GATE_CHECK
  assign unit_gate_enable = 1'b1;
`else
  assign unit_gate_enable = unit_active;
`endif

  clock_gate u_unit_gate (.clk(clk), .enable(unit_gate_enable), .test_enable(scan_en), .gated_clk(unit_clk));

  // Head table clear after reset
  logic [7:0] clear_address;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      ready_to_start <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      // The framer's ready flop follows a cycle later, so it rises with the last write
      if (clear_address == 8'hFE) begin
        ready_to_start <= 1'b1;
      end
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // Pipeline occupancy and input acceptance
  logic        token_full;
  logic [55:0] token;
  logic        token_read;
  logic        out_pop;
  logic [3:0]  occupancy;
  logic        take;

  assign out_pop = cd_valid && cd_ready;
  assign occupancy = 4'(out_count) + 4'(s0_valid) + 4'(s1_valid) + 4'(s2_valid) + 4'(s3_valid) - 4'(out_pop);
  assign fr_ready = ready_to_start && occupancy < 4'(OUT_DEPTH) && !token_full;
  assign take = fr_valid && fr_ready;

  // Stage 0: hash
  logic [1:0]  s0_kind;
  logic [7:0]  s0_byte;
  logic [7:0]  s0_hash;
  logic        s0_hashable;
  logic        s0_block_last;
  logic        s0_record_last;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= take;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take) begin
      s0_kind <= fr_kind;
      s0_byte <= fr_byte;
      s0_hash <= fr_byte ^ rotl(fr_next1, 3) ^ rotl(fr_next2, 6);
      s0_hashable <= fr_kind == 2'd0 && fr_hashable;
      s0_block_last <= fr_block_last;
      s0_record_last <= fr_record_last;
    end
  end

  // Head table
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_word;
  logic        table_write;
  logic [7:0]  table_write_address;
  logic [31:0] table_write_data;
  logic        read_enable;
  logic [31:0] table_read_data;
  logic [31:0] unused_a_rdata;

  assign table_write = clearing || write_enable;
  assign table_write_address = clearing ? clear_address : write_address;
  assign table_write_data = clearing ? 32'd0 : write_word;
  assign read_enable = s0_valid && s0_hashable && !(table_write && table_write_address == s0_hash);

  sram_2p u_head_table (
    .clk     (clk),
    .a_enable(table_write),
    .a_write (table_write),
    .a_addr  (table_write_address),
    .a_wdata (table_write_data),
    .a_rdata (unused_a_rdata),
    .b_enable(read_enable),
    .b_write (1'b0),
    .b_addr  (s0_hash),
    .b_wdata (32'd0),
    .b_rdata (table_read_data)
  );

  // Stage 1: the word is at the macro output, captured at its pins
  logic [1:0]  s1_kind;
  logic [7:0]  s1_byte;
  logic [7:0]  s1_hash;
  logic        s1_hashable;
  logic        s1_block_last;
  logic        s1_record_last;
  logic [15:0] s1_position;
  logic [9:0]  s1_reach;
  logic        s1_read;
  logic        capture_clk;
  logic [31:0] captured;

  // Position counter and positions taken since reset, saturating at 1023
  logic [15:0] position;
  logic [9:0]  reach;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_read <= 1'b0;
      position <= FIRST_POSITION;
      reach <= '0;
    end else begin
      s1_valid <= s0_valid;
      s1_read <= read_enable;
      if (s0_valid && s0_kind == 2'd0) begin
        position <= position + 16'd1;
        if (reach != 10'd1023) begin
          reach <= reach + 10'd1;
        end
      end
    end
  end

  // Stage data is clocked only with a valid item
  logic stage1_clk;

  clock_gate u_stage1_gate (
    .clk        (unit_clk),
    .enable     (s0_valid),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_kind <= s0_kind;
    s1_byte <= s0_byte;
    s1_hash <= s0_hash;
    s1_hashable <= s0_hashable;
    s1_block_last <= s0_block_last;
    s1_record_last <= s0_record_last;
    s1_position <= position;
    s1_reach <= reach;
  end

  clock_gate u_capture_gate (
    .clk        (unit_clk),
    .enable     (s1_read),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= table_read_data;
  end

  // Stage 2: bypass of the last two writes, then write back {newest, position}.
  // A read skipped for a same-word write gets its word from the bypass too.
  logic [1:0]  s2_kind;
  logic [7:0]  s2_byte;
  logic [7:0]  s2_hash;
  logic        s2_hashable;
  logic        s2_block_last;
  logic        s2_record_last;
  logic [15:0] s2_position;
  logic [9:0]  s2_reach;
  logic        recent_valid [2];
  logic [7:0]  recent_address [2];
  logic [31:0] recent_word [2];
  logic [31:0] s2_word;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk        (unit_clk),
    .enable     (s1_valid),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_kind <= s1_kind;
    s2_byte <= s1_byte;
    s2_hash <= s1_hash;
    s2_hashable <= s1_hashable;
    s2_block_last <= s1_block_last;
    s2_record_last <= s1_record_last;
    s2_position <= s1_position;
    s2_reach <= s1_reach;
  end

  always_comb begin
    s2_word = captured;
    if (recent_valid[1] && recent_address[1] == s2_hash) begin
      s2_word = recent_word[1];
    end
    if (recent_valid[0] && recent_address[0] == s2_hash) begin
      s2_word = recent_word[0];
    end
  end

  assign write_enable = s2_valid && s2_hashable;
  assign write_address = s2_hash;
  assign write_word = {s2_word[15:0], s2_position};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
    end else if (write_enable) begin
      recent_valid[0] <= 1'b1;
      recent_valid[1] <= recent_valid[0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (write_enable) begin
      recent_address[0] <= write_address;
      recent_word[0] <= write_word;
      recent_address[1] <= recent_address[0];
      recent_word[1] <= recent_word[0];
    end
  end

  // Stage 3: range rule
  logic [1:0]  s3_kind;
  logic [7:0]  s3_byte;
  logic        s3_hashable;
  logic        s3_block_last;
  logic        s3_record_last;
  logic [15:0] s3_position;
  logic [9:0]  s3_reach;
  logic [15:0] s3_newest;
  logic [15:0] s3_older;
  logic [15:0] distance0;
  logic [15:0] distance1;
  logic        in_range0;
  logic        in_range1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  logic stage3_clk;

  clock_gate u_stage3_gate (
    .clk        (unit_clk),
    .enable     (s2_valid),
    .test_enable(scan_en),
    .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_kind <= s2_kind;
    s3_byte <= s2_byte;
    s3_hashable <= s2_hashable;
    s3_block_last <= s2_block_last;
    s3_record_last <= s2_record_last;
    s3_position <= s2_position;
    s3_reach <= s2_reach;
    s3_newest <= s2_word[15:0];
    s3_older <= s2_word[31:16];
  end

  assign distance0 = s3_position - s3_newest;
  assign distance1 = s3_position - s3_older;
  assign in_range0 = s3_hashable && distance0[15:10] == '0 && distance0[9:0] != '0 && distance0[9:0] <= s3_reach;
  assign in_range1 = s3_hashable && distance1[15:10] == '0 && distance1[9:0] != '0 && distance1[9:0] <= s3_reach
                     && s3_older != s3_newest;

  // Output FIFO
  localparam int OW = 50;

  logic [OW-1:0] out_entries [OUT_DEPTH];
  logic [2:0]    out_write;
  logic [2:0]    out_read;
  logic [OW-1:0] out_head;

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
    logic          entry_clk;
    logic [OW-1:0] entry;

    clock_gate u_gate (
      .clk        (unit_clk),
      .enable     (s3_valid && out_write == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {s3_kind, s3_byte, s3_position, distance0[9:0], in_range0,
                distance1[9:0], in_range1, s3_block_last, s3_record_last};
    end

    assign out_entries[i] = entry;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write <= '0;
      out_read <= '0;
      out_count <= '0;
    end else begin
      if (s3_valid) begin
        out_write <= (out_write == 3'(OUT_DEPTH - 1)) ? '0 : out_write + 3'd1;
      end
      if (out_pop) begin
        out_read <= (out_read == 3'(OUT_DEPTH - 1)) ? '0 : out_read + 3'd1;
      end
      out_count <= out_count + 3'(s3_valid) - 3'(out_pop);
    end
  end

  // out_read wraps at OUT_DEPTH - 1, so the zero default is never read. The
  // compares replace a plain index, whose read past the end is an x in the
  // equivalence reference, and a shifter across every entry bit.
  always_comb begin
    out_head = '0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_read == 3'(i)) out_head = out_entries[i];
    end
  end
  assign cd_valid = out_count != '0;
  assign {cd_kind, cd_byte, cd_position, cd_dist0, cd_dist0_valid, cd_dist1, cd_dist1_valid,
          cd_block_last, cd_record_last} = out_head;

  // Token register: a token waits here while its place moves down the pipeline

  assign token_read = out_pop && cd_kind == 2'd1;
  assign cd_token = token;

  logic token_clk;

  clock_gate u_token_gate (
    .clk        (unit_clk),
    .enable     (take && fr_kind == 2'd1),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token <= fr_token;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_full <= 1'b0;
    end else if (take && fr_kind == 2'd1) begin
      token_full <= 1'b1;
    end else if (token_read) begin
      token_full <= 1'b0;
    end
  end

  // Unit gate checks
  unit_gate_holds_control: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({clearing, clear_address, ready_to_start, s0_valid, s1_valid, s1_read, position, reach,
                              s2_valid, recent_valid[0], recent_valid[1], s3_valid, out_write, out_read, out_count,
                              token_full})
  ) else $error("candidate_unit: register changed while the unit gate was closed");

  unit_gate_holds_data: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({s0_kind, s0_byte, s0_hash, s0_hashable, s0_block_last, s0_record_last,
                              recent_address[0], recent_word[0], recent_address[1], recent_word[1]})
  ) else $error("candidate_unit: register changed while the unit gate was closed");

  unit_gate_inner: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |-> !(|{s0_valid, s1_read, s1_valid, s2_valid, s3_valid, take && fr_kind == 2'd1,
                         table_write, read_enable})
  ) else $error("candidate_unit: clock gate or macro enabled while the unit gate was closed");

endmodule
