// Replay unit: issues literal and copy steps and replay windows, and reads copy sources.
module rgx_replay_unit #(
  parameter int REPLAY_WIDTH = 8,
  parameter int RECORD_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  // OPERATION QUEUE
  input  logic              op_valid,
  output logic              op_pop,
  input  logic [2:0]        op_kind,
  input  logic              op_first,
  input  logic              op_pair,
  input  logic [15:0]       op_value,
  input  logic [11:0]       op_offset,
  input  logic [11:0]       op_source,
  input  logic [12:0]       op_length,
  input  logic [2:0]        op_code,

  // RECORD SPACE
  input  logic [1:0]        record_return,

  // RESYNC
  input  logic              sync_hit,
  input  logic              sync_tag,

  // BANK READS
  output logic [3:0]        read_enable,
  output logic [3:0][6:0]   read_address,
  input  logic [3:0][63:0]  history_data,
  input  logic [3:0][63:0]  state_data,

  // FORWARDING WINDOW
  input  logic              step_forward_valid,
  input  logic [12:0]       step_forward_position,
  input  logic [7:0]        step_forward_byte,
  input  logic              write_forward_valid,
  input  logic [9:0]        write_forward_word,
  input  logic [15:0]       write_forward_mask,
  input  logic [15:0][7:0]  write_forward_bytes,
  input  logic [15:0][7:0]  write_forward_states,
  input  logic              cache_valid,
  input  logic [1:0][9:0]   cache_word,
  input  logic [1:0][63:0]  cache_bytes,
  input  logic [1:0][63:0]  cache_states,

  // SELECT STAGE
  output logic              b_valid,
  output logic [2:0]        b_kind,
  output logic              b_first,     // the page starts here: b_value is its tag
  output logic              b_last,      // the page ends here: b_length and b_code are its record's
  output logic              b_error,     // and its record is an error record
  output logic [12:0]       b_position,
  output logic [3:0]        b_count,
  output logic [7:0]        b_step_byte,
  output logic [7:0]        b_recorded,
  output logic              b_copy,
  output logic              b_near,      // offset 1: the recorded state is the running state
  output logic              b_tag,
  output logic              b_load,
  output logic [15:0]       b_value,
  output logic [12:0]       b_length,
  output logic [2:0]        b_code,
  output logic [15:0][7:0]  b_window_bytes,
  output logic [15:0][7:0]  b_window_states,

  // ISSUE STAGE, FOR THE TABLE CHOICE
  output logic              issue_step,      // a step is issued this cycle
  output logic              issue_step_copy, // and its byte comes from a copy source
  output logic [7:0]        issue_byte,      // a literal step's byte

  output logic              busy
);

  localparam logic [2:0] OP_LIT     = 3'd1;
  localparam logic [2:0] OP_COPY    = 3'd2;
  localparam logic [2:0] OP_END     = 3'd3;
  localparam logic [2:0] OP_ERR     = 3'd4;
  localparam logic [2:0] OP_LIT_END = 3'd5;
  localparam logic [2:0] OP_LIT_ERR = 3'd6;

  localparam logic [2:0] K_STEP   = 3'd1;
  localparam logic [2:0] K_WINDOW = 3'd2;

  localparam logic [12:0] WIDTH = 13'(REPLAY_WIDTH);

  // COPY STATE
  logic [12:0] position;       // next destination position
  logic        copy_active;
  logic        copy_replay;
  logic        copy_synced;
  logic        copy_tag;
  logic        copy_near;
  logic [12:0] copy_source;
  logic [2:0]  copy_period;    // offset below the replay width, else 0
  logic [12:0] copy_left;
  logic [3:0]  credit;         // record entries neither used nor held for issued operations

  logic        synced;
  logic [12:0] window_count;

  assign synced       = copy_synced | (sync_hit & (sync_tag == copy_tag));
  assign window_count = (copy_left < WIDTH) ? copy_left : WIDTH;

  // LITERAL ENTRIES
  // An entry holds one or two literals, its bytes in the offset and source fields. The
  // page's start goes with its first step and the page's end with its last.
  logic        literal_entry;
  logic        second_step;    // the first literal of a pair has been issued
  logic        step_first;
  logic        step_last;
  logic        page_closes;
  logic        entry_done;

  assign literal_entry = (op_kind == OP_LIT) | (op_kind == OP_LIT_END) | (op_kind == OP_LIT_ERR);
  assign entry_done    = ~op_pair | second_step;
  assign step_first    = op_first & ~second_step;
  assign step_last     = (op_kind != OP_LIT) & entry_done;
  assign page_closes   = literal_entry ? step_last : ((op_kind == OP_END) | (op_kind == OP_ERR));

  // ISSUE
  logic        issue;
  logic [2:0]  issue_kind;
  logic        issue_copy;
  logic        issue_load;
  logic [12:0] issue_source;
  logic [3:0]  issue_count;
  logic [1:0]  issue_cost;
  logic        start_copy;
  logic        step_copy;
  logic        send_window;
  logic        switch_replay;
  logic        room_one;
  logic        room_two;

  assign room_one = (credit != 4'd0);
  assign room_two = (credit > 4'd1);

  always_comb begin
    issue         = 1'b0;
    issue_kind    = K_STEP;
    issue_copy    = 1'b0;
    issue_load    = 1'b0;
    issue_source  = copy_active ? copy_source : {1'b0, op_source};   // no kind decode before the banks
    issue_count   = 4'd1;
    issue_cost    = 2'd0;
    op_pop        = 1'b0;
    start_copy    = 1'b0;
    step_copy     = 1'b0;
    send_window   = 1'b0;
    switch_replay = 1'b0;

    if (copy_active) begin
      if (!copy_replay) begin
        if (synced) begin
          // The step in flight ahead has no state yet, so the first window waits a cycle.
          switch_replay = 1'b1;
        end else if (room_one) begin
          issue      = 1'b1;
          issue_copy = 1'b1;
          issue_cost = 2'd1;
          step_copy  = 1'b1;
          op_pop     = (copy_left == 13'd1);
        end
      end else if (room_two) begin
        issue       = 1'b1;
        issue_kind  = K_WINDOW;
        issue_copy  = 1'b1;
        issue_cost  = 2'd2;
        issue_count = window_count[3:0];
        issue_load  = (copy_left == window_count);
        send_window = 1'b1;
        op_pop      = issue_load;
      end
    end else if (op_valid) begin
      case (op_kind)
        OP_LIT, OP_LIT_END, OP_LIT_ERR: begin
          // A page's last step may form its own record and the page-end record.
          if (step_last ? room_two : room_one) begin
            issue      = 1'b1;
            issue_cost = step_last ? 2'd2 : 2'd1;
            op_pop     = entry_done;
          end
        end
        OP_COPY: begin
          if (room_one) begin
            issue        = 1'b1;
            issue_copy   = 1'b1;
            issue_cost   = 2'd1;
            start_copy   = 1'b1;
          end
        end
        default: begin
          if (room_one) begin
            issue      = 1'b1;
            issue_kind = op_kind;
            issue_cost = 2'd1;
            op_pop     = 1'b1;
          end
        end
      endcase
    end
  end

  // A literal's byte is in its entry; a copy's comes from the banks a cycle later.
  assign issue_step      = issue & (issue_kind == K_STEP);
  assign issue_step_copy = issue_copy;
  assign issue_byte      = second_step ? op_source[7:0] : op_offset[7:0];

  // BANK READ ADDRESSES
  // A step needs one word and a window two, always in two different banks.
  logic [8:0] issue_word;
  logic [8:0] issue_next_word;

  assign issue_word      = issue_source[11:3];
  assign issue_next_word = issue_word + 9'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_enable[bank]  = issue_copy & ((issue_word[1:0] == 2'(bank)) |
                                         (send_window & (issue_next_word[1:0] == 2'(bank))));
      read_address[bank] = (issue_word[1:0] == 2'(bank)) ? issue_word[8:2] : issue_next_word[8:2];
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position      <= 13'd0;
      copy_active   <= 1'b0;
      copy_replay   <= 1'b0;
      copy_synced   <= 1'b0;
      copy_tag      <= 1'b0;
      copy_near     <= 1'b0;
      copy_source   <= 13'd0;
      copy_period   <= 3'd0;
      copy_left     <= 13'd0;
      credit        <= 4'(RECORD_DEPTH);
      second_step   <= 1'b0;
    end else begin
      credit <= credit - {2'b0, issue_cost} + {2'b0, record_return};

      if (issue && !copy_active && literal_entry) begin
        second_step <= ~entry_done;
      end

      if (issue && !copy_active && page_closes) begin
        position <= 13'd0;
      end else if (issue && !copy_active && literal_entry) begin
        position <= position + 13'd1;
      end

      if (start_copy) begin
        copy_active   <= 1'b1;
        copy_replay   <= 1'b0;
        copy_synced   <= 1'b0;
        copy_tag      <= ~copy_tag;
        copy_near     <= (op_offset == 12'd1);
        copy_source   <= issue_source + 13'd1;
        copy_period   <= ({1'b0, op_offset} < WIDTH) ? op_offset[2:0] : 3'd0;
        copy_left     <= op_length - 13'd1;
        position      <= position + 13'd1;
      end

      if (copy_active) begin
        copy_synced <= synced;
      end

      if (switch_replay) begin
        copy_replay <= 1'b1;
      end

      if (step_copy) begin
        copy_source <= copy_source + 13'd1;
        copy_left   <= copy_left - 13'd1;
        position    <= position + 13'd1;
        if (copy_left == 13'd1) begin
          copy_active <= 1'b0;
        end
      end

      if (send_window) begin
        copy_left <= copy_left - window_count;
        position    <= position + window_count;
        copy_source <= copy_source + window_count;
        if (issue_load) begin
          copy_active <= 1'b0;
        end
      end
    end
  end

  // SELECT STAGE REGISTER
  logic [12:0] b_source;
  logic        b_literal;
  logic [2:0]  b_period;
  logic [7:0]  b_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      b_kind     <= issue_kind;
      b_first    <= step_first;
      b_last     <= page_closes;
      b_error    <= (op_kind == OP_LIT_ERR) | (op_kind == OP_ERR);
      b_source   <= issue_source;
      b_position <= position;
      b_count    <= issue_count;
      b_period   <= copy_period;
      b_literal  <= ~issue_copy;
      b_copy     <= issue_copy;
      b_near     <= start_copy ? (op_offset == 12'd1) : copy_near;
      b_tag      <= start_copy ? ~copy_tag : copy_tag;
      b_load     <= issue_load;
      b_byte     <= issue_byte;
      b_value    <= op_value;
      b_length   <= op_length;
      b_code     <= op_code;
    end
  end

  // SOURCE MERGE
  // Every position newer than the bank write latency is taken from the forwarding
  // window: the step in the class stage (byte only), the write stage and the two
  // newest words. A bank word that was written in the read cycle is always among those
  // two words, so its undefined read data is never used.
  logic [9:0]            source_word [2];
  logic [1:0][7:0][7:0]  merged_bytes;
  logic [1:0][7:0][7:0]  merged_states;

  assign source_word[0] = b_source[12:3];
  assign source_word[1] = b_source[12:3] + 10'd1;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [63:0] bank_bytes;
      logic [63:0] bank_states;
      logic        write_low;
      logic        write_high;
      logic        cache_old;
      logic        cache_new;
      logic [9:0]  write_next_word;

      bank_bytes      = history_data[source_word[half][1:0]];
      bank_states     = state_data[source_word[half][1:0]];
      write_next_word = write_forward_word + 10'd1;
      write_low       = write_forward_valid & (write_forward_word == source_word[half]);
      write_high      = write_forward_valid & (write_next_word == source_word[half]);
      cache_old       = cache_valid & (cache_word[0] == source_word[half]);
      cache_new       = cache_valid & (cache_word[1] == source_word[half]);

      for (int lane = 0; lane < 8; lane++) begin
        if (step_forward_valid && step_forward_position == {source_word[half], 3'(lane)}) begin
          merged_bytes[half][lane] = step_forward_byte;
        end else if (write_low && write_forward_mask[lane]) begin
          merged_bytes[half][lane] = write_forward_bytes[lane];
        end else if (write_high && write_forward_mask[8+lane]) begin
          merged_bytes[half][lane] = write_forward_bytes[8+lane];
        end else if (cache_new) begin
          merged_bytes[half][lane] = cache_bytes[1][8*lane +: 8];
        end else if (cache_old) begin
          merged_bytes[half][lane] = cache_bytes[0][8*lane +: 8];
        end else begin
          merged_bytes[half][lane] = bank_bytes[8*lane +: 8];
        end

        if (write_low && write_forward_mask[lane]) begin
          merged_states[half][lane] = write_forward_states[lane];
        end else if (write_high && write_forward_mask[8+lane]) begin
          merged_states[half][lane] = write_forward_states[8+lane];
        end else if (cache_new) begin
          merged_states[half][lane] = cache_states[1][8*lane +: 8];
        end else if (cache_old) begin
          merged_states[half][lane] = cache_states[0][8*lane +: 8];
        end else begin
          merged_states[half][lane] = bank_states[8*lane +: 8];
        end
      end
    end
  end

  // STEP SOURCE
  assign b_step_byte = b_literal ? b_byte : merged_bytes[0][b_source[2:0]];
  assign b_recorded  = merged_states[0][b_source[2:0]];

  // WINDOW ROTATION
  // Destination lane m of the two words at the destination is window position j, m minus the
  // destination's start lane. It takes source position j, or j modulo the offset when the offset
  // is below the replay width: the copy repeats with that period, so a full window reads only the
  // offset's positions just before the destination.
  logic [15:0][7:0] source_bytes;
  logic [15:0][7:0] source_states;

  assign source_bytes  = merged_bytes;
  assign source_states = merged_states;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] window_position;
      logic [3:0] source_lane;

      window_position = 4'(lane) - {1'b0, b_position[2:0]};
      if (b_period != 3'd0) begin
        source_lane = {1'b0, b_source[2:0]} + {1'b0, window_position[2:0] % b_period};
      end else begin
        source_lane = {1'b0, b_source[2:0]} + window_position;
      end
      b_window_bytes[lane]  = source_bytes[source_lane];
      b_window_states[lane] = source_states[source_lane];
    end
  end

  assign busy = copy_active | b_valid;

endmodule
