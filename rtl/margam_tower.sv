// Head tower: list table read, the four slot comparisons and the start decision.
module margam_tower (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         scan_en,

  // Command from the host intake
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_key,
  input  logic [5:0]   cmd_list,
  input  logic [7:0]   cmd_tag,

  // List table and its command handshake with the registers
  input  logic [63:0]  tower_valid,
  input  logic         tower_request,
  input  logic         tower_request_write,
  input  logic [5:0]   tower_request_list,
  input  logic [767:0] tower_hold,
  output logic         tower_acknowledge,
  output logic [767:0] tower_read_data,

  // Search key write
  output logic         key_write_valid,
  output logic [7:0]   key_write_tag,
  output logic [127:0] key_write_data,
  input  logic         key_write_done,

  // Start decision
  output logic         start_valid,
  input  logic         start_take,
  output logic [7:0]   start_tag,
  output logic         start_read,
  output logic [47:0]  start_address,
  output logic [2:0]   start_status,
  output logic [40:0]  start_x,
  output logic [3:0]   start_level,
  output logic [1:0]   start_kind,
  output logic         start_chain
);

  localparam logic [2:0] STATUS_NOT_FOUND = 3'd1;
  localparam logic [2:0] STATUS_LIST = 3'd2;

  localparam logic [1:0] KIND_PREDECESSOR = 2'd0;
  localparam logic [1:0] KIND_STEP = 2'd1;
  localparam logic [1:0] KIND_FIRST = 2'd2;

  // Start pipeline registers
  logic         read_valid_q;
  logic [7:0]   read_tag_q;
  logic         read_list_valid_q;
  logic         entry_valid_q;
  logic [7:0]   entry_tag_q;
  logic         entry_list_valid_q;
  logic [767:0] entry_data_q;
  logic         slots_valid_q;
  logic [7:0]   slots_tag_q;
  logic         slots_list_valid_q;
  logic [3:0]   slots_below_q;
  logic [3:0]   slots_equal_q;
  logic [3:0]   slots_zero_q;
  logic [47:0]  slots_pointer_q [4];
  logic [47:0]  slots_head_q;
  logic         slots_head_zero_q;
  logic [3:0]   slots_levels_q;
  logic         slots_chain_q;
  logic         choice_valid_q;
  logic [7:0]   choice_tag_q;
  logic         choice_read_q;
  logic [47:0]  choice_address_q;
  logic [2:0]   choice_status_q;
  logic [40:0]  choice_x_q;
  logic [3:0]   choice_level_q;
  logic [1:0]   choice_kind_q;
  logic         choice_chain_q;

  logic [127:0] key_copy_q [4];
  logic [7:0]   key_tag_q;
  logic         key_pending_q;

  logic         operation_q;
  logic         operation_write_q;
  logic         acknowledge_q;

  logic         entry_free;
  logic         tower_operation;
  logic         enter;
  logic         entry_move;
  logic         slots_move;
  logic         choice_free;
  logic         entry_load;
  logic         key_clk;
  logic         entry_clk;

  logic [3:0]   slot_below;
  logic [3:0]   slot_equal;
  logic [3:0]   slot_zero;

  // PIPELINE CONTROL
  // The key copies serve one command at a time from entry to its compare,
  // so a command enters only when the one ahead leaves the entry stage.
  assign choice_free = ~choice_valid_q | start_take;
  assign slots_move = slots_valid_q & choice_free;
  assign entry_move = entry_valid_q & (~slots_valid_q | slots_move);
  assign entry_free = ~read_valid_q & (~entry_valid_q | entry_move);

  // TOWER COMMANDS
  // A commit or read-back takes the tower memories ahead of lookups, and
  // waits while the core is in reset. Entries stop until the handshake ends,
  // so a read-back holds the entry register stable while the acknowledge is
  // high.
  assign tower_operation = ~reset & tower_request & ~acknowledge_q & ~operation_q
                         & (tower_request_write | entry_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      operation_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      operation_q <= tower_operation;
      if (operation_q) begin
        acknowledge_q <= 1'b1;
      end else if (~tower_request) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tower_operation) begin
      operation_write_q <= tower_request_write;
    end
  end

  assign tower_acknowledge = acknowledge_q;
  assign tower_read_data = entry_data_q;

  // ENTRY
  assign cmd_ready = entry_free & ~key_pending_q & ~tower_operation & ~operation_q & ~acknowledge_q;
  assign enter = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= enter;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      read_tag_q <= cmd_tag;
      read_list_valid_q <= tower_valid[cmd_list];
    end
  end

  // Search key copies beside the comparators; copy 0 also feeds the key write
  margam_clock_gate u_key_gate (
    .clk(clk),
    .enable(enter),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    for (int j = 0; j < 4; j++) begin
      key_copy_q[j] <= cmd_key;
    end
    key_tag_q <= cmd_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_pending_q <= 1'b0;
    end else if (enter) begin
      key_pending_q <= 1'b1;
    end else if (key_write_done) begin
      key_pending_q <= 1'b0;
    end
  end

  assign key_write_valid = key_pending_q;
  assign key_write_tag = key_tag_q;
  assign key_write_data = key_copy_q[0];

  // TOWER MEMORIES
  logic         tower_chip_enable;
  logic         tower_write_enable;
  logic [5:0]   tower_address;
  logic [767:0] tower_data;

  assign tower_chip_enable = enter | tower_operation;
  assign tower_write_enable = tower_operation & tower_request_write;
  assign tower_address = tower_operation ? tower_request_list : cmd_list;

  margam_sram_64x256 u_tower_ram0 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(tower_chip_enable),
    .write_enable(tower_write_enable),
    .address(tower_address),
    .write_data(tower_hold[255:0]),
    .read_data(tower_data[255:0])
  );

  margam_sram_64x256 u_tower_ram1 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(tower_chip_enable),
    .write_enable(tower_write_enable),
    .address(tower_address),
    .write_data(tower_hold[511:256]),
    .read_data(tower_data[511:256])
  );

  margam_sram_64x256 u_tower_ram2 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(tower_chip_enable),
    .write_enable(tower_write_enable),
    .address(tower_address),
    .write_data(tower_hold[767:512]),
    .read_data(tower_data[767:512])
  );

  // ENTRY REGISTER
  assign entry_load = read_valid_q | (operation_q & ~operation_write_q);

  margam_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data_q <= tower_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid_q <= 1'b0;
    end else if (read_valid_q) begin
      entry_valid_q <= 1'b1;
    end else if (entry_move) begin
      entry_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      entry_tag_q <= read_tag_q;
      entry_list_valid_q <= read_list_valid_q;
    end
  end

  // SLOT COMPARISONS
  for (genvar j = 0; j < 4; j++) begin : g_slot
    margam_comparator u_comparator (
      .key(entry_data_q[176*j +: 128]),
      .search_key(key_copy_q[j]),
      .below(slot_below[j]),
      .equal(slot_equal[j])
    );

    assign slot_zero[j] = entry_data_q[176*j+128 +: 48] == 48'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_valid_q <= 1'b0;
    end else if (entry_move) begin
      slots_valid_q <= 1'b1;
    end else if (slots_move) begin
      slots_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_move) begin
      slots_tag_q <= entry_tag_q;
      slots_list_valid_q <= entry_list_valid_q;
      slots_below_q <= slot_below;
      slots_equal_q <= slot_equal;
      slots_zero_q <= slot_zero;
      for (int j = 0; j < 4; j++) begin
        slots_pointer_q[j] <= entry_data_q[176*j+128 +: 48];
      end
      slots_head_q <= entry_data_q[751:704];
      slots_head_zero_q <= entry_data_q[751:704] == 48'd0;
      slots_levels_q <= entry_data_q[755:752];
      slots_chain_q <= entry_data_q[756];
    end
  end

  // START DECISION
  logic [3:0]  slot_used;
  logic [3:0]  slot_hit;
  logic [3:0]  slot_under;
  logic [1:0]  hit_slot;
  logic [1:0]  under_slot;
  logic        next_read;
  logic [47:0] next_address;
  logic [2:0]  next_status;
  logic [40:0] next_x;
  logic [3:0]  next_level;
  logic [1:0]  next_kind;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_used[j] = 4'(j) < slots_levels_q;
    end
    slot_hit = slot_used & ~slots_zero_q & slots_equal_q;
    slot_under = slot_used & ~slots_zero_q & slots_below_q;

    // Lowest slot, which is the highest level
    hit_slot = 2'd3;
    under_slot = 2'd3;
    for (int j = 3; j >= 0; j--) begin
      if (slot_hit[j]) begin
        hit_slot = 2'(j);
      end
      if (slot_under[j]) begin
        under_slot = 2'(j);
      end
    end
  end

  always_comb begin
    next_read = 1'b0;
    next_address = slots_head_q;
    next_status = STATUS_NOT_FOUND;
    next_x = slots_head_q[47:7];
    next_level = 4'd0;
    next_kind = KIND_PREDECESSOR;
    if (~slots_list_valid_q) begin
      next_status = STATUS_LIST;
    end else if (slots_chain_q) begin
      next_read = ~slots_head_zero_q;
      next_kind = KIND_FIRST;
    end else if (slots_zero_q[0]) begin
      // empty list
      next_read = 1'b0;
    end else if (slot_hit != 4'd0) begin
      // key in a slot: step read from the head
      next_read = 1'b1;
      next_address = slots_pointer_q[hit_slot];
      next_level = slots_levels_q - 4'd1 - {2'd0, hit_slot};
      next_kind = KIND_STEP;
    end else if (slot_under != 4'd0) begin
      // key above a slot: predecessor read of that node
      next_read = 1'b1;
      next_address = slots_pointer_q[under_slot];
      next_x = slots_pointer_q[under_slot][47:7];
      next_level = slots_levels_q - 4'd1 - {2'd0, under_slot};
    end else if (slots_levels_q > 4'd4) begin
      // key below every slot: predecessor read of the head under the slots
      next_read = 1'b1;
      next_level = slots_levels_q - 4'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid_q <= 1'b0;
    end else if (slots_move) begin
      choice_valid_q <= 1'b1;
    end else if (start_take) begin
      choice_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slots_move) begin
      choice_tag_q <= slots_tag_q;
      choice_read_q <= next_read;
      choice_address_q <= next_address;
      choice_status_q <= next_status;
      choice_x_q <= next_x;
      choice_level_q <= next_level;
      choice_kind_q <= next_kind;
      choice_chain_q <= slots_chain_q;
    end
  end

  // The key write still pending belongs to a later command when any earlier
  // stage is busy, because a command enters only after the previous key write.
  assign start_valid = choice_valid_q & (~key_pending_q | read_valid_q | entry_valid_q | slots_valid_q);
  assign start_tag = choice_tag_q;
  assign start_read = choice_read_q;
  assign start_address = choice_address_q;
  assign start_status = choice_status_q;
  assign start_x = choice_x_q;
  assign start_level = choice_level_q;
  assign start_kind = choice_kind_q;
  assign start_chain = choice_chain_q;

endmodule
