// Scan shift through every chain of the slot: the encoder's nine and the slot's own two
`timescale 1ns/1ps

module slot_scan_tb;

  localparam int CHAINS = 11;
  localparam logic [CHAINS-1:0] BUF_CHAINS = 11'b101_0000_0000;
  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_BITS = 256;

  logic clk_core = 1'b0;
  logic clk_buf = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: the raw resets reach the flops, and both are held released.
  sldc_slot dut (
    .clk_core      (clk_core),
    .clk_buf       (clk_buf),
    .rst_core_n    (1'b1),
    .rst_buf_n     (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tkeep  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .pt_in_data    (144'd0),
    .pt_in_valid   (1'b0),
    .pt_out_data   (),
    .pt_out_valid  (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) clk_core = !clk_core;
  always #(PERIOD_NS / 2) clk_buf = !clk_buf;

  // Chain lengths from the stitch report
  int length [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "slot_scan_tb: +length_%0d=N is missing", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + EXTRA_BITS;
  end

  // Pseudo-random bits, a different sequence for each chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [31:0] state [CHAINS];
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int matched [CHAINS];

  // Bit i goes in before rising edge i. After edge j the chain of length L shows
  // bit j - L + 1, which is read at the falling edge that follows.
  initial begin
    int edge_count;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      errors[chain] = 0;
      matched[chain] = 0;
    end
    #1;
    edge_count = 0;
    while (edge_count < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_count - length[chain] + 1;
        if (index < 0) continue;
        if (scan_out[chain] !== sent[chain][index]) begin
          if (errors[chain] < 4) begin
            $display("slot_scan_tb: chain %0d at edge %0d: scan_out %b, bit %0d was %b",
                     chain, edge_count, scan_out[chain], index, sent[chain][index]);
          end
          errors[chain]++;
        end else begin
          matched[chain]++;
        end
      end
      edge_count++;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && matched[chain] == cycles - length[chain] + 1) begin
        $display("SCAN PASS chain %0d %s length %0d, %0d bits out", chain,
                 BUF_CHAINS[chain] ? "clk_buf" : "clk_core", length[chain], matched[chain]);
      end else begin
        $error("SCAN FAIL chain %0d length %0d: %0d of %0d bits wrong", chain, length[chain],
               errors[chain], cycles - length[chain] + 1);
      end
    end
    $finish;
  end

  initial begin
    #1;
    #((longest + EXTRA_BITS + 100) * PERIOD_NS * 1.0 + 1000.0);
    $fatal(1, "slot_scan_tb: watchdog");
  end

endmodule
