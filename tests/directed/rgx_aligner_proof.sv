// Two replay and write stages on the same operations, the second with a mutated aligner.
module rgx_aligner_proof (
  input  logic              clk,
  input  logic              rst_n,

  // OPERATION QUEUE HEAD
  input  logic              op_valid,
  input  logic [2:0]        op_kind,
  input  logic              op_first,
  input  logic              op_pair,
  input  logic [15:0]       op_value,
  input  logic [11:0]       op_offset,
  input  logic [11:0]       op_source,
  input  logic [12:0]       op_length,
  input  logic [2:0]        op_code,
  input  logic [1:0]        record_return,

  // ENGINE AND BANKS
  input  logic              sync_hit,
  input  logic              sync_tag,
  input  logic [7:0]        state,
  input  logic [3:0][63:0]  history_data,
  input  logic [3:0][63:0]  state_data
);

  localparam logic [2:0] OP_LIT     = 3'd1;
  localparam logic [2:0] OP_COPY    = 3'd2;
  localparam logic [2:0] OP_LIT_END = 3'd5;
  localparam logic [2:0] OP_LIT_ERR = 3'd6;
  localparam logic [2:0] K_STEP     = 3'd1;
  localparam logic [2:0] K_WINDOW   = 3'd2;

  // REPLAY UNITS
  logic              op_pop;
  logic              op_pop_mutant;
  logic [3:0]        read_enable;
  logic [3:0][6:0]   read_address;
  logic [3:0]        read_enable_mutant;
  logic [3:0][6:0]   read_address_mutant;
  logic              issue_step;
  logic              issue_step_copy;
  logic [7:0]        issue_byte;
  logic              busy;

  logic              b_valid;
  logic [2:0]        b_kind;
  logic              b_first;
  logic              b_last;
  logic              b_error;
  logic [12:0]       b_position;
  logic [3:0]        b_count;
  logic              b_copy;
  logic              b_near;
  logic              b_load;
  logic [12:0]       b_length;
  logic [2:0]        b_code;

  logic [1:0][7:0]        step_byte;
  logic [1:0][7:0]        recorded;
  logic [1:0][15:0][7:0]  window_bytes;
  logic [1:0][15:0][7:0]  window_states;
  logic                   b_valid_mutant;
  logic [2:0]             b_kind_mutant;
  logic [12:0]            b_position_mutant;

  logic              c_valid;
  logic [2:0]        c_kind;
  logic              c_first;
  logic              c_last;
  logic              c_error;
  logic [12:0]       c_position;
  logic [12:0]       c_length;
  logic [2:0]        c_code;
  logic [1:0][7:0]   c_byte;

  logic [1:0]              p_valid;
  logic                    p_last;
  logic [2:0]              p_start;
  logic [3:0]              p_count;
  logic [1:0][2:0]         p_kind;
  logic [1:0][9:0]         p_word;
  logic [1:0][15:0]        p_mask;
  logic [1:0][15:0][7:0]   p_bytes;
  logic [1:0][15:0][7:0]   p_states;
  logic [1:0]              load_valid;
  logic [1:0][7:0]         load_state;
  logic [1:0]              cache_valid;
  logic [1:0][1:0][9:0]    cache_word;
  logic [1:0][1:0][63:0]   cache_bytes;
  logic [1:0][1:0][63:0]   cache_states;

  rgx_replay_unit u_replay (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .op_valid              (op_valid),
    .op_pop                (op_pop),
    .op_kind               (op_kind),
    .op_first              (op_first),
    .op_pair               (op_pair),
    .op_value              (op_value),
    .op_offset             (op_offset),
    .op_source             (op_source),
    .op_length             (op_length),
    .op_code               (op_code),
    .record_return         (record_return),
    .sync_hit              (sync_hit),
    .sync_tag              (sync_tag),
    .read_enable           (read_enable),
    .read_address          (read_address),
    .history_data          (history_data),
    .state_data            (state_data),
    .step_forward_valid    (c_valid & (c_kind == K_STEP)),
    .step_forward_position (c_position),
    .step_forward_byte     (c_byte[0]),
    .write_forward_valid   (p_valid[0]),
    .write_forward_word    (p_word[0]),
    .write_forward_mask    (p_mask[0]),
    .write_forward_bytes   (p_bytes[0]),
    .write_forward_states  (p_states[0]),
    .cache_valid           (cache_valid[0]),
    .cache_word            (cache_word[0]),
    .cache_bytes           (cache_bytes[0]),
    .cache_states          (cache_states[0]),
    .b_valid               (b_valid),
    .b_kind                (b_kind),
    .b_first               (b_first),
    .b_last                (b_last),
    .b_error               (b_error),
    .b_position            (b_position),
    .b_count               (b_count),
    .b_step_byte           (step_byte[0]),
    .b_recorded            (recorded[0]),
    .b_copy                (b_copy),
    .b_near                (b_near),
    .b_tag                 (),
    .b_load                (b_load),
    .b_value               (),
    .b_length              (b_length),
    .b_code                (b_code),
    .b_window_bytes        (window_bytes[0]),
    .b_window_states       (window_states[0]),
    .issue_step            (issue_step),
    .issue_step_copy       (issue_step_copy),
    .issue_byte            (issue_byte),
    .busy                  (busy)
  );

  rgx_replay_unit u_replay_mutant (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .op_valid              (op_valid),
    .op_pop                (op_pop_mutant),
    .op_kind               (op_kind),
    .op_first              (op_first),
    .op_pair               (op_pair),
    .op_value              (op_value),
    .op_offset             (op_offset),
    .op_source             (op_source),
    .op_length             (op_length),
    .op_code               (op_code),
    .record_return         (record_return),
    .sync_hit              (sync_hit),
    .sync_tag              (sync_tag),
    .read_enable           (read_enable_mutant),
    .read_address          (read_address_mutant),
    .history_data          (history_data),
    .state_data            (state_data),
    .step_forward_valid    (c_valid & (c_kind == K_STEP)),
    .step_forward_position (c_position),
    .step_forward_byte     (c_byte[1]),
    .write_forward_valid   (p_valid[1]),
    .write_forward_word    (p_word[1]),
    .write_forward_mask    (p_mask[1]),
    .write_forward_bytes   (p_bytes[1]),
    .write_forward_states  (p_states[1]),
    .cache_valid           (cache_valid[1]),
    .cache_word            (cache_word[1]),
    .cache_bytes           (cache_bytes[1]),
    .cache_states          (cache_states[1]),
    .b_valid               (b_valid_mutant),
    .b_kind                (b_kind_mutant),
    .b_first               (),
    .b_last                (),
    .b_error               (),
    .b_position            (b_position_mutant),
    .b_count               (),
    .b_step_byte           (step_byte[1]),
    .b_recorded            (recorded[1]),
    .b_copy                (),
    .b_near                (),
    .b_tag                 (),
    .b_load                (),
    .b_value               (),
    .b_length              (),
    .b_code                (),
    .b_window_bytes        (window_bytes[1]),
    .b_window_states       (window_states[1]),
    .issue_step            (),
    .issue_step_copy       (),
    .issue_byte            (),
    .busy                  ()
  );

  // CLASS STAGE
  // The engine's class stage registers, one byte for each side. The running state and the
  // resync compare are free inputs, shared by both sides.
  logic serial;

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
      c_position <= b_position;
      c_length   <= b_length;
      c_code     <= b_code;
      c_byte[0]  <= step_byte[0];
      c_byte[1]  <= step_byte[1];
    end
  end

  // WRITE ALIGNERS
  rgx_write_aligner u_aligner (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .c_valid            (c_valid),
    .c_kind             (c_kind),
    .c_first            (c_first),
    .c_last             (c_last),
    .c_error            (c_error),
    .c_position         (c_position),
    .c_byte             (c_byte[0]),
    .c_length           (c_length),
    .c_code             (c_code),
    .state              (state),
    .b_valid            (b_valid),
    .b_kind             (b_kind),
    .b_position         (b_position),
    .b_count            (b_count),
    .b_load             (b_load),
    .b_window_bytes     (window_bytes[0]),
    .b_window_states    (window_states[0]),
    .p_valid            (p_valid[0]),
    .p_kind             (p_kind[0]),
    .p_last             (p_last),
    .p_error            (),
    .p_word             (p_word[0]),
    .p_start            (p_start),
    .p_count            (p_count),
    .p_mask             (p_mask[0]),
    .p_bytes            (p_bytes[0]),
    .p_states           (p_states[0]),
    .p_length           (),
    .p_code             (),
    .load_valid         (load_valid[0]),
    .load_state         (load_state[0]),
    .cache_valid        (cache_valid[0]),
    .cache_word         (cache_word[0]),
    .cache_bytes        (cache_bytes[0]),
    .cache_states       (cache_states[0]),
    .write_enable       (),
    .write_address      (),
    .write_mask         (),
    .history_write_data (),
    .state_write_data   ()
  );

  rgx_write_aligner_mutant u_aligner_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .c_valid            (c_valid),
    .c_kind             (c_kind),
    .c_first            (c_first),
    .c_last             (c_last),
    .c_error            (c_error),
    .c_position         (c_position),
    .c_byte             (c_byte[1]),
    .c_length           (c_length),
    .c_code             (c_code),
    .state              (state),
    .b_valid            (b_valid),
    .b_kind             (b_kind),
    .b_position         (b_position),
    .b_count            (b_count),
    .b_load             (b_load),
    .b_window_bytes     (window_bytes[1]),
    .b_window_states    (window_states[1]),
    .p_valid            (p_valid[1]),
    .p_kind             (p_kind[1]),
    .p_last             (),
    .p_error            (),
    .p_word             (p_word[1]),
    .p_start            (),
    .p_count            (),
    .p_mask             (p_mask[1]),
    .p_bytes            (p_bytes[1]),
    .p_states           (p_states[1]),
    .p_length           (),
    .p_code             (),
    .load_valid         (load_valid[1]),
    .load_state         (load_state[1]),
    .cache_valid        (cache_valid[1]),
    .cache_word         (cache_word[1]),
    .cache_bytes        (cache_bytes[1]),
    .cache_states       (cache_states[1]),
    .write_enable       (),
    .write_address      (),
    .write_mask         (),
    .history_write_data (),
    .state_write_data   ()
  );

  // PARSER CONTRACT
  // What the parser's queue head promises: it stays until popped, a page's first entry
  // says so, a copy's offset lies within the positions already produced and its source
  // is that far back, and no page passes 4,096 positions. The replay unit's position is
  // the parser's count of produced positions whenever the head is not a running copy.
  logic        first_cycle = 1'b1;
  logic        started = 1'b0;
  logic        head_held;
  logic [60:0] head_last;
  logic [60:0] head;
  logic [12:0] position;
  logic        literal_head;
  logic [12:0] entry_steps;

  assign head         = {op_kind, op_first, op_pair, op_value, op_offset, op_source, op_length, op_code};
  assign position     = u_replay.position;
  assign literal_head = (op_kind == OP_LIT) | (op_kind == OP_LIT_END) | (op_kind == OP_LIT_ERR);
  assign entry_steps  = (op_pair & ~u_replay.second_step) ? 13'd2 : 13'd1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    head_held   <= rst_n & op_valid & ~op_pop;
    head_last   <= head;
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (rst_n && head_held) begin
      assume (op_valid && head == head_last);
    end
    if (op_valid) begin
      assume (op_kind >= 3'd1 && op_kind <= 3'd6);
    end
    if (u_replay.copy_active) begin
      assume (op_valid && op_kind == OP_COPY);
    end
    if (op_valid && op_kind == OP_COPY) begin
      assume (!op_first);
    end
    if (op_valid && !u_replay.copy_active) begin
      assume (op_first == (position == {12'd0, u_replay.second_step}));
      if (literal_head) begin
        assume (position + entry_steps <= 13'd4096);
      end
      if (op_kind == OP_COPY) begin
        assume (op_offset != 12'd0);
        assume ({1'b0, op_offset} <= position);
        assume (op_source == position[11:0] - op_offset);
        assume (op_length >= 13'd4);
        assume ({1'b0, position} + {1'b0, op_length} <= 14'd4096);
      end
    end
  end

  // SAME VALUES USED
  // Both sides issue alike, and every byte or state that the lane goes on to use, step,
  // store, forward, report or load, is the same on both.
  always_comb begin
    if (started) begin
      assert (op_pop_mutant == op_pop && read_enable_mutant == read_enable);
      assert (b_valid_mutant == b_valid && p_valid[1] == p_valid[0]);
      if (b_valid) begin
        assert (b_kind_mutant == b_kind && b_position_mutant == b_position);
      end
      if (p_valid[0]) begin
        assert (p_kind[1] == p_kind[0] && p_mask[1] == p_mask[0] && p_word[1] == p_word[0]);
      end
      if (b_valid && b_kind != K_WINDOW) begin
        assert (step_byte[1] == step_byte[0]);
      end
      if (b_valid && b_kind == K_STEP && b_copy && !b_near) begin
        assert (recorded[1] == recorded[0]);
      end
      for (int lane = 0; lane < 16; lane++) begin
        if (p_valid[0] && p_mask[0][lane]) begin
          assert (p_bytes[1][lane] == p_bytes[0][lane]);
          assert (p_states[1][lane] == p_states[0][lane]);
        end
      end
      if (load_valid[0]) begin
        assert (load_valid[1] && load_state[1] == load_state[0]);
      end
    end
  end

  // POSITIONS IN FLIGHT
  // The frontier is the first position of the page that has not yet passed the write stage.
  // Each stage ahead of it holds the next positions in order, and a copy's source lies its
  // offset behind its destination. They are asserted on the RTL's side, so that the induction
  // may assume them of the cycle before.
  logic [12:0] frontier;
  logic [11:0] copy_offset;
  logic [11:0] b_offset;
  logic        p_positions;
  logic [12:0] p_first_position;
  logic [12:0] after_p;
  logic [12:0] after_c;
  logic [12:0] after_b;
  logic [12:0] newest_position;

  assign p_positions      = p_valid[0] & ((p_kind[0] == K_STEP) | (p_kind[0] == K_WINDOW));
  assign p_first_position = {p_word[0], p_start};
  assign after_p = !p_valid[0] ? frontier : (p_last ? 13'd0 : (p_positions ? p_first_position + 13'(p_count) : frontier));
  assign after_c = !c_valid ? after_p : (c_last ? 13'd0 : ((c_kind == K_STEP) ? c_position + 13'd1 : after_p));
  assign after_b = !b_valid ? after_c :
                   (b_last ? 13'd0 : ((b_kind == K_STEP) ? b_position + 13'd1 :
                                      ((b_kind == K_WINDOW) ? b_position + 13'(b_count) : after_c)));
  assign newest_position = frontier - 13'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frontier <= 13'd0;
    end else begin
      frontier <= after_p;
    end
    if (u_replay.start_copy) begin
      copy_offset <= op_offset;
    end
    if (u_replay.issue) begin
      b_offset <= u_replay.start_copy ? op_offset : copy_offset;
    end
  end

  always_comb begin
    if (started) begin
      // Both sides alike
      assert (u_replay_mutant.position == u_replay.position && u_replay_mutant.copy_active == u_replay.copy_active);
      assert (u_replay_mutant.copy_replay == u_replay.copy_replay && u_replay_mutant.copy_synced == u_replay.copy_synced);
      assert (u_replay_mutant.copy_tag == u_replay.copy_tag && u_replay_mutant.copy_near == u_replay.copy_near);
      assert (u_replay_mutant.copy_source == u_replay.copy_source && u_replay_mutant.copy_period == u_replay.copy_period);
      assert (u_replay_mutant.copy_left == u_replay.copy_left && u_replay_mutant.credit == u_replay.credit);
      assert (u_replay_mutant.second_step == u_replay.second_step);
      if (b_valid) begin
        assert (u_replay_mutant.b_first == b_first && u_replay_mutant.b_last == b_last && u_replay_mutant.b_error == b_error);
        assert (u_replay_mutant.b_source == u_replay.b_source && u_replay_mutant.b_count == b_count);
        assert (u_replay_mutant.b_period == u_replay.b_period && u_replay_mutant.b_literal == u_replay.b_literal);
        assert (u_replay_mutant.b_copy == b_copy && u_replay_mutant.b_near == b_near && u_replay_mutant.b_load == b_load);
        assert (u_replay_mutant.b_byte == u_replay.b_byte);
      end
      assert (u_aligner_mutant.low_bank == u_aligner.low_bank && u_aligner_mutant.high_bank == u_aligner.high_bank);
      if (p_valid[0]) begin
        assert (u_aligner_mutant.p_start == p_start && u_aligner_mutant.p_count == p_count);
        assert (u_aligner_mutant.p_load == u_aligner.p_load && u_aligner_mutant.p_last == p_last);
      end
      if (p_valid[0] && p_kind[0] != K_WINDOW) begin
        assert (u_aligner_mutant.p_first == u_aligner.p_first);
        if (u_aligner.p_first) begin
          assert (p_first_position == 13'd0);
        end
      end
      if (p_valid[0] && p_kind[0] > K_WINDOW) begin
        assert (p_last);
      end
      if (c_valid) begin
        assert (c_byte[1] == c_byte[0]);
      end

      // Kinds and masks
      if (b_valid) begin
        assert (b_kind >= K_STEP && b_kind <= 3'd4 && u_replay.b_literal == !b_copy);
      end
      if (b_valid && b_copy) begin
        assert (!b_last && b_kind <= K_WINDOW);
      end
      if (b_valid && b_kind > K_WINDOW) begin
        assert (b_last);
      end
      if (b_valid && b_first) begin
        assert (b_position == 13'd0 && b_kind != K_WINDOW);
      end
      if (c_valid && c_kind != K_STEP) begin
        assert (c_last);
      end
      if (c_valid && c_first) begin
        assert (c_position == 13'd0);
      end
      if (b_valid && b_kind == K_WINDOW) begin
        assert (b_copy && b_count >= 4'd1 && b_count <= 4'd8 && !c_valid);
      end
      if (c_valid) begin
        assert (c_kind == K_STEP || c_kind == 3'd3 || c_kind == 3'd4);
      end
      if (p_valid[0]) begin
        assert (p_kind[0] >= K_STEP && p_kind[0] <= 3'd4);
        if (p_kind[0] == K_WINDOW) begin
          assert (p_count >= 4'd1 && p_count <= 4'd8);
          assert (p_mask[0] == 16'(((17'd1 << p_count) - 17'd1) << p_start));
        end else begin
          assert (p_count == 4'd1);
          assert (p_mask[0] == ((p_kind[0] == K_STEP) ? 16'(17'd1 << p_start) : 16'd0));
        end
        assert ((u_aligner.high_bank != 4'd0) == (p_mask[0][15:8] != 8'd0));
      end else begin
        assert (u_aligner.high_bank == 4'd0);
      end

      // Positions in order
      if (p_positions) begin
        assert (p_first_position == frontier);
      end
      if (c_valid) begin
        assert (c_position == after_p);
      end
      if (b_valid) begin
        assert (b_position == after_c);
      end
      assert (u_replay.position == after_b);
      assert (u_replay.position <= 13'd4096 && frontier <= 13'd4096);
      if (b_valid) begin
        assert ({1'b0, b_position} + ((b_kind == K_WINDOW) ? 14'(b_count) : 14'(b_kind == K_STEP)) <= 14'd4096);
      end
      if (c_valid) begin
        assert ({1'b0, c_position} + 14'(c_kind == K_STEP) <= 14'd4096);
      end
      if (p_valid[0]) begin
        assert ({1'b0, p_first_position} + (p_positions ? 14'(p_count) : 14'd0) <= 14'd4096);
      end

      // Copies
      if (u_replay.copy_active) begin
        assert (copy_offset != 12'd0 && 13'(copy_offset) <= u_replay.position);
        assert (u_replay.copy_source + 13'(copy_offset) == u_replay.position);
        assert (u_replay.copy_near == (copy_offset == 12'd1));
        assert (u_replay.copy_period == ((copy_offset < 12'd8) ? copy_offset[2:0] : 3'd0));
        assert (u_replay.copy_left != 13'd0 && {1'b0, u_replay.position} + {1'b0, u_replay.copy_left} <= 14'd4096);
        if (u_replay.copy_replay) begin
          assert (!(b_valid && b_kind != K_WINDOW));
        end
      end
      if (b_valid && b_copy) begin
        assert (b_offset != 12'd0 && 13'(b_offset) <= b_position);
        assert (u_replay.b_source + 13'(b_offset) == b_position);
        assert (b_near == (b_offset == 12'd1));
        if (b_kind == K_WINDOW) begin
          assert (u_replay.b_period == ((b_offset < 12'd8) ? b_offset[2:0] : 3'd0));
        end
      end

      // The newest words
      if (frontier != 13'd0) begin
        assert (cache_valid[0] && cache_valid[1] && cache_word[1] == cache_word[0]);
        assert (cache_word[0][1] == newest_position[12:3] && cache_word[0][0] == cache_word[0][1] - 10'd1);
        for (int slot = 0; slot < 2; slot++) begin
          for (int lane = 0; lane < 8; lane++) begin
            if ({cache_word[0][slot], 3'(lane)} < frontier) begin
              assert (cache_bytes[1][slot][8*lane +: 8] == cache_bytes[0][slot][8*lane +: 8]);
              assert (cache_states[1][slot][8*lane +: 8] == cache_states[0][slot][8*lane +: 8]);
            end
          end
        end
      end
    end
  end

endmodule
