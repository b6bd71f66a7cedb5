// DFA engine: byte classes, accept flags, transition table and the next-state loop.
module rgx_dfa_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // TABLE WRITES
  input  logic              tbl_valid,
  input  logic [12:0]       tbl_addr,
  input  logic [31:0]       tbl_data,

  // SELECT STAGE
  input  logic              b_valid,
  input  logic [2:0]        b_kind,
  input  logic              b_first,
  input  logic              b_last,
  input  logic              b_error,
  input  logic [12:0]       b_position,
  input  logic [7:0]        b_step_byte,
  input  logic [7:0]        b_recorded,
  input  logic              b_copy,
  input  logic              b_near,
  input  logic              b_tag,
  input  logic [15:0]       b_value,
  input  logic [12:0]       b_length,
  input  logic [2:0]        b_code,

  // ISSUE STAGE
  input  logic              issue_step,
  input  logic              issue_step_copy,
  input  logic [7:0]        issue_byte,

  // STATE LOAD AT THE END OF A REPLAY
  input  logic              load_valid,
  input  logic [7:0]        load_state,

`ifdef RGX_TABLE256
  // TABLE MACRO
  // Release 4.0: one 256x256 macro holds the whole row of a state.
  output logic              table_enable,
  output logic              table_write,
  output logic              table_half,
  output logic [7:0]        table_address,
  output logic [127:0]      table_write_data,
  input  logic [255:0]      table_read_data,
`else
  // TABLE MACROS
  output logic [1:0]        table_enable,
  output logic [1:0]        table_write,
  output logic [7:0]        table_address,
  output logic [127:0]      table_write_data,
  input  logic [1:0][127:0] table_read_data,
`endif

  // STEP STAGE
  output logic              c_valid,
  output logic [2:0]        c_kind,
  output logic              c_first,
  output logic              c_last,
  output logic              c_error,
  output logic [12:0]       c_position,
  output logic [7:0]        c_byte,
  output logic [15:0]       c_value,
  output logic [12:0]       c_length,
  output logic [2:0]        c_code,
  output logic [7:0]        state,

  // RESYNC
  output logic              sync_hit,
  output logic              sync_tag,

  output logic [255:0]      accept
);

  localparam logic [2:0] K_STEP   = 3'd1;
  localparam logic [2:0] K_WINDOW = 3'd2;

  // TABLE PORT REGISTERS
  logic        tbl_valid_q;
  logic [12:0] tbl_addr_q;
  logic [31:0] tbl_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid_q <= 1'b0;
    end else begin
      tbl_valid_q <= tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_valid) begin
      tbl_addr_q <= tbl_addr;
      tbl_data_q <= tbl_data;
    end
  end

  // WRITE DECODE
  logic transition_write;
  logic class_write;
  logic accept_write;
  logic row_write;

  assign transition_write = tbl_valid_q & (tbl_addr_q[12:11] == 2'b00);
  assign class_write      = tbl_valid_q & (tbl_addr_q[12:6] == 7'h20);
  assign accept_write     = tbl_valid_q & (tbl_addr_q[12:3] == 10'h108);
  assign row_write        = transition_write & (tbl_addr_q[1:0] == 2'd3);

  // BYTE-CLASS MAP
  // One gate a table word, each covering the classes of four bytes.
  logic [255:0][4:0] class_map;

  for (genvar word = 0; word < 64; word++) begin : g_class
    logic            gclk;
    logic [3:0][4:0] classes;

    rgx_clock_gate u_gate (
      .clk     (clk),
      .enable  (class_write & (tbl_addr_q[5:0] == 6'(word))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int entry = 0; entry < 4; entry++) begin
        classes[entry] <= tbl_data_q[8*entry +: 5];
      end
    end

    assign class_map[4*word +: 4] = classes;
  end

  // ACCEPT FLAGS
  for (genvar word = 0; word < 8; word++) begin : g_accept
    logic        gclk;
    logic [31:0] flags;

    rgx_clock_gate u_gate (
      .clk     (clk),
      .enable  (accept_write & (tbl_addr_q[2:0] == 3'(word))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      flags <= tbl_data_q;
    end

    assign accept[32*word +: 32] = flags;
  end

  // ROW STAGING
  // The macro has no write mask, so the first three words of a row wait here and the
  // fourth goes to the macro with them.
  logic [2:0][31:0] staging;

  for (genvar word = 0; word < 3; word++) begin : g_staging
    logic        gclk;
    logic [31:0] held_word;

    rgx_clock_gate u_gate (
      .clk     (clk),
      .enable  (transition_write & (tbl_addr_q[1:0] == 2'(word))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      held_word <= tbl_data_q;
    end

    assign staging[word] = held_word;
  end

`ifdef RGX_TABLE256
  // HALF-ROW STORE
  // The macro has no write mask, so the fourth word of a half (words 0 to 3 or 4 to 7) starts a
  // store of two macro cycles: the row is read in the cycle that the word leaves the port
  // registers, and written back in the next with the staged half in place of the old one. The next
  // word may already stand in the port registers in the write cycle, so the fourth word, the half
  // and the row's state are held here. store_write has no reset, so that a main reset between the
  // read and the write still lets a row that the register file took reach the macro whole.
  logic        store_write;
  logic        store_gclk;
  logic [31:0] store_word;
  logic        store_half;
  logic [7:0]  store_state;

  always_ff @(posedge clk) begin
    store_write <= row_write;
  end

  rgx_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (row_write),
    .scan_en (scan_en),
    .gclk    (store_gclk)
  );

  always_ff @(posedge store_gclk) begin
    store_word  <= tbl_data_q;
    store_half  <= tbl_addr_q[2];
    store_state <= tbl_addr_q[10:3];
  end

  assign table_write_data = {store_word, staging[2], staging[1], staging[0]};
  assign table_write      = store_write;
  assign table_half       = store_half;

  // TABLE ENABLE
  // The macro is read in the cycle before a step uses the row, and twice clocked by a store: its read
  // and its write. The step's read is registered a stage ahead, since the clock gate's enable must
  // settle early.
  logic step_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_read <= 1'b0;
    end else begin
      step_read <= issue_step;
    end
  end

  assign table_enable = step_read | row_write | store_write;

`else
  assign table_write_data = {tbl_data_q, staging[2], staging[1], staging[0]};
  assign table_write[0]   = row_write & ~tbl_addr_q[2];
  assign table_write[1]   = row_write & tbl_addr_q[2];

  // TABLE CHOICE
  // A table is read only in the cycle before a step uses the row, and written on the
  // fourth word of a row. T0 holds the rows of classes 0 to 15 and T1 those of 16 to 31,
  // so a step needs only the table of its byte's class, and only that table is enabled,
  // which lets its clock gate stop the other. The choice is made a stage before the read
  // and registered, since the select stage's class settles too late for a clock gate:
  // a literal's byte is known at issue. A copy's byte comes from the banks in the read
  // cycle itself, so a copy step reads both tables, and so does a step issued while the
  // class map is written, whose class the select stage takes from the new map.
  logic [1:0] step_tables;
  logic       issue_class_high;

  assign issue_class_high = class_map[issue_byte][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_tables <= 2'b00;
    end else if (!issue_step) begin
      step_tables <= 2'b00;
    end else if (issue_step_copy || class_write) begin
      step_tables <= 2'b11;
    end else begin
      step_tables <= {issue_class_high, ~issue_class_high};
    end
  end

  assign table_enable[0] = step_tables[0] | table_write[0];
  assign table_enable[1] = step_tables[1] | table_write[1];

`endif

  // CLASS STAGE
  logic [4:0] c_class;
  logic [7:0] c_recorded;
  logic       c_copy;
  logic       c_near;
  logic       c_tag;
  logic       serial;

  // Windows go from the select stage straight to the write stage.
  assign serial = b_valid & (b_kind != K_WINDOW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= serial;
    end
  end

  always_ff @(posedge clk) begin
    if (serial) begin
      c_kind     <= b_kind;
      c_first    <= b_first;
      c_last     <= b_last;
      c_error    <= b_error;
      c_class    <= class_map[b_step_byte];
      c_byte     <= b_step_byte;
      c_position <= b_position;
      c_recorded <= b_recorded;
      c_copy     <= b_copy;
      c_near     <= b_near;
      c_tag      <= b_tag;
      c_value    <= b_value;
      c_length   <= b_length;
      c_code     <= b_code;
    end
  end

  // NEXT STATE
  // This loop closes in one cycle: table read, class select, hold select and the macro's
  // address setup. Everything but the class select is settled from registers early.
  // A page's first step, in the select stage, reads row 0, while the state register still
  // takes the step before it, the previous page's last position. Rows are written only
  // while the lane is idle, so a first step never meets a row write.
  logic         c_step;
  logic         restart;
`ifndef RGX_TABLE256
  logic [127:0] table_row;
`endif
  logic [7:0]   stepped;
  logic [7:0]   held;
  logic [7:0]   next_state;

  assign c_step    = c_valid & (c_kind == K_STEP);
`ifdef RGX_TABLE256
  logic [255:0] table_row;

  assign table_row = table_read_data;
  assign stepped   = table_row[8*c_class +: 8];
`else
  assign table_row = table_read_data[c_class[4]];
  assign stepped   = table_row[8*c_class[3:0] +: 8];
`endif

  always_comb begin
`ifdef RGX_TABLE256
    if (store_write) begin
      held = store_state;
    end else if (row_write) begin
`else
    if (row_write) begin
`endif
      held = tbl_addr_q[10:3];
    end else if (load_valid) begin
      held = load_state;
    end else begin
      held = state;
    end
  end

  assign restart       = b_valid & b_first;
  assign next_state    = c_step ? stepped : held;
  assign table_address = ({8{c_step & ~restart}} & stepped) | ({8{~c_step & ~restart}} & held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 8'd0;
    end else begin
      state <= next_state;
    end
  end

  // RESYNC COMPARE
  // With offset 1 the recorded state is the one the step starts from.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_hit <= 1'b0;
      sync_tag <= 1'b0;
    end else begin
      sync_hit <= c_step & c_copy & (stepped == (c_near ? state : c_recorded));
      sync_tag <= c_tag;
    end
  end

endmodule
