// SLDC encoder top level
module sldc_enc #(
  parameter int BLOCK_BYTES = 48
) (
  input  logic         clk_core,
  input  logic         clk_buf,
  input  logic         rst_core_n,
  input  logic         rst_buf_n,
  input  logic [31:0]  s_axis_tdata,
  input  logic [3:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [31:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [143:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [143:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  // Tied low until the scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic buf_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_buf_reset (
    .clk       (clk_buf),
    .rst_in_n  (rst_buf_n),
    .test_mode (test_mode),
    .rst_out_n (buf_rst_n)
  );

  // Every clock gate is open in scan shift and in test mode, through its
  // test enable, so that capture clocks every register.
  logic gates_open;

  assign gates_open = scan_en | test_mode;

  // Framer to candidate unit
  logic        ready_to_start;
  logic        fr_valid;
  logic        fr_ready;
  logic [1:0]  fr_kind;
  logic [7:0]  fr_byte;
  logic [7:0]  fr_next1;
  logic [7:0]  fr_next2;
  logic        fr_hashable;
  logic        fr_block_last;
  logic        fr_record_last;
  logic [55:0] fr_token;

  // Candidate unit to comparator
  logic        cd_valid;
  logic        cd_ready;
  logic [1:0]  cd_kind;
  logic [7:0]  cd_byte;
  logic [15:0] cd_position;
  logic [9:0]  cd_dist0;
  logic        cd_dist0_valid;
  logic [9:0]  cd_dist1;
  logic        cd_dist1_valid;
  logic        cd_block_last;
  logic        cd_record_last;
  logic [55:0] cd_token;

  // Comparator to cost unit
  logic        cm_valid;
  logic        cm_ready;
  logic [1:0]  cm_kind;
  logic [6:0]  cm_length;
  logic        cm_literal_ff;
  logic        cm_block_last;
  logic        cm_record_last;
  logic [1:0]  cm_table;
  logic [55:0] cm_token;

  // Match tables
  logic        mt_write;
  logic [1:0]  mt_write_table;
  logic [7:0]  mt_write_addr;
  logic [31:0] mt_write_data;
  logic        mt_writing;
  logic [1:0]  mt_writing_table;
  logic        mt_free;
  logic [1:0]  mt_free_table;
  logic [6:0]  mt_free_count;
  logic        mt_fetch;
  logic        mt_read;
  logic [1:0]  mt_read_table;
  logic [7:0]  mt_read_addr;
  logic [31:0] mt_read_data;

  // Cost unit to emitter
  logic        cs_valid;
  logic        cs_ready;
  logic [1:0]  cs_kind;
  logic [6:0]  cs_count;
  logic        cs_record_last;
  logic [11:0] cs_s1_cost;
  logic [11:0] cs_s2_cost;
  logic [1:0]  cs_table;
  logic [55:0] cs_token;
  logic [6:0]  cs_choice_index;
  logic [6:0]  cs_choice;
  logic        cs_next_literal;

  // Emitter to output FIFO
  logic        of_write;
  logic [31:0] of_data;
  logic        of_mark;
  logic        of_user;
  logic        of_room;

  input_framer #(
    .BLOCK_BYTES (BLOCK_BYTES)
  ) u_framer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (gates_open),
    .ready_to_start (ready_to_start),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_kind        (fr_kind),
    .fr_byte        (fr_byte),
    .fr_next1       (fr_next1),
    .fr_next2       (fr_next2),
    .fr_hashable    (fr_hashable),
    .fr_block_last  (fr_block_last),
    .fr_record_last (fr_record_last),
    .fr_token       (fr_token)
  );

  candidate_unit #(
    .BLOCK_BYTES (BLOCK_BYTES)
  ) u_candidate (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (gates_open),
    .ready_to_start (ready_to_start),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_kind        (fr_kind),
    .fr_byte        (fr_byte),
    .fr_next1       (fr_next1),
    .fr_next2       (fr_next2),
    .fr_hashable    (fr_hashable),
    .fr_block_last  (fr_block_last),
    .fr_record_last (fr_record_last),
    .fr_token       (fr_token),
    .cd_valid       (cd_valid),
    .cd_ready       (cd_ready),
    .cd_kind        (cd_kind),
    .cd_byte        (cd_byte),
    .cd_position    (cd_position),
    .cd_dist0       (cd_dist0),
    .cd_dist0_valid (cd_dist0_valid),
    .cd_dist1       (cd_dist1),
    .cd_dist1_valid (cd_dist1_valid),
    .cd_block_last  (cd_block_last),
    .cd_record_last (cd_record_last),
    .cd_token       (cd_token)
  );

  comparator #(
    .BLOCK_BYTES (BLOCK_BYTES)
  ) u_comparator (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (gates_open),
    .cd_valid         (cd_valid),
    .cd_ready         (cd_ready),
    .cd_kind          (cd_kind),
    .cd_byte          (cd_byte),
    .cd_position      (cd_position),
    .cd_dist0         (cd_dist0),
    .cd_dist0_valid   (cd_dist0_valid),
    .cd_dist1         (cd_dist1),
    .cd_dist1_valid   (cd_dist1_valid),
    .cd_block_last    (cd_block_last),
    .cd_record_last   (cd_record_last),
    .cd_token         (cd_token),
    .cm_valid         (cm_valid),
    .cm_ready         (cm_ready),
    .cm_kind          (cm_kind),
    .cm_length        (cm_length),
    .cm_literal_ff    (cm_literal_ff),
    .cm_block_last    (cm_block_last),
    .cm_record_last   (cm_record_last),
    .cm_token         (cm_token),
    .cm_table         (cm_table),
    .mt_write         (mt_write),
    .mt_write_table   (mt_write_table),
    .mt_write_addr    (mt_write_addr),
    .mt_write_data    (mt_write_data),
    .mt_writing       (mt_writing),
    .mt_writing_table (mt_writing_table),
    .mt_free          (mt_free),
    .mt_free_table    (mt_free_table),
    .mt_free_count    (mt_free_count)
  );

  match_store #(
    .BLOCK_BYTES (BLOCK_BYTES)
  ) u_match_store (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (gates_open),
    .mt_write       (mt_write),
    .mt_write_table (mt_write_table),
    .mt_write_addr  (mt_write_addr),
    .mt_write_data  (mt_write_data),
    .mt_fetch       (mt_fetch),
    .mt_read        (mt_read),
    .mt_read_table  (mt_read_table),
    .mt_read_addr   (mt_read_addr),
    .mt_read_data   (mt_read_data)
  );

  cost_unit #(
    .BLOCK_BYTES (BLOCK_BYTES)
  ) u_cost (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (gates_open),
    .cm_valid        (cm_valid),
    .cm_ready        (cm_ready),
    .cm_kind         (cm_kind),
    .cm_length       (cm_length),
    .cm_literal_ff   (cm_literal_ff),
    .cm_block_last   (cm_block_last),
    .cm_record_last  (cm_record_last),
    .cm_table        (cm_table),
    .cm_token        (cm_token),
    .cs_valid        (cs_valid),
    .cs_ready        (cs_ready),
    .cs_kind         (cs_kind),
    .cs_count        (cs_count),
    .cs_record_last  (cs_record_last),
    .cs_s1_cost      (cs_s1_cost),
    .cs_s2_cost      (cs_s2_cost),
    .cs_table        (cs_table),
    .cs_token        (cs_token),
    .cs_choice_index (cs_choice_index),
    .cs_choice       (cs_choice),
    .cs_next_literal (cs_next_literal)
  );

  emitter #(
    .BLOCK_BYTES (BLOCK_BYTES)
  ) u_emitter (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (gates_open),
    .cs_valid         (cs_valid),
    .cs_ready         (cs_ready),
    .cs_kind          (cs_kind),
    .cs_count         (cs_count),
    .cs_record_last   (cs_record_last),
    .cs_s1_cost       (cs_s1_cost),
    .cs_s2_cost       (cs_s2_cost),
    .cs_table         (cs_table),
    .cs_token         (cs_token),
    .cs_choice_index  (cs_choice_index),
    .cs_choice        (cs_choice),
    .cs_next_literal  (cs_next_literal),
    .mt_fetch         (mt_fetch),
    .mt_read          (mt_read),
    .mt_read_table    (mt_read_table),
    .mt_read_addr     (mt_read_addr),
    .mt_read_data     (mt_read_data),
    .mt_free          (mt_free),
    .mt_free_table    (mt_free_table),
    .mt_free_count    (mt_free_count),
    .mt_write         (mt_write),
    .mt_write_table   (mt_write_table),
    .mt_writing       (mt_writing),
    .mt_writing_table (mt_writing_table),
    .of_write         (of_write),
    .of_data          (of_data),
    .of_mark          (of_mark),
    .of_user          (of_user),
    .of_room          (of_room)
  );

  output_fifo u_output_fifo (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (gates_open),
    .of_write      (of_write),
    .of_data       (of_data),
    .of_mark       (of_mark),
    .of_user       (of_user),
    .of_room       (of_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  passthrough u_passthrough (
    .clk_buf      (clk_buf),
    .rst_n        (buf_rst_n),
    .scan_en      (gates_open),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid)
  );

endmodule
