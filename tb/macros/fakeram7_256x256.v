// Behavioural model of the 256x256 single-port table macro at its pins, written from the macro's
// timing view and abstract: one clock, chip enable, write enable, 8 address bits, 256 write-data and
// 256 read-data bits, all sampled on the rising clock edge, with no write mask.
module fakeram7_256x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:255];

  // Read data is undefined after a write or a cycle without access.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 256'bx;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 256'bx;
    end
  end

endmodule
