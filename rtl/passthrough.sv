// Two-stage pass-through of the buffer manager read bus
module passthrough (
  input  logic         clk_buf,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [143:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [143:0] pt_out_data,
  output logic         pt_out_valid
);

  logic         stage1_clk;
  logic         stage2_clk;
  logic [143:0] stage1_data;
  logic         stage1_valid;
  logic [143:0] stage2_data;
  logic         stage2_valid;

  // Unit clock, stopped while the unit has no work
  logic unit_active;
  logic unit_gate_enable;
  logic unit_clk;

  assign unit_active = pt_in_valid || stage1_valid || stage2_valid;

`ifdef CLOCK_GATE_CHECK
  assign unit_gate_enable = 1'b1;
`else
  assign unit_gate_enable = unit_active;
`endif

  clock_gate u_unit_gate (.clk(clk_buf), .enable(unit_gate_enable), .test_enable(scan_en), .gated_clk(unit_clk));

  // Valid flops
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= pt_in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Stage one, west
  clock_gate u_stage1_gate (
    .clk         (unit_clk),
    .enable      (pt_in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= pt_in_data;
  end

  // Stage two, east
  clock_gate u_stage2_gate (
    .clk         (unit_clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign pt_out_data = stage2_data;
  assign pt_out_valid = stage2_valid;

  // Unit gate checks
  unit_gate_holds: assert property (
    @(posedge clk_buf) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({stage1_valid, stage2_valid})
  ) else $error("passthrough: register changed while the unit gate was closed");

  unit_gate_inner: assert property (
    @(posedge clk_buf) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |-> !(|{pt_in_valid, stage1_valid})
  ) else $error("passthrough: clock gate or macro enabled while the unit gate was closed");

endmodule
