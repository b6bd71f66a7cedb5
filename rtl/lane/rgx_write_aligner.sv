// Write aligner: packs stepped and replayed positions into bank words and keeps the newest two.
module rgx_write_aligner (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // STEP STAGE
  input  logic              c_valid,
  input  logic [2:0]        c_kind,
  input  logic              c_first,
  input  logic              c_last,
  input  logic              c_error,
  input  logic [12:0]       c_position,
  input  logic [7:0]        c_byte,
  input  logic [12:0]       c_length,
  input  logic [2:0]        c_code,
  input  logic [7:0]        state,

  // REPLAY WINDOW
  input  logic              b_valid,
  input  logic [2:0]        b_kind,
  input  logic [12:0]       b_position,
  input  logic [3:0]        b_count,
  input  logic              b_load,
  input  logic [15:0][7:0]  b_window_bytes,
  input  logic [15:0][7:0]  b_window_states,

  // WRITE STAGE
  output logic              p_valid,
  output logic [2:0]        p_kind,
  output logic              p_last,
  output logic              p_error,
  output logic [9:0]        p_word,
  output logic [2:0]        p_start,
  output logic [3:0]        p_count,
  output logic [15:0]       p_mask,
  output logic [15:0][7:0]  p_bytes,
  output logic [15:0][7:0]  p_states,
  output logic [12:0]       p_length,
  output logic [2:0]        p_code,

  // STATE LOAD
  output logic              load_valid,
  output logic [7:0]        load_state,

  // NEWEST WORDS
  output logic              cache_valid,
  output logic [1:0][9:0]   cache_word,
  output logic [1:0][63:0]  cache_bytes,
  output logic [1:0][63:0]  cache_states,

  // BANK WRITES
  output logic [3:0]        write_enable,
  output logic [3:0][6:0]   write_address,
  output logic [3:0][63:0]  write_mask,
  output logic [3:0][63:0]  history_write_data,
  output logic [3:0][63:0]  state_write_data
);

  localparam logic [2:0] K_STEP   = 3'd1;
  localparam logic [2:0] K_WINDOW = 3'd2;

  // WRITE STAGE REGISTER
  logic              window_in;
  logic              step_in;
  logic              p_load;
  logic              p_first;
  logic [15:0][7:0]  p_window_states;
  logic [15:0]       window_mask;
  logic [1:0]        entry_bank;
  logic [15:0]       entry_mask;
  logic [1:0]        entry_next_bank;
  logic [3:0]        low_bank;      // bank of the first word, when it has positions
  logic [3:0]        high_bank;     // bank of the second word, when it has positions
  logic              data_gclk;

  assign window_in       = b_valid & (b_kind == K_WINDOW);
  assign step_in         = c_valid & (c_kind == K_STEP);
  assign window_mask     = 16'(((17'd1 << b_count) - 17'd1) << b_position[2:0]);
  assign entry_bank      = window_in ? b_position[4:3] : c_position[4:3];
  assign entry_mask      = window_in ? window_mask : (step_in ? 16'(17'd1 << c_position[2:0]) : 16'd0);
  assign entry_next_bank = entry_bank + 2'd1;

  // Bank selects are decoded a stage early to keep logic off the macro write pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid   <= 1'b0;
      low_bank  <= 4'd0;
      high_bank <= 4'd0;
    end else begin
      p_valid <= window_in | c_valid;
      for (int bank = 0; bank < 4; bank++) begin
        low_bank[bank]  <= (entry_bank == 2'(bank)) & (entry_mask[7:0] != 8'd0);
        high_bank[bank] <= (entry_next_bank == 2'(bank)) & (entry_mask[15:8] != 8'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_in) begin
      p_kind  <= K_WINDOW;
      p_word  <= b_position[12:3];
      p_start <= b_position[2:0];
      p_count <= b_count;
      p_mask  <= entry_mask;
      p_load  <= b_load;
      p_last  <= 1'b0;
    end else if (c_valid) begin
      p_kind   <= c_kind;
      p_word   <= c_position[12:3];
      p_start  <= c_position[2:0];
      p_count  <= 4'd1;
      p_mask   <= entry_mask;
      p_load   <= 1'b0;
      p_first  <= c_first;
      p_last   <= c_last;
      p_error  <= c_error;
      p_length <= c_length;
      p_code   <= c_code;
    end
  end

  // Replay datapath: bytes and states load only when positions arrive.
  rgx_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (window_in | step_in),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    if (window_in) begin
      p_bytes         <= b_window_bytes;
      p_window_states <= b_window_states;
    end else begin
      p_bytes <= {16{c_byte}};
    end
  end

  // A stepped position's state is the running state, which settles in the same edge.
  assign p_states = (p_kind == K_STEP) ? {16{state}} : p_window_states;

  // STATE LOAD
  logic [3:0] last_lane;

  assign last_lane  = {1'b0, p_start} + p_count - 4'd1;
  assign load_valid = p_valid & (p_kind == K_WINDOW) & p_load;
  assign load_state = p_window_states[last_lane];

  // BANK WRITES
  logic        has_positions;
  logic [9:0]  p_next_word;

  assign has_positions = p_valid & ((p_kind == K_STEP) | (p_kind == K_WINDOW));
  assign p_next_word   = p_word + 10'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [7:0] byte_mask;

      byte_mask = low_bank[bank] ? p_mask[7:0] : p_mask[15:8];

      write_enable[bank]       = low_bank[bank] | high_bank[bank];
      write_address[bank]      = low_bank[bank] ? p_word[8:2] : p_next_word[8:2];
      history_write_data[bank] = low_bank[bank] ? p_bytes[7:0] : p_bytes[15:8];
      state_write_data[bank]   = low_bank[bank] ? p_states[7:0] : p_states[15:8];
      for (int lane = 0; lane < 8; lane++) begin
        write_mask[bank][8*lane +: 8] = {8{byte_mask[lane]}};
      end
    end
  end

  // NEWEST WORDS
  // Slot 1 holds the word of the newest position and slot 0 the word before it. They
  // cover every word written in the cycle a bank read is taken. A page's first step puts
  // word 0 in slot 1 and word 1023, never a source, in slot 0, so it keeps the slots valid
  // and no word of the page before is forwarded. A page without positions clears them.
  logic [9:0]       newest;
  logic             cache_gclk;
  logic [1:0][9:0]  cache_word_next;

  assign newest = (high_bank != 4'd0) ? p_next_word : p_word;

  rgx_clock_gate u_cache_gate (
    .clk     (clk),
    .enable  (has_positions),
    .scan_en (scan_en),
    .gclk    (cache_gclk)
  );

  assign cache_word_next[1] = newest;
  assign cache_word_next[0] = newest - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
    end else if (has_positions) begin
      cache_valid <= 1'b1;
    end else if (p_valid && p_first) begin
      cache_valid <= 1'b0;
    end
  end

  always_ff @(posedge cache_gclk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [7:0] base_byte;
        logic [7:0] base_state;

        if (cache_word[1] == cache_word_next[slot]) begin
          base_byte  = cache_bytes[1][8*lane +: 8];
          base_state = cache_states[1][8*lane +: 8];
        end else begin
          base_byte  = cache_bytes[0][8*lane +: 8];
          base_state = cache_states[0][8*lane +: 8];
        end

        if (p_word == cache_word_next[slot] && p_mask[lane]) begin
          cache_bytes[slot][8*lane +: 8]  <= p_bytes[lane];
          cache_states[slot][8*lane +: 8] <= p_states[lane];
        end else if (p_next_word == cache_word_next[slot] && p_mask[8+lane]) begin
          cache_bytes[slot][8*lane +: 8]  <= p_bytes[8+lane];
          cache_states[slot][8*lane +: 8] <= p_states[8+lane];
        end else begin
          cache_bytes[slot][8*lane +: 8]  <= base_byte;
          cache_states[slot][8*lane +: 8] <= base_state;
        end
      end
      cache_word[slot] <= cache_word_next[slot];
    end
  end

endmodule
