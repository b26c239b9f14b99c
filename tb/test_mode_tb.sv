// Unit clock gates in scan shift and test mode, with the encoder idle
`timescale 1ns/1ps

package test_mode_check_pkg;

  typedef enum int {WINDOW_NONE, WINDOW_IDLE, WINDOW_SCAN, WINDOW_TEST} window_t;

  // Set by the bench, read by every gate's watcher
  window_t window = WINDOW_NONE;
  window_t judged_window = WINDOW_NONE;
  string judged_label = "";
  event judge;

  // Kept by the watchers
  int gates = 0;
  int judged = 0;
  int failures = 0;

  function automatic void gate_fail(string message);
    $error("TEST MODE FAIL %s", message);
    failures++;
  endfunction

endpackage

// One watcher is bound into every clock_gate instance. A cycle of the gate's
// input clock runs from one falling edge to the next, where the gate's latch
// has taken the enable that decides the high phase in between.
module clock_gate_watch (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  import test_mode_check_pkg::*;

  string gate_name;

  // Running cycle
  bit      cycle_started = 0;
  window_t cycle_window = WINDOW_NONE;
  bit      cycle_low = 0;
  bit      cycle_pulsed = 0;

  // Counts of the window being watched
  int cycles = 0;
  int low_cycles = 0;
  int stopped_cycles = 0;
  int pulses = 0;

  // The path up to the ".u_watch" that the bind below adds. Verilator names
  // the initial block's own scope after it, so the end is searched for.
  initial begin
    string path;
    path = $sformatf("%m");
    gate_name = path;
    for (int cut = path.len() - 8; cut > 0; cut--) begin
      if (path.substr(cut, cut + 7) == ".u_watch") begin
        gate_name = path.substr(0, cut - 1);
        break;
      end
    end
    gates++;
  end

  always @(negedge clk) begin
    if (cycle_started && cycle_window != WINDOW_NONE) begin
      cycles++;
      if (cycle_low) begin
        low_cycles++;
        if (!cycle_pulsed) stopped_cycles++;
      end
    end
    cycle_started = 1;
    cycle_window = window;
    cycle_low = (enable === 1'b0);
    cycle_pulsed = 0;
  end

  always @(posedge gated_clk) begin
    cycle_pulsed = 1;
    if (window != WINDOW_NONE) pulses++;
  end

  // Verdict on the window just closed, then a clean start for the next
  always @(judge) begin
    if (judged_window == WINDOW_IDLE) begin
      if (pulses > 0) begin
        gate_fail($sformatf("%s: gate %s passed %0d clock pulses in %0d cycles", judged_label,
                            gate_name, pulses, cycles));
      end
    end else begin
      if (cycles == 0) begin
        gate_fail($sformatf("%s: gate %s saw no clock at its input", judged_label, gate_name));
      end else if (low_cycles != cycles) begin
        gate_fail($sformatf("%s: gate %s had its enable high in %0d of %0d cycles, so the encoder was not idle",
                            judged_label, gate_name, cycles - low_cycles, cycles));
      end else if (stopped_cycles > 0) begin
        gate_fail($sformatf("%s: gate %s stopped in %0d of %0d cycles with its enable low",
                            judged_label, gate_name, stopped_cycles, low_cycles));
      end
    end
    judged++;
    cycles = 0;
    low_cycles = 0;
    stopped_cycles = 0;
    pulses = 0;
  end

endmodule

bind clock_gate clock_gate_watch u_watch (.clk(clk), .enable(enable), .gated_clk(gated_clk));

module test_mode_tb;

  import test_mode_check_pkg::*;

  localparam real CORE_PERIOD_NS = 7.142;
  localparam real BUF_PERIOD_NS = 6.024;
  localparam int RESET_CYCLES = 4;

  // The clear after reset and the reset notice are over well within this
  localparam int SETTLE_CYCLES = 1000;
  localparam int WINDOW_CYCLES = 64;
  localparam int EDGE_CYCLES = 4;

  logic clk_core = 1'b0;
  logic clk_buf = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_buf_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic [3:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tvalid;
  logic [143:0] pt_out_data;
  logic         pt_out_valid;
  logic [8:0]   scan_out;

  // Idle stream, and a sink that is always ready
  sldc_enc dut (
    .clk_core      (clk_core),
    .clk_buf       (clk_buf),
    .rst_core_n    (rst_core_n),
    .rst_buf_n     (rst_buf_n),
    .s_axis_tdata  (32'd0),
    .s_axis_tkeep  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .pt_in_data    (144'd0),
    .pt_in_valid   (1'b0),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = !clk_core;
  always #(BUF_PERIOD_NS / 2) clk_buf = !clk_buf;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #1.0;
  endtask

  // Every watcher judges the window once its last cycle has ended on both clocks.
  task automatic watch(window_t which, string label);
    int judged_before;
    core_cycles(EDGE_CYCLES);
    window = which;
    core_cycles(WINDOW_CYCLES);
    window = WINDOW_NONE;
    core_cycles(EDGE_CYCLES);
    judged_before = judged;
    judged_window = which;
    judged_label = label;
    -> judge;
    #0.1;
    if (judged - judged_before != gates) begin
      gate_fail($sformatf("%s: %0d of %0d gates judged", label, judged - judged_before, gates));
    end
  endtask

  // The RTL's unit gate assertions expect every register to hold while its
  // unit's enable is low, which open gates do not, so they are off from a
  // cycle before scan_en or test_mode rises to two cycles after it falls.
  task automatic design_assertions(bit on);
    if (on) begin
      core_cycles(2);
      $asserton(0, dut);
    end else begin
      $assertoff(0, dut);
      core_cycles(1);
    end
  endtask

  // The resets are held released for a few cycles first. A two-state
  // simulator starts the synchronized resets low, and the units' asynchronous
  // resets act only on a falling edge that comes after they have risen.
  initial begin
    core_cycles(RESET_CYCLES);
    rst_core_n = 1'b0;
    rst_buf_n = 1'b0;
    core_cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_buf_n = 1'b1;
    core_cycles(SETTLE_CYCLES);

    if (gates == 0) gate_fail("no clock_gate instance was found");

    watch(WINDOW_IDLE, "idle after reset");

    design_assertions(0);
    scan_en = 1'b1;
    watch(WINDOW_SCAN, "scan_en high");
    scan_en = 1'b0;
    design_assertions(1);

    watch(WINDOW_IDLE, "idle after scan_en");

    design_assertions(0);
    test_mode = 1'b1;
    watch(WINDOW_TEST, "test_mode high");
    test_mode = 1'b0;
    design_assertions(1);

    watch(WINDOW_IDLE, "idle after test_mode");

    // The last line is the verdict in the form that sign-off's bench runs read.
    if (failures == 0) begin
      $display("TEST MODE PASS %0d clock gates: %s",
               gates, "each passed the clock with scan_en high and with test_mode high, and stopped when idle");
      $display("BENCH PASS");
    end else begin
      $display("TEST MODE FAIL %0d findings over %0d clock gates", failures, gates);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
