// Result readout

module pqs_result_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [4:0]  query_count,
  output logic        read_valid,
  output logic [7:0]  read_address,
  input  logic        read_return,
  input  logic [55:0] read_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic        result_last
);

  // The store returns a word three cycles after its request, so four places
  // behind the port register keep the port busy
  localparam int SLOTS = 4;
  localparam logic [2:0] ALL_RESERVED = 3'(SLOTS);

  logic        issuing_q;
  logic [3:0]  last_query_q;
  logic [3:0]  issue_query_q;
  logic [3:0]  issue_rank_q;
  logic [3:0]  return_query_q;
  logic [3:0]  return_rank_q;
  logic [2:0]  reserved_q;
  logic [2:0]  held_q;
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [64:0] buffer_q [SLOTS];
  logic        issue;
  logic        move;
  logic        return_last;

  assign move = held_q != '0 && (!result_valid || result_ready);
  assign issue = issuing_q && (reserved_q != ALL_RESERVED || move);
  assign return_last = return_query_q == last_query_q && return_rank_q == 4'hf;

  // Issue reads in query and rank order
  always_ff @(posedge clk) begin
    if (reset) begin
      issuing_q <= 1'b0;
      issue_query_q <= '0;
      issue_rank_q <= '0;
    end else if (start) begin
      issuing_q <= 1'b1;
      issue_query_q <= '0;
      issue_rank_q <= '0;
    end else if (issue) begin
      issue_rank_q <= issue_rank_q + 1'b1;
      if (issue_rank_q == 4'hf) begin
        issue_query_q <= issue_query_q + 1'b1;
        if (issue_query_q == last_query_q) begin
          issuing_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_query_q <= 4'(query_count - 1'b1);
    end
  end

  assign read_valid = issue;
  assign read_address = {issue_query_q, issue_rank_q};

  // Count places taken by reads in flight and by buffered words
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_q <= '0;
      held_q <= '0;
    end else begin
      if (issue && !move) begin
        reserved_q <= reserved_q + 1'b1;
      end else if (!issue && move) begin
        reserved_q <= reserved_q - 1'b1;
      end
      if (read_return && !move) begin
        held_q <= held_q + 1'b1;
      end else if (!read_return && move) begin
        held_q <= held_q - 1'b1;
      end
    end
  end

  // Label returned words with their query and rank
  always_ff @(posedge clk) begin
    if (reset) begin
      return_query_q <= '0;
      return_rank_q <= '0;
      write_pointer_q <= '0;
    end else if (start) begin
      return_query_q <= '0;
      return_rank_q <= '0;
    end else if (read_return) begin
      return_rank_q <= return_rank_q + 1'b1;
      if (return_rank_q == 4'hf) begin
        return_query_q <= return_query_q + 1'b1;
      end
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_return) begin
      buffer_q[write_pointer_q] <= {return_last, return_query_q, return_rank_q, read_data};
    end
  end

  // Load the port register from the oldest word
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_q <= '0;
      result_valid <= 1'b0;
    end else begin
      if (move) begin
        read_pointer_q <= read_pointer_q + 1'b1;
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      {result_last, result_data} <= buffer_q[read_pointer_q];
    end
  end

endmodule
