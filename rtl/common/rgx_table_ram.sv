// Wrapper for one 256x128 single-port table macro.
module rgx_table_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // CLOCK GATE
  // The macro's clock pin is clocked only in a cycle with an access, a read or a write.
  // A macro that is not clocked keeps its last read word, where the model gives X after
  // a cycle without an access; no consumer takes read data in a cycle after no access
  // (Specification, Release 2.1). During scan shift the gate is open and the macro
  // stays off, so shifting never disturbs the array. RGX_MACRO_CLOCKS_FREE holds the
  // gate open in simulation.
`ifdef RGX_MACRO_CLOCKS_FREE
  localparam logic GATE_OPEN = 1'b1;
`else
  localparam logic GATE_OPEN = 1'b0;
`endif

  logic macro_clock;

  rgx_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable | GATE_OPEN),
    .scan_en (scan_en),
    .gclk    (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clock),
    .ce_in  (enable & ~scan_en),
    .we_in  (write_enable),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
