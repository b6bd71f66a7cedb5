// Register file in the clk domain, with table writes and page counters.
module rgx_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS FROM THE APB BRIDGE
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // ENGINE
  output logic        ctrl_enable,
  input  logic [7:0]  lane_quiet,
  input  logic [7:0]  lane_idle,
  input  logic [7:0]  lane_page_done,
  input  logic [7:0]  lane_page_error,

  // TABLE WORDS
  output logic        tbl_valid,
  output logic [12:0] tbl_addr,
  output logic [31:0] tbl_data
);

  localparam logic [11:0] ADDR_CTRL     = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_TBL_ADDR = 12'h008;
  localparam logic [11:0] ADDR_TBL_DATA = 12'h00C;
  localparam logic [11:0] ADDR_PAGES    = 12'h010;
  localparam logic [11:0] ADDR_ERRORS   = 12'h014;
  localparam logic [11:0] ADDR_ID       = 12'h018;
  localparam logic [11:0] ADDR_ERR_LANES = 12'h01C;

  localparam logic [23:0] ID_DESIGN     = 24'h52_4758;    // RGX in ASCII
  localparam logic [7:0]  ID_REVISION   = 8'h04;

  localparam logic [12:0] CLASS_BASE    = 13'h0800;
  localparam logic [12:0] TABLE_END     = 13'h0848;

  // ADDRESS DECODE
  logic select_ctrl;
  logic select_status;
  logic select_tbl_addr;
  logic select_tbl_data;
  logic select_pages;
  logic select_errors;
  logic select_id;
  logic select_err_lanes;
  logic mapped;

  assign select_ctrl     = access_addr == ADDR_CTRL;
  assign select_status   = access_addr == ADDR_STATUS;
  assign select_tbl_addr = access_addr == ADDR_TBL_ADDR;
  assign select_tbl_data = access_addr == ADDR_TBL_DATA;
  assign select_pages    = access_addr == ADDR_PAGES;
  assign select_errors   = access_addr == ADDR_ERRORS;
  assign select_id       = access_addr == ADDR_ID;
  assign select_err_lanes = access_addr == ADDR_ERR_LANES;

  assign mapped = select_ctrl | select_status | select_tbl_addr | select_tbl_data |
                  select_pages | select_errors | select_id | select_err_lanes;

  // STATE
  logic [7:0]  status_idle;
  logic        all_idle;
  logic [12:0] table_address;
  logic [12:0] previous_address;     // last table word written
  logic        previous_valid;
  logic [31:0] pages;
  logic [31:0] errors;
  logic [7:0]  err_lanes;            // lanes that ended a page with an error
  logic        table_refused;        // a TBL_DATA write was refused since the last clear
  logic        row_open;             // the last taken table write left its row unfinished
  logic [3:0]  done_count;
  logic [3:0]  error_count;

  assign all_idle = &status_idle;

  // TABLE WRITE CHECKS
  // A transition word other than the first of its row is taken only straight
  // after the word before it, because the lane stores the row on its fourth.
  logic table_word;
  logic transition_word;
  logic row_start;
  logic follows_previous;
  logic order_ok;
  logic table_open;
  logic table_write_ok;
  logic table_write;
  logic write_refused;

  assign table_word       = table_address < TABLE_END;
  assign transition_word  = table_address < CLASS_BASE;
  assign row_start        = table_address[1:0] == 2'd0;
  assign follows_previous = previous_valid &
                            (previous_address[12:2] == table_address[12:2]) &
                            (previous_address[1:0] == table_address[1:0] - 2'd1);
  assign order_ok         = !transition_word | row_start | follows_previous;
  assign table_open       = !ctrl_enable & all_idle;
  assign table_write_ok   = table_word & order_ok & table_open;

  assign table_write   = access_valid & access_write & select_tbl_data & table_write_ok;
  assign write_refused = access_write & select_tbl_data & !table_write_ok;

  assign access_error = !mapped | write_refused;

  // A transition row is open while the last word taken was not its fourth.
  // Only taken writes move previous_address, so refused writes, TBL_ADDR
  // writes and reads leave it as it is.
  assign row_open = previous_valid & (previous_address < CLASS_BASE) &
                    (previous_address[1:0] != 2'd3);

  assign tbl_valid = table_write;
  assign tbl_addr  = table_address;
  assign tbl_data  = access_wdata;

  // REGISTER UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable    <= 1'b0;
      table_address  <= '0;
      previous_valid <= 1'b0;
    end else if (access_valid && access_write) begin
      if (select_ctrl) begin
        ctrl_enable <= access_wdata[0];
      end
      if (select_tbl_addr) begin
        table_address <= access_wdata[12:0];
      end
      if (table_write) begin
        table_address  <= table_address + 13'd1;
        previous_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      previous_address <= table_address;
    end
  end

  // LANE STATUS
  // STATUS reads busy from reset until the lanes report idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_idle <= '0;
    end else begin
      status_idle <= lane_quiet & lane_idle;
    end
  end

  // PAGE COUNTERS
  logic [3:0] done_sum;
  logic [3:0] error_sum;

  always_comb begin
    done_sum  = '0;
    error_sum = '0;
    for (int k = 0; k < 8; k++) begin
      done_sum  = done_sum + 4'(lane_page_done[k]);
      error_sum = error_sum + 4'(lane_page_error[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count  <= '0;
      error_count <= '0;
      pages       <= '0;
      errors      <= '0;
    end else begin
      done_count  <= done_sum;
      error_count <= error_sum;
      pages       <= pages + 32'(done_count);
      errors      <= errors + 32'(error_count);
    end
  end

  // LANE ERRORS
  // A lane's error sets its bit even in the cycle that a write clears it.
  logic [7:0] err_lanes_clear;

  assign err_lanes_clear = (access_valid & access_write & select_err_lanes) ? access_wdata[7:0] : 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_lanes <= '0;
    end else begin
      err_lanes <= (err_lanes & ~err_lanes_clear) | lane_page_error;
    end
  end

  // REFUSED TABLE WRITES
  // Every TBL_DATA write that the checks refuse sets the bit, which a write
  // of 1 to ERR_LANES bit 8 clears. A refusal and a clear can't meet, since
  // each is an access of its own.
  logic table_refused_set;
  logic table_refused_clear;

  assign table_refused_set   = access_valid & write_refused;
  assign table_refused_clear = access_valid & access_write & select_err_lanes & access_wdata[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_refused <= 1'b0;
    end else begin
      table_refused <= (table_refused & !table_refused_clear) | table_refused_set;
    end
  end

  // REVISION
  logic [7:0] revision;

  rgx_revision #(
    .REVISION (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // READ DATA
  always_comb begin
    access_rdata = '0;
    if (!access_write) begin
      if (select_ctrl) begin
        access_rdata[0] = ctrl_enable;
      end
      if (select_status) begin
        access_rdata[9:0] = {row_open, all_idle, status_idle};
      end
      if (select_tbl_addr) begin
        access_rdata[12:0] = table_address;
      end
      if (select_pages) begin
        access_rdata = pages;
      end
      if (select_errors) begin
        access_rdata = errors;
      end
      if (select_id) begin
        access_rdata = {ID_DESIGN, revision};
      end
      if (select_err_lanes) begin
        access_rdata[8:0] = {table_refused, err_lanes};
      end
    end
  end

endmodule
