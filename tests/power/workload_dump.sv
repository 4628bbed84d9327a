// Workload run of the testbench with a value-change dump of the device in one window.
`timescale 1ns/1ps
module workload_dump;

  deneb_dpd_tb tb ();

  // DUMP WINDOW
  real from_ns;
  real length_ns;
  string dump_file;

  initial begin
    from_ns = 0.0;
    length_ns = 2000.0;
    dump_file = "workload.vcd";
    void'($value$plusargs("dump_from_ns=%f", from_ns));
    void'($value$plusargs("dump_length_ns=%f", length_ns));
    void'($value$plusargs("dump_file=%s", dump_file));
    $dumpfile(dump_file);
    #(from_ns);
    $display("DUMP on at %0.3f ns in phase %0d", $realtime, tb.dut.phase);
    $dumpvars(0, tb.dut);
    #(length_ns);
    $dumpoff;
    $display("DUMP off at %0.3f ns in phase %0d", $realtime, tb.dut.phase);
  end

  // PHASES
  always @(tb.dut.phase) begin
    $display("PHASE %0d at %0.3f ns", tb.dut.phase, $realtime);
  end

endmodule
