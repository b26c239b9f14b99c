// One register stage of the pass-through bus outside the encoder
module pass_register (
  input  logic         clk_buf,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [143:0] in_data,
  input  logic         in_valid,
  output logic [143:0] out_data,
  output logic         out_valid
);

  // Valid flop, never gated, so that a stage cannot repeat its last beat
  always_ff @(posedge clk_buf or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data flops, clocked only by a valid beat
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk_buf),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
