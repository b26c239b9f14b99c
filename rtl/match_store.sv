// Three match tables, written by the comparator and read by the emitter.
// The emitter fetches a table's word as soon as a position waits, and counts
// it as a read only once its pipe advances. Each table's read data is
// captured at its macro pins through a clock gate that opens only in the
// cycle after a counted read of that table, so a captured word stays until the
// next read of the same table, whatever fetches come between.
module match_store #(
  parameter int BLOCK_BYTES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mt_write,
  input  logic [1:0]  mt_write_table,
  input  logic [7:0]  mt_write_addr,
  input  logic [31:0] mt_write_data,

  input  logic        mt_fetch,
  input  logic        mt_read,
  input  logic [1:0]  mt_read_table,
  input  logic [7:0]  mt_read_addr,
  output logic [31:0] mt_read_data
);

  logic [2:0]  table_write;
  logic [2:0]  table_fetch;
  logic [2:0]  table_read;
  logic [2:0]  read_pending;
  logic [1:0]  data_table;
  logic [31:0] table_rdata [3];
  logic [31:0] captured [3];
  logic        read_done;

  // Unit clock, stopped while the unit has no work
  // A read sets read_done for one cycle, which covers the capture and the
  // output table's update. The tables themselves stay on the free clock.
  logic unit_active;
  logic unit_gate_enable;
  logic unit_clk;

  assign unit_active = mt_write || mt_fetch || read_done;

`ifdef CLOCK_GATE_CHECK
  assign unit_gate_enable = 1'b1;
`else
  assign unit_gate_enable = unit_active;
`endif

  clock_gate u_unit_gate (.clk(clk), .enable(unit_gate_enable), .test_enable(scan_en), .gated_clk(unit_clk));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 3'b000;
      read_done <= 1'b0;
      data_table <= 2'd0;
    end else begin
      read_pending <= table_read;
      read_done <= mt_read;
      if (mt_read) begin
        data_table <= mt_read_table;
      end
    end
  end

  for (genvar t = 0; t < 3; t++) begin : g_table
    logic        capture_clk;
    logic [31:0] capture;

    assign table_write[t] = mt_write && (mt_write_table == 2'(t));
    assign table_fetch[t] = mt_fetch && (mt_read_table == 2'(t));
    assign table_read[t] = mt_read && (mt_read_table == 2'(t));

    clock_gate u_capture_gate (
      .clk(unit_clk),
      .enable(read_pending[t]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= table_rdata[t];
    end

    assign captured[t] = capture;
  end

  sram_1p u_match0 (
    .clk(clk),
    .enable(table_write[0] || table_fetch[0]),
    .write(table_write[0]),
    .addr(table_write[0] ? mt_write_addr : mt_read_addr),
    .wdata(mt_write_data),
    .rdata(table_rdata[0])
  );

  sram_1p u_match1 (
    .clk(clk),
    .enable(table_write[1] || table_fetch[1]),
    .write(table_write[1]),
    .addr(table_write[1] ? mt_write_addr : mt_read_addr),
    .wdata(mt_write_data),
    .rdata(table_rdata[1])
  );

  sram_1p u_match2 (
    .clk(clk),
    .enable(table_write[2] || table_fetch[2]),
    .write(table_write[2]),
    .addr(table_write[2] ? mt_write_addr : mt_read_addr),
    .wdata(mt_write_data),
    .rdata(table_rdata[2])
  );

  // The data table register selects the capture of the latest read, which
  // the emitter takes two cycles after its read.
  logic [1:0] output_table;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_table <= 2'd0;
    end else begin
      output_table <= data_table;
    end
  end

  always_comb begin
    case (output_table)
      2'd0: mt_read_data = captured[0];
      2'd1: mt_read_data = captured[1];
      default: mt_read_data = captured[2];
    endcase
  end

  // Access checks
  // They wait for the first reset and for known state, since the state before it is arbitrary.

  // Each table is a ring of blocks over all its 256 words, so any 8-bit address is
  // inside a table and only the table number can be out of range.

  read_fetched: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({mt_fetch, mt_read}))
    mt_read |-> mt_fetch
  ) else $error("match_store: read of table %0d without a fetch", mt_read_table);

  table_conflict: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({mt_write, mt_read, mt_write_table, mt_read_table, mt_write_addr, mt_read_addr}))
    !(mt_write && mt_read && (mt_write_table == mt_read_table))
  ) else $error("match_store: table %0d written and read in one cycle", mt_read_table);

  write_range: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({mt_write, mt_read, mt_write_table, mt_read_table, mt_write_addr, mt_read_addr}))
    mt_write |-> (mt_write_table != 2'd3)
  ) else $error("match_store: write outside the tables");

  read_range: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown({mt_write, mt_read, mt_write_table, mt_read_table, mt_write_addr, mt_read_addr}))
    mt_read |-> (mt_read_table != 2'd3)
  ) else $error("match_store: read outside the tables");

  // Unit gate checks

  unit_gate_holds: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |=> $stable({read_pending, read_done, data_table, output_table})
  ) else $error("match_store: register changed while the unit gate was closed");

  unit_gate_inner: assert property (
    @(posedge clk) disable iff (!rst_n || $isunknown(unit_active))
    !unit_active |-> !(|{read_pending, table_write, table_fetch})
  ) else $error("match_store: clock gate or macro enabled while the unit gate was closed");

endmodule
