// VCD of the netlist under the functional testbench, for a check of the power flow
`timescale 1ns/1ps

module workload_dump;

  string vcd_file;

  // Two levels take the nets and the pins of every cell and macro, as in the
  // mode power bench.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "workload.vcd";
    $dumpfile(vcd_file);
    $dumpvars(2, sldc_enc_tb.dut);
  end

endmodule

bind sldc_enc_tb workload_dump u_workload_dump ();
