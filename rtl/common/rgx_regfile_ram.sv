// Wrapper for one 128x64 two-port register file with a bit mask.
module rgx_regfile_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // CLOCK GATES
  // Each port's clock pin is clocked only in a cycle with an access on that port, since
  // the macro draws its clock pins' energy on every edge. A port that is not clocked
  // keeps its last read word, where the model gives X after a cycle without a read; no
  // consumer takes read data in a cycle after no read (Specification, Release 2.1).
  // During scan shift the gates are open, as every other gate in the lane, and both
  // ports stay off, so shifting never disturbs the array.
  // RGX_MACRO_CLOCKS_FREE holds the gates open in simulation, so that the benches see
  // the model's X after a cycle without a read again.
`ifdef RGX_MACRO_CLOCKS_FREE
  localparam logic GATES_OPEN = 1'b1;
`else
  localparam logic GATES_OPEN = 1'b0;
`endif

  logic read_clock;
  logic write_clock;

  rgx_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable | GATES_OPEN),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  rgx_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_enable | GATES_OPEN),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable & ~scan_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable & ~scan_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
