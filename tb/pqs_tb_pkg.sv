// Testbench scoreboard and stimulus

`timescale 1ns / 1ps

package pqs_tb_pkg;

  localparam int LANES = 4;
  localparam int BLOCK_CODES = 128 * LANES;
  localparam int BLOCK_BEATS = BLOCK_CODES / 2;
  localparam logic [31:0] EMPTY_DISTANCE = 32'hFFFF_FFFF;
  localparam logic [23:0] EMPTY_CODE = 24'hFF_FFFF;

  typedef logic [16383:0] codebook_t;
  typedef logic [1023:0] dims_t;

  typedef struct packed {
    logic         last;
    logic [1:0]   keep;
    logic [255:0] data;
  } code_beat_t;

  // Draw stimulus from an own generator so that every simulator and every start state sees the same data
  class pqs_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h853C_49E6_748F_EA9B ^ {seed, ~seed};
      if (state == 64'd0) state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      logic [63:0] x;
      x = state;
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      state = x;
      return x * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function logic [127:0] code();
      return {next(), next()};
    endfunction

    function logic [255:0] beat();
      return {next(), next(), next(), next()};
    endfunction

    function codebook_t codebook();
      codebook_t value;
      for (int i = 0; i < 256; i++) value[64*i +: 64] = next();
      return value;
    endfunction

    function dims_t dims();
      dims_t value;
      for (int i = 0; i < 16; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // Form the packets of the chain
  function automatic logic [255:0] query_header(int index, int shift, bit last);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = 4'd1;
    beat[7:4] = 4'(index);
    beat[11:8] = 4'(shift);
    beat[12] = last;
    return beat;
  endfunction

  function automatic logic [255:0] codebook_header(int target);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = 4'd2;
    beat[7:4] = 4'(target);
    return beat;
  endfunction

  function automatic logic [63:0] result_word(int query, int rank, logic [23:0] code_id, logic [31:0] distance);
    return {4'(query), 4'(rank), code_id, distance};
  endfunction

  // One batch: its tables, its codes and the 16 best codes of each query
  class pqs_batch;
    int number;
    int queries;
    int codes;
    dims_t dims [16];
    int shift [16];
    int min_sum [16];
    logic [7:0] entry [16][32][16];
    logic [3:0] nearest [16][32];
    logic [31:0] best_distance [16][16];
    logic [23:0] best_code [16][16];
    code_beat_t beats [$];
    logic [127:0] held_code;
    bit holding;
    int centroid [32][16][4];

    function new(int number, int queries, codebook_t codebook);
      this.number = number;
      this.queries = queries;
      codes = 0;
      holding = 0;
      held_code = '0;
      for (int q = 0; q < 16; q++) begin
        dims[q] = '0;
        shift[q] = 0;
        min_sum[q] = 0;
        for (int r = 0; r < 16; r++) begin
          best_distance[q][r] = EMPTY_DISTANCE;
          best_code[q][r] = EMPTY_CODE;
        end
      end

      // Unpack the centroids, row 8s + c/2 with centroid c in the half c mod 2
      for (int s = 0; s < 32; s++) begin
        for (int c = 0; c < 16; c++) begin
          for (int j = 0; j < 4; j++) begin
            logic signed [7:0] value;
            value = codebook[64*(8*s + c/2) + 32*(c%2) + 8*j +: 8];
            centroid[s][c][j] = int'(value);
          end
        end
      end
    endfunction

    // Build a query's table; a negative shift takes the smallest one that saturates no entry
    function void set_query(int q, dims_t query_dims, int query_shift);
      int square [32][16];
      int minimum [32];
      int widest;
      dims[q] = query_dims;
      widest = 0;
      min_sum[q] = 0;
      for (int s = 0; s < 32; s++) begin
        minimum[s] = 32'h7FFF_FFFF;
        for (int c = 0; c < 16; c++) begin
          square[s][c] = 0;
          for (int j = 0; j < 4; j++) begin
            logic signed [7:0] value;
            int difference;
            value = query_dims[8*(4*s + j) +: 8];
            difference = int'(value) - centroid[s][c][j];
            square[s][c] += difference * difference;
          end
          if (square[s][c] < minimum[s]) begin
            minimum[s] = square[s][c];
            nearest[q][s] = 4'(c);
          end
        end
        min_sum[q] += minimum[s];
        for (int c = 0; c < 16; c++) begin
          if (square[s][c] - minimum[s] > widest) widest = square[s][c] - minimum[s];
        end
      end

      shift[q] = query_shift;
      if (query_shift < 0) begin
        shift[q] = 0;
        while ((widest >> shift[q]) > 255) shift[q]++;
      end
      for (int s = 0; s < 32; s++) begin
        for (int c = 0; c < 16; c++) begin
          int span;
          span = (square[s][c] - minimum[s]) >> shift[q];
          entry[q][s][c] = span > 255 ? 8'd255 : 8'(span);
        end
      end
    endfunction

    function int code_sum(int q, logic [127:0] code);
      int sum;
      sum = 0;
      for (int s = 0; s < 32; s++) sum += int'(entry[q][s][code[4*s +: 4]]);
      return sum;
    endfunction

    function logic [31:0] distance(int q, logic [127:0] code);
      logic [31:0] value;
      value = (32'(code_sum(q, code)) << shift[q]) + 32'(min_sum[q]);
      return value;
    endfunction

    // Return the code nearest to query q, with some subspaces moved to random centroids
    function logic [127:0] near_code(int q, int moved, pqs_random source);
      logic [127:0] code;
      for (int s = 0; s < 32; s++) code[4*s +: 4] = nearest[q][s];
      for (int i = 0; i < moved; i++) code[4*source.below(32) +: 4] = 4'(source.below(16));
      return code;
    endfunction

    // Rank by (distance, code ID); codes come in ID order, so a tie never displaces
    function void insert(int q, logic [31:0] value, logic [23:0] code_id);
      int place;
      if (value >= best_distance[q][15]) return;
      place = 15;
      while (place > 0 && value < best_distance[q][place-1]) begin
        best_distance[q][place] = best_distance[q][place-1];
        best_code[q][place] = best_code[q][place-1];
        place--;
      end
      best_distance[q][place] = value;
      best_code[q][place] = code_id;
    endfunction

    function void add_code(logic [127:0] code);
      for (int q = 0; q < queries; q++) insert(q, distance(q, code), 24'(codes));
      codes++;
      if (holding) begin
        beats.push_back('{last: 1'b0, keep: 2'b11, data: {code, held_code}});
        holding = 0;
      end else begin
        held_code = code;
        holding = 1;
      end
    endfunction

    // Close the code stream; an odd count sends filler in the unused upper code
    function void finish(logic [127:0] filler);
      if (holding) begin
        beats.push_back('{last: 1'b1, keep: 2'b01, data: {filler, held_code}});
        holding = 0;
      end else begin
        beats[beats.size()-1].last = 1'b1;
      end
    endfunction

    function logic [255:0] query_beat(int q, int beat);
      if (beat == 0) return query_header(q, shift[q], q == queries - 1);
      return dims[q][256*(beat-1) +: 256];
    endfunction

    function logic [63:0] result(int q, int rank);
      return result_word(q, rank, best_code[q][rank], best_distance[q][rank]);
    endfunction
  endclass

endpackage
