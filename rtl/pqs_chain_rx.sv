// Receive buffer and packet decoder

module pqs_chain_rx (
  input  logic          clk,
  input  logic          reset,
  input  logic [3:0]    inst_id,
  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  output logic          slot_freed,
  output logic          query_valid,
  output logic [3:0]    query_index,
  output logic [3:0]    query_shift,
  output logic          query_last,
  output logic [1023:0] query_dims,
  input  logic          query_take,
  output logic          codebook_write_valid,
  output logic [7:0]    codebook_write_row,
  output logic [63:0]   codebook_write_data,
  output logic          codebook_write_done
);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_QUERY,
    PARSE_BOOK_LOAD,
    PARSE_BOOK_SKIP
  } parse_state_t;

  logic               reset_local;
  logic [255:0]       buffer [0:7];
  logic [2:0]         write_pointer;
  logic [7:0]         read_select;
  logic [3:0]         buffer_count;
  logic               head_valid;
  logic [255:0]       head_data;
  logic [7:0]         entry_query;
  logic [7:0]         entry_book;
  logic [7:0]         entry_match;
  logic               head_is_query;
  logic               head_is_book;
  logic               head_book_match;
  logic               book_hold;
  parse_state_t       parse_state;
  logic [5:0]         payload_beat;
  logic [1:0]         book_part;
  logic               head_pop;
  logic               header_to_query;
  logic               header_to_load;
  logic               header_to_skip;
  logic               query_beat;
  logic               book_write;
  logic               payload_end;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // Buffer write, one slot for every beat. The header kind and target
  // are decoded on the way in, to keep the compares off the pop path.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      buffer[write_pointer]       <= beat_data;
      entry_query[write_pointer]  <= beat_data[3:0] == 4'd1;
      entry_book[write_pointer]   <= beat_data[3:0] == 4'd2;
      entry_match[write_pointer]  <= beat_data[7:4] == inst_id;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      write_pointer <= 3'd0;
      read_select   <= 8'd1;
      buffer_count  <= 4'd0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_pop) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
      buffer_count <= buffer_count + {3'd0, beat_valid} - {3'd0, head_pop};
    end
  end

  // Select the head beat. The read pointer is kept one-hot because it
  // selects 256 bits of eight entries, and a decoder would add its depth to
  // the codebook write path.
  always_comb begin
    head_data       = '0;
    head_is_query   = 1'b0;
    head_is_book    = 1'b0;
    head_book_match = 1'b0;
    for (int entry = 0; entry < 8; entry++) begin
      head_data       = head_data | ({256{read_select[entry]}} & buffer[entry]);
      head_is_query   = head_is_query | (read_select[entry] & entry_query[entry]);
      head_is_book    = head_is_book | (read_select[entry] & entry_book[entry]);
      head_book_match = head_book_match | (read_select[entry] & entry_match[entry]);
    end
  end

  assign head_valid = buffer_count != 4'd0;

  // Hold a codebook for this instance while a batch's first query waits
  assign book_hold = query_valid && (query_index == 4'd0);

  // Decode the head beat
  assign header_to_query = head_valid && (parse_state == PARSE_HEADER) && head_is_query && !query_valid;
  assign header_to_load  = head_valid && (parse_state == PARSE_HEADER) && head_is_book && head_book_match && !book_hold;
  assign header_to_skip  = head_valid && (parse_state == PARSE_HEADER) && head_is_book && !head_book_match;
  assign query_beat      = head_valid && (parse_state == PARSE_QUERY);
  assign book_write      = head_valid && (parse_state == PARSE_BOOK_LOAD);
  assign payload_end     = (parse_state == PARSE_QUERY) ? (payload_beat == 6'd3) : (payload_beat == 6'd63);

  always_comb begin
    case (parse_state)
      PARSE_HEADER:    head_pop = header_to_query || header_to_load || header_to_skip || (head_valid && !head_is_query && !head_is_book);
      PARSE_BOOK_LOAD: head_pop = head_valid && (book_part == 2'd3);
      default:         head_pop = head_valid;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      parse_state  <= PARSE_HEADER;
      payload_beat <= 6'd0;
      book_part    <= 2'd0;
    end else begin
      if (header_to_query) begin
        parse_state <= PARSE_QUERY;
      end
      if (header_to_load) begin
        parse_state <= PARSE_BOOK_LOAD;
      end
      if (header_to_skip) begin
        parse_state <= PARSE_BOOK_SKIP;
      end
      if (book_write) begin
        book_part <= book_part + 2'd1;
      end
      if (head_pop && (parse_state != PARSE_HEADER)) begin
        payload_beat <= payload_beat + 6'd1;
        if (payload_end) begin
          parse_state  <= PARSE_HEADER;
          payload_beat <= 6'd0;
        end
      end
    end
  end

  assign slot_freed = head_pop;

  // Query register
  always_ff @(posedge clk) begin
    if (reset_local) begin
      query_valid <= 1'b0;
    end else if (query_beat && payload_end) begin
      query_valid <= 1'b1;
    end else if (query_take) begin
      query_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_to_query) begin
      query_index <= head_data[7:4];
      query_shift <= head_data[11:8];
      query_last  <= head_data[12];
    end
    if (query_beat) begin
      query_dims <= {head_data, query_dims[1023:256]};
    end
  end

  // Codebook row writes, four a beat
  always_ff @(posedge clk) begin
    if (reset_local) begin
      codebook_write_valid <= 1'b0;
      codebook_write_done  <= 1'b0;
    end else begin
      codebook_write_valid <= book_write;
      codebook_write_done  <= book_write && (book_part == 2'd3) && (payload_beat == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (book_write) begin
      codebook_write_row  <= {payload_beat, book_part};
      codebook_write_data <= head_data[64 * book_part +: 64];
    end
  end

  // Arm the checks only after reset_local has been high for four cycles in a
  // row, since a random start can show three from the reset pipeline alone.
  // Only the checks read these registers, so synthesis drops them and their
  // start values serve simulation alone.
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;
  logic       checks_armed;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset_local === 1'b1};
    reset_seen <= reset_seen || &reset_history;
  end

  assign checks_armed = reset_local === 1'b0 && (reset_seen || &reset_history);

  // Check that credits keep the buffer from overflowing
  no_overflow: assert property (@(posedge clk) disable iff (!checks_armed) !(beat_valid && (buffer_count == 4'd8)));

endmodule
