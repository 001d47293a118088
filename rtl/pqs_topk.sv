// Top-k arbiter and list registers

module pqs_topk #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   meta_valid,
  input  logic [3:0]             meta_query,
  input  logic [3:0]             meta_shift,
  input  logic [22:0]            meta_min_sum,
  input  logic                   unit_valid,
  output logic                   unit_ready,
  input  logic [4:0]             unit_tag,
  input  logic                   unit_first_block,
  input  logic [23:0]            unit_code_base,
  input  logic                   unit_end_valid,
  input  logic [4:0]             unit_end_tag,
  input  logic                   batch_end,
  input  logic [4:0]             batch_queries,
  output logic                   readout_done,
  input  logic [LANES-1:0]       head_valid,
  input  logic [LANES-1:0][4:0]  head_unit,
  input  logic [LANES-1:0][6:0]  head_row,
  input  logic [LANES-1:0][12:0] head_sum,
  output logic [LANES-1:0]       head_pop,
  input  logic [LANES-1:0]       lane_bound_valid,
  input  logic [LANES-1:0][4:0]  lane_bound_unit,
  input  logic [LANES-1:0][12:0] lane_bound_sum,
  output logic                   bound_valid,
  output logic [4:0]             bound_unit,
  output logic [12:0]            bound_sum,
  output logic [1:0]             threshold_valid,
  output logic [1:0][4:0]        threshold_unit,
  output logic [1:0][12:0]       threshold_sum,
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic [63:0]            result_data,
  output logic                   result_last
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int TREE_LEVELS = $clog2(LANES);
  localparam int END_DELAY = 3;
  localparam logic [12:0] NO_SUM = 13'h1fff;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_WAIT,
    SLOT_LOAD,
    SLOT_ACTIVE,
    SLOT_WRITE
  } slot_state_t;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_WRITE,
    PORT_READOUT
  } port_state_t;

  // Register the local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Keep each query's shift and summed minimum
  logic [15:0][3:0]  query_shift;
  logic [15:0][22:0] query_min_sum;

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      query_shift[meta_query] <= meta_shift;
      query_min_sum[meta_query] <= meta_min_sum;
    end
  end

  // Hold the two units' slots
  slot_state_t            slot_state [2];
  logic [1:0][4:0]        slot_tag;
  logic [1:0][23:0]       slot_code_base;
  logic [1:0][3:0]        slot_shift;
  logic [1:0][22:0]       slot_min_sum;
  logic [1:0]             slot_end;
  logic                   older_q;
  logic [1:0]             slot_free;
  logic [1:0]             slot_active;
  logic [1:0]             slot_occupied;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = slot_state[s] == SLOT_FREE;
      slot_active[s] = slot_state[s] == SLOT_ACTIVE;
      slot_occupied[s] = slot_state[s] != SLOT_FREE;
    end
  end

  // List registers and their candidates. An entry keeps its distance less the
  // query's summed minimum, so the threshold needs no subtraction.
  logic [1:0][15:0]       list_valid;
  logic [1:0][15:0][31:0] list_excess;
  logic [1:0][15:0][23:0] list_code;
  logic [1:0]             candidate_valid;
  logic [1:0]             candidate_last;
  logic [1:0][31:0]       candidate_excess;
  logic [1:0][23:0]       candidate_code;

  // Accept a unit into a free slot
  logic       batch_pending_q;
  logic       load_slot;
  logic       unit_accept;
  logic [1:0] load_now;

  assign unit_ready = (slot_free[0] || slot_free[1]) && !batch_pending_q;
  assign load_slot = !slot_free[0];
  assign unit_accept = unit_valid && unit_ready;
  assign load_now[0] = unit_accept && !load_slot;
  assign load_now[1] = unit_accept && load_slot;

  // Schedule the store port
  port_state_t port_state_q;
  logic        port_slot_q;
  logic [3:0]  port_count_q;
  logic [1:0]  hazard;
  logic [1:0]  load_request;
  logic [1:0]  write_request;
  logic [1:0]  head_of_slot;
  logic [1:0]  pipe_of_slot;
  logic        readout_request;
  logic        port_last;
  logic        load_start;
  logic        write_start;
  logic        readout_start;
  logic        start_slot;
  logic        write_finish;
  logic        result_read_valid;
  logic [7:0]  result_read_address;
  logic        result_done;

  // A load waits while the older slot holds the same query, so that the store has its list
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hazard[s] = slot_occupied[1-s] && older_q == 1'(1 - s) && slot_tag[1-s][3:0] == slot_tag[s][3:0];
      load_request[s] = slot_state[s] == SLOT_WAIT && !hazard[s];
      write_request[s] = slot_active[s] && slot_end[s] && older_q == 1'(s) && !head_of_slot[s] && !pipe_of_slot[s];
    end
  end

  assign readout_request = batch_pending_q && slot_free[0] && slot_free[1];
  assign port_last = port_count_q == 4'hf;

  // Pick loads first, then write-backs, then the readout
  always_comb begin
    load_start = 1'b0;
    write_start = 1'b0;
    readout_start = 1'b0;
    start_slot = older_q;
    if (port_state_q == PORT_IDLE) begin
      if (load_request[older_q]) begin
        load_start = 1'b1;
      end else if (load_request[!older_q]) begin
        load_start = 1'b1;
        start_slot = !older_q;
      end else if (write_request[older_q]) begin
        write_start = 1'b1;
      end else if (readout_request) begin
        readout_start = 1'b1;
      end
    end
  end

  assign write_finish = port_state_q == PORT_WRITE && port_last;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      port_state_q <= PORT_IDLE;
      port_count_q <= '0;
      port_slot_q <= 1'b0;
    end else begin
      case (port_state_q)
        PORT_IDLE: begin
          port_count_q <= '0;
          port_slot_q <= start_slot;
          if (load_start) begin
            port_state_q <= PORT_LOAD;
          end else if (write_start) begin
            port_state_q <= PORT_WRITE;
          end else if (readout_start) begin
            port_state_q <= PORT_READOUT;
          end
        end
        PORT_LOAD,
        PORT_WRITE: begin
          port_count_q <= port_count_q + 1'b1;
          if (port_last) begin
            port_state_q <= PORT_IDLE;
          end
        end
        default: begin
          if (result_done) begin
            port_state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Register each store command, with the list entry it writes
  logic        command_enable_d;
  logic        command_write_d;
  logic [7:0]  command_address_d;
  logic        command_enable_q;
  logic        command_write_q;
  logic [7:0]  command_address_q;
  logic        command_slot_q;
  logic        command_entry_q;
  logic [23:0] command_code_q;
  logic [31:0] command_excess_q;

  always_comb begin
    command_enable_d = 1'b0;
    command_write_d = 1'b0;
    command_address_d = {slot_tag[port_slot_q][3:0], port_count_q};
    case (port_state_q)
      PORT_LOAD: begin
        command_enable_d = 1'b1;
      end
      PORT_WRITE: begin
        command_enable_d = 1'b1;
        command_write_d = 1'b1;
      end
      PORT_READOUT: begin
        command_enable_d = result_read_valid;
        command_address_d = result_read_address;
      end
      default: begin
        command_enable_d = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      command_enable_q <= 1'b0;
    end else begin
      command_enable_q <= command_enable_d;
    end
  end

  always_ff @(posedge clk) begin
    command_write_q <= command_write_d;
    command_address_q <= command_address_d;
    command_slot_q <= port_slot_q;
    command_entry_q <= list_valid[port_slot_q][port_count_q];
    command_code_q <= list_code[port_slot_q][port_count_q];
    command_excess_q <= list_excess[port_slot_q][port_count_q];
  end

  // Restore the distance of a written entry. The slot's minimum can be read
  // here, because a freed slot takes its next unit at the earliest on the edge
  // that registers its last word.
  logic        store_enable_q;
  logic        store_write_q;
  logic [7:0]  store_address_q;
  logic [55:0] store_data_q;
  logic [31:0] store_distance;
  logic        store_clock;

  // The top byte of a store word is spare and always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] store_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign store_distance = command_entry_q ? command_excess_q + 32'(slot_min_sum[command_slot_q]) : '1;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      store_enable_q <= 1'b0;
    end else begin
      store_enable_q <= command_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    store_write_q <= command_write_q;
    store_address_q <= command_address_q;
    store_data_q <= {command_entry_q ? command_code_q : '1, store_distance};
  end

  pqs_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable_q),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  pqs_sram_256x64 u_store (
    .clk          (store_clock),
    .chip_enable  (store_enable_q),
    .write_enable (store_write_q),
    .address      (store_address_q),
    .write_data   ({8'h00, store_data_q}),
    .read_data    (store_read_data)
  );

  // Follow each read to its data
  logic [2:0] flight_valid_q;
  logic [2:0] flight_readout_q;
  logic [2:0] flight_slot_q;
  logic [2:0] flight_last_q;
  logic       return_valid;
  logic       return_readout;
  logic       load_valid_q;
  logic       load_slot_q;
  logic       load_last_q;
  logic [55:0] load_word_q;
  logic [1:0] load_return;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      flight_valid_q <= '0;
      load_valid_q <= 1'b0;
    end else begin
      flight_valid_q <= {flight_valid_q[1:0], port_state_q == PORT_LOAD || (port_state_q == PORT_READOUT && result_read_valid)};
      load_valid_q <= return_valid && !return_readout;
    end
  end

  always_ff @(posedge clk) begin
    flight_readout_q <= {flight_readout_q[1:0], port_state_q == PORT_READOUT};
    flight_slot_q <= {flight_slot_q[1:0], port_slot_q};
    flight_last_q <= {flight_last_q[1:0], port_last};
  end

  assign return_valid = flight_valid_q[2];
  assign return_readout = flight_readout_q[2];

  // Capture a loaded word beside the macro before it is rescaled
  always_ff @(posedge clk) begin
    load_slot_q <= flight_slot_q[2];
    load_last_q <= flight_last_q[2];
    load_word_q <= store_read_data[55:0];
  end

  assign load_return[0] = load_valid_q && !load_slot_q;
  assign load_return[1] = load_valid_q && load_slot_q;

  // Step each slot through load, inserts and write-back
  logic [1:0] load_done;
  logic [1:0] write_done;
  logic [1:0] free_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      load_done[s] = candidate_valid[s] && candidate_last[s];
      write_done[s] = write_finish && port_slot_q == 1'(s);
      free_next[s] = slot_free[s] || write_done[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset_q) begin
        slot_state[s] <= SLOT_FREE;
      end else begin
        case (slot_state[s])
          SLOT_FREE: begin
            if (load_now[s]) begin
              slot_state[s] <= unit_first_block ? SLOT_ACTIVE : SLOT_WAIT;
            end
          end
          SLOT_WAIT: begin
            if (load_start && start_slot == 1'(s)) begin
              slot_state[s] <= SLOT_LOAD;
            end
          end
          SLOT_LOAD: begin
            if (load_done[s]) begin
              slot_state[s] <= SLOT_ACTIVE;
            end
          end
          SLOT_ACTIVE: begin
            if (write_start && start_slot == 1'(s)) begin
              slot_state[s] <= SLOT_WRITE;
            end
          end
          default: begin
            if (write_done[s]) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
        endcase
      end
    end
  end

  // Keep the order of the two units
  always_ff @(posedge clk) begin
    if (reset_q) begin
      older_q <= 1'b0;
    end else if (unit_accept) begin
      if (free_next[!load_slot]) begin
        older_q <= load_slot;
      end
    end else if (write_done[0] || write_done[1]) begin
      older_q <= !port_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (load_now[s]) begin
        slot_tag[s] <= unit_tag;
        slot_code_base[s] <= unit_code_base;
        slot_shift[s] <= query_shift[unit_tag[3:0]];
        slot_min_sum[s] <= query_min_sum[unit_tag[3:0]];
      end
    end
  end

  // Delay unit ends until the last row's survivor can be a head
  logic [END_DELAY-1:0]      end_valid_q;
  logic [END_DELAY-1:0][4:0] end_tag_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      end_valid_q <= '0;
    end else begin
      end_valid_q <= {end_valid_q[END_DELAY-2:0], unit_end_valid};
    end
  end

  always_ff @(posedge clk) begin
    end_tag_q <= {end_tag_q[END_DELAY-2:0], unit_end_tag};
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset_q || load_now[s]) begin
        slot_end[s] <= 1'b0;
      end else if (end_valid_q[END_DELAY-1] && slot_occupied[s] && end_tag_q[END_DELAY-1] == slot_tag[s]) begin
        slot_end[s] <= 1'b1;
      end
    end
  end

  // Check the heads and pick one
  logic [1:0][LANES-1:0] head_match;
  logic [1:0][LANES-1:0] request;
  logic [1:0][LANES-1:0] masked;
  logic [1:0][LANES-1:0] slot_grant;
  logic [1:0]            any_request;
  logic                  use_slot_one;
  logic [LANES-1:0]      grant;
  logic [LANES-1:1]      round_mask_q;
  logic [LANES-1:0]      head_pop_q;

  function automatic logic [LANES-1:0] lowest_one(input logic [LANES-1:0] bits);
    logic [LANES-1:0] result;
    logic             found;
    result = '0;
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (bits[i] && !found) begin
        result[i] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // A lane popped in the last cycle still shows the popped head, so it is skipped
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < LANES; i++) begin
        head_match[s][i] = head_unit[i] == slot_tag[s];
        request[s][i] = head_valid[i] && !head_pop_q[i] && head_match[s][i] && slot_active[s];
      end
      masked[s] = request[s] & {round_mask_q, 1'b0};
      any_request[s] = |request[s];
      slot_grant[s] = (|masked[s]) ? lowest_one(masked[s]) : lowest_one(request[s]);
      head_of_slot[s] = |(head_valid & head_match[s]);
    end
  end

  assign use_slot_one = any_request[1] && (older_q || !any_request[0]);
  assign grant = use_slot_one ? slot_grant[1] : slot_grant[0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_pop_q <= '0;
      round_mask_q <= '0;
    end else begin
      head_pop_q <= grant;
      if (|grant) begin
        for (int i = 1; i < LANES; i++) begin
          round_mask_q[i] <= |(grant & LANES'((1 << i) - 1));
        end
      end
    end
  end

  assign head_pop = head_pop_q;

  // Register the picked head
  logic                 pick_valid_q;
  logic                 pick_slot_q;
  logic [LANE_BITS-1:0] pick_lane_q;
  logic [6:0]           pick_row_q;
  logic [12:0]          pick_sum_q;
  logic [LANE_BITS-1:0] grant_lane;
  logic [6:0]           grant_row;
  logic [12:0]          grant_sum;

  always_comb begin
    grant_lane = '0;
    grant_row = '0;
    grant_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      if (grant[i]) begin
        grant_lane = grant_lane | LANE_BITS'(i);
        grant_row = grant_row | head_row[i];
        grant_sum = grant_sum | head_sum[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    pick_slot_q <= use_slot_one;
    pick_lane_q <= grant_lane;
    pick_row_q <= grant_row;
    pick_sum_q <= grant_sum;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pipe_of_slot[s] = (pick_valid_q && pick_slot_q == 1'(s)) || candidate_valid[s];
    end
  end

  // Rescale to excess distance and code ID
  logic [31:0] rescaled_excess;
  logic [23:0] rescaled_code;

  assign rescaled_excess = 32'(pick_sum_q) << slot_shift[pick_slot_q];
  assign rescaled_code = slot_code_base[pick_slot_q] + 24'(pick_row_q) * 24'(LANES) + 24'(pick_lane_q);

  // Take candidates from the pick or from a list load
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset_q) begin
        candidate_valid[s] <= 1'b0;
      end else begin
        candidate_valid[s] <= load_return[s] || (pick_valid_q && pick_slot_q == 1'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (load_return[s]) begin
        candidate_excess[s] <= load_word_q[31:0] - 32'(slot_min_sum[s]);
        candidate_code[s] <= load_word_q[55:32];
        candidate_last[s] <= load_last_q;
      end else if (pick_valid_q && pick_slot_q == 1'(s)) begin
        candidate_excess[s] <= rescaled_excess;
        candidate_code[s] <= rescaled_code;
        candidate_last[s] <= 1'b0;
      end
    end
  end

  // Insert into the sorted list, ties to the lower code ID. An entry that is
  // not valid ranks after every candidate, so a load only clears the valid bits.
  logic [1:0][15:0] less;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 16; j++) begin
        less[s][j] = !list_valid[s][j] || {candidate_excess[s], candidate_code[s]} < {list_excess[s][j], list_code[s][j]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset_q || load_now[s]) begin
        list_valid[s] <= '0;
      end else if (candidate_valid[s]) begin
        list_valid[s][0] <= list_valid[s][0] || less[s][0];
        for (int j = 1; j < 16; j++) begin
          if (less[s][j - 1]) begin
            list_valid[s][j] <= list_valid[s][j - 1];
          end else if (less[s][j]) begin
            list_valid[s][j] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (candidate_valid[s]) begin
        if (less[s][0]) begin
          list_excess[s][0] <= candidate_excess[s];
          list_code[s][0] <= candidate_code[s];
        end
        for (int j = 1; j < 16; j++) begin
          if (less[s][j - 1]) begin
            list_excess[s][j] <= list_excess[s][j - 1];
            list_code[s][j] <= list_code[s][j - 1];
          end else if (less[s][j]) begin
            list_excess[s][j] <= candidate_excess[s];
            list_code[s][j] <= candidate_code[s];
          end
        end
      end
    end
  end

  // Reduce the lane bounds to the global bound
  function automatic int tree_count(input int level);
    return (LANES + (1 << level) - 1) >> level;
  endfunction

  logic [LANES-1:0][12:0] tree_input;
  logic                   lanes_agree;

  always_comb begin
    lanes_agree = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      tree_input[i] = lane_bound_sum[i];
      if (!lane_bound_valid[i] || lane_bound_unit[i] != lane_bound_unit[0]) begin
        lanes_agree = 1'b0;
      end
    end
  end

  // Take the larger of each pair, and pass an odd one through
  for (genvar level = 1; level <= TREE_LEVELS; level++) begin : g_tree
    localparam int COUNT = tree_count(level);
    localparam int BELOW = tree_count(level - 1);

    logic [BELOW-1:0][12:0] below_sum;
    logic                   below_valid;
    logic [4:0]             below_unit;
    logic [COUNT-1:0][12:0] sum_q;
    logic                   valid_q;
    logic [4:0]             unit_q;

    if (level == 1) begin : g_first
      assign below_sum = tree_input;
      assign below_valid = lanes_agree;
      assign below_unit = lane_bound_unit[0];
    end else begin : g_next
      assign below_sum = g_tree[level - 1].sum_q;
      assign below_valid = g_tree[level - 1].valid_q;
      assign below_unit = g_tree[level - 1].unit_q;
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= below_valid;
      end
    end

    always_ff @(posedge clk) begin
      unit_q <= below_unit;
      for (int i = 0; i < COUNT; i++) begin
        if (2 * i + 1 >= BELOW || below_sum[2 * i] > below_sum[2 * i + 1]) begin
          sum_q[i] <= below_sum[2 * i];
        end else begin
          sum_q[i] <= below_sum[2 * i + 1];
        end
      end
    end
  end

  logic        global_valid;
  logic [4:0]  global_unit;
  logic [12:0] global_sum;

  assign global_valid = g_tree[TREE_LEVELS].valid_q;
  assign global_unit = g_tree[TREE_LEVELS].unit_q;
  assign global_sum = g_tree[TREE_LEVELS].sum_q[0];

  // Arm a slot's bound only after the lanes have left any earlier unit with its tag
  logic [1:0]       armed_q;
  logic [1:0]       global_match;
  logic [1:0]       held_valid_q;
  logic [1:0][12:0] held_sum_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      global_match[s] = global_valid && global_unit == slot_tag[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset_q || load_now[s] || !slot_occupied[s]) begin
        armed_q[s] <= 1'b0;
        held_valid_q[s] <= 1'b0;
      end else begin
        if (!global_match[s]) begin
          armed_q[s] <= 1'b1;
        end
        if (global_match[s] && armed_q[s]) begin
          held_valid_q[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (global_match[s] && armed_q[s] && (!held_valid_q[s] || global_sum < held_sum_q[s])) begin
        held_sum_q[s] <= global_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= (global_match[0] && armed_q[0] && slot_occupied[0]) || (global_match[1] && armed_q[1] && slot_occupied[1]);
    end
  end

  always_ff @(posedge clk) begin
    bound_unit <= global_unit;
    bound_sum <= global_sum;
  end

  // Scale entry 15 back to a sum
  logic [1:0]       scaled_valid_q;
  logic [1:0][31:0] scaled_q;
  logic [1:0][12:0] list_threshold;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset_q || load_now[s] || !slot_occupied[s]) begin
        scaled_valid_q[s] <= 1'b0;
      end else begin
        scaled_valid_q[s] <= list_valid[s][15];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      scaled_q[s] <= list_excess[s][15] >> slot_shift[s];
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (!scaled_valid_q[s] || scaled_q[s][31:13] != '0) begin
        list_threshold[s] = NO_SUM;
      end else begin
        list_threshold[s] = scaled_q[s][12:0];
      end
    end
  end

  // Send the lower of the list threshold and the held bound
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset_q || load_now[s] || !slot_occupied[s]) begin
        threshold_valid[s] <= 1'b0;
      end else begin
        threshold_valid[s] <= scaled_valid_q[s] || held_valid_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      threshold_unit[s] <= slot_tag[s];
      if (held_valid_q[s] && held_sum_q[s] < list_threshold[s]) begin
        threshold_sum[s] <= held_sum_q[s];
      end else begin
        threshold_sum[s] <= list_threshold[s];
      end
    end
  end

  // Read the store out after the batch end
  logic [4:0] batch_query_count_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      batch_pending_q <= 1'b0;
    end else if (batch_end) begin
      batch_pending_q <= 1'b1;
    end else if (result_done) begin
      batch_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_end) begin
      batch_query_count_q <= batch_queries;
    end
  end

  pqs_result_out u_result_out (
    .clk          (clk),
    .reset        (reset_q),
    .start        (readout_start),
    .query_count  (batch_query_count_q),
    .read_valid   (result_read_valid),
    .read_address (result_read_address),
    .read_return  (return_valid && return_readout),
    .read_data    (store_read_data[55:0]),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      readout_done <= 1'b0;
    end else begin
      readout_done <= result_valid && result_ready && result_last;
    end
  end

  assign result_done = readout_done;

  // Arm the checks only after reset_q has been high for four cycles in a row,
  // since a random start can show three from the reset pipeline alone. Only the
  // checks read these registers, so synthesis drops them and their start values
  // serve simulation alone.
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;
  logic       checks_armed;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset_q === 1'b1};
    reset_seen <= reset_seen || &reset_history;
  end

  assign checks_armed = reset_q === 1'b0 && (reset_seen || &reset_history);

  // Checks
  for (genvar s = 0; s < 2; s++) begin : g_check
    one_candidate_source: assert property (@(posedge clk) disable iff (!checks_armed) !(load_return[s] && pick_valid_q && pick_slot_q == 1'(s)));
  end

  for (genvar i = 0; i < LANES; i++) begin : g_head_check
    head_has_slot: assert property (@(posedge clk) disable iff (!checks_armed) !head_valid[i] || (head_match[0][i] && slot_occupied[0]) || (head_match[1][i] && slot_occupied[1]));
  end

  distinct_tags: assert property (@(posedge clk) disable iff (!checks_armed) !(slot_occupied[0] && slot_occupied[1] && slot_tag[0] == slot_tag[1]));

endmodule
