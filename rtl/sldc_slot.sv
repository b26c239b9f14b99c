// The encoder in its slot of the tape drive controller
// The neighbours' boundary registers stand around the hardened encoder as the
// controller has them: a register slice on each stream, the buffer manager's
// launch register ahead of the pass-through and the ECC formatter's capture
// register after it. Each adds one cycle, so the pass-through takes four
// clk_buf cycles from slot port to slot port.
module sldc_slot (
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
  // Chains 0 to 8 are the encoder's, 9 (clk_core) and 10 (clk_buf) the slot's own
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  // The slot's own chains are tied low until the layout stitches them
  assign scan_out[10:9] = '0;

  // Resets of the slot's registers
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

  logic gates_open;

  assign gates_open = scan_en | test_mode;

  // Input stream slice, by the north pins
  logic [31:0] enc_s_tdata;
  logic [3:0]  enc_s_tkeep;
  logic        enc_s_tlast;
  logic        enc_s_tuser;
  logic        enc_s_tvalid;
  logic        enc_s_tready;

  skid_buffer #(
    .WIDTH (38)
  ) u_input_slice (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (gates_open),
    .enable    (1'b1),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .out_valid (enc_s_tvalid),
    .out_ready (enc_s_tready),
    .out_data  ({enc_s_tuser, enc_s_tlast, enc_s_tkeep, enc_s_tdata})
  );

  // Output stream slice, by the south pins
  logic [31:0] enc_m_tdata;
  logic [3:0]  enc_m_tkeep;
  logic        enc_m_tlast;
  logic        enc_m_tuser;
  logic        enc_m_tvalid;
  logic        enc_m_tready;

  skid_buffer #(
    .WIDTH (38)
  ) u_output_slice (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (gates_open),
    .enable    (1'b1),
    .in_valid  (enc_m_tvalid),
    .in_ready  (enc_m_tready),
    .in_data   ({enc_m_tuser, enc_m_tlast, enc_m_tkeep, enc_m_tdata}),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata})
  );

  // Buffer manager's launch register, by the west pins
  logic [143:0] enc_pt_in_data;
  logic         enc_pt_in_valid;

  pass_register u_launch (
    .clk_buf   (clk_buf),
    .rst_n     (buf_rst_n),
    .scan_en   (gates_open),
    .in_data   (pt_in_data),
    .in_valid  (pt_in_valid),
    .out_data  (enc_pt_in_data),
    .out_valid (enc_pt_in_valid)
  );

  // ECC formatter's capture register, by the east pins
  logic [143:0] enc_pt_out_data;
  logic         enc_pt_out_valid;

  pass_register u_capture (
    .clk_buf   (clk_buf),
    .rst_n     (buf_rst_n),
    .scan_en   (gates_open),
    .in_data   (enc_pt_out_data),
    .in_valid  (enc_pt_out_valid),
    .out_data  (pt_out_data),
    .out_valid (pt_out_valid)
  );

  // The hardened encoder
  sldc_enc u_enc (
    .clk_core      (clk_core),
    .clk_buf       (clk_buf),
    .rst_core_n    (rst_core_n),
    .rst_buf_n     (rst_buf_n),
    .s_axis_tdata  (enc_s_tdata),
    .s_axis_tkeep  (enc_s_tkeep),
    .s_axis_tlast  (enc_s_tlast),
    .s_axis_tuser  (enc_s_tuser),
    .s_axis_tvalid (enc_s_tvalid),
    .s_axis_tready (enc_s_tready),
    .m_axis_tdata  (enc_m_tdata),
    .m_axis_tkeep  (enc_m_tkeep),
    .m_axis_tlast  (enc_m_tlast),
    .m_axis_tuser  (enc_m_tuser),
    .m_axis_tvalid (enc_m_tvalid),
    .m_axis_tready (enc_m_tready),
    .pt_in_data    (enc_pt_in_data),
    .pt_in_valid   (enc_pt_in_valid),
    .pt_out_data   (enc_pt_out_data),
    .pt_out_valid  (enc_pt_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8:0]),
    .scan_out      (scan_out[8:0])
  );

endmodule
