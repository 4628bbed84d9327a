// Workload run of the testbench on a netlist with a value-change dump of its nets and cell pins in one window.
`timescale 1ns/1ps
module workload_gate_dump;

  deneb_dpd_tb tb ();

  // DUMP WINDOW
  real from_ns;
  real length_ns;
  string dump_file;

  // Depth 2 takes the netlist's nets and the ports of every cell, which the
  // power analysis matches to cell pins. A build with the dump runs the
  // netlist far slower than the bench's own gate-level run, so the run ends
  // with the window and that gate-level run checks the results.
  initial begin
    from_ns = 0.0;
    length_ns = 2000.0;
    dump_file = "workload_gate.vcd";
    void'($value$plusargs("dump_from_ns=%f", from_ns));
    void'($value$plusargs("dump_length_ns=%f", length_ns));
    void'($value$plusargs("dump_file=%s", dump_file));
    $dumpfile(dump_file);
    #(from_ns);
    $display("DUMP on at %0.3f ns", $realtime);
    $dumpvars(2, tb.dut);
    #(length_ns);
    $dumpoff;
    $display("DUMP off at %0.3f ns", $realtime);
    $finish;
  end

endmodule
