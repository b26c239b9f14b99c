// One compare engine of the comparator's pool.
// An engine is allocated for one candidate distance and follows that diagonal one byte
// per position, from its start until the first mismatch or the block end. It reads the
// window at the issue stage, two cycles before the compare, and only when the compared
// byte starts a word, so one capture register at the read port is enough. The position
// that it reads is held in a register, so the window address comes straight from it. A near engine
// takes its match bit from the comparator's shared near compares instead. The end of
// every run longer than zero goes into a result FIFO, and the engine stays busy for the
// positions that the pool rule counts after the run.
module compare_engine #(
  parameter int RESULT_DEPTH = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Allocation stage
  input  logic        alloc,
  input  logic [9:0]  alloc_distance,
  input  logic        alloc_near,
  input  logic        alloc_step,
  input  logic        block_start,
  output logic        free,
  output logic        covering,
  output logic [9:0]  distance,

  // Issue stage and window read port
  input  logic        issue,
  input  logic        issue_start,
  input  logic        issue_block_last,
  input  logic [9:0]  issue_position,
  input  logic [9:0]  alloc_history,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,

  // Compare stage
  input  logic        compare,
  input  logic        compare_start,
  input  logic [7:0]  compare_byte,
  input  logic        compare_block_last,
  input  logic [1:0]  compare_lane,
  input  logic [15:0] near_matches,
  input  logic [2:0]  hold_base,
  input  logic [6:0]  mismatch_end,
  input  logic [6:0]  block_end,
  output logic        short_start,

  // Results
  input  logic        result_pop,
  output logic        result_valid,
  output logic [6:0]  result_end
);

  localparam int RW = $clog2(RESULT_DEPTH);

  // State
  logic        armed;
  logic        run_ahead;
  logic        running;
  logic [2:0]  hold;
  logic        same_block;
  logic        near;
  logic        landing;
  logic [31:0] word;

  // Issue: one read for each word that a compared byte starts
  logic        issue_active;
  logic [9:0]  history;
  logic        finish;

  assign issue_active = issue && (issue_start || run_ahead);
  // A read ahead of the compare is not dropped in the cycle where the run
  // ends: the word then lands unused, and the enable does not wait for the
  // compare.
  assign read_enable = issue_active && !near && (issue_start || history[1:0] == 2'd0);
  assign read_address = history[9:2];

  // Compare
  logic        compare_active;
  logic [1:0]  compare_offset;
  logic        far_match;
  logic        match;
  logic        push;

  assign compare_active = compare && (running || compare_start);
  assign compare_offset = compare_lane - distance[1:0];
  assign far_match = word[8*compare_offset +: 8] == compare_byte;
  assign match = near ? near_matches[distance[3:0]] : far_match;
  assign finish = compare_active && (!match || compare_block_last);
  assign short_start = !match;
  assign push = finish && (match || !compare_start);

  // Next state, with free and covering registered for the allocation stage
  logic        armed_next;
  logic        running_next;
  logic [2:0]  hold_next;
  logic        same_block_next;

  always_comb begin
    armed_next = armed;
    running_next = running;
    hold_next = hold;
    same_block_next = same_block;
    if (compare_active) begin
      armed_next = 1'b0;
      running_next = !finish;
    end
    // Busy up to position m + LEAD + 1, m being the end of the run
    if (finish) begin
      hold_next = hold_base + 3'(match) - 3'(alloc_step);
    end else if (alloc_step && hold != 3'd0) begin
      hold_next = hold - 3'd1;
    end
    if (alloc) begin
      armed_next = 1'b1;
      same_block_next = 1'b1;
    end else if (alloc_step && block_start) begin
      same_block_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      run_ahead <= 1'b0;
      running <= 1'b0;
      hold <= '0;
      same_block <= 1'b0;
      free <= 1'b1;
      covering <= 1'b0;
      landing <= 1'b0;
    end else begin
      armed <= armed_next;
      running <= running_next;
      hold <= hold_next;
      same_block <= same_block_next;
      free <= !armed_next && !running_next && hold_next == 3'd0;
      covering <= (armed_next || running_next || hold_next != 3'd0) && same_block_next;
      landing <= read_enable;
      if (finish) begin
        run_ahead <= 1'b0;
      end else if (issue_active) begin
        run_ahead <= !issue_block_last;
      end
    end
  end

  // Distance, loaded at allocation
  logic distance_clk;

  clock_gate u_distance_gate (
    .clk        (clk),
    .enable     (alloc),
    .test_enable(scan_en),
    .gated_clk  (distance_clk)
  );

  // The shared allocation inputs reach the registers only at an allocation
  logic [9:0] distance_in;
  logic       near_in;

  assign distance_in = alloc ? alloc_distance : 10'd0;
  assign near_in = alloc && alloc_near;

  always_ff @(posedge distance_clk) begin
    distance <= distance_in;
    near <= near_in;
  end

  // Read position: the issue position less the distance. It is loaded at an
  // allocation with the new issue position less the new distance, and counts
  // with the issue position after that.
  logic [9:0] history_step;

  assign history_step = history + 10'd1;

  always_ff @(posedge clk) begin
    if (alloc) begin
      history <= alloc_history;
    end else if (issue) begin
      history <= history_step;
    end
  end

  // A core reset clears the issue position and leaves the read position, which
  // the next allocation loads again, so the check holds where a read may use it.
  history_tracks: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({issue_active, issue_position, distance}))
    issue_active |-> history == issue_position - distance
  ) else $error("compare_engine: read position %0d for issue position %0d at distance %0d",
      history, issue_position, distance);

  // Capture register at the read port
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (landing),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= read_data;
  end

  // Result FIFO of run ends
  logic [6:0]    results [RESULT_DEPTH];
  logic [RW-1:0] result_write;
  logic [RW-1:0] result_read;

  assign result_valid = result_write != result_read;
  // result_read wraps at RESULT_DEPTH - 1, so the zero default is never read.
  always_comb begin
    result_end = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) begin
      if (result_read == RW'(i)) result_end = results[i];
    end
  end

  // The entries' shared input stays at zero between pushes, so that the
  // position count does not toggle every entry's data pin at each byte.
  logic [6:0] result_value;
  assign result_value = push ? (match ? block_end : mismatch_end) : 7'd0;

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_result
    logic       entry_clk;
    logic [6:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && result_write == RW'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= result_value;
    end

    assign results[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= '0;
      result_read <= '0;
    end else begin
      if (push) begin
        result_write <= (result_write == RW'(RESULT_DEPTH - 1)) ? '0 : result_write + 1'b1;
      end
      if (result_pop) begin
        result_read <= (result_read == RW'(RESULT_DEPTH - 1)) ? '0 : result_read + 1'b1;
      end
    end
  end

  // The comparator sizes the FIFO for every run that its order buffer can hold, so it
  // never fills. A full one would read as empty. The checks wait for known state, since
  // the pointers are arbitrary before the first reset.
  result_room: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({push, result_pop, result_write, result_read}))
    (push && !result_pop) |-> ((result_write == RW'(RESULT_DEPTH - 1)) ? '0 : result_write + 1'b1) != result_read
  ) else $error("compare_engine: result FIFO full");

  result_present: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({result_pop, result_write, result_read}))
    result_pop |-> result_valid
  ) else $error("compare_engine: result popped from an empty FIFO");

endmodule
