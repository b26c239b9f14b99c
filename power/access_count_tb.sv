// Macro access counter around the project's testbench.
// Instantiates the bench unchanged and counts, at each clk_core edge, the
// reads and writes of every macro port and the data positions that the framer
// hands to the candidate unit. The counts are printed when the bench ends.
// Used only for the power analysis (runs/power.rst); not a sign-off bench.
module access_count_tb;

  sldc_enc_tb u_bench ();

  localparam int MACROS = 11;

  longint positions;
  longint cycles;
  longint reads_a [MACROS];
  longint writes_a [MACROS];
  longint reads_b [MACROS];
  longint writes_b [MACROS];

  logic [MACROS-1:0] en_a;
  logic [MACROS-1:0] we_a;
  logic [MACROS-1:0] en_b;
  logic [MACROS-1:0] we_b;

  `define ACCESS_2P(I, PATH) \
    assign en_a[I] = PATH.a_enable; \
    assign we_a[I] = PATH.a_write; \
    assign en_b[I] = PATH.b_enable; \
    assign we_b[I] = PATH.b_write;
  `define ACCESS_1P(I, PATH) \
    assign en_a[I] = PATH.enable; \
    assign we_a[I] = PATH.write; \
    assign en_b[I] = 1'b0; \
    assign we_b[I] = 1'b0;

  `ACCESS_2P(0, u_bench.dut.u_candidate.u_head_table)
  `ACCESS_2P(1, u_bench.dut.u_comparator.u_window0)
  `ACCESS_2P(2, u_bench.dut.u_comparator.u_window1)
  `ACCESS_2P(3, u_bench.dut.u_comparator.u_window2)
  `ACCESS_2P(4, u_bench.dut.u_comparator.u_window3)
  `ACCESS_2P(5, u_bench.dut.u_comparator.u_window4)
  `ACCESS_2P(6, u_bench.dut.u_comparator.u_window5)
  `ACCESS_1P(7, u_bench.dut.u_match_store.u_match0)
  `ACCESS_1P(8, u_bench.dut.u_match_store.u_match1)
  `ACCESS_1P(9, u_bench.dut.u_match_store.u_match2)
  `ACCESS_2P(10, u_bench.dut.u_output_fifo.u_fifo)

  string names [MACROS] = '{"u_candidate.u_head_table", "u_comparator.u_window0", "u_comparator.u_window1",
                            "u_comparator.u_window2", "u_comparator.u_window3", "u_comparator.u_window4",
                            "u_comparator.u_window5", "u_match_store.u_match0", "u_match_store.u_match1",
                            "u_match_store.u_match2", "u_output_fifo.u_fifo"};

  initial begin
    positions = 0;
    cycles = 0;
    for (int i = 0; i < MACROS; i++) begin
      reads_a[i] = 0;
      writes_a[i] = 0;
      reads_b[i] = 0;
      writes_b[i] = 0;
    end
  end

  always @(posedge u_bench.clk_core) begin
    if (u_bench.rst_core_n === 1'b1) begin
      cycles <= cycles + 1;
      if (u_bench.dut.fr_valid === 1'b1 && u_bench.dut.fr_ready === 1'b1 && u_bench.dut.fr_kind === 2'd0)
        positions <= positions + 1;
      for (int i = 0; i < MACROS; i++) begin
        if (en_a[i] === 1'b1 && we_a[i] === 1'b1) writes_a[i] <= writes_a[i] + 1;
        if (en_a[i] === 1'b1 && we_a[i] !== 1'b1) reads_a[i] <= reads_a[i] + 1;
        if (en_b[i] === 1'b1 && we_b[i] === 1'b1) writes_b[i] <= writes_b[i] + 1;
        if (en_b[i] === 1'b1 && we_b[i] !== 1'b1) reads_b[i] <= reads_b[i] + 1;
      end
    end
  end


  // Window reads of the engines: a read issued ahead of the compare is lost
  // when the engine's run ends in that cycle or the next, before the word is
  // compared.
  localparam int ENGINES = 12;
  longint engine_reads;
  longint engine_start_reads;
  longint engine_lost_reads;
  longint engine_lost_same;
  logic [ENGINES-1:0] engine_read;
  logic [ENGINES-1:0] engine_start;
  logic [ENGINES-1:0] engine_finish;
  logic [ENGINES-1:0] ahead_1;
  logic [ENGINES-1:0] ahead_2;
  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    assign engine_read[k] = u_bench.dut.u_comparator.g_engine[k].u_engine.read_enable;
    assign engine_start[k] = u_bench.dut.u_comparator.g_engine[k].u_engine.issue_start;
    assign engine_finish[k] = u_bench.dut.u_comparator.g_engine[k].u_engine.finish;
  end
  initial begin
    engine_reads = 0;
    engine_start_reads = 0;
    engine_lost_reads = 0;
    engine_lost_same = 0;
    ahead_1 = '0;
    ahead_2 = '0;
  end
  always @(posedge u_bench.clk_core) begin
    if (u_bench.rst_core_n === 1'b1) begin
      for (int k = 0; k < ENGINES; k++) begin
        if (engine_read[k] === 1'b1) begin
          engine_reads = engine_reads + 1;
          if (engine_start[k] === 1'b1) engine_start_reads = engine_start_reads + 1;
        end
        // a run-ahead read of this cycle or the last one is lost at a finish
        if (engine_finish[k] === 1'b1) begin
          if (engine_read[k] === 1'b1 && engine_start[k] !== 1'b1) begin
            engine_lost_reads = engine_lost_reads + 1;
            engine_lost_same = engine_lost_same + 1;
          end
          if (ahead_1[k]) engine_lost_reads = engine_lost_reads + 1;
        end
      end
      for (int k = 0; k < ENGINES; k++) begin
        ahead_1[k] = engine_read[k] === 1'b1 && engine_start[k] !== 1'b1 && engine_finish[k] !== 1'b1;
      end
    end
  end

  final begin
    $display("ACCESS cycles %0d positions %0d", cycles, positions);
    for (int i = 0; i < MACROS; i++)
      $display("ACCESS %s a_reads %0d a_writes %0d b_reads %0d b_writes %0d", names[i], reads_a[i], writes_a[i],
               reads_b[i], writes_b[i]);
    $display("ACCESS engine_reads %0d start_reads %0d lost_run_ahead_reads %0d lost_at_finish %0d", engine_reads,
             engine_start_reads, engine_lost_reads, engine_lost_same);
  end

endmodule
