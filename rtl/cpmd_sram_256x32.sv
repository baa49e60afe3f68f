// ============================================================================
// cpmd_sram_256x32.sv
// 256x32 dual-port SRAM with read-capture registers
// ============================================================================

module cpmd_sram_256x32 #(
    parameter bit READ_PORT1 = 1'b1
) (
    input  logic        clk,
    input  logic        capture_clk,
    input  logic        test_mode,

    input  logic        p0_enable,
    input  logic        p0_write,
    input  logic [7:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,

    // Port 1 inputs are unused when READ_PORT1 is 0.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        p1_enable,
    input  logic [7:0]  p1_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] p1_rdata
);

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  logic        csb0;
  logic        web0;
  logic        csb1;
  logic [7:0]  addr1;
  logic [31:0] dout0;
  // Unread when READ_PORT1 is 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dout1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign csb0 = ~(p0_enable & ~test_mode);
  assign web0 = ~p0_write;

  if (READ_PORT1) begin : g_port1_pins
    assign csb1  = ~(p1_enable & ~test_mode);
    assign addr1 = p1_addr;
  end else begin : g_port1_tied
    assign csb1  = 1'b1;
    assign addr1 = '0;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk),
      .csb0   (csb0),
      .web0   (web0),
      .wmask0 (4'hF),
      .addr0  (p0_addr),
      .din0   (p0_wdata),
      .dout0  (dout0),
      .clk1   (clk),
      .csb1   (csb1),
      .addr1  (addr1),
      .dout1  (dout1)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  // Read data is valid from 3 ns after the falling edge until just after the next
  // rising edge, so it is registered there, with only the layout's pin buffer in front.
  always_ff @(posedge capture_clk) begin
    p0_rdata <= dout0;
  end

  if (READ_PORT1) begin : g_port1_capture
    always_ff @(posedge capture_clk) begin
      p1_rdata <= dout1;
    end
  end else begin : g_port1_zero
    assign p1_rdata = '0;
  end

  // --------------------------------------------------------------------------
  // Port collision check
  // --------------------------------------------------------------------------

  // A port 1 read of the word that port 0 writes in the same cycle returns
  // undefined data. Unknown selects pass, because the registers that drive
  // the RAM have no reset and stay unknown in a four-state run until loaded.
  always @(posedge clk) begin
    port_collision: assert ((~csb0 & ~web0 & ~csb1 & (p0_addr == addr1)) !== 1'b1);
  end

endmodule
