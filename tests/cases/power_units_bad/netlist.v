module sldc_enc (clk_core,
    scan_en,
    s_axis_tvalid,
    m_axis_tvalid);
 input clk_core;
 input scan_en;
 input s_axis_tvalid;
 output m_axis_tvalid;

 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire clknet_0_clk_core;
 wire \u_framer.count[0] ;
 wire \u_cost.sum[0] ;

 sg13g2_buf_8 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0_clk_core));
 sg13g2_slgcp_1 \u_framer.u_gate.u_cell  (.GATE(_001_),
    .SCE(scan_en),
    .CLK(clknet_0_clk_core),
    .GCLK(_002_));
 sg13g2_sdfrbp_1 \u_framer.count[0]$_DFF_P_  (.RESET_B(1'b1),
    .SCD(scan_en),
    .Q(\u_framer.count[0] ),
    .CLK(_002_),
    .D(_003_),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \u_cost.sum[0]$_DFF_P_  (.RESET_B(1'b1),
    .SCD(\u_framer.count[0] ),
    .Q(\u_cost.sum[0] ),
    .CLK(clknet_0_clk_core),
    .D(_004_),
    .SCE(scan_en));
 sg13g2_inv_1 _100_ (.A(\u_framer.count[0] ),
    .Y(_003_));
 sg13g2_nand2_1 _101_ (.A(s_axis_tvalid),
    .B(\u_framer.count[0] ),
    .Y(_004_));
 sg13g2_buf_1 _102_ (.A(s_axis_tvalid),
    .X(_001_));
 sg13g2_buf_2 output42 (.A(\u_cost.sum[0] ),
    .X(m_axis_tvalid));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
