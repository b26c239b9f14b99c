// Top for reading back the hand-off views: every block port on a top port
module sldc_top (clk_core, clk_buf, rst_core_n, rst_buf_n,
    s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser, s_axis_tvalid, s_axis_tready,
    m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tvalid, m_axis_tready,
    pt_in_data, pt_in_valid, pt_out_data, pt_out_valid, scan_en, test_mode, scan_in, scan_out);
  input clk_core, clk_buf, rst_core_n, rst_buf_n;
  input [31:0] s_axis_tdata;
  input [3:0] s_axis_tkeep;
  input s_axis_tlast, s_axis_tuser, s_axis_tvalid;
  output s_axis_tready;
  output [31:0] m_axis_tdata;
  output [3:0] m_axis_tkeep;
  output m_axis_tlast, m_axis_tuser, m_axis_tvalid;
  input m_axis_tready;
  input [143:0] pt_in_data;
  input pt_in_valid;
  output [143:0] pt_out_data;
  output pt_out_valid;
  input scan_en, test_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;

  sldc_enc u_encoder (.clk_core(clk_core), .clk_buf(clk_buf), .rst_core_n(rst_core_n), .rst_buf_n(rst_buf_n),
      .s_axis_tdata(s_axis_tdata), .s_axis_tkeep(s_axis_tkeep), .s_axis_tlast(s_axis_tlast),
      .s_axis_tuser(s_axis_tuser), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
      .m_axis_tdata(m_axis_tdata), .m_axis_tkeep(m_axis_tkeep), .m_axis_tlast(m_axis_tlast),
      .m_axis_tuser(m_axis_tuser), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
      .pt_in_data(pt_in_data), .pt_in_valid(pt_in_valid), .pt_out_data(pt_out_data), .pt_out_valid(pt_out_valid),
      .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
endmodule
