// Output FIFO with its marker queue.
// Words are held in the 2P macro, written on port A and read on port B. A
// packet-ending word also leaves its FIFO index and tuser in a queue of 16
// markers in flops, which the read side matches against its read address.
// Read data is captured at the macro pins, then passes a three-entry queue
// whose head drives m_axis, so m_axis_tready reaches only read-side registers.
// Every packet is a whole number of words, so m_axis_tkeep is 1111 on every
// beat, and is tied high.
module output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        of_write,
  input  logic [31:0] of_data,
  input  logic        of_mark,
  input  logic        of_user,
  output logic        of_room,

  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int MARKERS = 16;

  // Reads are issued only while fewer than four words are between the macro
  // read and the m_axis handshake, which the capture register and the
  // three-entry queue can always hold. Four cover the round trip from a read
  // to its drain, so the port can take a word in every cycle.
  localparam logic [2:0] READ_CREDITS = 3'd4;

  // Write side

  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [8:0] stored_words;
  logic [4:0] marker_count;
  logic [3:0] marker_write;
  logic [3:0] marker_read;
  logic [7:0] marker_index [MARKERS];
  logic       marker_user [MARKERS];

  // Read side

  logic       read_issue;
  logic       read_marked;
  logic [2:0] outstanding;
  logic       drain;

  logic [8:0] stored_next;
  logic [4:0] marker_next;
  logic       words_stored;

  // Read pipeline and output queue state
  logic       read_pending;
  logic       capture_valid;
  logic [2:0] queue_valid;

  // Unit clock, stopped while the unit has no work
  // of_room is low after reset until its first update, and while the FIFO is
  // full. m_axis_tready is used only while the queue holds a word.
  logic unit_active;
  logic unit_gate_enable;
  logic unit_clk;

  assign unit_active = of_write || !of_room || words_stored || read_pending || capture_valid || (|queue_valid);

`ifdef CLOCK_GATE_CHECK
  assign unit_gate_enable = 1'b1;
`else
  assign unit_gate_enable = unit_active;
`endif

  clock_gate u_unit_gate (.clk(clk), .enable(unit_gate_enable), .test_enable(scan_en), .gated_clk(unit_clk));

  assign read_marked = (marker_count != 5'd0) && (marker_index[marker_read] == read_address);
  assign read_issue = (stored_words != 9'd0) && (outstanding != READ_CREDITS);
  assign stored_next = stored_words + {8'd0, of_write} - {8'd0, read_issue};
  assign marker_next = marker_count + {4'd0, of_write && of_mark} - {4'd0, read_issue && read_marked};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      read_address <= 8'd0;
      stored_words <= 9'd0;
      marker_count <= 5'd0;
      marker_write <= 4'd0;
      marker_read <= 4'd0;
      of_room <= 1'b0;
      words_stored <= 1'b0;
    end else begin
      if (of_write) begin
        write_address <= write_address + 8'd1;
      end
      if (of_write && of_mark) begin
        marker_write <= marker_write + 4'd1;
      end
      if (read_issue) begin
        read_address <= read_address + 8'd1;
      end
      if (read_issue && read_marked) begin
        marker_read <= marker_read + 4'd1;
      end
      stored_words <= stored_next;
      marker_count <= marker_next;
      of_room <= (stored_next <= 9'd252) && (marker_next < 5'(MARKERS));
      words_stored <= (stored_next != 9'd0);
    end
  end

  // Markers, clocked only when a packet-ending word is written
  logic marker_clk;

  clock_gate u_marker_gate (
    .clk(unit_clk),
    .enable(of_write && of_mark),
    .test_enable(scan_en),
    .gated_clk(marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    marker_index[marker_write] <= write_address;
    marker_user[marker_write] <= of_user;
  end

  // Macro

  logic [31:0] fifo_rdata;
  logic [31:0] unused_a_rdata;

  sram_2p u_fifo (
    .clk(clk),
    .a_enable(of_write),
    .a_write(of_write),
    .a_addr(write_address),
    .a_wdata(of_data),
    .a_rdata(unused_a_rdata),
    .b_enable(read_issue),
    .b_write(1'b0),
    .b_addr(read_address),
    .b_wdata(32'd0),
    .b_rdata(fifo_rdata)
  );

  // Read pipeline

  logic       read_last;
  logic       read_user;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_issue) begin
      read_last <= read_marked;
      read_user <= read_marked && marker_user[marker_read];
    end
  end

  // Capture at the macro pins
  // The capture flops load only after a read, through a clock gate, so the
  // macro output reaches them with no logic in between.

  logic        capture_clk;
  logic [31:0] capture_data;
  logic        capture_last;
  logic        capture_user;

  clock_gate u_capture_gate (
    .clk(unit_clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= fifo_rdata;
    capture_last <= read_last;
    capture_user <= read_user;
  end

  // Output queue, head on m_axis
  // Entry 0 drives m_axis. A drain shifts the queue, and the captured word
  // goes into the first free entry after the shift.

  logic [31:0] queue_data [3];
  logic        queue_last [3];
  logic        queue_user [3];
  logic [2:0]  shifted_valid;
  logic [2:0]  insert;
  logic        capture_move;

  assign drain = queue_valid[0] && m_axis_tready;
  assign shifted_valid = drain ? {1'b0, queue_valid[2:1]} : queue_valid;
  assign capture_move = capture_valid && !shifted_valid[2];
  assign insert[0] = capture_move && !shifted_valid[0];
  assign insert[1] = capture_move && !shifted_valid[1] && shifted_valid[0];
  assign insert[2] = capture_move && !shifted_valid[2] && shifted_valid[1];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      queue_valid <= 3'b000;
      outstanding <= 3'd0;
    end else begin
      capture_valid <= read_pending || (capture_valid && !capture_move);
      queue_valid <= shifted_valid | insert;
      outstanding <= outstanding + {2'd0, read_issue} - {2'd0, drain};
    end
  end

  // The sideband of each entry is reset, so m_axis_tlast and tuser are
  // known from reset on, before the first beat.
  // Each entry's data is a register of its own behind its own clock gate, so
  // that the queue is not read as one memory with three write clocks.
  for (genvar e = 0; e < 3; e++) begin : g_queue
    logic        entry_clk;
    logic [31:0] data;

    clock_gate u_gate (
      .clk(unit_clk),
      .enable(insert[e] || (drain && e < 2)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (insert[e]) begin
        data <= capture_data;
      end else begin
        data <= queue_data[(e + 1) % 3];
      end
    end

    assign queue_data[e] = data;

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_last[e] <= 1'b0;
        queue_user[e] <= 1'b0;
      end else if (insert[e]) begin
        queue_last[e] <= capture_last;
        queue_user[e] <= capture_user;
      end else if (drain && e < 2) begin
        queue_last[e] <= queue_last[(e + 1) % 3];
        queue_user[e] <= queue_user[(e + 1) % 3];
      end
    end
  end

  assign m_axis_tvalid = queue_valid[0];
  assign m_axis_tdata = queue_data[0];
  assign m_axis_tlast = queue_last[0];
  assign m_axis_tuser = queue_user[0];
  assign m_axis_tkeep = 4'b1111;

  // Unit gate checks

  unit_gate_holds_write: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({write_address, read_address, stored_words, marker_count, marker_write, marker_read,
                              of_room, words_stored})
  ) else $error("output_fifo: register changed while the unit gate was closed");

  unit_gate_holds_read: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({read_pending, capture_valid, queue_valid, outstanding,
                              queue_last[0], queue_last[1], queue_last[2], queue_user[0], queue_user[1], queue_user[2]})
  ) else $error("output_fifo: register changed while the unit gate was closed");

  unit_gate_holds_sideband: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({unit_active, read_last, read_user}))
    !unit_active |=> $stable({read_last, read_user})
  ) else $error("output_fifo: register changed while the unit gate was closed");

  unit_gate_inner: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |-> !(|{of_write, read_issue, read_pending, insert, drain})
  ) else $error("output_fifo: clock gate or macro enabled while the unit gate was closed");

endmodule
