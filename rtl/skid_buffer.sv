// Two-entry skid buffer with a registered ready
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;
  logic             skid_valid_next;

  assign take = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid && main_free) begin
      skid_valid_next = 1'b0;
    end else if (take && !main_free) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready <= enable && !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (main_free) begin
        out_valid <= skid_valid || take;
      end
    end
  end

  // Data, each register clocked only when it loads
  logic skid_load;
  logic out_load;
  logic skid_clk;
  logic out_clk;

  assign skid_load = take && !main_free && !skid_valid;
  assign out_load = main_free && (skid_valid || take);

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

endmodule
