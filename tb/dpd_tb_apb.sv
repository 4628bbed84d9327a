// APB3 requester of the testbench, with the completer-side rule checks.
`timescale 1ns/1ps

interface dpd_tb_apb (
  input logic        pclk,
  input logic        presetn,
  input logic [31:0] prdata,
  input logic        pready,
  input logic        pslverr
);

  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  bit          armed;
  int          failures;

  function automatic realtime now();
    return $realtime;
  endfunction

  // READ DATA AND ERROR RULES
  always @(negedge pclk) begin
    if (armed) begin
      if (pready === 1'b0 && prdata !== '0) begin
        failures++;
        $display("ERROR %0.3f ns apb: prdata %08h with pready low", $realtime, prdata);
      end
      if (pready === 1'b0 && pslverr !== 1'b0) begin
        failures++;
        $display("ERROR %0.3f ns apb: pslverr high with pready low", $realtime);
      end
      if (pready === 1'b1 && psel && pwrite && prdata !== '0) begin
        failures++;
        $display("ERROR %0.3f ns apb: prdata %08h in a write", $realtime, prdata);
      end
    end
  end

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    armed = 1'b0;
    failures = 0;
  end

endinterface

// Register access over that interface. The methods are compiled once rather
// than at every call, which keeps the bench small.
class dpd_tb_register_port;

  localparam int WAIT_LIMIT = 400;  // pclk cycles for one access

  virtual dpd_tb_apb port;
  int failures;
  int accesses;
  int longest_wait;
  int aborted;
  bit locked;

  function new(virtual dpd_tb_apb bus);
    port = bus;
    failures = 0;
    accesses = 0;
    longest_wait = 0;
    aborted = 0;
    locked = 1'b0;
  endfunction

  function void fail(input string message);
    failures++;
    $display("ERROR %0.3f ns: %s", port.now(), message);
  endfunction

  function void idle();
    port.psel = 1'b0;
    port.penable = 1'b0;
    port.pwrite = 1'b0;
    port.paddr = '0;
    port.pwdata = '0;
  endfunction

  // TRANSFER
  // Inputs change on the falling pclk edge and outputs are read there, half
  // a cycle after the completer registered them. The caller is at a falling
  // edge and the setup phase starts now. An APB reset that starts during the
  // access ends it on the requester side as well.
  task transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                output logic [31:0] read_data, output bit error);
    int waits;
    bit held;
    held = !port.presetn;
    if (port.armed && port.pready === 1'b1) begin
      fail($sformatf("pready high in the setup phase of %03h", address));
    end
    port.psel = 1'b1;
    port.penable = 1'b0;
    port.pwrite = write;
    port.paddr = address;
    port.pwdata = write ? data : '0;
    @(negedge port.pclk);
    port.penable = 1'b1;
    waits = 0;
    while (port.pready !== 1'b1 && waits < WAIT_LIMIT && (held || port.presetn)) begin
      @(negedge port.pclk);
      waits++;
      if (port.presetn) begin
        held = 1'b0;
      end
    end
    if (!held && !port.presetn) begin
      aborted++;
      read_data = '0;
      error = 1'b1;
      idle();
      return;
    end
    if (port.pready !== 1'b1) begin
      fail($sformatf("no pready for %s %03h", write ? "write" : "read", address));
    end
    read_data = port.prdata;
    error = port.pslverr;
    if (waits > longest_wait) begin
      longest_wait = waits;
    end
    accesses++;
    @(negedge port.pclk);
    idle();
  endtask

  task access(input bit write, input logic [11:0] address, input logic [31:0] data,
              output logic [31:0] read_data, output bit error);
    while (locked) begin
      @(negedge port.pclk);
    end
    locked = 1'b1;
    @(negedge port.pclk);
    transfer(write, address, data, read_data, error);
    locked = 1'b0;
  endtask

  // Transfer from a falling edge that the caller has chosen.
  task transfer_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output bit error);
    locked = 1'b1;
    transfer(write, address, data, read_data, error);
    locked = 1'b0;
  endtask

  // CHECKED ACCESSES
  task write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    access(1'b1, address, data, ignored, error);
    if (error) begin
      fail($sformatf("pslverr on write of %08h to %03h", data, address));
    end
  endtask

  task write_refused(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    access(1'b1, address, data, ignored, error);
    if (!error) begin
      fail($sformatf("write of %08h to %03h ended without pslverr", data, address));
    end
  endtask

  task read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    access(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("pslverr on read of %03h", address));
    end
  endtask

  task read_refused(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    access(1'b0, address, '0, data, error);
    if (!error || data !== '0) begin
      fail($sformatf("read of %03h gave %08h, pslverr %0d; expected 0 with pslverr",
                     address, data, error));
    end
  endtask

  task expect_reg(input logic [11:0] address, input logic [31:0] mask,
                  input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h",
                     what, address, data, value, mask));
    end
  endtask

endclass
