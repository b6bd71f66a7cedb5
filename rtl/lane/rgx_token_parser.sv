// Token parser: splits a page into literal, copy and page operations and checks its format.
module rgx_token_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PAGE LINK
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  // OPERATION QUEUE
  output logic        op_valid,
  input  logic        op_pop,
  output logic [2:0]  op_kind,
  output logic        op_first,   // the first operation of its page
  output logic        op_pair,    // a literal entry with two bytes
  output logic [15:0] op_value,   // page tag
  output logic [11:0] op_offset,  // copy offset, or a literal's byte in bits 7:0
  output logic [11:0] op_source,  // first source position of a copy, or a pair's second byte
  output logic [12:0] op_length,  // copy length, page length or fault position
  output logic [2:0]  op_code,

  output logic        busy
);

  localparam logic [2:0] OP_LIT     = 3'd1;
  localparam logic [2:0] OP_COPY    = 3'd2;
  localparam logic [2:0] OP_END     = 3'd3;
  localparam logic [2:0] OP_ERR     = 3'd4;
  localparam logic [2:0] OP_LIT_END = 3'd5;   // literals, the last of which ends the page
  localparam logic [2:0] OP_LIT_ERR = 3'd6;   // the same, with an error record of code 4

  localparam logic [3:0] S_DESC   = 4'd0;
  localparam logic [3:0] S_TOKEN  = 4'd1;
  localparam logic [3:0] S_LITEXT = 4'd2;
  localparam logic [3:0] S_LIT    = 4'd3;
  localparam logic [3:0] S_OFF0   = 4'd4;
  localparam logic [3:0] S_OFF1   = 4'd5;
  localparam logic [3:0] S_MATEXT = 4'd6;
  localparam logic [3:0] S_END    = 4'd7;
  localparam logic [3:0] S_FAULT  = 4'd8;
  localparam logic [3:0] S_DRAIN  = 4'd9;

  localparam logic [13:0] LENGTH_CAP = 14'd8191;
  localparam logic [14:0] PAGE_LIMIT = 15'd4096;

  localparam int QUEUE_INDEX = 2;                  // operation queue of 4 entries
  localparam int QUEUE_DEPTH = 1 << QUEUE_INDEX;

  // INPUT BUFFER
  // Two link halves, written straight from the port. in_ready is a register and allows
  // for the half taken in the cycle it is computed.
  logic [64:0] slot [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        take;
  logic        head_pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;

  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      slot[write_pointer] <= {in_last, in_data};
    end
  end

  assign fill_next = fill + {1'b0, take} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fill          <= 2'd0;
      in_ready      <= 1'b0;
    end else begin
      if (take) begin
        write_pointer <= ~write_pointer;
      end
      if (head_pop) begin
        read_pointer <= ~read_pointer;
      end
      fill     <= fill_next;
      in_ready <= (fill_next != 2'd2);
    end
  end

  assign head_valid = (fill != 2'd0);
  assign head_data  = slot[read_pointer][63:0];
  assign head_last  = slot[read_pointer][64];

  // OPERATION QUEUE
  // An entry holds up to two literals, so that the parser runs ahead of the one step a
  // cycle that the replay unit takes. The queue then covers a page's descriptor, token and
  // extension bytes.
  logic [QUEUE_DEPTH-1:0][60:0] queue;
  logic [QUEUE_INDEX-1:0]       queue_write;
  logic [QUEUE_INDEX-1:0]       queue_read;
  logic [QUEUE_INDEX:0]         queue_fill;
  logic                         queue_space;
  logic                         emit;
  logic [60:0]                  emit_word;
  logic [60:0]                  head_word;

  assign queue_space = (queue_fill != (QUEUE_INDEX+1)'(QUEUE_DEPTH));

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic        gclk;
    logic [60:0] stored;

    rgx_clock_gate u_gate (
      .clk     (clk),
      .enable  (emit & (queue_write == QUEUE_INDEX'(index))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= emit_word;
    end

    assign queue[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_fill  <= '0;
    end else begin
      if (emit) begin
        queue_write <= queue_write + 1'b1;
      end
      if (op_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_fill <= queue_fill + (QUEUE_INDEX+1)'(emit) - (QUEUE_INDEX+1)'(op_pop);
    end
  end

  assign op_valid  = (queue_fill != '0);
  assign head_word = queue[queue_read];
  assign op_kind   = head_word[60:58];
  assign op_first  = head_word[57];
  assign op_pair   = head_word[56];
  assign op_value  = head_word[55:40];
  assign op_offset = head_word[39:28];
  assign op_source = head_word[27:16];
  assign op_length = head_word[15:3];
  assign op_code   = head_word[2:0];

  // PARSER STATE
  logic [3:0]  state;
  logic [2:0]  byte_index;
  logic [12:0] remaining;      // declared bytes not yet read
  logic [10:0] halves_left;    // declared data halves not yet started
  logic        seen_last;      // the half with in_last has been read
  logic        mismatch;       // in_last disagrees with the declared length
  logic [12:0] produced;
  logic [13:0] literal_count;
  logic [13:0] match_count;
  logic [3:0]  match_code;
  logic [7:0]  offset_low;
  logic [3:0]  offset_high;
  logic [2:0]  fault_code;
  logic [15:0] page_tag;

  // BYTE SUPPLY
  logic        wants_byte;
  logic        exhausted;
  logic        byte_ready;
  logic        consume;
  logic [7:0]  current;
  logic        last_byte;      // the current byte is the last one declared
  logic        half_done;
  logic [12:0] declared;
  logic [2:0]  next_index;
  logic [7:0]  following;      // the byte after the current one, in the same half
  logic        two_ready;      // the following byte is declared too
  logic        pair_done;
  logic [3:0]  taken;          // bytes read in this cycle

  assign wants_byte = (state == S_TOKEN) | (state == S_LITEXT) | (state == S_LIT) |
                      (state == S_OFF0) | (state == S_OFF1) | (state == S_MATEXT);
  assign exhausted  = (remaining == 13'd0) | seen_last;
  assign byte_ready = wants_byte & ~exhausted & head_valid;
  assign current    = head_data[8*byte_index +: 8];
  assign last_byte  = (remaining == 13'd1);
  assign half_done  = (byte_index == 3'd7) | last_byte;
  assign next_index = byte_index + 3'd1;
  assign following  = head_data[8*next_index +: 8];
  assign two_ready  = (byte_index != 3'd7) & ~last_byte;
  assign pair_done  = (byte_index == 3'd6) | (remaining == 13'd2);
  assign declared   = head_data[28:16];

  // EXTENSION RUN
  // A length extension reads the rest of the head half in one cycle when it is all 255 and
  // declared, and otherwise a byte of 255 together with the byte after it. A token of 15
  // literals takes such a rest of its half with it.
  logic [7:0]  high_byte;      // lanes that hold 255
  logic [7:0]  high_rest;      // lanes from which the half is 255 to its end
  logic        rest_declared;
  logic        rest_high;
  logic        token_rest;
  logic        extend_two;
  logic        extend_done;
  logic [10:0] extend_add;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      high_byte[lane] = (head_data[8*lane +: 8] == 8'hff);
    end
    high_rest[7] = high_byte[7];
    for (int lane = 6; lane >= 0; lane--) begin
      high_rest[lane] = high_byte[lane] & high_rest[lane+1];
    end
  end

  assign rest_declared = (remaining > 13'd7 - {10'd0, byte_index});
  assign rest_high     = high_rest[byte_index] & rest_declared;
  assign token_rest    = high_rest[next_index] & (byte_index != 3'd7) & rest_declared;
  assign extend_two    = high_byte[byte_index] & two_ready;
  assign extend_done   = ~rest_high & ((extend_two ? following : current) != 8'hff);
  assign extend_add    = rest_high ? 11'd255 * (11'd8 - {8'd0, byte_index}) :
                                     {3'd0, current} + {3'd0, following & {8{extend_two}}};

  // LENGTH ARITHMETIC
  logic [13:0] extend_base;
  logic [13:0] extend_sum;
  logic [13:0] extend_total;
  logic [13:0] literal_total;
  logic [13:0] match_total;
  logic [13:0] copy_length;
  logic [15:0] offset_value;
  logic [11:0] copy_offset;
  logic [14:0] produced_wide;
  logic        literal_too_long;
  logic        copy_too_long;
  logic        literal_from_token;

  assign extend_base  = (state == S_MATEXT) ? match_count : literal_count;
  assign extend_sum   = extend_base + {3'd0, extend_add};
  assign extend_total = (extend_sum > LENGTH_CAP) ? LENGTH_CAP : extend_sum;

  assign literal_from_token = (state == S_TOKEN);
  assign literal_total = literal_from_token ? {10'd0, current[7:4]} : extend_total;
  assign match_total   = (state == S_OFF1) ? {10'd0, match_code} : extend_total;
  assign copy_length   = match_total + 14'd4;
  assign offset_value  = {current, offset_low};
  assign copy_offset   = (state == S_OFF1) ? offset_value[11:0] : {offset_high, offset_low};
  assign produced_wide = {2'b0, produced};
  assign literal_too_long = (produced_wide + {1'b0, literal_total}) > PAGE_LIMIT;
  assign copy_too_long    = (produced_wide + {1'b0, copy_length}) > PAGE_LIMIT;

  // NEXT STATE
  // A page's start and end travel with its first and last operations, so neither takes a step
  // of its own. The entry of a page's last literal carries the page-end or error record, as the
  // half that holds that literal is the last one counted against in_last.
  logic        advance;
  logic [3:0]  state_next;
  logic [2:0]  fault_next;
  logic [2:0]  emit_kind;
  logic        emit_pair;
  logic [7:0]  emit_byte;
  logic [2:0]  emit_code;
  logic [1:0]  literals;       // literals read in this cycle
  logic        mismatch_now;
  logic [2:0]  ending_kind;
  logic [3:0]  ending_state;

  assign mismatch_now = mismatch | ((byte_index == 3'd0) & (head_last != (halves_left == 11'd1)));
  assign ending_kind  = mismatch_now ? OP_LIT_ERR : OP_LIT_END;
  assign ending_state = (seen_last | head_last) ? S_DESC : S_DRAIN;

  always_comb begin
    state_next = state;
    fault_next = fault_code;
    consume    = 1'b0;
    taken      = 4'd1;
    emit       = 1'b0;
    emit_kind  = OP_LIT;
    emit_pair  = 1'b0;
    emit_byte  = current;
    emit_code  = 3'd4;         // an end with in_last out of place
    literals   = 2'd0;
    head_pop   = 1'b0;
    // States that emit nothing go on while the queue is full.
    advance    = queue_space | (state == S_DESC) | (state == S_LITEXT) | (state == S_OFF0) |
                 (state == S_DRAIN);

    if (advance) begin
      if (wants_byte & exhausted) begin
        state_next = S_FAULT;
        fault_next = mismatch ? 3'd4 : 3'd5;
      end else if (byte_ready) begin
        consume  = 1'b1;
        head_pop = half_done;
        case (state)
          S_TOKEN: begin
            if (current[7:4] == 4'd15) begin
              state_next = S_LITEXT;
              if (token_rest) begin
                taken    = 4'd8 - {1'b0, byte_index};
                head_pop = 1'b1;
              end
            end else if (literal_too_long) begin
              state_next = S_FAULT;
              fault_next = 3'd3;
            end else if (current[7:4] != 4'd0 && two_ready) begin
              taken     = 4'd2;
              head_pop  = pair_done;
              emit      = 1'b1;
              emit_byte = following;
              literals  = 2'd1;
              if (current[7:4] != 4'd1) begin
                state_next = S_LIT;
              end else if (remaining == 13'd2) begin
                emit_kind  = ending_kind;
                state_next = ending_state;
              end else begin
                state_next = S_OFF0;
              end
            end else if (current[7:4] != 4'd0) begin
              state_next = S_LIT;
            end else if (last_byte) begin
              state_next = S_END;
            end else begin
              state_next = S_OFF0;
            end
          end
          S_LITEXT: begin
            taken    = rest_high ? 4'd8 - {1'b0, byte_index} : (extend_two ? 4'd2 : 4'd1);
            head_pop = rest_high | (extend_two ? pair_done : half_done);
            if (!extend_done) begin
              state_next = S_LITEXT;
            end else if (literal_too_long) begin
              state_next = S_FAULT;
              fault_next = 3'd3;
            end else begin
              state_next = S_LIT;
            end
          end
          S_LIT: begin
            emit = 1'b1;
            if (literal_count != 14'd1 && two_ready) begin
              taken     = 4'd2;
              head_pop  = pair_done;
              emit_pair = 1'b1;
              literals  = 2'd2;
              if (literal_count == 14'd2) begin
                emit_kind  = (remaining == 13'd2) ? ending_kind : OP_LIT;
                state_next = (remaining == 13'd2) ? ending_state : S_OFF0;
              end
            end else begin
              literals = 2'd1;
              if (literal_count == 14'd1) begin
                emit_kind  = last_byte ? ending_kind : OP_LIT;
                state_next = last_byte ? ending_state : S_OFF0;
              end
            end
          end
          S_OFF0: begin
            state_next = S_OFF1;
          end
          S_OFF1: begin
            if (offset_value == 16'd0) begin
              state_next = S_FAULT;
              fault_next = 3'd1;
            end else if (offset_value > {3'b0, produced}) begin
              state_next = S_FAULT;
              fault_next = 3'd2;
            end else if (match_code == 4'd15) begin
              state_next = S_MATEXT;
            end else if (copy_too_long) begin
              state_next = S_FAULT;
              fault_next = 3'd3;
            end else begin
              emit       = 1'b1;
              emit_kind  = OP_COPY;
              state_next = S_TOKEN;
            end
          end
          S_MATEXT: begin
            taken    = rest_high ? 4'd8 - {1'b0, byte_index} : (extend_two ? 4'd2 : 4'd1);
            head_pop = rest_high | (extend_two ? pair_done : half_done);
            if (!extend_done) begin
              state_next = S_MATEXT;
            end else if (copy_too_long) begin
              state_next = S_FAULT;
              fault_next = 3'd3;
            end else begin
              emit       = 1'b1;
              emit_kind  = OP_COPY;
              state_next = S_TOKEN;
            end
          end
          default: begin
            state_next = state;
          end
        endcase
      end else begin
        case (state)
          S_DESC: begin
            if (head_valid) begin
              head_pop   = 1'b1;
              state_next = (declared == 13'd0) ? S_END : S_TOKEN;
            end
          end
          S_END: begin
            emit       = 1'b1;
            emit_kind  = mismatch ? OP_ERR : OP_END;
            state_next = seen_last ? S_DESC : S_DRAIN;
          end
          S_FAULT: begin
            emit       = 1'b1;
            emit_kind  = OP_ERR;
            emit_code  = fault_code;
            state_next = seen_last ? S_DESC : S_DRAIN;
          end
          S_DRAIN: begin
            if (head_valid) begin
              head_pop   = 1'b1;
              state_next = head_last ? S_DESC : S_DRAIN;
            end
          end
          default: begin
            state_next = state;
          end
        endcase
      end
    end
  end

  // QUEUE ENTRY
  // A literal entry carries its byte in the offset field and a second byte in the source
  // field, and its length is the page length should it end the page.
  logic        copying;
  logic        emit_first;
  logic [12:0] produced_step;
  logic [11:0] copy_source;
  logic [11:0] emit_offset;
  logic [11:0] emit_source;
  logic [12:0] emit_length;

  assign copying       = (emit_kind == OP_COPY);
  assign emit_first    = (produced == 13'd0);
  assign produced_step = produced + {11'd0, literals};
  assign copy_source   = produced[11:0] - copy_offset;
  assign emit_offset   = copying ? copy_offset : {4'd0, emit_byte};
  assign emit_source   = copying ? copy_source : {4'd0, following};
  assign emit_length   = copying ? copy_length[12:0] : produced_step;
  assign emit_word     = {emit_kind, emit_first, emit_pair, page_tag, emit_offset, emit_source, emit_length,
                          emit_code};

  // PARSER REGISTERS
  logic half_start;

  assign half_start = consume & (byte_index == 3'd0);

  always_ff @(posedge clk) begin
    if (state == S_DESC && head_valid) begin
      page_tag <= head_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= S_DESC;
      byte_index    <= 3'd0;
      remaining     <= 13'd0;
      halves_left   <= 11'd0;
      seen_last     <= 1'b0;
      mismatch      <= 1'b0;
      produced      <= 13'd0;
      literal_count <= 14'd0;
      match_count   <= 14'd0;
      match_code    <= 4'd0;
      offset_low    <= 8'd0;
      offset_high   <= 4'd0;
      fault_code    <= 3'd0;
    end else begin
      state      <= state_next;
      fault_code <= fault_next;

      // descriptor
      if (state == S_DESC && head_valid) begin
        remaining   <= declared;
        halves_left <= declared[12:3] + {10'd0, declared[2:0] != 3'd0};
        seen_last   <= head_last;
        mismatch    <= head_last != (declared == 13'd0);
        produced    <= 13'd0;
        byte_index  <= 3'd0;
      end

      // data bytes
      if (consume) begin
        remaining <= remaining - {9'd0, taken};
        if (head_pop) begin
          byte_index <= 3'd0;
          seen_last  <= seen_last | head_last;
        end else begin
          byte_index <= byte_index + taken[2:0];
        end
      end
      if (half_start) begin
        halves_left <= halves_left - 11'd1;
        if (head_last != (halves_left == 11'd1)) begin
          mismatch <= 1'b1;
        end
      end

      // sequence fields
      if (consume) begin
        case (state)
          S_TOKEN: begin
            if (current[7:4] == 4'd15 && token_rest) begin
              literal_count <= 14'd15 + 14'd255 * (14'd7 - {11'd0, byte_index});
            end else begin
              literal_count <= {10'd0, current[7:4]} - {12'd0, literals};
            end
            match_code    <= current[3:0];
            produced      <= produced_step;
          end
          S_LITEXT: begin
            literal_count <= literal_total;
          end
          S_LIT: begin
            literal_count <= literal_count - {12'd0, literals};
            produced      <= produced_step;
          end
          S_OFF0: begin
            offset_low  <= current;
            match_count <= {10'd0, match_code};
          end
          S_OFF1: begin
            offset_high <= current[3:0];
            if (state_next == S_TOKEN) begin
              produced <= produced + copy_length[12:0];
            end
          end
          S_MATEXT: begin
            match_count <= match_total;
            if (state_next == S_TOKEN) begin
              produced <= produced + copy_length[12:0];
            end
          end
          default: begin
            literal_count <= literal_count;
          end
        endcase
      end
    end
  end

  assign busy = (state != S_DESC) | head_valid | op_valid;

endmodule
