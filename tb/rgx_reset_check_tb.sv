`timescale 1ns/1ps

module rgx_reset_check_tb;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real SKEW_NS       = 0.1;
  localparam int  CHECK_CYCLES  = 400;

  // RESET LENGTHS
  // The minimum lengths by default. A shorter reset is the bad input that must fail.
  int  reset_cycles = 32;          // rst_n, clk cycles
  int  apb_reset_cycles = 4;       // apb_rst_n, apb_clk cycles
  real period_ns = 1.1765;

  // CLOCKS
  logic   clk = 1'b0;
  logic   apb_clk = 1'b0;
  longint cycle = 0;
  longint apb_cycle = 0;

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [7:0]   page_ready;
  logic         match_valid;
  logic [63:0]  match_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         ft_out_valid;
  logic [255:0] ft_out_data;
  logic [22:0]  scan_out;

  rgx_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .page_valid   (1'b0),
    .page_ready   (page_ready),
    .page_lane    (3'd0),
    .page_data    (128'd0),
    .page_last    (1'b0),
    .match_valid  (match_valid),
    .match_ready  (1'b1),
    .match_data   (match_data),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .ft_in_valid  (1'b0),
    .ft_in_data   (256'd0),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (23'd0),
    .scan_out     (scan_out)
  );

  int unknowns = 0;

  function automatic void report(input string name, input logic [7:0] value);
    unknowns++;
    if (unknowns <= 8) begin
      $display("BENCH FAIL cycle %0d (%0t): %s is unknown (%b) after reset", cycle, $time, name,
               value);
      $error("%s is unknown after reset", name);
    end
  endfunction

  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_apb_clk();
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_cycle++;
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
    end
  endtask

  // RESET SEQUENCE
  // rst_n needs 32 clk and 3 apb_clk cycles, apb_rst_n 4 apb_clk and 32 clk cycles.
  task automatic run_resets();
    fork
      begin
        if (reset_cycles > 0) begin
          while (cycle < reset_cycles || apb_cycle < 3)
            @(posedge clk);
          #(SKEW_NS);
        end
        rst_n = 1'b1;
      end
      begin
        if (apb_reset_cycles > 0) begin
          while (apb_cycle < apb_reset_cycles || cycle < 32)
            @(posedge apb_clk);
          #(SKEW_NS);
        end
        apb_rst_n = 1'b1;
      end
    join
  endtask

  // CHECKS
  task automatic run_checks();
    for (int index = 0; index < CHECK_CYCLES; index++) begin
      @(posedge clk);
      #(SKEW_NS);
      if ($isunknown(page_ready))
        report("page_ready", page_ready);
      if ($isunknown(match_valid))
        report("match_valid", {7'd0, match_valid});
      if ($isunknown(apb_pready))
        report("apb_pready", {7'd0, apb_pready});
      if ($isunknown(apb_pslverr))
        report("apb_pslverr", {7'd0, apb_pslverr});
      if ($isunknown(ft_out_valid))
        report("ft_out_valid", {7'd0, ft_out_valid});
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (reset_cycles == 0)
      rst_n = 1'b1;
    if (apb_reset_cycles == 0)
      apb_rst_n = 1'b1;
    fork
      run_clk();
      run_apb_clk();
    join_none

    // ft_out_valid alone is judged from the third clk cycle, before any reset ends.
    while (cycle < 3)
      @(posedge clk);
    #(SKEW_NS);
    if ($isunknown(ft_out_valid))
      report("ft_out_valid", {7'd0, ft_out_valid});

    run_resets();
    $display("resets released at cycle %0d (rst_n %0d clk cycles, apb_rst_n %0d apb_clk cycles)",
             cycle, reset_cycles, apb_reset_cycles);
    run_checks();
    if (unknowns == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d unknown control outputs", unknowns);
    $finish;
  end

endmodule
