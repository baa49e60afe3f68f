// =============================================================================
// cpmd_sram_stub.v  SRAM stand-ins that count selected cycles
// =============================================================================
`timescale 1ns/1ps

// Read data is left unknown, so that a chain which depended on a macro would
// show up as a mismatch. A clock edge with chip select low or unknown counts
// as selected.

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1, vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

`ifdef USE_POWER_PINS
  inout         vccd1;
  inout         vssd1;
`endif
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  assign dout0 = 32'bx;
  assign dout1 = 32'bx;

  int selected = 0;

  always @(posedge clk0) if (csb0 !== 1'b1) selected++;
  always @(posedge clk1) if (csb1 !== 1'b1) selected++;

  final $display("SCAN_RAM %m selected %0d", selected);

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1, vssd1,
`endif
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

`ifdef USE_POWER_PINS
  inout         vccd1;
  inout         vssd1;
`endif
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [8:0]  addr1;
  output [31:0] dout1;

  assign dout0 = 32'bx;
  assign dout1 = 32'bx;

  int selected = 0;

  always @(posedge clk0) if (csb0 !== 1'b1) selected++;
  always @(posedge clk1) if (csb1 !== 1'b1) selected++;

  final $display("SCAN_RAM %m selected %0d", selected);

endmodule
