// Match reporter: turns accepting positions into group records and sends them with the page result.
module rgx_match_reporter #(
  parameter int REPLAY_WIDTH = 8,
  parameter int RECORD_INDEX = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // CLASS STAGE
  input  logic              c_valid,
  input  logic              c_first,
  input  logic [15:0]       c_value,

  // WRITE STAGE
  input  logic              p_valid,
  input  logic [2:0]        p_kind,
  input  logic              p_last,
  input  logic              p_error,
  input  logic [8:0]        p_word,
  input  logic [2:0]        p_start,
  input  logic [3:0]        p_count,
  input  logic [15:0][7:0]  p_states,
  input  logic [12:0]       p_length,
  input  logic [2:0]        p_code,
  input  logic [255:0]      accept,

  // RECORD SPACE
  output logic [1:0]        record_return,

  // MATCH LINK
  output logic              out_valid,
  input  logic              out_ready,
  output logic [63:0]       out_data,

  // STATUS
  output logic              page_done,
  output logic              page_error
);

  localparam logic [2:0] K_STEP   = 3'd1;
  localparam logic [2:0] K_WINDOW = 3'd2;

  localparam int INDEX = RECORD_INDEX;
  localparam int DEPTH = 1 << RECORD_INDEX;

  // ACCEPT LOOKUPS
  // One lookup a window position, in window order.
  logic                          has_positions;
  logic [REPLAY_WIDTH-1:0][7:0]  window_state;
  logic [REPLAY_WIDTH-1:0]       window_accept;
  logic [15:0]                   accept_lanes;
  logic [7:0]                    low_last;
  logic [7:0]                    high_last;

  assign has_positions = p_valid & ((p_kind == K_STEP) | (p_kind == K_WINDOW));

  always_comb begin
    low_last  = 8'd0;
    high_last = 8'd0;
    for (int index = 0; index < REPLAY_WIDTH; index++) begin
      window_state[index]  = p_states[{1'b0, p_start} + 4'(index)];
      window_accept[index] = accept[window_state[index]] & (4'(index) < p_count) & has_positions;
      if (window_accept[index] && ({1'b0, p_start} + 4'(index) < 4'd8)) begin
        low_last = window_state[index];
      end
      if (window_accept[index] && ({1'b0, p_start} + 4'(index) >= 4'd8)) begin
        high_last = window_state[index];
      end
    end
  end

  assign accept_lanes = 16'(window_accept) << p_start;

  // RECORDS FORMED
  // A window that crosses a group boundary forms two records in one cycle, and so does a
  // page's last step that accepts, whose match record goes ahead of the page-end record.
  logic [15:0] tag;
  logic [8:0]  next_word;
  logic        low_found;
  logic        high_found;
  logic        page_ends;
  logic [63:0] low_record;
  logic [63:0] high_record;
  logic [63:0] end_record;
  logic        match_found;
  logic        first_valid;
  logic [63:0] first_record;
  logic        second_valid;
  logic [63:0] second_record;

  assign next_word   = p_word + 9'd1;
  assign low_found   = has_positions & (accept_lanes[7:0] != 8'd0);
  assign high_found  = has_positions & (accept_lanes[15:8] != 8'd0);
  assign page_ends   = p_valid & p_last;
  assign low_record  = {2'b00, 3'b000, 18'd0, low_last, accept_lanes[7:0], p_word, tag};
  assign high_record = {2'b00, 3'b000, 18'd0, high_last, accept_lanes[15:8], next_word, tag};
  assign end_record  = p_error ? {2'b10, 3'b000, 26'd0, p_length, 1'b0, p_code, tag} :
                                 {2'b01, 3'b000, 30'd0, p_length, tag};

  assign match_found   = low_found | high_found;
  assign first_valid   = match_found | page_ends;
  assign first_record  = low_found ? low_record : (high_found ? high_record : end_record);
  assign second_valid  = low_found & (high_found | page_ends);
  assign second_record = high_found ? high_record : end_record;

  // The tag is taken while the page's first operation is in the class stage, so that the
  // record it forms a cycle later already has it. The page before has left that stage.
  always_ff @(posedge clk) begin
    if (c_valid && c_first) begin
      tag <= c_value;
    end
  end

  // RECORD FIFO
  logic [DEPTH-1:0][63:0] entry;
  logic [INDEX-1:0]       write_index;
  logic [INDEX-1:0]       read_index;
  logic [INDEX-1:0]       second_index;
  logic [INDEX-1:0]       newest_index;
  logic [INDEX:0]         fill;
  logic [1:0]             writes;
  logic                   output_load;
  logic                   fifo_read;
  logic                   bypass;
  logic                   merge;
  logic                   first_write;
  logic [1:0]             newest_kind;
  logic [8:0]             newest_group;
  logic [7:0]             newest_mask;
  logic [63:0]            merged_record;

  assign output_load  = ~out_valid | out_ready;
  assign fifo_read    = output_load & (fill != '0);
  assign bypass       = output_load & (fill == '0) & first_valid;
  assign second_index = write_index + 1'b1;
  assign newest_index = write_index - 1'b1;

  // An accept joins the newest waiting record of its group, unless that record is
  // leaving for the output register in this cycle.
  assign merge = match_found & (fill != '0) & ~(fifo_read & (fill == 1)) &
                 (newest_kind == 2'b00) & (newest_group == first_record[24:16]);
  assign merged_record = {first_record[63:33], first_record[32:25] | newest_mask, first_record[24:0]};
  assign first_write   = first_valid & ~bypass & ~merge;
  assign writes        = {1'b0, first_write} + {1'b0, second_valid};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        gclk;
    logic        take_first;
    logic        take_second;
    logic        take_merge;
    logic [63:0] stored;

    assign take_first  = first_write & (write_index == INDEX'(index));
    assign take_second = second_valid & ((first_write ? second_index : write_index) == INDEX'(index));
    assign take_merge  = merge & (newest_index == INDEX'(index));

    rgx_clock_gate u_gate (
      .clk     (clk),
      .enable  (take_first | take_second | take_merge),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (take_merge) begin
        stored <= merged_record;
      end else if (take_first) begin
        stored <= first_record;
      end else begin
        stored <= second_record;
      end
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
    end else begin
      write_index <= write_index + INDEX'(writes);
      if (fifo_read) begin
        read_index <= read_index + 1'b1;
      end
      fill <= fill + (INDEX+1)'(writes) - (INDEX+1)'(fifo_read);
    end
  end

  // Copy of the newest entry's fields, for the merge test.
  always_ff @(posedge clk) begin
    if (second_valid) begin
      newest_kind  <= second_record[63:62];
      newest_group <= second_record[24:16];
      newest_mask  <= second_record[32:25];
    end else if (merge) begin
      newest_mask <= merged_record[32:25];
    end else if (first_write) begin
      newest_kind  <= first_record[63:62];
      newest_group <= first_record[24:16];
      newest_mask  <= first_record[32:25];
    end
  end

  // Every issued operation held entries for the records it can form. The entries it did
  // not fill come back at once, the others when their records leave the FIFO.
  logic [1:0] held;

  assign held          = (p_valid && p_kind == K_WINDOW) ? 2'd2 : {1'b0, has_positions} + {1'b0, page_ends};
  assign record_return = held - writes + {1'b0, fifo_read};

  // OUTPUT REGISTER
  // out_ready drives the load enable directly, because the lane must know in the same
  // cycle whether its record was taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_load) begin
      out_valid <= fifo_read | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      out_data <= entry[read_index];
    end else if (bypass) begin
      out_data <= first_record;
    end
  end

  // PAGE STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_done  <= 1'b0;
      page_error <= 1'b0;
    end else begin
      page_done  <= out_valid & out_ready & (out_data[63:62] == 2'b01);
      page_error <= out_valid & out_ready & (out_data[63:62] == 2'b10);
    end
  end

endmodule
