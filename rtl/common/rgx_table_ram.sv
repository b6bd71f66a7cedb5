`ifdef RGX_TABLE256
// Wrapper for the 256x256 single-port table macro of release 4.0: one row holds all 32 classes of a
// state, word w of the state in bits [32w+31:32w].
module rgx_table_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic         write_half,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [255:0] read_data
);

  // CLOCK GATE
  // As in release 2.1: the macro's clock pin is clocked only in a cycle with an access, and a
  // half-row store takes two, its read and its write. During scan shift the gate is open and the
  // macro stays off. RGX_MACRO_CLOCKS_FREE holds the gate open in simulation.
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

  // HALF-ROW MERGE
  // The macro has no write mask. In the write cycle of a store, the staged 128 bits replace the half
  // that write_half names (0: words 0 to 3, 1: words 4 to 7) and the other half is the row as the
  // store's read cycle returned it. Outside a write the kept half is held at 0, so that a step's read
  // data does not toggle the write-data pins.
  logic [127:0] kept_low;
  logic [127:0] kept_high;
  logic [255:0] merged;

  assign kept_low  = read_data[127:0] & {128{write_enable}};
  assign kept_high = read_data[255:128] & {128{write_enable}};
  assign merged    = write_half ? {write_data, kept_low} : {kept_high, write_data};

  fakeram7_256x256 u_macro (
    .clk    (macro_clock),
    .ce_in  (enable & ~scan_en),
    .we_in  (write_enable),
    .addr_in(addr),
    .wd_in  (merged),
    .rd_out (read_data)
  );

endmodule
`else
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
`endif
