// Table macro accesses of a release 4.0 lane, checked cycle by cycle against its ports.
module rgx_table256_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,

  // TABLE WRITE PORT
  input logic        tbl_valid,
  input logic [12:0] tbl_addr,

  // SELECT STAGE
  input logic        b_valid,
  input logic [2:0]  b_kind,

  // MACRO PINS
  input logic        macro_clock,
  input logic        macro_enable,
  input logic        macro_write,
  input logic [7:0]  macro_address
);

  localparam logic [2:0] K_STEP = 3'd1;
  localparam int FAULT_LINES = 20;

  // The bench turns the edge check on once the reset has settled the gate's enable.
  bit     count_edges = 1'b0;

  // COUNTS
  longint cycles = 0;
  longint faults = 0;
  longint step_reads = 0;
  longint store_reads = 0;
  longint store_writes = 0;
  longint scan_cycles = 0;
  longint needed_cycles = 0;
  longint edges = 0;
  longint conflicts = 0;

  // LEAST SPACINGS IN CLK CYCLES
  // Word to word at the port, fourth word to the next word, and last word to the first
  // step read after it.
  longint word_spacing = -1;
  longint fourth_spacing = -1;
  longint step_spacing = -1;

  function automatic void fault(input string message);
    faults++;
    if (faults <= FAULT_LINES)
      $display("BENCH FAIL cycle %0d (%0t): %m: %s", cycles, $time, message);
  endfunction

  function automatic void least(ref longint figure, input longint value);
    if (figure < 0 || value < figure)
      figure = value;
  endfunction

  // STORES IN FLIGHT
  // A fourth word at the port in cycle T, taken out of reset, is read in T+1 and written
  // back in T+2, whatever the reset does after T.
  logic       read_due = 1'b0;
  logic       write_due = 1'b0;
  logic [7:0] read_row;
  logic [7:0] write_row;
  longint     last_word = -1;
  longint     last_fourth = -1;
  bit         step_waiting = 1'b0;

  int         cycle_edges = 0;
  bit         edge_needed = 1'b0;
  bit         edge_scan = 1'b0;

  always @(posedge macro_clock) begin
    if (count_edges)
      edges++;
    cycle_edges++;
    if (scan_en === 1'b1 && macro_enable !== 1'b0)
      fault($sformatf("u_table.u_macro.ce_in is %b during scan shift", macro_enable));
  end

  always @(posedge clk) begin
    bit step;
    bit fourth;

    cycles++;
    step = b_valid === 1'b1 && b_kind === K_STEP;
    fourth = tbl_valid === 1'b1 && rst_n === 1'b1 && tbl_addr[12:11] == 2'b00 && tbl_addr[1:0] == 2'd3;

    // Accesses of the cycle that this edge ends
    if (step)
      step_reads++;
    if (read_due)
      store_reads++;
    if (write_due)
      store_writes++;
    edge_needed = step || read_due || write_due;
    edge_scan = scan_en === 1'b1;
    if (count_edges && edge_scan)
      scan_cycles++;
    else if (count_edges && edge_needed)
      needed_cycles++;

    if (write_due && (step || read_due)) begin
      conflicts++;
      fault($sformatf("the store's write of row %0d meets %s", write_row,
                      step ? "a step read" : $sformatf("the row write of row %0d", read_row)));
    end else if (read_due && step) begin
      conflicts++;
      fault($sformatf("the row write of row %0d meets a step read", read_row));
    end

    // Macro pins at the edge
    if (scan_en !== 1'b1) begin
      if (write_due && (macro_enable !== 1'b1 || macro_write !== 1'b1 || macro_address !== write_row))
        fault($sformatf("the store's write of row %0d has ce_in %b, we_in %b, addr_in %0d", write_row,
                        macro_enable, macro_write, macro_address));
      if (read_due && !write_due && (macro_enable !== 1'b1 || macro_write !== 1'b0 || macro_address !== read_row))
        fault($sformatf("the store's read of row %0d has ce_in %b, we_in %b, addr_in %0d", read_row,
                        macro_enable, macro_write, macro_address));
      if (step && !write_due && (macro_enable !== 1'b1 || macro_write !== 1'b0))
        fault($sformatf("a step read has ce_in %b, we_in %b", macro_enable, macro_write));
    end

    // Spacings
    if (step && step_waiting) begin
      least(step_spacing, cycles - last_word);
      step_waiting = 1'b0;
    end
    if (tbl_valid === 1'b1 && rst_n === 1'b1) begin
      if (last_word >= 0)
        least(word_spacing, cycles - last_word);
      if (last_fourth == last_word && last_fourth >= 0)
        least(fourth_spacing, cycles - last_fourth);
      last_word = cycles;
      if (fourth)
        last_fourth = cycles;
      step_waiting = 1'b1;
    end

    write_due <= read_due;
    write_row <= read_row;
    read_due  <= fourth;
    read_row  <= tbl_addr[10:3];
  end

  // EDGE COUNT
  // The gated clock rises with clk, so the edges of a cycle are known at the falling edge.
  // A cycle of scan shift opens the gate, so it takes one edge with the macro off.
  always @(negedge clk) begin
    if (count_edges) begin
      if (cycle_edges != int'(edge_needed || edge_scan))
        fault($sformatf("u_table.u_macro.clk: %0d rising edges in a cycle with %s", cycle_edges,
                        edge_scan ? "scan shift" : edge_needed ? "an access" : "no access"));
    end
    cycle_edges = 0;
  end

endmodule

bind rgx_lane rgx_table256_monitor u_table256_monitor (
  .clk           (clk),
  .rst_n         (lane_rst_n),
  .scan_en       (scan_en),
  .tbl_valid     (tbl_valid),
  .tbl_addr      (tbl_addr),
  .b_valid       (b_valid),
  .b_kind        (b_kind),
  .macro_clock   (u_table.u_macro.clk),
  .macro_enable  (u_table.u_macro.ce_in),
  .macro_write   (u_table.u_macro.we_in),
  .macro_address (u_table.u_macro.addr_in)
);
