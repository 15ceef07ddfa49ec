// Node step: state and key read, node checks, key compare, pointer select and decision.
module margam_step (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [2:0]   cfg_retry_limit,

  // Nodes entering the step
  input  logic         issue_read,
  input  logic [7:0]   issue_tag,
  output logic         step_room,
  input  logic         step_retire,
  input  logic         token_return,

  // Node in the beat registers
  input  logic         bypass_compare,
  input  logic [7:0]   node_tag,
  input  logic         node_intact,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] node_beat0,  // CRC, version and reserved bits were checked upstream
  input  logic [511:0] node_beat1,
  /* verilator lint_on UNUSEDSIGNAL */

  // Node from staging
  input  logic         staged_next,
  input  logic         staged_compare,
  input  logic [7:0]   staged_tag,
  input  logic         staged_intact,
  input  logic         staged_timeout,
  input  logic [3:0]   staged_levels,
  input  logic [127:0] staged_key,
  input  logic [47:0]  staged_value,
  input  logic [40:0]  staged_address,  // node address bits [47:7]
  input  logic [575:0] staged_pointers,

  // Search key write of a start
  input  logic         key_write_valid,
  input  logic [7:0]   key_write_tag,
  input  logic [127:0] key_write_data,
  output logic         key_write_done,

  // State write of a start
  input  logic         start_write,
  input  logic [7:0]   start_tag,
  input  logic [40:0]  start_x,
  input  logic [3:0]   start_level,
  input  logic [1:0]   start_kind,
  input  logic         start_chain,

  // Decision to the request unit
  output logic         decision_valid,
  output logic         decision_select,
  input  logic         decision_take,
  output logic         decision_read,
  output logic [47:0]  decision_address,
  output logic [7:0]   decision_tag,
  output logic [11:0]  decision_hops,
  output logic [2:0]   decision_status,
  output logic [47:0]  decision_value,

  output logic         check_fail_event
);

  localparam logic [2:0] STATUS_FOUND = 3'd0;
  localparam logic [2:0] STATUS_NOT_FOUND = 3'd1;
  localparam logic [2:0] STATUS_CHECK = 3'd3;
  localparam logic [2:0] STATUS_TIMEOUT = 3'd6;

  localparam logic [1:0] KIND_PREDECESSOR = 2'd0;
  localparam logic [1:0] KIND_STEP = 2'd1;

  localparam int NODE_WIDTH = 797;
  localparam int SELECT_COPIES = 13;  // one for each 64 bits of the node mux

  typedef struct packed {
    logic        spare;
    logic        chain;
    logic [1:0]  kind;
    logic [2:0]  retry;
    logic [11:0] hops;
    logic [3:0]  level;
    logic [40:0] x;      // node address bits [47:7]
  } context_state_t;

  // TOKENS
  // A node takes a token when its reads issue and returns it when its
  // decision leaves the request unit's window stage, or when its pair turns
  // out to be dropped. The three tokens match the three stages that can hold
  // a node once the request unit stalls, so a node reaching the compare
  // always finds a place.
  logic [1:0] tokens_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tokens_q <= 2'd0;
    end else begin
      tokens_q <= tokens_q + {1'b0, issue_read} - {1'b0, step_retire} - {1'b0, token_return};
    end
  end

  assign step_room = tokens_q != 2'd3;

  // SEARCH KEY MEMORY
  // The step's read goes first; a start's key write waits for a free cycle.
  logic         key_chip_enable;
  logic         key_write_enable;
  logic [7:0]   key_address;
  logic [127:0] key_read_data;
  logic         key_read_q;
  logic [127:0] search_key_q;

  assign key_chip_enable = issue_read | key_write_valid;
  assign key_write_enable = key_write_valid & ~issue_read;
  assign key_address = issue_read ? issue_tag : key_write_tag;
  assign key_write_done = key_write_enable;

  margam_sram_256x128 u_key_ram (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(key_chip_enable),
    .write_enable(key_write_enable),
    .address(key_address),
    .write_data(key_write_data),
    .read_data(key_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      key_read_q <= 1'b0;
    end else begin
      key_read_q <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (key_read_q) begin
      search_key_q <= key_read_data;
    end
  end

  // CONTEXT STATE MEMORIES
  // Even contexts in one register file, odd in the other. The decision's
  // write goes first; a start writes only when no decision is taken.
  context_state_t start_state;
  context_state_t write_state;
  logic [7:0]     write_tag;
  logic           write_now;
  logic [63:0]    even_read_data;
  logic [63:0]    odd_read_data;
  logic           even_read_q;
  logic           odd_read_q;
  logic           state_bank_q;
  logic [63:0]    state_even_q;
  logic [63:0]    state_odd_q;

  logic           decided_valid_q;
  logic [7:0]     decided_tag_q;
  logic           decided_read_q;
  logic [47:0]    decided_address_q;
  logic [11:0]    decided_hops_q;
  logic [2:0]     decided_status_q;
  logic [47:0]    decided_value_q;
  context_state_t decided_state_q;

  always_comb begin
    start_state = '0;
    start_state.chain = start_chain;
    start_state.kind = start_kind;
    start_state.hops = 12'd1;
    start_state.level = start_level;
    start_state.x = start_x;
  end

  assign write_tag = decision_take ? decided_tag_q : start_tag;
  assign write_state = decision_take ? decided_state_q : start_state;
  assign write_now = (decision_take & decided_read_q) | start_write;

  margam_regfile_128x64 u_state_ram_even (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(issue_read & ~issue_tag[0]),
    .read_address(issue_tag[7:1]),
    .read_data(even_read_data),
    .write_enable(write_now & ~write_tag[0]),
    .write_address(write_tag[7:1]),
    .write_data(write_state)
  );

  margam_regfile_128x64 u_state_ram_odd (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(issue_read & issue_tag[0]),
    .read_address(issue_tag[7:1]),
    .read_data(odd_read_data),
    .write_enable(write_now & write_tag[0]),
    .write_address(write_tag[7:1]),
    .write_data(write_state)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      even_read_q <= 1'b0;
      odd_read_q <= 1'b0;
    end else begin
      even_read_q <= issue_read & ~issue_tag[0];
      odd_read_q <= issue_read & issue_tag[0];
    end
  end

  always_ff @(posedge clk) begin
    if (even_read_q | odd_read_q) begin
      state_bank_q <= odd_read_q;
    end
    if (even_read_q) begin
      state_even_q <= even_read_data;
    end
    if (odd_read_q) begin
      state_odd_q <= odd_read_data;
    end
  end

  // NODE MUX
  // The node comes from the beat registers or from the staged registers.
  // The select is registered in one copy for each 64 bits to keep its
  // fanout and transition time low.
  logic [SELECT_COPIES-1:0] select_staged_q;
  logic [NODE_WIDTH-1:0]    bypass_node;
  logic [NODE_WIDTH-1:0]    staged_node;
  logic [NODE_WIDTH-1:0]    node;

  always_ff @(posedge clk) begin
    select_staged_q <= {SELECT_COPIES{staged_next}};
  end

  assign bypass_node = {node_beat0[71:68], node_beat0[255:208], node_beat1[127:87], node_beat0[207:80],
                        node_beat1[463:128], node_beat0[495:256]};
  assign staged_node = {staged_levels, staged_value, staged_address, staged_key, staged_pointers};

  for (genvar s = 0; s < SELECT_COPIES; s++) begin : g_select
    localparam int LOW = 64 * s;
    localparam int WIDTH = (s == SELECT_COPIES - 1) ? NODE_WIDTH - LOW : 64;
    assign node[LOW +: WIDTH] = select_staged_q[s] ? staged_node[LOW +: WIDTH] : bypass_node[LOW +: WIDTH];
  end

  logic [575:0] node_pointers;
  logic [127:0] node_key;
  logic [40:0]  node_address;
  logic [47:0]  node_value;
  logic [3:0]   node_levels;

  assign node_pointers = node[575:0];
  assign node_key = node[703:576];
  assign node_address = node[744:704];
  assign node_value = node[792:745];
  assign node_levels = node[796:793];

  // COMPARE AND POINTER SELECT
  context_state_t state;
  logic           compare_now;
  logic [7:0]     compare_tag;
  logic           compare_intact;
  logic           high_below;
  logic           high_equal;
  logic           low_below;
  logic           low_equal;
  logic           address_match;
  logic [11:0]    live;
  logic [11:0]    pick;
  logic [47:0]    candidate;
  logic [3:0]     candidate_level;

  assign state = state_bank_q ? state_odd_q : state_even_q;
  assign compare_now = bypass_compare | staged_compare;
  assign compare_tag = staged_compare ? staged_tag : node_tag;
  assign compare_intact = staged_compare ? staged_intact : node_intact;

  // The key is compared in two halves here and the halves are joined in the
  // decision, which keeps the node mux and the compare in one cycle.
  margam_comparator #(
    .WIDTH(64)
  ) u_comparator_high (
    .key(node_key[127:64]),
    .search_key(search_key_q[127:64]),
    .below(high_below),
    .equal(high_equal)
  );

  margam_comparator #(
    .WIDTH(64)
  ) u_comparator_low (
    .key(node_key[63:0]),
    .search_key(search_key_q[63:0]),
    .below(low_below),
    .equal(low_equal)
  );

  assign address_match = node_address == state.x;

  // Highest nonzero pointer at or below the level, within the level count
  always_comb begin
    logic higher;
    higher = 1'b0;
    for (int i = 11; i >= 0; i--) begin
      live[i] = (node_pointers[48*i +: 48] != 48'd0) & (4'(i) < node_levels) & (4'(i) <= state.level);
      pick[i] = live[i] & ~higher;
      higher = higher | live[i];
    end
  end

  always_comb begin
    candidate = 48'd0;
    candidate_level = 4'd0;
    for (int i = 0; i < 12; i++) begin
      candidate = candidate | ({48{pick[i]}} & node_pointers[48*i +: 48]);
      candidate_level = candidate_level | ({4{pick[i]}} & 4'(i));
    end
  end

  // COMPARE REGISTER
  logic           compared_valid_q;
  logic           compared_move;
  logic [7:0]     compared_tag_q;
  logic           compared_good_q;
  logic           compared_timeout_q;
  logic           compared_high_below_q;
  logic           compared_high_equal_q;
  logic           compared_low_below_q;
  logic           compared_low_equal_q;
  logic           compared_found_q;
  logic [3:0]     compared_level_q;
  logic [47:0]    compared_pointer_q;
  logic [40:0]    compared_node_x_q;
  logic [47:0]    compared_value_q;
  context_state_t compared_state_q;

  assign compared_move = compared_valid_q & (~decided_valid_q | decision_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      compared_valid_q <= 1'b0;
    end else begin
      compared_valid_q <= compare_now | (compared_valid_q & ~compared_move);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_now) begin
      compared_tag_q <= compare_tag;
      compared_good_q <= compare_intact & ((state.kind == KIND_STEP) | address_match);
      compared_timeout_q <= staged_compare & staged_timeout;
      compared_high_below_q <= high_below;
      compared_high_equal_q <= high_equal;
      compared_low_below_q <= low_below;
      compared_low_equal_q <= low_equal;
      compared_found_q <= live != 12'd0;
      compared_level_q <= candidate_level;
      compared_pointer_q <= candidate;
      compared_node_x_q <= node_address;
      compared_value_q <= node_value;
      compared_state_q <= state;
    end
  end

  // The token count keeps a place free for every node that reaches the compare
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (~compare_now | ~compared_valid_q | compared_move);
    end
  end

  // DECISION
  logic [2:0]     retry_limit;
  logic [3:0]     retry_next;
  logic           next_read;
  logic [47:0]    next_address;
  logic [2:0]     next_status;
  logic [47:0]    next_value;
  context_state_t next_state;

  logic key_below;
  logic key_equal;

  assign key_below = compared_high_below_q | (compared_high_equal_q & compared_low_below_q);
  assign key_equal = compared_high_equal_q & compared_low_equal_q;
  assign retry_limit = (cfg_retry_limit == 3'd0) ? 3'd1 : cfg_retry_limit;
  assign retry_next = {1'b0, compared_state_q.retry} + 4'd1;

  always_comb begin
    next_state = compared_state_q;
    next_state.hops = compared_state_q.hops + 12'd1;
    next_read = 1'b0;
    next_address = {compared_state_q.x, 7'd0};
    next_status = STATUS_NOT_FOUND;
    next_value = 48'd0;

    if (~compared_good_q) begin
      // failed check: re-read, a step read through its predecessor
      if (retry_next >= {1'b0, retry_limit}) begin
        next_status = STATUS_CHECK;
      end else begin
        next_read = 1'b1;
        next_state.retry = retry_next[2:0];
        if (compared_state_q.kind == KIND_STEP) begin
          next_state.kind = KIND_PREDECESSOR;
        end
      end
    end else if (compared_state_q.kind == KIND_PREDECESSOR) begin
      if (compared_found_q) begin
        next_read = 1'b1;
        next_address = compared_pointer_q;
        next_state.level = compared_level_q;
        next_state.kind = KIND_STEP;
      end
    end else if (key_equal) begin
      next_status = STATUS_FOUND;
      next_value = compared_value_q;
    end else if (compared_state_q.chain | key_below) begin
      // advance
      next_state.x = compared_node_x_q;
      next_state.retry = 3'd0;
      if (compared_found_q) begin
        next_read = 1'b1;
        next_address = compared_pointer_q;
        next_state.level = compared_level_q;
        next_state.kind = KIND_STEP;
      end
    end else if (compared_state_q.level != 4'd0) begin
      // descent
      next_read = 1'b1;
      next_state.level = compared_state_q.level - 4'd1;
      next_state.retry = 3'd0;
      next_state.kind = KIND_PREDECESSOR;
    end

    // a time-out ends the lookup with the hop count of its lost read
    if (compared_timeout_q) begin
      next_read = 1'b0;
      next_status = STATUS_TIMEOUT;
    end
  end

  assign check_fail_event = compared_move & ~compared_good_q & ~compared_timeout_q;

  // DECISION REGISTER
  // A copy of the valid flag drives the request unit's input mux, away from
  // the handshake logic.
  logic decided_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_valid_q <= 1'b0;
      decided_select_q <= 1'b0;
    end else begin
      decided_valid_q <= compared_move | (decided_valid_q & ~decision_take);
      decided_select_q <= compared_move | (decided_valid_q & ~decision_take);
    end
  end

  always_ff @(posedge clk) begin
    if (compared_move) begin
      decided_tag_q <= compared_tag_q;
      decided_read_q <= next_read;
      decided_address_q <= next_address;
      decided_hops_q <= compared_state_q.hops;
      decided_status_q <= next_status;
      decided_value_q <= next_value;
      decided_state_q <= next_state;
    end
  end

  // A start writes its state only while no decision is waiting
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (~(start_write & decision_take));
    end
  end

  assign decision_valid = decided_valid_q;
  assign decision_select = decided_select_q;
  assign decision_read = decided_read_q;
  assign decision_address = decided_address_q;
  assign decision_tag = decided_tag_q;
  assign decision_hops = decided_hops_q;
  assign decision_status = decided_status_q;
  assign decision_value = decided_value_q;

endmodule
